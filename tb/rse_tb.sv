`timescale 1ns/1ps

module rse_tb;

  localparam int MaxBeats = 16384;
  localparam int MaxPackets = 4096;
  localparam int MaxDocs = 4096;
  localparam int MaxSets = 4;
  localparam int Slots = 85;
  localparam real PclkHalf = 2.5;
  localparam real PclkPhase = 1.234;
  localparam real DriveSkew = 0.1;
  localparam real Forever = 1.0e12;

  localparam logic [11:0] Ctrl = 12'h000;
  localparam logic [11:0] Status = 12'h004;
  localparam logic [11:0] IdReg = 12'h008;
  localparam logic [11:0] Idf = 12'h010;
  localparam logic [11:0] DocsIn = 12'h080;
  localparam logic [11:0] DocsBm25Drop = 12'h084;
  localparam logic [11:0] DocsStageDrop = 12'h088;
  localparam logic [11:0] ResultsOut = 12'h098;
  localparam logic [11:0] ModelLoads = 12'h09C;
  localparam logic [11:0] BeatFifoPeak = 12'h0A0;
  localparam logic [31:0] IdValue = 32'h52534501;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real period_ns = 0.8889;
  real high_ns;
  real low_ns;

  // a test may change period_ns while both resets are held
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    forever begin
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
      high_ns = (period_ps / 2) / 1000.0;
      low_ns = (period_ps - period_ps / 2) / 1000.0;
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // the two clocks are unrelated, so a power-up run takes the phase of pclk from its seed
  initial begin
    string name;
    real phase_ns;
    phase_ns = PclkPhase;
    if ($value$plusargs("test=%s", name) && name == "power_up") phase_ns = $urandom_range(4999) / 1000.0;
    #(phase_ns);
    forever #(PclkHalf) pclk = ~pclk;
  end

  // ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic doc_valid = 1'b0;
  logic doc_ready;
  logic [255:0] doc_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  rse_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .doc_valid   (doc_valid),
    .doc_ready   (doc_ready),
    .doc_data    (doc_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // case data
  string test_name = "";
  logic [255:0] beats [MaxBeats];
  logic [39:0] expect_mem [MaxDocs * MaxSets];
  logic [31:0] params [MaxSets * 16];
  logic [31:0] info [16];
  int n_beats = 0;
  int n_packets = 0;
  int n_docs = 0;
  int n_sets = 0;
  int n_segments = 0;
  int segment_end [8];
  int lanes = 8;
  int pkt_start [MaxPackets];
  int pkt_len [MaxPackets];
  bit pkt_load [MaxPackets];
  int pkt_doc [MaxPackets];
  int doc_pkt [MaxDocs];

  // error reporting
  int errors = 0;
  int max_errors = 5;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.3f ns %s", $realtime, message);
    if (errors >= max_errors) finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic logic [31:0] doc_id(input int doc);
    return beats[pkt_start[doc_pkt[doc]]][47:16];
  endfunction

  function automatic logic [3:0] expect_code(input int doc, input int set);
    return expect_mem[doc * MaxSets + set][35:32];
  endfunction

  function automatic logic [31:0] expect_score(input int doc, input int set);
    return expect_mem[doc * MaxSets + set][31:0];
  endfunction

  function automatic bit expect_error(input int doc, input int set);
    return expect_mem[doc * MaxSets + set][36];
  endfunction

  function automatic int lowest_set(input int mask);
    for (int s = 0; s < MaxSets; s++) if (mask[s]) return s;
    return 0;
  endfunction

  task automatic load_case();
    string base;
    int index;
    base = {"tests/cases/", test_name};
    foreach (info[i]) info[i] = '0;
    $readmemh({base, "_info.hex"}, info);
    $readmemh({base, "_beats.hex"}, beats);
    $readmemh({base, "_expect.hex"}, expect_mem);
    $readmemh({base, "_params.hex"}, params);
    n_beats = int'(info[0]);
    n_packets = int'(info[1]);
    n_docs = int'(info[2]);
    n_sets = int'(info[3]);
    n_segments = int'(info[4]);
    if (n_beats == 0 || n_beats > MaxBeats || n_packets > MaxPackets || n_docs > MaxDocs
        || n_segments == 0 || n_segments > 8) begin
      fail($sformatf("case files of test '%s' are missing or too large", test_name));
      finish_run();
    end
    for (int s = 0; s < n_segments; s++) segment_end[s] = int'(info[5 + s]);
    if (info[5 + n_segments] != 0) lanes = int'(info[5 + n_segments]);

    // packet table
    index = 0;
    for (int p = 0; p < n_packets; p++) begin
      hold_until_ns[p] = 0.0;
      hold_from_beat[p] = 0;
      packet_head_ns[p] = 0.0;
      packet_end_ns[p] = 0.0;
      pkt_start[p] = index;
      pkt_load[p] = beats[index][0];
      pkt_len[p] = beats[index][0] ? 1 + int'(beats[index][55:48]) : 4;
      pkt_doc[p] = -1;
      index += pkt_len[p];
    end
    if (index != n_beats) begin
      fail("packet table does not match the beat count");
      finish_run();
    end
    index = 0;
    for (int p = 0; p < n_packets; p++) begin
      if (!pkt_load[p]) begin
        pkt_doc[p] = index;
        doc_pkt[index] = p;
        index++;
      end
    end
    if (index != n_docs) begin
      fail("document count does not match the case");
      finish_run();
    end
  endtask

  // bench state shared by the port loop and the scenario
  typedef struct {
    int doc;
    int mask;
  } entry_t;

  entry_t sb_queue [$];
  int sb_pending = 0;
  int sb_last_rank = 0;
  int set_rank [MaxSets] = '{0, 1, 2, 3};
  bit set_applied [MaxSets] = '{0, 0, 0, 0};
  int phase_mask = 1;
  longint cycle = 0;

  int drv_next = 0;
  int drv_beat = 0;
  int drv_limit = 0;
  int drv_gap = 0;
  int resume_point = -1;
  real hold_until_ns [MaxPackets];
  int hold_from_beat [MaxPackets];
  int aim_from = MaxPackets;
  real packet_head_ns [MaxPackets];
  real packet_end_ns [MaxPackets];
  int ready_low_run = 0;
  bit checks_on = 1'b0;
  bit expect_no_ready = 1'b1;

  int sink_mode = 0;
  int sink_percent = 100;
  int sink_low = 0;
  int sink_high = 0;
  int sink_count = 0;
  int stall_cycles = 0;

  bit doc_ready_seen = 1'b0;
  real first_header_ns = 0.0;
  real last_result_ns = 0.0;
  int rst_low_cycles = 0;
  int rst_high_cycles = 100;
  bit prev_res_valid = 1'b0;
  bit prev_res_ready = 1'b0;
  logic [63:0] prev_res_data = '0;

  // expected counters since the last core reset
  int exp_docs_in = 0;
  int exp_bm25_drop = 0;
  int exp_stage_drop [4] = '{0, 0, 0, 0};
  int exp_results = 0;
  int exp_loads = 0;
  bit exp_error = 1'b0;

  int set_matches [MaxSets] = '{0, 0, 0, 0};
  int docs_accepted = 0;
  int results_seen = 0;
  longint header_cycle [MaxDocs];
  real header_ns [MaxDocs];
  int header_low_run [MaxDocs];
  int low_watch = -1;
  longint result_cycle [MaxDocs];
  int result_order [MaxDocs];

  // port loop
  task automatic header_taken(input int pkt);
    int doc;
    int mask;
    int low;
    bit passes;
    if (pkt_load[pkt]) begin
      exp_loads++;
      if (int'(beats[pkt_start[pkt]][19:16]) >= lanes) exp_error = 1'b1;
      if (resume_point < 0) resume_point = pkt;
      return;
    end
    resume_point = -1;
    doc = pkt_doc[pkt];
    mask = phase_mask;
    low = lowest_set(mask);
    passes = expect_code(doc, low) == 0;
    for (int s = 0; s < MaxSets; s++) begin
      if (mask[s] && (expect_code(doc, s) == 0) != passes)
        fail($sformatf("document %0d passes under one allowed set and not another", doc));
      if (mask[s]) exp_error |= expect_error(doc, s);
    end
    sb_queue.push_back('{doc, mask});
    header_cycle[doc] = cycle;
    header_ns[doc] = $realtime;
    header_low_run[doc] = 0;
    low_watch = doc;
    if (docs_accepted == 0) first_header_ns = $realtime;
    docs_accepted++;
    exp_docs_in++;
    case (int'(expect_code(doc, low)))
      0: sb_pending++;
      1: exp_bm25_drop++;
      default: exp_stage_drop[int'(expect_code(doc, low)) - 2]++;
    endcase
  endtask

  task automatic result_taken(input logic [63:0] data);
    entry_t head;
    int matched;
    string seen;
    string wanted;
    while (sb_queue.size() > 0 && expect_code(sb_queue[0].doc, lowest_set(sb_queue[0].mask)) != 0)
      void'(sb_queue.pop_front());
    seen = $sformatf("id %08x score %08x", data[63:32], data[31:0]);
    if (sb_queue.size() == 0) begin
      fail($sformatf("result %0d with no document expected: %s", results_seen, seen));
      return;
    end
    head = sb_queue.pop_front();
    sb_pending--;
    stall_cycles = 0;
    exp_results++;
    result_cycle[head.doc] = cycle;
    last_result_ns = $realtime;
    result_order[results_seen] = head.doc;
    results_seen++;
    // a set applied earlier than the last one matched is no longer allowed
    matched = -1;
    wanted = "";
    for (int s = 0; s < MaxSets; s++) begin
      if (head.mask[s] && set_rank[s] >= sb_last_rank) begin
        wanted = {wanted, $sformatf(" set %0d score %08x", s, expect_score(head.doc, s))};
        if (data[31:0] == expect_score(head.doc, s) && (matched < 0 || set_rank[s] < set_rank[matched]))
          matched = s;
      end
    end
    if (data[63:32] != doc_id(head.doc))
      fail($sformatf("result %0d: expected document %0d id %08x, seen %s", results_seen - 1,
                     head.doc, doc_id(head.doc), seen));
    else if (matched < 0)
      fail($sformatf("result %0d: document %0d id %08x expected%s, seen %s", results_seen - 1,
                     head.doc, doc_id(head.doc), wanted, seen));
    else begin
      sb_last_rank = set_rank[matched];
      set_matches[matched]++;
    end
  endtask

  task automatic flush_after_reset();
    sb_queue.delete();
    sb_pending = 0;
    exp_docs_in = 0;
    exp_bm25_drop = 0;
    exp_stage_drop = '{0, 0, 0, 0};
    exp_results = 0;
    exp_loads = 0;
    exp_error = 1'b0;
  endtask

  task automatic cut_packet();
    if (drv_beat != 0) begin
      if (pkt_load[drv_next]) begin
        if (resume_point < 0) resume_point = drv_next;
      end else begin
        drv_next++;
      end
      drv_beat = 0;
    end
    if (resume_point >= 0) drv_next = resume_point;
    resume_point = -1;
  endtask

  task automatic sample_ports();
    bit live;
    live = checks_on && rst_n && rst_high_cycles > 6;

    // doc_ready low from the edge after a header on shows that the input buffer is full
    if (low_watch >= 0) begin
      if (doc_ready) low_watch = -1;
      else header_low_run[low_watch]++;
    end

    if (!rst_n) begin
      rst_low_cycles++;
      if (rst_low_cycles == 1) begin
        // a beat taken at this edge still counts, then the packet is cut
        if (doc_valid && doc_ready) beat_taken();
        cut_packet();
      end
      if (checks_on && rst_low_cycles >= 4 && doc_ready) fail("doc_ready high during core reset");
    end else begin
      if (rst_low_cycles > 0) begin
        flush_after_reset();
        rst_high_cycles = 0;
      end
      rst_low_cycles = 0;
      rst_high_cycles++;
    end

    if (checks_on && rst_n && rst_high_cycles > 1) begin
      if ($isunknown({doc_ready, res_valid}))
        fail("unknown value on doc_ready or res_valid");
      if (res_valid && $isunknown(res_data)) fail("unknown value on res_data");
      if (expect_no_ready && doc_ready) fail("doc_ready high while the core has no applied set");
      if (doc_valid && doc_ready) beat_taken();
      if (res_valid && res_ready) result_taken(res_data);
    end

    // result port protocol
    if (live && prev_res_valid && !prev_res_ready) begin
      if (!res_valid) fail("res_valid fell before the result was taken");
      else if (res_data != prev_res_data)
        fail($sformatf("res_data changed from %016x to %016x while stalled", prev_res_data,
                       res_data));
    end
    prev_res_valid = res_valid;
    prev_res_ready = res_ready;
    prev_res_data = res_data;

    if (doc_valid && !doc_ready) ready_low_run++;
    else if (doc_valid) ready_low_run = 0;

    if (sb_pending > 0 && res_ready && rst_n) begin
      stall_cycles++;
      if (stall_cycles == 6000)
        fail($sformatf("no result for 6000 cycles with %0d results due", sb_pending));
    end else if (sb_pending == 0 || !rst_n) begin
      stall_cycles = 0;
    end
  endtask

  task automatic beat_taken();
    if (drv_beat == 0) begin
      packet_head_ns[drv_next] = $realtime;
      header_taken(drv_next);
    end
    drv_beat++;
    if (drv_beat == pkt_len[drv_next]) begin
      packet_end_ns[drv_next] = $realtime;
      drv_next++;
      drv_beat = 0;
    end
  endtask

  // a beat that is held is offered from the first edge at or after its release
  function automatic bit held();
    if (drv_beat == 0 && drv_next >= aim_from && !pkt_load[drv_next]) return 1'b1;
    return drv_beat >= hold_from_beat[drv_next]
        && $realtime - DriveSkew + period_ns < hold_until_ns[drv_next];
  endfunction

  task automatic drive_ports();
    if (!rst_n || !checks_on) begin
      doc_valid = 1'b0;
    end else if (doc_valid && !doc_ready_seen) begin
      doc_valid = 1'b1;
    end else if (drv_next < drv_limit && !held() && $urandom_range(99) >= drv_gap) begin
      doc_valid = 1'b1;
      doc_data = beats[pkt_start[drv_next] + drv_beat];
    end else begin
      doc_valid = 1'b0;
    end

    case (sink_mode)
      0: res_ready = checks_on;
      1: res_ready = checks_on && ($urandom_range(99) < sink_percent);
      2: begin
        sink_count++;
        if (sink_count >= sink_low + sink_high) sink_count = 0;
        res_ready = checks_on && sink_count >= sink_low;
      end
      default: res_ready = 1'b0;
    endcase
  endtask

  // outputs are read at the rising edge and inputs change just after it, so a
  // zero-delay netlist behind its clock buffers sees no race
  initial begin : port_loop
    forever begin
      @(posedge clk);
      cycle++;
      doc_ready_seen = doc_ready && rst_n;
      sample_ports();
      #(DriveSkew);
      drive_ports();
    end
  end

  // apb
  bit apb_grace = 1'b1;
  int presetn_low_cycles = 0;
  real apb_done_ns = 0.0;
  int apply_widen = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      presetn_low_cycles++;
      if (checks_on && presetn_low_cycles >= 4 && apb_pready) fail("apb_pready high during APB reset");
    end else begin
      presetn_low_cycles = 0;
    end
  end

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error, input bit now = 1'b0,
                     input bit skip_setup = 1'b0);
    int waits;
    if (!now) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    if (!skip_setup) @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (!apb_grace)
        fail($sformatf("APB wait state at address %03x", address));
      if (waits > 20) begin
        fail($sformatf("APB transfer at address %03x never completes", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_done_ns = $realtime;
    if ($isunknown({error, rdata})) fail($sformatf("unknown APB response at address %03x", address));

    // headers taken from this edge on may carry the set being applied
    if (write && address == Ctrl && wdata[0] && !error && apply_widen != 0) begin
      phase_mask |= apply_widen;
      apply_widen = 0;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input bit refused = 1'b0);
    logic [31:0] rdata;
    bit error;
    apb(1'b1, address, data, rdata, error);
    if (error != refused)
      fail($sformatf("APB write %03x = %08x: pslverr %0d, expected %0d", address, data, error,
                     refused));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb(1'b0, address, '0, data, error);
    if (error) fail($sformatf("APB read %03x refused", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("%s (%03x): read %08x, expected %08x", what, address, data, value));
  endtask

  task automatic apb_refused(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb(write, address, 32'hFFFF_FFFF, data, error);
    if (!error) fail($sformatf("APB %s at %03x was not refused", write ? "write" : "read", address));
    if (!write && data != 0) fail($sformatf("refused read at %03x returned %08x", address, data));
  endtask

  // clock-domain helpers for the scenario
  task automatic clk_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic logic [31:0] param_mask(input int k);
    case (k)
      8: return 32'h0000_0FFF;
      9: return 32'h0000_00FF;
      11: return 32'h00FF_FFFF;
      12, 13, 14, 15: return 32'hFFFF_FFFF;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [11:0] param_address(input int k);
    return k < 12 ? Idf + 12'(4 * k) : 12'h040 + 12'(4 * (k - 12));
  endfunction

  task automatic write_set(input int set, input int first = 0, input int last = 15);
    for (int k = first; k <= last; k++) apb_write(param_address(k), params[set * 16 + k]);
  endtask

  task automatic check_set(input int set);
    for (int k = 0; k < 16; k++)
      apb_expect(param_address(k), params[set * 16 + k] & param_mask(k),
                 $sformatf("shadow register %0d of set %0d", k, set));
  endtask

  task automatic poll_ctrl(input int bit_index, input string what);
    logic [31:0] data;
    for (int tries = 0; tries < 4000; tries++) begin
      apb_read(Ctrl, data);
      if (!data[bit_index]) return;
    end
    fail($sformatf("CTRL bit %0d (%s) never returns to 0", bit_index, what));
    finish_run();
  endtask

  // a set applied again ranks after every other set applied so far
  task automatic promote_set(input int set);
    foreach (set_rank[s])
      if (s != set && set_applied[s] && set_rank[s] >= set_rank[set]) set_rank[set] = set_rank[s] + 1;
    set_applied[set] = 1'b1;
  endtask

  // documents whose header was taken after the given time must carry the given sets
  task automatic narrow_after(input real time_ns, input int mask);
    foreach (sb_queue[i])
      if (header_ns[sb_queue[i].doc] > time_ns) sb_queue[i].mask = mask;
    phase_mask = mask;
  endtask

  // writes the set, applies it and waits for CTRL.APPLY to clear; documents taken
  // meanwhile may carry either set
  task automatic apply_set(input int set, input bit write = 1'b1, input bit check = 1'b1);
    logic [31:0] data;
    if (write) begin
      write_set(set);
      if (check) check_set(set);
    end
    apb_read(Status, data);
    if (!data[0]) fail("STATUS bit 0 is clear after the shadow set was written");
    @(negedge clk);
    phase_mask = phase_mask | (1 << set);
    promote_set(set);
    expect_no_ready = 1'b0;
    apb_write(Ctrl, 32'h1);
    poll_ctrl(0, "APPLY");
    @(negedge clk);
    phase_mask = 1 << set;
    apb_read(Status, data);
    if (data[0] || data[1] || data[3])
      fail($sformatf("STATUS %08x after the apply completed", data));
  endtask

  task automatic snapshot(input bit clear_error, output bit error_bit);
    logic [31:0] data;
    apb_write(Ctrl, clear_error ? 32'h6 : 32'h2);
    poll_ctrl(1, "SNAPSHOT");
    apb_read(Status, data);
    error_bit = data[2];
  endtask

  task automatic check_counters(input string where);
    bit error_bit;
    snapshot(1'b0, error_bit);
    if (error_bit != exp_error)
      fail($sformatf("%s: STATUS model error %0d, expected %0d", where, error_bit, exp_error));
    apb_expect(DocsIn, exp_docs_in, {where, ": DOCS_IN"});
    apb_expect(DocsBm25Drop, exp_bm25_drop, {where, ": DOCS_BM25_DROP"});
    for (int p = 0; p < 4; p++)
      apb_expect(DocsStageDrop + 12'(4 * p), exp_stage_drop[p],
                 $sformatf("%s: DOCS_STAGE_DROP[%0d]", where, p));
    apb_expect(ResultsOut, exp_results, {where, ": RESULTS_OUT"});
    apb_expect(ModelLoads, exp_loads, {where, ": MODEL_LOADS"});
    $display("counters %s: docs %0d bm25 drop %0d stage drop %0d %0d %0d %0d results %0d loads %0d",
             where, exp_docs_in, exp_bm25_drop, exp_stage_drop[0], exp_stage_drop[1],
             exp_stage_drop[2], exp_stage_drop[3], exp_results, exp_loads);
  endtask

  task automatic check_error_bit(input bit clear_error, input bit expected, input string where);
    bit error_bit;
    snapshot(clear_error, error_bit);
    if (error_bit != expected)
      fail($sformatf("%s: STATUS model error %0d, expected %0d", where, error_bit, expected));
    if (clear_error) exp_error = 1'b0;
  endtask

  task automatic send_until(input int segment);
    @(negedge clk);
    drv_limit = segment_end[segment];
    while (drv_next < drv_limit) @(negedge clk);
  endtask

  task automatic wait_results(input int settle = 600);
    while (sb_pending > 0 || drv_beat != 0) @(negedge clk);
    clk_cycles(settle);
  endtask

  task automatic wait_docs(input int count);
    while (docs_accepted < count) @(negedge clk);
  endtask

  task automatic wait_queue_full(input int cycles);
    while (ready_low_run < cycles) @(negedge clk);
  endtask

  // called at a falling clk edge
  task automatic core_reset(input int cycles, input bit on_pclk = 1'b0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    if (on_pclk) @(negedge pclk);
    else @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    apb_grace = 1'b1;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // an access in the first pclk cycle after presetn rises; wait states are allowed
  // only until the synchronizer lets go
  task automatic access_after_apb_reset();
    logic [31:0] data;
    bit error;
    apb(1'b0, IdReg, '0, data, error, 1'b1);
    if (error || data != IdValue)
      fail($sformatf("first access after presetn: ID %08x pslverr %0d", data, error));
    apb_grace = 1'b0;
  endtask

  task automatic wait_doc_ready(input int limit, input string what);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (doc_ready) return;
    end
    fail($sformatf("doc_ready stays low %0d cycles %s", limit, what));
  endtask

  task automatic expect_ready_low(input int cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (doc_ready) begin
        fail($sformatf("doc_ready rises %s", what));
        return;
      end
    end
  endtask

  task automatic start_up(input int set, input real period = 0.0, input bit check = 1'b1);
    logic [31:0] data;
    bit error;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_grace = 1'b1;
    expect_no_ready = 1'b1;
    if (period > 0.0) period_ns = period;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    apb(1'b0, IdReg, '0, data, error, 1'b1);
    if (error || data != IdValue) fail($sformatf("ID reads %08x pslverr %0d", data, error));
    apb_grace = 1'b0;
    @(negedge clk);
    checks_on = 1'b1;
    clk_cycles(40);
    apb_read(Status, data);
    if (!data[1]) fail($sformatf("STATUS %08x: the core does not report that it waits for a set",
                                 data));
    if (doc_ready) fail("doc_ready high before any set was applied");
    apply_set(set, 1'b1, check);
  endtask

  task automatic finish_checks();
    int outstanding;
    wait_results();
    outstanding = 0;
    foreach (sb_queue[i]) if (expect_code(sb_queue[i].doc, lowest_set(sb_queue[i].mask)) == 0)
      outstanding++;
    if (outstanding != 0) fail($sformatf("%0d results never arrived", outstanding));
    if (res_valid) fail("a result is offered that no document explains");
  endtask

  function automatic real interval(input longint first, input longint last, input int count);
    return count > 0 ? real'(last - first) / real'(count) : 0.0;
  endfunction

  // scenarios
  task automatic run_workload();
    int first;
    int last;
    start_up(0);
    send_until(0);
    finish_checks();
    first = 20;
    last = results_seen - 1;
    $display("FIGURE stage_interval_cycles %0.2f",
             interval(result_cycle[result_order[first]], result_cycle[result_order[last]],
                      last - first));
    $display("FIGURE workload_start_ns %0.1f", first_header_ns);
    $display("FIGURE workload_end_ns %0.1f", last_result_ns);
    check_counters("workload");
  endtask

  task automatic run_bm25_rate();
    int first;
    int last;
    start_up(0);
    send_until(0);
    finish_checks();
    first = 64;
    last = n_docs - 16;
    $display("FIGURE bm25_interval_cycles %0.2f",
             interval(header_cycle[first], header_cycle[last], last - first));
    check_counters("bm25_rate");
  endtask

  task automatic run_saturated();
    logic [31:0] data;
    start_up(0);
    send_until(0);
    finish_checks();
    check_counters("saturated");
    apb_read(BeatFifoPeak, data);
    $display("FIGURE beat_fifo_peak %0d", data);
    if (data == 0 || data > 31) fail($sformatf("BEAT_FIFO_PEAK reads %0d", data));
    $display("saturated: %0d documents in %0d cycles", n_docs,
             header_cycle[n_docs - 1] - header_cycle[0]);
  endtask

  task automatic run_back_to_back();
    start_up(0);
    drv_gap = 0;
    send_until(0);
    finish_checks();
    check_counters("back_to_back");
  endtask

  task automatic run_apply();
    logic [31:0] data;
    start_up(0);
    sink_mode = 1;
    sink_percent = 70;
    drv_gap = 85;
    @(negedge clk);
    drv_limit = segment_end[0];
    wait_docs(30);
    write_set(1);
    wait_docs(45);
    apply_set(1, 1'b0);
    $display("apply: set 1 in use after document %0d", docs_accepted);
    apb_expect(DocsIn, 32'h0, "DOCS_IN with no snapshot taken");
    wait_docs(90);
    sink_mode = 0;
    write_set(2, 0, 7);
    apb_read(Status, data);
    if (!data[0]) fail("STATUS bit 0 clear after a shadow write");
    write_set(2, 8, 15);
    apply_set(2, 1'b0);
    $display("apply: set 2 in use after document %0d", docs_accepted);
    send_until(0);
    finish_checks();
    check_counters("apply");
    $display("apply: results under sets 0, 1 and 2: %0d %0d %0d", set_matches[0], set_matches[1],
             set_matches[2]);
    for (int s = 0; s < 3; s++)
      if (set_matches[s] < 10) fail($sformatf("only %0d results under set %0d", set_matches[s], s));
  endtask

  task automatic run_model_error();
    longint gap;
    longint widest;
    start_up(0);
    send_until(0);
    finish_checks();
    if (!exp_error) fail("segment 0 of model_error gives no model error");

    // looping and deep trees stop at six words, so the stage keeps its pace
    widest = 0;
    for (int r = 6; r < 56; r++) begin
      gap = result_cycle[result_order[r]] - result_cycle[result_order[r - 1]];
      if (gap > widest) widest = gap;
    end
    $display("model_error: widest gap between results %0d cycles", widest);
    if (widest > 52) fail($sformatf("results %0d cycles apart with a corrupt model", widest));
    check_counters("corrupt model");
    check_error_bit(1'b1, 1'b1, "snapshot with CLEAR_ERROR");
    check_error_bit(1'b0, 1'b0, "snapshot after CLEAR_ERROR");
    send_until(1);
    finish_checks();
    check_counters("model loaded again");
    send_until(2);
    finish_checks();
    check_counters("loads to lanes 9 and 15");
    apb_write(Ctrl, 32'h4);
    check_error_bit(1'b0, 1'b1, "CLEAR_ERROR without SNAPSHOT");
    check_error_bit(1'b1, 1'b1, "snapshot with CLEAR_ERROR");
    check_error_bit(1'b0, 1'b0, "snapshot after CLEAR_ERROR");

    // six-word limit in every lane of every stage
    send_until(3);
    finish_checks();
    if (!exp_error) fail("segment 3 of model_error gives no model error");
    check_counters("six-word limit in every lane");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    int mark;
    start_up(0);
    sink_mode = 0;

    // in mid-load; the set is sent again without software
    @(negedge clk);
    drv_limit = segment_end[0];
    while (drv_next < segment_end[0] / 2 || drv_beat < 1) @(negedge clk);
    core_reset(3, 1'b1);
    apb(1'b0, IdReg, '0, data, error, 1'b1);
    if (error || data != IdValue)
      fail($sformatf("access after rst_n: ID %08x pslverr %0d", data, error));
    wait_doc_ready(4000, "after a core reset in mid-load");
    send_until(0);

    // at a packet boundary and in mid-document, with result backpressure
    sink_mode = 1;
    sink_percent = 60;
    drv_gap = 20;
    @(negedge clk);
    drv_limit = segment_end[1];
    mark = docs_accepted;
    wait_docs(mark + 20);
    while (drv_beat != 0) @(negedge clk);
    drv_limit = drv_next;
    clk_cycles(3);
    core_reset(5);
    drv_limit = segment_end[1];
    wait_doc_ready(4000, "after a core reset between packets");
    wait_docs(mark + 40);
    while (drv_beat != 2 || pkt_load[drv_next]) @(negedge clk);
    core_reset(4);
    wait_doc_ready(4000, "after a core reset in mid-document");
    send_until(1);
    finish_checks();
    check_counters("after resets in traffic");

    // half-written set: the core waits for software
    sink_mode = 0;
    drv_gap = 0;
    write_set(1, 0, 7);
    @(negedge clk);
    core_reset(3);
    @(negedge clk);
    expect_no_ready = 1'b1;
    drv_limit = segment_end[2];
    expect_ready_low(2500, "after a core reset with a changed shadow set");
    apb_read(Status, data);
    if (!data[1] || !data[0])
      fail($sformatf("STATUS %08x while the core waits for a changed set", data));
    write_set(1, 8, 15);
    apply_set(1, 1'b0);
    send_until(2);
    finish_checks();
    check_counters("set 1 after the core waited");

    // core reset while an apply waits for the cascade to drain
    sink_mode = 3;
    @(negedge clk);
    drv_limit = segment_end[3];
    wait_queue_full(400);
    write_set(2);
    @(negedge clk);
    phase_mask = phase_mask | 4;
    apb_write(Ctrl, 32'h1);
    repeat (100) @(posedge pclk);
    apb_read(Ctrl, data);
    if (!data[0]) fail("APPLY completed while the cascade was full");
    @(negedge clk);
    phase_mask = 4;
    core_reset(6);
    sink_mode = 0;
    poll_ctrl(0, "APPLY after a core reset");
    send_until(3);
    finish_checks();
    check_counters("set 2 applied across a core reset");
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    bit error;
    start_up(0);
    sink_mode = 1;
    sink_percent = 50;
    @(negedge clk);
    drv_limit = segment_end[0];

    // in mid-traffic
    wait_docs(10);
    apb_reset(4);
    access_after_apb_reset();
    for (int k = 0; k < 16; k++)
      apb_expect(param_address(k), 32'h0, $sformatf("shadow register %0d after APB reset", k));
    apb_expect(Ctrl, 32'h0, "CTRL after APB reset");

    // register map
    for (int k = 0; k < 16; k++) begin
      apb_write(param_address(k), 32'hFFFF_FFFF);
      apb_expect(param_address(k), param_mask(k), $sformatf("shadow register %0d mask", k));
    end
    apb_refused(1'b1, Status);
    apb_refused(1'b1, IdReg);
    apb_refused(1'b1, DocsIn);
    apb_refused(1'b1, ResultsOut);
    apb_refused(1'b1, BeatFifoPeak);
    apb_refused(1'b0, 12'h00C);
    apb_refused(1'b1, 12'h00C);
    apb_refused(1'b0, 12'h050);
    apb_refused(1'b0, 12'h07C);
    apb_refused(1'b0, 12'h0A4);
    apb_refused(1'b1, 12'h0A4);
    apb_refused(1'b0, 12'hFFC);
    apb_expect(IdReg, IdValue, "ID");

    // an access phase with no setup phase before it still completes
    apb(1'b1, Idf + 12'h4, 32'h0000_5A5A, data, error, 1'b0, 1'b1);
    if (error) fail("write with no setup phase refused");
    apb(1'b0, Idf + 12'h4, '0, data, error, 1'b0, 1'b1);
    if (error || data != 32'h0000_5A5A)
      fail($sformatf("read with no setup phase: %08x pslverr %0d", data, error));
    send_until(0);
    finish_checks();
    check_counters("APB reset in traffic");

    // APB reset while an apply waits for the cascade: the core keeps set 0
    sink_mode = 3;
    @(negedge clk);
    drv_limit = segment_end[1];
    wait_queue_full(400);
    write_set(1);
    apb_write(Ctrl, 32'h1);
    repeat (40) @(posedge pclk);
    apb_read(Ctrl, data);
    if (!data[0]) fail("APPLY completed while the cascade was full");
    apb_read(Status, data);
    if (!data[3]) fail($sformatf("STATUS %08x: no request in progress during an apply", data));
    apb_write(Idf, 32'h1234, 1'b1);
    apb_expect(Idf, params[16], "IDF[0] after a refused write");
    apb_write(Ctrl, 32'h2, 1'b1);
    apb_write(12'h040, 32'h0, 1'b1);
    apb_reset(3);
    access_after_apb_reset();
    apb_expect(Ctrl, 32'h0, "CTRL after an APB reset during an apply");
    sink_mode = 1;
    sink_percent = 80;
    send_until(1);
    finish_checks();
    for (int k = 0; k < 16; k++)
      apb_expect(param_address(k), 32'h0, $sformatf("shadow register %0d after APB reset", k));
    check_counters("apply abandoned by APB reset");

    // set 1 applied properly
    sink_mode = 0;
    apply_set(1);
    send_until(2);
    finish_checks();
    check_counters("set 1 after APB reset");

    // An access phase with no setup phase takes its response from the address
    // of the cycle before, here a parameter, so a write past the parameters
    // is not refused. It must still leave the set unchanged.
    apb_read(param_address(15), data);
    apb(1'b1, 12'h050, 32'hFFFF_FFFF, data, error, 1'b0, 1'b1);
    $display("apb_reset: write to 050 with no setup phase after a parameter read, pslverr %0d",
             error);
    apb_read(Status, data);
    if (data[0]) fail($sformatf("STATUS %08x: set marked changed by a write past the parameters",
                                data));
    check_set(1);
  endtask

  task automatic run_load_order();
    start_up(0);
    drv_gap = 0;
    send_until(0);
    finish_checks();
    check_counters("load order");
  endtask

  task automatic run_prune();
    int mark;
    start_up(0);
    sink_mode = 1;
    sink_percent = 50;
    drv_gap = 30;
    send_until(0);
    finish_checks();
    check_counters("pruning with backpressure");

    // queue full behind a stalled result port
    sink_mode = 3;
    drv_gap = 0;
    mark = docs_accepted;
    @(negedge clk);
    drv_limit = segment_end[1];
    wait_queue_full(600);
    apb_expect(DocsIn, exp_docs_in - (docs_accepted - mark), "DOCS_IN between snapshots");
    $display("prune: %0d documents held when doc_ready stays low", docs_accepted - mark);
    if (docs_accepted - mark < Slots + 1 || docs_accepted - mark > Slots + 64)
      fail($sformatf("%0d documents taken before the queue filled, expected %0d and a few in the result FIFO",
                     docs_accepted - mark, Slots));
    sink_mode = 2;
    sink_low = 700;
    sink_high = 60;
    send_until(1);
    sink_mode = 0;
    finish_checks();
    check_counters("queue full");

    sink_mode = 2;
    sink_low = 400;
    sink_high = 100;
    drv_gap = 10;
    send_until(2);
    sink_mode = 0;
    finish_checks();
    check_counters("pruning with long stalls");
  endtask

  task automatic send_packets(input int last);
    @(negedge clk);
    drv_limit = last;
    while (drv_next < drv_limit) @(negedge clk);
  endtask

  // Headers are held until the last feature beat before them has been taken. The
  // APPLY write starts in the first pclk cycle that follows such a beat within
  // two clk edges, and that header is released so that it is offered two edges
  // before the write completes, while the beat still waits for the beat FIFO.
  // Other held headers are let go. Returns the packet of the aimed header.
  task automatic apply_on_time(input int set, output int pkt);
    real complete_ns;
    aim_from = drv_next + 1;
    forever begin
      @(negedge pclk);
      if (drv_beat == 0 && !doc_valid && !pkt_load[drv_next] && !pkt_load[drv_next - 1]
          && packet_end_ns[drv_next - 1] > $realtime - 2.0 * period_ns)
        break;
      aim_from = drv_next + 1;
    end
    pkt = drv_next;
    complete_ns = $realtime + 3 * PclkHalf;
    hold_from_beat[pkt] = 0;
    hold_until_ns[pkt] = complete_ns - 2 * period_ns + 0.01;
    aim_from = MaxPackets;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = Ctrl;
    apb_pwdata = 32'h1;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    apb_done_ns = $realtime;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("APPLY write: pready %0d pslverr %0d", apb_pready, apb_pslverr));
    phase_mask |= 1 << set;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic run_apply_boundary();
    int mark;
    int last;
    int current;
    int next;
    int pkt;
    int doc;
    int trials;
    int hits;
    int long_hits;
    real written_ns;

    start_up(0);
    drv_gap = 0;
    send_until(0);

    // a header taken with no slot free is still in the document input at the apply
    sink_mode = 3;
    mark = docs_accepted;
    @(negedge clk);
    drv_limit = segment_end[1];
    wait_queue_full(400);
    last = docs_accepted - 1;
    $display("apply_boundary: %0d headers taken behind the held result port", docs_accepted - mark);
    if (docs_accepted - mark < Slots + 1)
      fail($sformatf("%0d headers taken behind the held result port, expected more than the %0d slots",
                     docs_accepted - mark, Slots));
    while (cycle < header_cycle[last] + 3400) @(negedge clk);
    write_set(1);
    promote_set(1);
    apply_widen = 2;
    apb_write(Ctrl, 32'h1);
    sink_mode = 0;
    poll_ctrl(0, "APPLY");
    narrow_after(apb_done_ns, 2);
    send_until(1);
    finish_checks();
    check_counters("apply behind a held result port");

    // Full input rate, one APPLY write per trial aimed at a header. A hit is that
    // header taken one or two edges before the write completes with doc_ready
    // low after it, so the input buffer still holds the last feature beat of the
    // document before. A long hit keeps doc_ready low for 16 edges, until after
    // the request has reached the core.
    current = 1;
    trials = 0;
    hits = 0;
    long_hits = 0;
    while (drv_next + 60 < segment_end[2]) begin
      next = 1 - current;
      @(negedge clk);
      drv_limit = drv_next + 1;
      while (drv_next < drv_limit) @(negedge clk);
      write_set(next, 0, 7);
      drv_limit = segment_end[2];
      clk_cycles($urandom_range(40, 160));
      promote_set(next);
      apply_on_time(next, pkt);
      doc = pkt_doc[pkt];
      written_ns = apb_done_ns;
      poll_ctrl(0, "APPLY");
      narrow_after(apb_done_ns, 1 << next);
      trials++;
      if (packet_head_ns[pkt] != 0.0 && header_ns[doc] < written_ns
          && header_ns[doc] > written_ns - 2.0 * period_ns - 0.02 && header_low_run[doc] > 0) begin
        hits++;
        if (header_low_run[doc] >= 16) long_hits++;
      end
      current = next;
    end
    send_until(2);
    finish_checks();
    check_counters("applies at full input rate");
    $display("apply_boundary: %0d applies at full input rate, %0d with a header taken one or two edges before the write completed and the input buffer full, %0d of them full for 16 edges",
             trials, hits, long_hits);
    if (hits < 10) fail($sformatf("only %0d of %0d applies reached the boundary case", hits, trials));
  endtask

  task automatic run_power_up();
    logic [31:0] data;
    string order;
    int core_late;
    int apb_late;
    int pre_reset;
    int seed;
    real release_ns;

    if (!$value$plusargs("reset_order=%s", order)) begin
      case ($urandom_range(3))
        0, 1: order = "together";
        2: order = "core_first";
        default: order = "apb_first";
      endcase
    end
    core_late = 0;
    apb_late = 0;
    case (order)
      "together": ;
      "core_first": apb_late = $urandom_range(1, 40);
      "apb_first": core_late = $urandom_range(1, 40);
      default: begin
        fail($sformatf("unknown reset order '%s'", order));
        finish_run();
      end
    endcase
    if (!$value$plusargs("pre_reset_cycles=%d", pre_reset))
      pre_reset = $urandom_range(1) == 0 ? 0 : $urandom_range(1, 40);
    // Three times in four the first release falls in the first 0.4 ns after the
    // pclk edge, where the core can leave its reset and take a request before
    // the APB side's registered reset has reached it.
    if (!$value$plusargs("release_ns=%f", release_ns))
      release_ns = $urandom_range(3) != 0 ? $urandom_range(50, 400) / 1000.0
                                         : $urandom_range(400, 4950) / 1000.0;
    if (!$value$plusargs("verilator+seed+%d", seed)) seed = 0;
    $display("power_up: seed %0d, %0d clk cycles before both resets fall, first release %0.3f ns after the third pclk edge, rst_n %0d and presetn %0d pclk cycles after that",
             seed, pre_reset, release_ns, core_late, apb_late);

    // Every flip-flop starts random and runs so until both resets fall. The
    // hand-off assertion is off until the core reset has passed.
    if (pre_reset > 0) begin
      $assertoff(0, dut);
      rst_n = 1'b1;
      presetn = 1'b1;
      repeat (pre_reset) @(negedge clk);
      rst_n = 1'b0;
      presetn = 1'b0;
    end

    // low for exactly three pclk edges, released at any point of the next cycle,
    // with one document offered from the core's release on and nothing on APB
    repeat (3) @(posedge pclk);
    $asserton(0, dut);
    checks_on = 1'b1;
    drv_limit = 1;
    #(release_ns);
    fork
      begin
        repeat (core_late) @(posedge pclk);
        if (core_late > 0) #(release_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (apb_late) @(posedge pclk);
        if (apb_late > 0) #(release_ns);
        presetn = 1'b1;
      end
    join

    clk_cycles(3000);
    apb_grace = 1'b0;
    if (docs_accepted != 0) fail("a document was taken before any set was applied");
    apb_read(Status, data);
    if (data != 32'h3)
      fail($sformatf("STATUS %08x after power-up with no set applied, expected 00000003", data));
    apb_expect(Ctrl, 32'h0, "CTRL after power-up");

    apply_set(0);
    send_until(0);
    finish_checks();
    check_counters("after power-up");
  endtask

  // A trial: set 0 in use, a load to lane 15 open, set 1 applied and withdrawn by
  // an APB reset, and the first access after the reset applies the set in
  // new_set or, with snapshot_variant, takes a snapshot. The APPLY write completes
  // phase of a clk period after a clk edge, and the open load ends delay clk
  // edges later, so the drain ends in every cycle around the withdrawal.
  bit model_loaded = 1'b0;
  real last_clk_rise_ns = 0.0;

  always @(posedge clk) last_clk_rise_ns = $realtime;

  // Returns at the pclk falling edge, of the next 16, from which a transfer
  // started at once completes nearest to phase (0 to 1) of a clk period after a
  // clk rising edge. At 2 ns only two phases occur, so two targets share each.
  task automatic wait_clk_phase(input real phase);
    real offset;
    real best;
    int wait_edges;
    @(negedge pclk);
    best = 1.0;
    wait_edges = 0;
    for (int k = 0; k < 16; k++) begin
      offset = ($realtime + 2 * PclkHalf * k + 3 * PclkHalf - last_clk_rise_ns) / period_ns;
      offset = offset - $floor(offset) - phase;
      if (offset > 0.5) offset -= 1.0;
      if (offset < -0.5) offset += 1.0;
      if (offset < 0.0) offset = -offset;
      if (offset < best) begin
        best = offset;
        wait_edges = k;
      end
    end
    repeat (wait_edges) @(negedge pclk);
  endtask

  task automatic apb_reset_trial(input int base, input real period, input real phase,
                                 input int delay, input bit snapshot_variant, input int new_set);
    logic [31:0] data;
    bit error;
    real written_ns;
    real rewritten_ns;
    real done_ns;
    string where;

    where = $sformatf("trial at %0.4f ns, phase %0.2f, load %0d edges after APPLY", period, phase,
                      delay);
    start_up(0, period, 1'b0);
    if (!model_loaded) begin
      send_until(0);
      model_loaded = 1'b1;
    end

    // the trial's packets are sent again after each core reset
    for (int p = base; p < base + 10; p++) begin
      hold_until_ns[p] = 0.0;
      hold_from_beat[p] = 0;
      packet_head_ns[p] = 0.0;
      packet_end_ns[p] = 0.0;
    end
    @(negedge clk);
    drv_next = base;
    drv_limit = base;

    // with a snapshot between two pairs of documents, its counts are out of date
    send_packets(base + 2);
    wait_results(40);
    if (snapshot_variant) check_counters(where);
    send_packets(base + 4);
    wait_results(40);

    hold_from_beat[base + 4] = 1;
    hold_until_ns[base + 4] = Forever;
    hold_from_beat[base + 5] = 1;
    hold_until_ns[base + 5] = Forever;
    @(negedge clk);
    drv_limit = base + 6;
    while (packet_head_ns[base + 4] == 0.0) @(negedge clk);
    write_set(1);
    promote_set(1);
    wait_clk_phase(phase);
    apb(1'b1, Ctrl, 32'h1, data, error, 1'b1);
    if (error) fail($sformatf("%s: APPLY write refused", where));
    written_ns = apb_done_ns;
    hold_until_ns[base + 4] = written_ns + (delay - 1) * period_ns + 0.01;

    fork
      begin
        while (packet_head_ns[base + 5] == 0.0) @(negedge clk);
        hold_until_ns[base + 5] = packet_head_ns[base + 5] + 149 * period_ns + 0.01;
      end
      begin
        repeat (2) @(posedge pclk);
        apb_reset(3);
        if (snapshot_variant) begin
          apb(1'b1, Ctrl, 32'h2, data, error, 1'b1);
        end else if (new_set == 2) begin
          promote_set(2);
          apb(1'b1, Ctrl, 32'h1, data, error, 1'b1);
        end else begin
          apb(1'b1, param_address(0), params[new_set * 16], data, error, 1'b1);
          apb_grace = 1'b0;
          write_set(new_set, 1, 15);
          promote_set(new_set);
          apb(1'b1, Ctrl, 32'h1, data, error);
        end
        rewritten_ns = apb_done_ns;
        apb_grace = 1'b0;
        if (error) fail($sformatf("%s: first write after presetn refused", where));
      end
    join

    poll_ctrl(snapshot_variant ? 1 : 0, snapshot_variant ? "SNAPSHOT" : "APPLY");
    done_ns = apb_done_ns;
    if (snapshot_variant) begin
      apb_read(Status, data);
      if (data[2] != exp_error)
        fail($sformatf("%s: STATUS model error %0d, expected %0d", where, data[2], exp_error));
      apb_expect(DocsIn, exp_docs_in, {where, ": DOCS_IN"});
      apb_expect(DocsBm25Drop, exp_bm25_drop, {where, ": DOCS_BM25_DROP"});
      apb_expect(ResultsOut, exp_results, {where, ": RESULTS_OUT"});
      apb_read(ModelLoads, data);
      // the second load may still wait for its header to be framed
      if (data != exp_loads && data != exp_loads - 1)
        fail($sformatf("%s: MODEL_LOADS %0d, expected %0d or %0d", where, data, exp_loads - 1,
                       exp_loads));
      phase_mask = 3;
    end else begin
      // a load whose header was taken before the second write is an earlier packet
      if (packet_head_ns[base + 5] < rewritten_ns
          && (packet_end_ns[base + 5] == 0.0 || packet_end_ns[base + 5] > done_ns))
        fail($sformatf("%s: APPLY reads 0 while an earlier model load is still open", where));
      narrow_after(done_ns, 1 << new_set);
    end
    send_packets(base + 10);
    wait_results(40);
    if (!snapshot_variant) check_counters(where);
  endtask

  task automatic run_apb_reset_trials(input bit snapshot_variant);
    real periods [3] = '{0.8889, 0.933, 2.0};
    int blocks;
    int trials;

    blocks = (n_packets - segment_end[0]) / 10;
    for (int p = segment_end[0]; p < segment_end[0] + 10 * blocks; p++)
      if (pkt_load[p] != ((p - segment_end[0]) % 10 == 4 || (p - segment_end[0]) % 10 == 5)) begin
        fail($sformatf("packet %0d does not follow the trial layout", p));
        finish_run();
      end
    trials = 0;
    // A 2 ns core clock, inside the allowed ratio to pclk, widens the window in
    // which a withdrawn apply meets the next request.
    foreach (periods[k]) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        for (int delay = 8; delay <= 55; delay++) begin
          apb_reset_trial(segment_end[0] + 10 * (trials % blocks), periods[k], quarter / 4.0, delay,
                          snapshot_variant, 2);
          trials++;
        end
      end
    end
    if (!snapshot_variant) begin
      for (int k = 0; k < 2; k++) begin
        for (int delay = 8; delay <= 55; delay += 4) begin
          apb_reset_trial(segment_end[0] + 10 * (trials % blocks), periods[k],
                          $urandom_range(3) / 4.0, delay, 1'b0, 3);
          trials++;
        end
      end
    end
    $display("%s: %0d trials, results under sets 0 to 3: %0d %0d %0d %0d", test_name, trials,
             set_matches[0], set_matches[1], set_matches[2], set_matches[3]);
  endtask

  task automatic run_lanes();
    if (test_name != $sformatf("lanes_%0d", lanes))
      fail($sformatf("case of test %s is written for %0d lanes", test_name, lanes));
    start_up(0);
    send_until(0);
    finish_checks();
    check_counters($sformatf("every lane of %0d loaded", lanes));
    send_until(1);
    finish_checks();
    if (!exp_error) fail("no load of the case names a missing lane");
    check_counters("loads past the last lane");
  endtask

  // top
  initial begin : scenario
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 5;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    load_case();
    $display("test %s: %0d beats, %0d packets, %0d documents, %0d sets, clk %0.4f ns",
             test_name, n_beats, n_packets, n_docs, n_sets, period_ns);
    case (test_name)
      "workload": run_workload();
      "bm25_rate": run_bm25_rate();
      "saturated": run_saturated();
      "back_to_back": run_back_to_back();
      "apply": run_apply();
      "model_error": run_model_error();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "load_order": run_load_order();
      "prune": run_prune();
      "apply_boundary": run_apply_boundary();
      "power_up": run_power_up();
      "apb_reset_apply": run_apb_reset_trials(1'b0);
      "apb_reset_snapshot": run_apb_reset_trials(1'b1);
      "lanes_12", "lanes_6": run_lanes();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("test %s: %0d documents taken, %0d results checked, %0d cycles", test_name,
             docs_accepted, results_seen, cycle);
    finish_run();
  end

  initial begin : watchdog
    real timeout_us;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "";
    if (!$value$plusargs("timeout_us=%f", timeout_us))
      timeout_us = (name == "apb_reset_apply" || name == "apb_reset_snapshot") ? 2000.0
                 : name == "apply_boundary" ? 200.0 : 100.0;
    #(timeout_us * 1000.0);
    $display("BENCH FAIL watchdog: test %s still running after %0.1f us (%0d documents taken, %0d results)",
             test_name, timeout_us, docs_accepted, results_seen);
    $finish;
  end

endmodule
