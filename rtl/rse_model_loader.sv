module rse_model_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [63:0]  header,
  input  logic         payload_valid,
  input  logic [255:0] payload,
  output logic         payload_done,
  output logic         load_valid,
  output logic [1:0]   load_stage,
  output logic [83:0]  load_data,
  output logic         lane_error
);

  // the partition is built with its default
  localparam int LANES = rse_forest_pkg::LANES;

  logic [1:0]  stage;
  logic [3:0]  lane;
  logic        leaf;
  logic        lane_present;
  logic [7:0]  address;
  logic [2:0]  word_index;
  logic        last_word;
  logic [63:0] word;
  logic        take;
  logic        output_clock;

  assign lane_error = start & (header[19:16] >= 4'(LANES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_present <= 1'b0;
    end else if (start) begin
      lane_present <= (header[19:16] < 4'(LANES));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage <= header[9:8];
      lane  <= header[19:16];
      leaf  <= header[24];
    end
  end

  // eight node words or four leaf words per payload beat
  assign last_word = leaf ? (word_index[1:0] == 2'd3) : (word_index == 3'd7);
  assign word      = leaf ? payload[64*word_index[1:0] +: 64] : {32'd0, payload[32*word_index +: 32]};

  always_ff @(posedge clk) begin
    if (start) begin
      word_index <= 3'd0;
      address    <= header[24] ? {1'b0, header[38:32]} : header[39:32];
    end else if (take) begin
      word_index <= last_word ? 3'd0 : word_index + 3'd1;
      address    <= leaf ? {1'b0, address[6:0] + 7'd1} : address + 8'd1;
    end
  end

  // a load to a missing lane is consumed one beat per cycle
  assign take         = payload_valid & lane_present;
  assign payload_done = payload_valid & (!lane_present | last_word);

  // The outputs are registered to cut the path from the document input's head
  // select to the feature bus, which crosses half the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= take;
    end
  end

  rse_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    load_stage <= stage;
    load_data  <= {lane, 7'd0, leaf, address, word};
  end

endmodule
