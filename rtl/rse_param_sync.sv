module rse_param_sync (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         apb_active,
  input  logic         request,
  input  logic         op_apply,
  input  logic         op_snapshot,
  input  logic         op_clear,
  input  logic [315:0] shadow,
  output logic         acknowledge,
  output logic         needs_set,
  input  logic         pipeline_idle,
  output logic         hold_headers,
  output logic         has_set,
  output logic         snapshot,
  output logic         clear_error,
  output logic [127:0] idf,
  output logic [11:0]  k1,
  output logic [23:0]  bm25_threshold,
  output logic [127:0] stage_threshold,
  output logic [11:0]  c0,
  output logic [23:0]  c1
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    DRAIN,
    SCALE,
    DIVIDE,
    DONE
  } sync_state_t;

  sync_state_t  state;
  logic         request_sync;
  logic         armed;
  logic         withdrawn;
  logic         apply_q;
  logic         snapshot_q;
  logic         clear_q;
  logic         take_set;
  logic         set_clock;
  logic [7:0]   b;
  logic [15:0]  avgdl;
  logic [19:0]  k1_weight;
  logic         scale_clock;
  logic         divide_clock;
  logic [19:0]  k1_b;
  logic [15:0]  divisor;
  logic         divide_done;
  logic [27:0]  quotient;

  rse_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The APB side's request register is unknown until its own reset has
  // passed, so a request is taken only after it has been seen low since the
  // APB reset was last released. A core reset alone keeps the arming, so that
  // a request raised before it is still served.
  always_ff @(posedge clk) begin
    armed <= apb_active & (armed | !request_sync);
  end

  // The operation bits and the set are held in pclk while the request is up,
  // so they are taken only in cycles that see the synchronized request.
  always_ff @(posedge clk) begin
    if ((state == IDLE) && request_sync) begin
      apply_q    <= op_apply;
      snapshot_q <= op_snapshot;
      clear_q    <= op_clear;
    end
  end

  assign take_set = (state == DRAIN) & request_sync & pipeline_idle;

  rse_clock_gate u_set_gate (
    .clk       (clk),
    .enable    (take_set),
    .scan_en   (scan_en),
    .gated_clk (set_clock)
  );

  always_ff @(posedge set_clock) begin
    idf             <= shadow[127:0];
    k1              <= shadow[139:128];
    b               <= shadow[147:140];
    avgdl           <= shadow[163:148];
    bm25_threshold  <= shadow[187:164];
    stage_threshold <= shadow[315:188];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      has_set     <= 1'b0;
      needs_set   <= 1'b1;
      withdrawn   <= 1'b0;
    end else begin
      needs_set <= !has_set;
      case (state)
        IDLE: begin
          if (request_sync && armed) begin
            state <= START;
          end
        end
        START: begin
          if (!request_sync) begin
            state <= IDLE;
          end else if (apply_q) begin
            state <= DRAIN;
          end else begin
            state       <= DONE;
            acknowledge <= 1'b1;
          end
        end
        DRAIN: begin
          // a withdrawn request abandons the apply
          if (!request_sync) begin
            state <= IDLE;
          end else if (pipeline_idle) begin
            state <= SCALE;
          end
        end
        // A request withdrawn after the set was copied is not acknowledged,
        // because its acknowledge would answer the next request. The copied
        // set is completed and kept.
        SCALE: begin
          state     <= DIVIDE;
          withdrawn <= !request_sync;
        end
        DIVIDE: begin
          withdrawn <= withdrawn | !request_sync;
          if (divide_done) begin
            has_set <= 1'b1;
            if (withdrawn || !request_sync) begin
              state <= IDLE;
            end else begin
              state       <= DONE;
              acknowledge <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  assign snapshot     = (state == START) & snapshot_q;
  assign clear_error  = (state == START) & snapshot_q & clear_q;
  assign hold_headers = (state == DRAIN) | (state == SCALE) | (state == DIVIDE);

  // C0 and the C1 dividend. K1 x (256 - B) is formed as K1 x 256 - K1 x B,
  // which shares the one multiplier and cannot go below zero.
  assign k1_b      = k1 * b;
  assign k1_weight = {k1, 8'd0} - k1_b;
  assign divisor   = (avgdl == 16'd0) ? 16'd1 : avgdl;

  rse_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (state == SCALE),
    .scan_en   (scan_en),
    .gated_clk (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    c0 <= k1_weight[19:8];
  end

  rse_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (divide_done),
    .scan_en   (scan_en),
    .gated_clk (divide_clock)
  );

  always_ff @(posedge divide_clock) begin
    c1 <= (quotient[27:24] != 4'd0) ? 24'hffffff : quotient[23:0];
  end

  rse_serial_divider #(
    .DIVIDEND_WIDTH (28),
    .DIVISOR_WIDTH  (16)
  ) u_c1_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (state == SCALE),
    .dividend ({k1_b, 8'd0}),
    .divisor  (divisor),
    .done     (divide_done),
    .quotient (quotient)
  );

endmodule
