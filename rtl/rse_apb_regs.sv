module rse_apb_regs (
  input  logic         pclk,
  input  logic         sync_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pready,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pslverr,
  output logic         request,
  output logic         op_apply,
  output logic         op_snapshot,
  output logic         op_clear,
  output logic [315:0] shadow,
  input  logic         acknowledge,
  input  logic         needs_set,
  input  logic [255:0] snapshot_counters,
  input  logic [4:0]   snapshot_peak,
  input  logic         snapshot_error,
  output logic         released
);

  localparam logic [31:0] DEVICE_ID = 32'h52534501;

  // word addresses
  localparam logic [9:0] CTRL_WORD    = 10'h000;
  localparam logic [9:0] STATUS_WORD  = 10'h001;
  localparam logic [9:0] ID_WORD      = 10'h002;
  localparam logic [9:0] PARAM_FIRST  = 10'h004;
  localparam logic [9:0] PARAM_LAST   = 10'h013;
  localparam logic [9:0] COUNT_FIRST  = 10'h020;
  localparam logic [9:0] COUNT_LAST   = 10'h027;
  localparam logic [9:0] PEAK_WORD    = 10'h028;

  logic         reset_delay_1;
  logic         reset_delay_2;
  logic         shadow_rst_n;

  logic         transfer_q;
  logic         write_q;
  logic         refused_q;
  logic [9:0]   word_q;
  logic [31:0]  wdata_q;
  logic         write_access_q;
  logic         commit;

  logic         ack_sync;
  logic         needs_sync;
  logic         needs_seen;
  logic         resend_armed;
  logic         resend;
  logic         busy;
  logic         complete;
  logic         control_write;
  logic         param_write;

  logic [15:0][31:0] param;
  logic [31:0]       param_write_value;
  logic              param_bypass;
  logic [31:0]       param_read;
  logic              changed;
  logic              changed_next;
  logic              apply_next;
  logic              snapshot_next;
  logic              clear_next;
  logic              busy_next;
  logic              request_next;
  logic              snapshot_take;
  logic              snapshot_taken;
  logic              copy_clock;
  logic [7:0][31:0]  counter_copy;
  logic [31:0]       counter_read;
  logic [4:0]        peak_copy;
  logic [4:0]        peak_next;
  logic              error_copy;
  logic              error_next;

  logic [9:0]        word;
  logic              aligned;
  logic              is_control;
  logic              is_param;
  logic              is_counter;
  logic              read_only;
  logic              mapped;
  logic              refuse;
  logic [31:0]       read_value;

  // Shadow registers clear three cycles after the request has been withdrawn
  // and go on clearing two cycles past the end of the reset. pready waits for
  // the same delayed release, so even the shortest reset never lets a
  // transfer read a shadow register that has not been cleared yet.
  always_ff @(posedge pclk) begin
    reset_delay_1 <= rst_n;
    reset_delay_2 <= reset_delay_1;
  end

  assign shadow_rst_n = reset_delay_2;
  assign released     = reset_delay_2;

  // port registers, without reset because pready is low until the reset has passed
  always_ff @(posedge pclk) begin
    transfer_q     <= psel & penable & pready;
    write_q        <= pwrite;
    refused_q      <= pslverr;
    word_q         <= paddr[11:2];
    wdata_q        <= pwdata;
    write_access_q <= psel & pwrite;
  end

  assign commit        = transfer_q & write_q & !refused_q;
  assign control_write = commit & (word_q == CTRL_WORD);
  assign param_write   = commit & (word_q >= PARAM_FIRST) & (word_q <= PARAM_LAST);

  rse_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (ack_sync)
  );

  rse_sync u_needs_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (needs_set),
    .q     (needs_sync)
  );

  // request handshake
  assign busy     = op_apply | op_snapshot;
  assign complete = request & ack_sync;

  // The set is sent again after a core reset only if it is the one that was
  // last applied. A write still between its check and its commit holds the
  // resend back, so the set cannot change under a raised request.
  assign resend = resend_armed & needs_sync & !changed & !busy & !ack_sync & !request & !write_access_q;

  always_comb begin
    apply_next    = op_apply;
    snapshot_next = op_snapshot;
    clear_next    = op_clear;
    if (control_write && (wdata_q[1:0] != 2'b00)) begin
      apply_next    = wdata_q[0];
      snapshot_next = wdata_q[1];
      clear_next    = wdata_q[1] & wdata_q[2];
    end
    if (resend) begin
      apply_next = 1'b1;
    end
    if (complete) begin
      apply_next    = 1'b0;
      snapshot_next = 1'b0;
      clear_next    = 1'b0;
    end
    if (!rst_n) begin
      apply_next    = 1'b0;
      snapshot_next = 1'b0;
      clear_next    = 1'b0;
    end
  end

  assign busy_next    = apply_next | snapshot_next;
  // The request is withdrawn from the synchronizer's second stage, one cycle
  // ahead of the registered reset, so that it is low before presetn can rise
  // after the shortest reset. Until then it may hold its power-up value.
  assign request_next = sync_n & rst_n & !complete & (request | (busy & !ack_sync));

  always_ff @(posedge pclk) begin
    op_apply    <= apply_next;
    op_snapshot <= snapshot_next;
    op_clear    <= clear_next;
    request     <= request_next;
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      needs_seen   <= 1'b0;
      resend_armed <= 1'b0;
    end else begin
      needs_seen   <= needs_sync;
      resend_armed <= needs_sync & !changed & !resend & !(control_write & wdata_q[0])
                    & (resend_armed | !needs_seen);
    end
  end

  // shadow parameter set: IDF[0..7], K1, B, AVGDL, BM25_THRESHOLD, STAGE_THRESHOLD[0..3]
  localparam int PARAM_WIDTH [16] = '{16, 16, 16, 16, 16, 16, 16, 16, 12, 8, 16, 24, 32, 32, 32, 32};

  // a register is clocked only by its own write or by the shadow reset
  assign param_write_value = shadow_rst_n ? wdata_q : 32'd0;

  for (genvar i = 0; i < 16; i++) begin : g_param
    localparam int WIDTH = PARAM_WIDTH[i];

    logic             hit;
    logic             param_clock;
    logic [WIDTH-1:0] value;

    assign hit = param_write & (word_q == PARAM_FIRST + 10'(i));

    rse_clock_gate u_gate (
      .clk       (pclk),
      .enable    (hit | !shadow_rst_n),
      .scan_en   (scan_en),
      .gated_clk (param_clock)
    );

    always_ff @(posedge param_clock) begin
      value <= param_write_value[WIDTH-1:0];
    end

    assign param[i] = 32'(value);
  end

  assign changed_next = !shadow_rst_n | param_write | (changed & !(complete & op_apply));

  always_ff @(posedge pclk) begin
    changed <= changed_next;
  end

  assign shadow = {param[15], param[14], param[13], param[12],
                   param[11][23:0], param[10][15:0], param[9][7:0], param[8][11:0],
                   param[7][15:0], param[6][15:0], param[5][15:0], param[4][15:0],
                   param[3][15:0], param[2][15:0], param[1][15:0], param[0][15:0]};

  // Counter snapshot copies, taken while the acknowledge is seen. They carry no
  // reset and read as 0 until the first snapshot after the APB reset.
  assign snapshot_take = complete & op_snapshot;
  assign peak_next     = !rst_n ? '0 : (snapshot_take ? snapshot_peak : (snapshot_taken ? peak_copy : '0));
  assign error_next    = rst_n & (snapshot_take ? snapshot_error : (snapshot_taken & error_copy));

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      snapshot_taken <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_taken <= 1'b1;
    end
  end

  rse_clock_gate u_copy_gate (
    .clk       (pclk),
    .enable    (snapshot_take),
    .scan_en   (scan_en),
    .gated_clk (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    counter_copy <= snapshot_counters;
    peak_copy    <= snapshot_peak;
    error_copy   <= snapshot_error;
  end

  // Read data and refusal are registered for the access phase from the
  // address on the port and the next register values.
  assign word       = paddr[11:2];
  assign aligned    = (paddr[1:0] == 2'b00);
  assign is_control = (word == CTRL_WORD);
  assign is_param   = (word >= PARAM_FIRST) & (word <= PARAM_LAST);
  assign is_counter = (word >= COUNT_FIRST) & (word <= COUNT_LAST);
  assign read_only  = (word == STATUS_WORD) | (word == ID_WORD) | is_counter | (word == PEAK_WORD);
  assign mapped     = aligned & (is_control | is_param | read_only);
  assign refuse     = !mapped | (pwrite & read_only) | (pwrite & (is_control | is_param) & busy_next);

  // reads return the value after the write or snapshot of this cycle
  assign param_bypass = param_write & (word_q == word);

  always_comb begin
    param_read = param[word[3:0] - 4'd4];
    if (param_bypass) begin
      param_read = wdata_q;
      for (int i = 0; i < 16; i++) begin
        if (word[3:0] - 4'd4 == 4'(i)) begin
          param_read = wdata_q & 32'((33'd1 << PARAM_WIDTH[i]) - 33'd1);
        end
      end
    end
    if (!shadow_rst_n) begin
      param_read = 32'd0;
    end
  end

  always_comb begin
    counter_read = snapshot_take ? snapshot_counters[32*word[2:0] +: 32] : counter_copy[word[2:0]];
    if (!rst_n || (!snapshot_take && !snapshot_taken)) begin
      counter_read = 32'd0;
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (is_control) begin
      read_value = {29'd0, clear_next, snapshot_next, apply_next};
    end else if (word == STATUS_WORD) begin
      read_value = {28'd0, busy_next, error_next, needs_sync, changed_next};
    end else if (word == ID_WORD) begin
      read_value = DEVICE_ID;
    end else if (is_param) begin
      read_value = param_read;
    end else if (is_counter) begin
      read_value = counter_read;
    end else if (word == PEAK_WORD) begin
      read_value = {27'd0, peak_next};
    end
  end

  always_ff @(posedge pclk) begin
    pslverr <= refuse;
    prdata  <= (refuse | pwrite) ? 32'd0 : read_value;
  end

endmodule
