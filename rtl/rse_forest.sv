module rse_forest #(
  parameter int LANES = rse_forest_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         feat_valid,
  input  logic         feat_load,
  input  logic [255:0] feat_data,
  output logic         feat_credit,
  output logic         score_valid,
  output logic [23:0]  score_data,
  output logic         model_error,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int NORTH_LANES = LANES / 2;

  logic         beat_valid;
  logic         beat_load;
  logic [255:0] beat_data;
  logic         feature_beat;
  logic         model_write;

  logic [1:0]   beat_count;
  logic [2:0]   beat_enable;
  logic         loading_full;
  logic         lanes_ready;
  logic         walking;
  logic         walk_end;
  logic         sum_settle;
  logic         capture;
  logic         start;

  logic [767:0] north_features;
  logic [767:0] south_features;

  logic [LANES-1:0]       node_write;
  logic [LANES-1:0]       leaf_write;
  logic [7:0]             north_address;
  logic [7:0]             south_address;
  logic [63:0]            north_data;
  logic [63:0]            south_data;

  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0][17:0] lane_sums;
  logic [LANES-1:0]       lane_errors;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_load  <= 1'b0;
    end else begin
      beat_valid <= feat_valid;
      beat_load  <= feat_load;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= feat_data;
  end

  assign feature_beat = beat_valid & !beat_load;
  assign model_write  = beat_valid & beat_load;

  // loading buffer fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
    end else if (start) begin
      beat_count <= 2'd0;
    end else if (feature_beat) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_beat_enable
    assign beat_enable[k] = feature_beat & (beat_count == 2'(k));
  end

  assign loading_full = (beat_count == 2'd3);

  // document hand-over
  // start is decided in the last cycle of the slowest lane and goes straight to
  // every node memory enable, so back-to-back documents leave no gap
  assign lanes_ready = &lane_ready;
  assign start       = loading_full & lanes_ready;
  assign walk_end    = walking & lanes_ready;

  // lane sums are taken two cycles after the walk ends, because the last leaf
  // value is added in the cycle after its lane finishes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking     <= 1'b0;
      sum_settle  <= 1'b0;
      capture     <= 1'b0;
      feat_credit <= 1'b0;
    end else begin
      walking     <= start | (walking & !lanes_ready);
      sum_settle  <= walk_end;
      capture     <= sum_settle;
      feat_credit <= start;
    end
  end

  rse_feature_buffer u_features (
    .clk            (clk),
    .scan_en        (scan_en),
    .beat_data      (beat_data),
    .beat_enable    (beat_enable),
    .copy           (start),
    .north_features (north_features),
    .south_features (south_features)
  );

  rse_model_write #(
    .LANES (LANES)
  ) u_model_write (
    .clk           (clk),
    .scan_en       (scan_en),
    .walking       (walking),
    .port_data     (feat_data[71:0]),
    .write_valid   (model_write),
    .memory        (beat_data[72]),
    .lane          (beat_data[83:80]),
    .node_write    (node_write),
    .leaf_write    (leaf_write),
    .north_address (north_address),
    .south_address (south_address),
    .north_data    (north_data),
    .south_data    (south_data)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    rse_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .features      ((i < NORTH_LANES) ? north_features : south_features),
      .start         (start),
      .capture       (capture),
      .node_write    (node_write[i]),
      .leaf_write    (leaf_write[i]),
      .write_address ((i < NORTH_LANES) ? north_address : south_address),
      .write_data    ((i < NORTH_LANES) ? north_data : south_data),
      .ready         (lane_ready[i]),
      .sum           (lane_sums[i]),
      .error         (lane_errors[i])
    );
  end

  rse_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk         (clk),
    .rst_n       (rst_n),
    .capture     (capture),
    .lane_sums   (lane_sums),
    .lane_errors (lane_errors),
    .score_valid (score_valid),
    .score       (score_data),
    .model_error (model_error)
  );

  // chains are stitched by the flow
  assign scan_out = 4'd0;

endmodule
