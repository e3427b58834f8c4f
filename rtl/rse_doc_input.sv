module rse_doc_input #(
  parameter int FIFO_DEPTH = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic         doc_valid,
  output logic         doc_ready,
  input  logic [255:0] doc_data,
  input  logic         has_set,
  input  logic         hold_headers,
  input  logic         core_empty,
  output logic         idle,
  input  logic         slot_available,
  input  logic [6:0]   slot,
  output logic         slot_take,
  input  logic         pending_full,
  output logic         doc_start,
  output logic         load_start,
  output logic [127:0] header,
  output logic         payload_valid,
  output logic [255:0] payload,
  input  logic         payload_done,
  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  output logic         write_last,
  input  logic         write_taken,
  output logic [3:0]   fifo_peak
);

  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_FEATURE,
    EXPECT_PAYLOAD
  } frame_state_t;

  logic                    ready_q;
  logic                    accept;
  logic [255:0]            buffer_data [2];
  logic [1:0]              buffer_count;
  logic [1:0]              buffer_count_next;
  logic                    buffer_write;
  logic                    buffer_read;
  logic                    head_valid;
  logic [255:0]            head_data;
  logic                    head_pop;
  logic                    port_header;
  logic                    port_header_next;
  logic [7:0]              port_left;
  logic                    frame_idle;

  frame_state_t            state;
  logic [1:0]              feature_index;
  logic [7:0]              payload_left;
  logic [7:0]              slot_base;
  logic                    header_seen;
  logic                    feature_push;

  logic [255:0]            fifo_data    [FIFO_DEPTH];
  logic [7:0]              fifo_address [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]   fifo_last;
  logic [POINTER_WIDTH-1:0] fifo_write;
  logic [FIFO_DEPTH-1:0]   fifo_read;
  logic [POINTER_WIDTH:0]  fifo_count;
  logic                    fifo_full;

  // Two-beat input buffer. doc_ready is a register, so it is set only while
  // both a beat in flight and one more can still be taken.
  assign doc_ready = ready_q & port_enable;
  assign accept    = doc_valid & doc_ready;

  // packet boundary at the port
  // An apply closes the port before the next header, and every header that
  // the port has already taken is framed and drained under the old set.
  always_comb begin
    port_header_next = port_header;
    if (accept && port_header) begin
      port_header_next = doc_data[0] & (doc_data[55:48] == 8'd0);
    end else if (accept) begin
      port_header_next = (port_left == 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_header <= 1'b1;
      port_left   <= 8'd0;
    end else if (accept) begin
      port_header <= port_header_next;
      if (port_header) begin
        port_left <= doc_data[0] ? doc_data[55:48] : 8'd3;
      end else begin
        port_left <= port_left - 8'd1;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_input
    logic         entry_clock;
    logic [255:0] data;

    rse_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept & (buffer_write == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= doc_data;
    end

    assign buffer_data[i] = data;
  end

  assign head_valid        = (buffer_count != 2'd0);
  assign head_data         = buffer_data[buffer_read];
  assign buffer_count_next = buffer_count + 2'(accept) - 2'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      buffer_count <= 2'd0;
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
    end else begin
      ready_q      <= has_set & (buffer_count_next <= 2'd1) & !(hold_headers & port_header_next);
      buffer_count <= buffer_count_next;
      buffer_write <= buffer_write ^ accept;
      buffer_read  <= buffer_read ^ head_pop;
    end
  end

  // packet framing
  assign header_seen   = head_valid & (state == EXPECT_HEADER) & has_set;
  assign doc_start     = header_seen & !head_data[0] & slot_available & !pending_full;
  assign load_start    = header_seen & head_data[0] & frame_idle & core_empty;
  assign feature_push  = head_valid & (state == EXPECT_FEATURE) & !fifo_full;
  assign payload_valid = head_valid & (state == EXPECT_PAYLOAD);
  assign head_pop      = doc_start | load_start | feature_push | (payload_valid & payload_done);

  assign slot_take = doc_start;
  assign header    = head_data[127:0];
  assign payload   = head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= EXPECT_HEADER;
      feature_index <= 2'd0;
      payload_left  <= 8'd0;
    end else begin
      if (doc_start) begin
        state         <= EXPECT_FEATURE;
        feature_index <= 2'd0;
      end
      if (load_start && (head_data[55:48] != 8'd0)) begin
        state        <= EXPECT_PAYLOAD;
        payload_left <= head_data[55:48];
      end
      if (feature_push) begin
        feature_index <= feature_index + 2'd1;
        if (feature_index == 2'd2) begin
          state <= EXPECT_HEADER;
        end
      end
      if (payload_valid && payload_done) begin
        payload_left <= payload_left - 8'd1;
        if (payload_left == 8'd1) begin
          state <= EXPECT_HEADER;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (doc_start) begin
      slot_base <= {slot, 1'b0} + {1'b0, slot};
    end
  end

  // beat FIFO in front of the feature queue
  assign fifo_full = (fifo_count == (POINTER_WIDTH+1)'(FIFO_DEPTH));

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic         entry_clock;
    logic [255:0] data;
    logic [7:0]   address;
    logic         last;

    rse_clock_gate u_gate (
      .clk       (clk),
      .enable    (feature_push & (fifo_write == POINTER_WIDTH'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data    <= head_data;
      address <= slot_base + {6'd0, feature_index};
      last    <= (feature_index == 2'd2);
    end

    assign fifo_data[i]    = data;
    assign fifo_address[i] = address;
    assign fifo_last[i]    = last;
  end

  // The read pointer is one-hot, which turns the wide read port into an
  // and-or tree.
  assign write_valid = (fifo_count != '0);

  always_comb begin
    write_data    = '0;
    write_address = '0;
    write_last    = 1'b0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      write_data    = write_data | ({256{fifo_read[i]}} & fifo_data[i]);
      write_address = write_address | ({8{fifo_read[i]}} & fifo_address[i]);
      write_last    = write_last | (fifo_read[i] & fifo_last[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= FIFO_DEPTH'(1);
      fifo_count <= '0;
      fifo_peak  <= 4'd0;
    end else begin
      if (feature_push) begin
        fifo_write <= (fifo_write == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : fifo_write + 1'b1;
      end
      if (write_taken) begin
        fifo_read <= {fifo_read[FIFO_DEPTH-2:0], fifo_read[FIFO_DEPTH-1]};
      end
      fifo_count <= fifo_count + (POINTER_WIDTH+1)'(feature_push) - (POINTER_WIDTH+1)'(write_taken);
      if (4'(fifo_count) > fifo_peak) begin
        fifo_peak <= 4'(fifo_count);
      end
    end
  end

  assign frame_idle = (state == EXPECT_HEADER) & (fifo_count == '0);
  assign idle       = frame_idle & (buffer_count == 2'd0) & port_header & !ready_q;

endmodule
