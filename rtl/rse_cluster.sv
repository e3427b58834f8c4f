module rse_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         doc_valid,
  output logic         doc_ready,
  input  logic [255:0] doc_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // resets
  logic core_sync_n;
  logic core_rst_n;
  logic [3:0] forest_rst_n;
  logic apb_sync_n;
  logic apb_released;
  logic apb_rst_n;
  logic apb_active;

  // parameter crossing
  logic         request;
  logic         op_apply;
  logic         op_snapshot;
  logic         op_clear;
  logic [315:0] shadow;
  logic         acknowledge;
  logic         needs_set;
  logic         has_set;
  logic         hold_headers;
  logic         snapshot;
  logic         clear_error;
  logic [127:0] idf;
  logic [11:0]  k1;
  logic [23:0]  bm25_threshold;
  logic [127:0] stage_threshold;
  logic [11:0]  c0;
  logic [23:0]  c1;
  logic [255:0] snapshot_counters;
  logic [4:0]   snapshot_peak;
  logic         snapshot_error;

  // document input
  logic         input_idle;
  logic         core_empty;
  logic         slot_available;
  logic [6:0]   slot;
  logic         slot_take;
  logic         pending_full;
  logic         doc_start;
  logic         load_start;
  logic [127:0] header;
  logic         payload_valid;
  logic [255:0] payload;
  logic         payload_done;
  logic         write_valid;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic         write_last;
  logic         write_taken;
  logic [3:0]   fifo_peak;

  // BM25 and admission
  logic         bm25_valid;
  logic [23:0]  bm25_score;
  logic         bm25_pass;
  logic         tag_write;
  logic [6:0]   tag_write_address;
  logic [63:0]  tag_write_data;
  logic         bm25_drop;
  logic [6:0]   bm25_drop_slot;
  logic         order_valid;
  logic [6:0]   order_slot;
  logic         order_pop;
  logic         admission_empty;

  // cascade
  logic              read_valid;
  logic [7:0]        read_address;
  logic [1:0]        read_stage;
  logic [255:0]      read_data;
  logic              tag_read;
  logic [6:0]        tag_read_address;
  logic [63:0]       tag_read_data;
  logic              result_valid;
  logic [63:0]       result_data;
  logic              result_pop;
  logic [3:0]        stage_release;
  logic [3:0][6:0]   stage_release_slot;
  logic [3:0]        stage_drop;
  logic              partition_error;
  logic              cascade_empty;
  logic [3:0]        stage_passed;
  logic [3:0]        handoff_waiting;
  logic [3:0]        dispatch_grant;
  logic [3:0]        dispatch_blocked;
  logic              result_taken;

  // model loader
  logic         load_valid;
  logic [1:0]   load_stage;
  logic [83:0]  load_data;
  logic         lane_error;

  // partitions
  logic [3:0]        feat_valid;
  logic [3:0]        feat_load;
  logic [3:0][255:0] feat_data;
  logic [3:0]        feat_credit;
  logic [3:0]        score_valid;
  logic [3:0][23:0]  score_data;
  logic [3:0]        model_error;

  rse_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .sync_n      (core_sync_n),
    .rst_n       (core_rst_n)
  );

  rse_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_async_n (presetn),
    .sync_n      (apb_sync_n),
    .rst_n       (apb_rst_n)
  );

  assign apb_pready = apb_sync_n & apb_released;

  // the APB reset as the core sees it
  rse_reset_sync u_apb_reset_core (
    .clk         (clk),
    .rst_async_n (presetn),
    .sync_n      (),
    .rst_n       (apb_active)
  );

  rse_apb_regs u_apb_regs (
    .pclk              (pclk),
    .sync_n            (apb_sync_n),
    .rst_n             (apb_rst_n),
    .scan_en           (scan_en),
    .pready            (apb_pready),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pslverr           (apb_pslverr),
    .request           (request),
    .op_apply          (op_apply),
    .op_snapshot       (op_snapshot),
    .op_clear          (op_clear),
    .shadow            (shadow),
    .acknowledge       (acknowledge),
    .needs_set         (needs_set),
    .snapshot_counters (snapshot_counters),
    .snapshot_peak     (snapshot_peak),
    .released          (apb_released),
    .snapshot_error    (snapshot_error)
  );

  rse_param_sync u_param_sync (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .apb_active      (apb_active),
    .request         (request),
    .op_apply        (op_apply),
    .op_snapshot     (op_snapshot),
    .op_clear        (op_clear),
    .shadow          (shadow),
    .acknowledge     (acknowledge),
    .needs_set       (needs_set),
    .pipeline_idle   (input_idle & core_empty),
    .hold_headers    (hold_headers),
    .has_set         (has_set),
    .snapshot        (snapshot),
    .clear_error     (clear_error),
    .idf             (idf),
    .k1              (k1),
    .bm25_threshold  (bm25_threshold),
    .stage_threshold (stage_threshold),
    .c0              (c0),
    .c1              (c1)
  );

  rse_counters u_counters (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .doc_in            (doc_start),
    .bm25_drop         (bm25_drop),
    .stage_drop        (stage_drop),
    .result_out        (result_taken),
    .model_load        (load_start),
    .fifo_peak         (fifo_peak),
    .error_event       (partition_error | lane_error),
    .snapshot          (snapshot),
    .clear_error       (clear_error),
    .snapshot_counters (snapshot_counters),
    .snapshot_peak     (snapshot_peak),
    .snapshot_error    (snapshot_error)
  );

  rse_doc_input u_doc_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .port_enable    (core_sync_n),
    .doc_valid      (doc_valid),
    .doc_ready      (doc_ready),
    .doc_data       (doc_data),
    .has_set        (has_set),
    .hold_headers   (hold_headers),
    .core_empty     (core_empty),
    .idle           (input_idle),
    .slot_available (slot_available),
    .slot           (slot),
    .slot_take      (slot_take),
    .pending_full   (pending_full),
    .doc_start      (doc_start),
    .load_start     (load_start),
    .header         (header),
    .payload_valid  (payload_valid),
    .payload        (payload),
    .payload_done   (payload_done),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_last     (write_last),
    .write_taken    (write_taken),
    .fifo_peak      (fifo_peak)
  );

  rse_slot_list u_slot_list (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .take          (slot_take),
    .available     (slot_available),
    .slot          (slot),
    .release_valid ({stage_release, bm25_drop}),
    .release_slot  ({stage_release_slot, bm25_drop_slot})
  );

  rse_bm25 u_bm25 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (doc_start),
    .length       (header[63:48]),
    .frequency    (header[127:64]),
    .idf          (idf),
    .k1           (k1),
    .c0           (c0),
    .c1           (c1),
    .threshold    (bm25_threshold),
    .result_valid (bm25_valid),
    .score        (bm25_score),
    .pass         (bm25_pass)
  );

  rse_admission u_admission (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .doc_push         (doc_start),
    .doc_id           (header[47:16]),
    .doc_slot         (slot),
    .pending_full     (pending_full),
    .bm25_valid       (bm25_valid),
    .bm25_score       (bm25_score),
    .bm25_pass        (bm25_pass),
    .features_written (write_taken & write_last),
    .tag_busy         (tag_read),
    .tag_write        (tag_write),
    .tag_address      (tag_write_address),
    .tag_data         (tag_write_data),
    .drop_valid       (bm25_drop),
    .drop_slot        (bm25_drop_slot),
    .order_valid      (order_valid),
    .order_slot       (order_slot),
    .order_pop        (order_pop),
    .empty            (admission_empty)
  );

  rse_feature_queue u_feature_queue (
    .clk               (clk),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_data         (read_data),
    .write_valid       (write_valid),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_taken       (write_taken),
    .tag_read          (tag_read),
    .tag_read_address  (tag_read_address),
    .tag_read_data     (tag_read_data),
    .tag_write         (tag_write),
    .tag_write_address (tag_write_address),
    .tag_write_data    (tag_write_data)
  );

  rse_cascade u_cascade (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .partition_credit      (feat_credit),
    .partition_score_valid (score_valid),
    .partition_score       (score_data),
    .partition_error       (model_error),
    .stage_threshold       (stage_threshold),
    .order_valid           (order_valid),
    .order_slot            (order_slot),
    .order_pop             (order_pop),
    .read_valid            (read_valid),
    .read_address          (read_address),
    .read_stage            (read_stage),
    .tag_read              (tag_read),
    .tag_address           (tag_read_address),
    .tag_data              (tag_read_data),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .result_pop            (result_pop),
    .release_valid         (stage_release),
    .release_slot          (stage_release_slot),
    .stage_drop            (stage_drop),
    .model_error           (partition_error),
    .empty                 (cascade_empty),
    .stage_passed          (stage_passed),
    .waiting               (handoff_waiting),
    .grant                 (dispatch_grant),
    .blocked               (dispatch_blocked)
  );

  assign core_empty = admission_empty & cascade_empty;

  rse_result_output u_result_output (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_pop   (result_pop),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .taken        (result_taken)
  );

  rse_model_loader u_model_loader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (load_start),
    .header        (header[63:0]),
    .payload_valid (payload_valid),
    .payload       (payload),
    .payload_done  (payload_done),
    .load_valid    (load_valid),
    .load_stage    (load_stage),
    .load_data     (load_data),
    .lane_error    (lane_error)
  );

  rse_feature_bus u_feature_bus (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .read_stage (read_stage),
    .read_data  (read_data),
    .load_valid (load_valid),
    .load_stage (load_stage),
    .load_data  (load_data),
    .feat_valid (feat_valid),
    .feat_load  (feat_load),
    .feat_data  (feat_data)
  );

  // One copy of the core reset register per partition, each placed beside its
  // rst_n pin. Every copy takes the synchronizer's second stage, so all of
  // them release in the same cycle as core_rst_n.
  for (genvar p = 0; p < 4; p++) begin : g_forest_reset
    rse_reset_copy u_copy (
      .clk    (clk),
      .sync_n (core_sync_n),
      .rst_n  (forest_rst_n[p])
    );
  end

  rse_forest u_forest0 (
    .clk         (clk),
    .rst_n       (forest_rst_n[0]),
    .feat_valid  (feat_valid[0]),
    .feat_load   (feat_load[0]),
    .feat_data   (feat_data[0]),
    .feat_credit (feat_credit[0]),
    .score_valid (score_valid[0]),
    .score_data  (score_data[0]),
    .model_error (model_error[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  rse_forest u_forest1 (
    .clk         (clk),
    .rst_n       (forest_rst_n[1]),
    .feat_valid  (feat_valid[1]),
    .feat_load   (feat_load[1]),
    .feat_data   (feat_data[1]),
    .feat_credit (feat_credit[1]),
    .score_valid (score_valid[1]),
    .score_data  (score_data[1]),
    .model_error (model_error[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  rse_forest u_forest2 (
    .clk         (clk),
    .rst_n       (forest_rst_n[2]),
    .feat_valid  (feat_valid[2]),
    .feat_load   (feat_load[2]),
    .feat_data   (feat_data[2]),
    .feat_credit (feat_credit[2]),
    .score_valid (score_valid[2]),
    .score_data  (score_data[2]),
    .model_error (model_error[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  rse_forest u_forest3 (
    .clk         (clk),
    .rst_n       (forest_rst_n[3]),
    .feat_valid  (feat_valid[3]),
    .feat_load   (feat_load[3]),
    .feat_data   (feat_data[3]),
    .feat_credit (feat_credit[3]),
    .score_valid (score_valid[3]),
    .score_data  (score_data[3]),
    .model_error (model_error[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[23:16] = 8'd0;

  // Hand-off bound. The window of a document that passes stage p runs from
  // score_valid of stage p to its first feat_valid at stage p+1 and must not
  // exceed 8 cycles. The check is waived for the document if, in any cycle
  // before its dispatch, there is contention: an older document already
  // waits for stage p+1, stage p+1 has no credit, the buffer behind stage p+1
  // (the result FIFO for stage 3) is full, or the queue read port is busy with
  // or granted to another dispatch.
  logic [2:0]      handoff_active;
  logic [2:0]      handoff_granted;
  logic [2:0]      handoff_waived;
  logic [2:0][3:0] handoff_age;

  for (genvar p = 0; p < 3; p++) begin : g_handoff
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        handoff_active[p]  <= 1'b0;
        handoff_granted[p] <= 1'b0;
        handoff_waived[p]  <= 1'b0;
        handoff_age[p]     <= 4'd0;
      end else if (score_valid[p]) begin
        handoff_active[p]  <= 1'b1;
        handoff_granted[p] <= 1'b0;
        handoff_waived[p]  <= 1'b0;
        handoff_age[p]     <= 4'd1;
      end else if (handoff_active[p]) begin
        if (handoff_age[p] != 4'd15) begin
          handoff_age[p] <= handoff_age[p] + 4'd1;
        end
        if (handoff_age[p] == 4'd1) begin
          if (!stage_passed[p]) begin
            handoff_active[p] <= 1'b0;
          end
          if (handoff_waiting[p]) begin
            handoff_waived[p] <= 1'b1;
          end
        end else if (!handoff_granted[p]) begin
          if (dispatch_grant[p+1]) begin
            handoff_granted[p] <= 1'b1;
          end else if (dispatch_blocked[p+1]) begin
            handoff_waived[p] <= 1'b1;
          end
        end
        if (handoff_granted[p] && feat_valid[p+1]) begin
          handoff_active[p] <= 1'b0;
        end
      end
    end

    // the port reset also disables the check, because the registered reset
    // and these flops are unknown until the first reset has passed through
    assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      !(handoff_active[p] && !handoff_waived[p] && (handoff_age[p] > 4'd8)));
  end

endmodule
