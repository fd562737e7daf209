module vlsu_tb #(
  parameter int LANES = 2
);
  timeunit 1ns;
  timeprecision 1ps;

  import vlsu_tb_pkg::*;
  import vlsu_ref_model_pkg::*;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  logic         issue_valid;
  logic         issue_ready;
  logic         issue_store;
  logic [1:0]   issue_kind;
  logic [1:0]   issue_ew;
  logic [2:0]   issue_nf;
  logic [8:0]   issue_vl;
  logic [4:0]   issue_vd;
  logic [4:0]   issue_vs;
  logic [47:0]  issue_base;
  logic [47:0]  issue_stride;
  logic [47:0]  issue_lo;
  logic [47:0]  issue_hi;
  logic         issue_wake_valid;
  logic [4:0]   issue_wake_vd;
  logic         rf_rd_valid;
  logic [4:0]   rf_rd_reg;
  logic [1:0]   rf_rd_beat;
  logic [511:0] rf_rd_data;
  logic         rf_wr_valid;
  logic [4:0]   rf_wr_reg;
  logic [1:0]   rf_wr_beat;
  logic [511:0] rf_wr_data;
  logic [63:0]  rf_wr_be;
  logic         dc_req_valid;
  logic         dc_req_credit;
  logic         dc_req_write;
  logic [41:0]  dc_req_addr;
  logic [5:0]   dc_req_id;
  logic [511:0] dc_req_data;
  logic [63:0]  dc_req_mask;
  logic         dc_rsp_valid;
  logic         dc_rsp_credit;
  logic [5:0]   dc_rsp_id;
  logic [511:0] dc_rsp_data;
  logic [63:0]  dc_rsp_mask;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [41:0]  rsp_line;

  // The instance keeps the design's own LANES. Runs at other lane counts set
  // it from outside the testbench.
  vlsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_store(issue_store),
    .issue_kind(issue_kind),
    .issue_ew(issue_ew),
    .issue_nf(issue_nf),
    .issue_vl(issue_vl),
    .issue_vd(issue_vd),
    .issue_vs(issue_vs),
    .issue_base(issue_base),
    .issue_stride(issue_stride),
    .issue_lo(issue_lo),
    .issue_hi(issue_hi),
    .issue_wake_valid(issue_wake_valid),
    .issue_wake_vd(issue_wake_vd),
    .rf_rd_valid(rf_rd_valid),
    .rf_rd_reg(rf_rd_reg),
    .rf_rd_beat(rf_rd_beat),
    .rf_rd_data(rf_rd_data),
    .rf_wr_valid(rf_wr_valid),
    .rf_wr_reg(rf_wr_reg),
    .rf_wr_beat(rf_wr_beat),
    .rf_wr_data(rf_wr_data),
    .rf_wr_be(rf_wr_be),
    .dc_req_valid(dc_req_valid),
    .dc_req_credit(dc_req_credit),
    .dc_req_write(dc_req_write),
    .dc_req_addr(dc_req_addr),
    .dc_req_id(dc_req_id),
    .dc_req_data(dc_req_data),
    .dc_req_mask(dc_req_mask),
    .dc_rsp_valid(dc_rsp_valid),
    .dc_rsp_credit(dc_rsp_credit),
    .dc_rsp_id(dc_rsp_id),
    .dc_rsp_data(dc_rsp_data),
    .dc_rsp_mask(dc_rsp_mask),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  vlsu_cache_model u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .issue_ready(issue_ready),
    .dc_req_valid(dc_req_valid),
    .dc_req_credit(dc_req_credit),
    .dc_req_write(dc_req_write),
    .dc_req_addr(dc_req_addr),
    .dc_req_id(dc_req_id),
    .dc_req_data(dc_req_data),
    .dc_req_mask(dc_req_mask),
    .dc_rsp_valid(dc_rsp_valid),
    .dc_rsp_credit(dc_rsp_credit),
    .dc_rsp_id(dc_rsp_id),
    .dc_rsp_data(dc_rsp_data),
    .dc_rsp_mask(dc_rsp_mask),
    .rsp_line(rsp_line)
  );

  vlsu_regfile_model u_rf (
    .clk(clk),
    .rf_rd_valid(rf_rd_valid),
    .rf_rd_reg(rf_rd_reg),
    .rf_rd_beat(rf_rd_beat),
    .rf_rd_data(rf_rd_data),
    .rf_wr_valid(rf_wr_valid),
    .rf_wr_reg(rf_wr_reg),
    .rf_wr_beat(rf_wr_beat),
    .rf_wr_data(rf_wr_data),
    .rf_wr_be(rf_wr_be)
  );

  vlsu_issue_driver u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_store(issue_store),
    .issue_kind(issue_kind),
    .issue_ew(issue_ew),
    .issue_nf(issue_nf),
    .issue_vl(issue_vl),
    .issue_vd(issue_vd),
    .issue_vs(issue_vs),
    .issue_base(issue_base),
    .issue_stride(issue_stride),
    .issue_lo(issue_lo),
    .issue_hi(issue_hi)
  );

  vlsu_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  vlsu_ref_model model;
  vlsu_rng rng;
  string run_name;
  string test_name;
  string tests [$];
  bit counters_known = 1;
  int seed = 0;
  longint cycle_limit = 0;

  // clocks
  real clk_period = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.111;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  initial cycle_count = 0;

  bit [31:0] counter_base [6] = '{0, 0, 0, 0, 0, 0};
  localparam logic [7:0] COUNTER_ADDR [6] = '{ADDR_LOAD_OPS, ADDR_STORE_OPS, ADDR_LOAD_LINES, ADDR_STORE_LINES, ADDR_FORWARDS, ADDR_FULL_CYCLES};
  int store_wait_all = 0;
  int store_wait_outside = 0;

  // a domain is in reset from the fall of its input until two edges after the rise
  bit checks_on = 0;
  bit trace_on = 0;
  bit core_fell = 0;
  int core_release_edges = 0;
  bit ahb_checks_on = 0;
  bit ahb_fell = 0;
  bit ahb_data_phase = 0;
  int ahb_edges = 0;
  int ahb_release_edges = 0;
  int core_resets = 0;

  always @(negedge rst_n) begin
    core_fell = 1;
    checks_on = 1;
    core_resets++;
    if (model != null) begin
      model.on_reset(u_cache.memory);
      for (int vreg = 0; vreg < 32; vreg++) begin
        for (int beat = 0; beat < BEATS; beat++) model.rf[vreg][beat] = u_rf.regs[vreg][beat];
      end
      model.clear_events();
    end
    for (int n = 0; n < 6; n++) counter_base[n] = 0;
    store_wait_all = 0;
    store_wait_outside = 0;
  end

  always @(negedge hresetn) begin
    ahb_fell = 1;
    ahb_checks_on = 1;
  end

  // AHB-Lite wants hreadyout high while hresetn is low, whatever transfer the reset cut
  always @(hresetn or ahb_hreadyout) begin
    #0.001;
    if (ahb_checks_on && ahb_edges >= 2 && hresetn === 1'b0 && ahb_hreadyout !== 1'b1)
      fail($sformatf("ahb_hreadyout is %b at %0.3f ns while hresetn is low", ahb_hreadyout, $realtime));
  end

  // core monitor
  int unit_credits = 0;
  longint responses_waiting_credit [$];
  bit [41:0] lines_waiting_credit [$];
  bit [63:0] masks_waiting_credit [$];
  longint last_request_cycle = 0;
  int stat_responses = 0;
  longint stat_response_first = 0;
  longint stat_response_last = 0;
  int stat_store_lines = 0;
  longint stat_store_first = 0;
  longint stat_store_last = 0;

  initial begin
    unit_credits = REQ_CREDITS;
    core_release_edges = 2;
    ahb_release_edges = 2;
  end

  always @(posedge clk) begin
    longint cycle;
    bit in_reset;
    cycle = cycle_count;
    if (rst_n !== 1'b1 || core_fell) begin
      in_reset = 1;
      core_release_edges = 0;
      core_fell = 0;
    end else if (core_release_edges < 2) begin
      in_reset = 1;
      core_release_edges++;
    end else begin
      in_reset = 0;
    end
    if (checks_on) monitor_core(cycle, in_reset);
    cycle_count <= cycle_count + 1;
  end

  function automatic void monitor_core(longint cycle, bit in_reset);
    if (in_reset) begin
      if (issue_ready !== 1'b0 || issue_wake_valid !== 1'b0 || rf_rd_valid !== 1'b0 || rf_wr_valid !== 1'b0 || dc_req_valid !== 1'b0 || dc_rsp_credit !== 1'b0) begin
        fail($sformatf("handshake output active in cycle %0d while the core is in reset: issue_ready %b wake %b rf_rd %b rf_wr %b dc_req %b dc_rsp_credit %b",
                       cycle, issue_ready, issue_wake_valid, rf_rd_valid, rf_wr_valid, dc_req_valid, dc_rsp_credit));
      end
      unit_credits = REQ_CREDITS;
      responses_waiting_credit.delete();
      lines_waiting_credit.delete();
      masks_waiting_credit.delete();
      return;
    end

    if ($isunknown({issue_ready, issue_wake_valid, rf_rd_valid, rf_wr_valid, dc_req_valid, dc_rsp_credit})) begin
      fail($sformatf("unknown handshake output in cycle %0d: issue_ready %b wake %b rf_rd %b rf_wr %b dc_req %b dc_rsp_credit %b",
                     cycle, issue_ready, issue_wake_valid, rf_rd_valid, rf_wr_valid, dc_req_valid, dc_rsp_credit));
    end

    if (trace_on) begin
      if (issue_valid === 1'b1 && issue_ready === 1'b1) $display("trace %0d issue %b", cycle, {issue_store, issue_kind, issue_ew, issue_nf, issue_vl, issue_vd});
      if (rf_rd_valid === 1'b1) $display("trace %0d rf_rd %0d %0d", cycle, rf_rd_reg, rf_rd_beat);
      if (rf_wr_valid === 1'b1) $display("trace %0d rf_wr %0d %0d %h %h", cycle, rf_wr_reg, rf_wr_beat, rf_wr_be, rf_wr_data);
      if (dc_req_valid === 1'b1) $display("trace %0d dc_req %b %h %h %h", cycle, dc_req_write, dc_req_addr, dc_req_mask, dc_req_data);
      if (dc_rsp_valid === 1'b1) $display("trace %0d dc_rsp %h", cycle, rsp_line);
      if (issue_wake_valid === 1'b1) $display("trace %0d wake %0d", cycle, issue_wake_vd);
    end

    // issue port
    if (issue_ready === 1'b1 && cycle >= model.ready_low_from && cycle <= model.ready_low_until) begin
      fail($sformatf("issue_ready high in cycle %0d while the source beats of the last operation are requested", cycle));
    end
    if (issue_valid === 1'b1 && issue_store === 1'b1 && issue_ready !== 1'b1) begin
      store_wait_all++;
      if (cycle > model.ready_low_until && u_issue.offered_cycle < cycle) store_wait_outside++;
    end

    // register file
    if (rf_rd_valid === 1'b1 && $isunknown({rf_rd_reg, rf_rd_beat})) fail($sformatf("unknown rf_rd register in cycle %0d", cycle));
    model.on_rf_read(cycle, rf_rd_valid === 1'b1, rf_rd_reg, rf_rd_beat);
    if (rf_wr_valid === 1'b1) begin
      if ($isunknown({rf_wr_reg, rf_wr_beat, rf_wr_be})) fail($sformatf("unknown rf_wr register, beat or enable in cycle %0d", cycle));
      model.on_rf_write(cycle, rf_wr_reg, rf_wr_beat, rf_wr_data, rf_wr_be);
    end

    // request channel and its credits
    if (dc_req_valid === 1'b1) begin
      if ($isunknown({dc_req_write, dc_req_addr, dc_req_id, dc_req_mask})) fail($sformatf("unknown dc_req field in cycle %0d", cycle));
      if (unit_credits == 0) fail($sformatf("dc_req in cycle %0d with no request credit", cycle));
      else unit_credits--;
      last_request_cycle = cycle;
      model.on_request(cycle, dc_req_write, dc_req_addr, dc_req_id, dc_req_data, dc_req_mask);
      if (dc_req_write) begin
        if (stat_store_lines == 0) stat_store_first = cycle;
        stat_store_last = cycle;
        stat_store_lines++;
      end
    end
    if (dc_req_credit === 1'b1) unit_credits++;

    // response channel and its credits
    if (dc_rsp_valid === 1'b1) begin
      responses_waiting_credit.push_back(cycle);
      lines_waiting_credit.push_back(rsp_line);
      masks_waiting_credit.push_back(dc_rsp_mask);
      if (stat_responses == 0) stat_response_first = cycle;
      stat_response_last = cycle;
      stat_responses++;
    end
    // a response enters the load pipeline at the edge that launches the cycle of its credit, and is counted from there
    if (dc_rsp_credit === 1'b1) begin
      if (responses_waiting_credit.size() == 0) begin
        fail($sformatf("dc_rsp_credit in cycle %0d with no response waiting for one", cycle));
      end else begin
        void'(responses_waiting_credit.pop_front());
        model.on_response(cycle - 1, lines_waiting_credit.pop_front(), masks_waiting_credit.pop_front());
      end
    end
    if (!model.bursty && responses_waiting_credit.size() > 0 && cycle - responses_waiting_credit[0] >= CREDIT_RETURN_CYCLES) begin
      fail($sformatf("response of cycle %0d has no credit back by cycle %0d", responses_waiting_credit[0], cycle));
      void'(responses_waiting_credit.pop_front());
      void'(lines_waiting_credit.pop_front());
      void'(masks_waiting_credit.pop_front());
    end

    // wake
    if (issue_wake_valid === 1'b1) begin
      if ($isunknown(issue_wake_vd)) fail($sformatf("unknown issue_wake_vd in cycle %0d", cycle));
      model.on_wake(cycle, issue_wake_vd);
    end
    model.tick(cycle);
  endfunction

  // ahb monitor
  always @(posedge hclk) begin
    bit in_reset;
    bit fell;
    fell = ahb_fell;
    if (hresetn !== 1'b1 || ahb_fell) begin
      in_reset = 1;
      ahb_release_edges = 0;
      ahb_fell = 0;
    end else if (ahb_release_edges < 2) begin
      in_reset = 1;
      ahb_release_edges++;
    end else begin
      in_reset = 0;
    end
    // AHB-Lite wants a slave's hreadyout high in reset. Only a transfer taken
    // in the first cycle after hresetn rises may hold it low until release.
    // The address-phase registers have no reset, so the first two edges are skipped.
    // A transfer in its data phase when hresetn falls is abandoned, also when
    // hresetn is high again by the next edge, and one offered while hresetn is
    // low is not taken.
    if (hresetn !== 1'b1 || fell) ahb_data_phase = 0;
    if (ahb_checks_on && ahb_edges >= 2) begin
      if (in_reset) begin
        if (!ahb_data_phase && ahb_hreadyout !== 1'b1)
          fail("ahb_hreadyout not high in reset with no transfer in its data phase");
        if (ahb_data_phase && ahb_hreadyout !== 1'b0)
          fail("a transfer taken before the AHB side left reset ended before the release");
      end else begin
        if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("unknown ahb_hreadyout or ahb_hresp");
        if (ahb_hresp !== 1'b0) fail("ahb_hresp is not OKAY");
      end
    end
    if (ahb_edges < 2) ahb_edges++;
    if (ahb_data_phase && ahb_hreadyout === 1'b1) ahb_data_phase = 0;
    if (hresetn === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) ahb_data_phase = 1;
  end

  // watchdog
  initial begin
    longint limit;
    #1;
    wait (cycle_limit > 0);
    while (cycle_count < cycle_limit) @(posedge clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles and %0d operations", test_name, cycle_limit, u_issue.accepted_count));
    report_outstanding();
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // common steps

  // sequences act at falling edges, clear of the logic that the rising edges update
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic vlsu_op make_op(bit store, bit [1:0] kind, bit [1:0] ew, int vl, int vd, bit [47:0] base,
                                     bit [47:0] stride = 48'd0, int fields = 1, int vs = 0, string tag = "");
    vlsu_op op;
    op = new();
    op.store = store;
    op.kind = kind;
    op.ew = ew;
    op.vl = vl;
    op.vd = vd;
    op.vs = vs;
    op.base = base;
    op.stride = stride;
    op.nf = (kind == KIND_SEGMENT) ? fields - 1 : 0;
    op.tag = (tag == "") ? test_name : tag;
    return op;
  endfunction

  // hand an operation to issue, and with hold set wait for its transfer
  task automatic issue(vlsu_op op, output bit accepted, input int widen = 0, input bit hold = 1);
    longint start;
    op.widen = widen;
    accepted = 0;
    u_issue.waiting.push_back(op);
    start = cycle_count;
    while (hold ? (op.accept_cycle < 0 && !op.dropped) : (u_issue.waiting.size() > 1)) begin
      @(negedge clk);
      if (cycle_count - start > 5000) begin
        fail($sformatf("%s was not accepted in 5000 cycles", op.describe()));
        report_outstanding();
        return;
      end
    end
    accepted = op.accept_cycle >= 0;
  endtask

  task automatic issue_op(vlsu_op op, input int widen = 0, input bit hold = 1);
    bit accepted;
    issue(op, accepted, widen, hold);
  endtask

  task automatic wait_not_pending(int vreg);
    int guard;
    guard = 0;
    while (!u_issue.idle() || model.register_busy(vreg) || model.register_read_pending(vreg)) begin
      @(negedge clk);
      guard++;
      if (guard > 4000) begin
        fail($sformatf("v%0d stays busy", vreg));
        return;
      end
    end
  endtask

  // another unit writes a register, in the model and in the register file
  task automatic scribble(int vreg);
    bit [511:0] value;
    wait_not_pending(vreg);
    for (int beat = 0; beat < BEATS; beat++) begin
      value = rng.wide();
      u_rf.regs[vreg][beat] = value;
      model.rf[vreg][beat] = value;
    end
  endtask

  task automatic set_element(int vreg, int element, int width, bit [63:0] value);
    int position;
    for (int k = 0; k < width; k++) begin
      position = element * width + k;
      u_rf.regs[vreg][position / 64][(position % 64)*8 +: 8] = value[k*8 +: 8];
      model.rf[vreg][position / 64][(position % 64)*8 +: 8] = value[k*8 +: 8];
    end
  endtask

  // index vector with offsets below span, or one element per line when spread is set
  task automatic set_indices(int vreg, bit [1:0] ew, int span, bit spread = 0, int offset = 0);
    bit [63:0] value;
    int width;
    width = 1 << ew;
    wait_not_pending(vreg);
    scribble(vreg);
    for (int element = 0; element < (256 >> ew); element++) begin
      if (spread) value = element * 64 + offset;
      else value = rng.range(0, span - 1);
      if (ew == 0) value = value & 64'hFF;
      if (ew == 1) value = value & 64'hFFFF;
      set_element(vreg, element, width, value);
    end
  endtask

  function automatic void report_outstanding();
    $display("outstanding: %0d loads, %0d stores, %0d reads, cache busy %0d, issue idle %0d", model.loads.size(), model.stores.size(),
             model.reads.size(), u_cache.busy(), u_issue.idle());
    if (model.loads.size() > 0) $display("oldest load %s, %0d beats unwritten, wake %0d", model.loads[0].describe(),
                                         model.loads[0].pending_writes, model.loads[0].wake_seen);
    foreach (model.stores[n]) begin
      if (!model.store_complete(model.stores[n])) begin
        $display("oldest store %s, %0d lines sent%s", model.stores[n].describe(), model.stores[n].lines_sent, model.first_missing(model.stores[n]));
        break;
      end
    end
  endfunction

  // A store whose elements repeat a byte's final value looks complete before its last line, so the request
  // channel must also have been silent for a while.
  localparam int DRAIN_SILENT_CYCLES = 24;
  localparam int WAKE_BURST_ROUNDS = 200;

  task automatic drain(int limit = 2500);
    longint start;
    start = cycle_count;
    while (!(u_issue.idle() && model.quiet() && !u_cache.busy() && responses_waiting_credit.size() == 0
             && cycle_count - last_request_cycle > DRAIN_SILENT_CYCLES)) begin
      @(negedge clk);
      if (cycle_count - start > limit) begin
        fail($sformatf("drain did not finish in %0d cycles", limit));
        report_outstanding();
        return;
      end
    end
    wait_cycles(4);
  endtask

  // ahb access
  task automatic ahb_write(bit [7:0] addr, bit [31:0] data, bit [2:0] size = 3'd2);
    bit completed;
    u_ahb.write(addr, data, size, completed);
    if (!completed) fail($sformatf("AHB write to %h did not complete", addr));
  endtask

  task automatic ahb_read(bit [7:0] addr, output bit [31:0] data);
    bit completed;
    u_ahb.read(addr, data, completed);
    if (!completed) fail($sformatf("AHB read of %h did not complete", addr));
  endtask

  task automatic ahb_expect(bit [7:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("AHB read of %h gives %h, expected %h under mask %h", addr, data, expected, mask));
  endtask

  task automatic wait_ctrl_idle();
    bit [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[0] == 1'b0) return;
    end
    fail("CTRL_BUSY stays high");
  endtask

  task automatic set_ctrl(bit [2:0] value);
    bit [31:0] status;
    ahb_write(ADDR_CTRL, {29'd0, value});
    ahb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("CTRL_BUSY is %b right after a CTRL write", status[0]));
    wait_ctrl_idle();
    model.forward_en = value[CTRL_FORWARD_EN];
    model.coalesce_en = value[CTRL_COALESCE_EN];
    model.count_en = value[CTRL_COUNT_EN];
  endtask

  // counters, against a baseline read at a quiet moment

  task automatic read_counters(output bit [31:0] values [6]);
    for (int n = 0; n < 6; n++) ahb_read(COUNTER_ADDR[n], values[n]);
  endtask

  task automatic counter_baseline();
    drain();
    wait_hclk(40);
    read_counters(counter_base);
    model.clear_events();
    store_wait_all = 0;
    store_wait_outside = 0;
  endtask

  // forwards and full_low below zero leave those counters to their upper bounds
  task automatic check_counters(int forwards = -1, int full_low = -1);
    bit [31:0] values [6];
    bit [31:0] expected [4];
    string names [6] = '{"LOAD_OPS", "STORE_OPS", "LOAD_LINES", "STORE_LINES", "FORWARDS", "FULL_CYCLES"};
    drain();
    wait_hclk(40);
    read_counters(values);
    expected[0] = counter_base[0] + model.load_ops;
    expected[1] = counter_base[1] + model.store_ops;
    expected[2] = counter_base[2] + model.load_lines;
    expected[3] = counter_base[3] + model.store_lines;
    for (int n = 0; n < 4; n++) begin
      if (values[n] !== expected[n]) fail($sformatf("%s is %0d, expected %0d", names[n], values[n], expected[n]));
    end
    if (forwards >= 0) begin
      if (values[4] !== counter_base[4] + forwards) fail($sformatf("FORWARDS is %0d, expected %0d", values[4], counter_base[4] + forwards));
    end else if (values[4] - counter_base[4] > model.load_ops) begin
      fail($sformatf("FORWARDS grew by %0d over %0d loads", values[4] - counter_base[4], model.load_ops));
    end
    if (model.count_en && full_low >= 0 && values[5] - counter_base[5] < full_low) begin
      fail($sformatf("FULL_CYCLES grew by %0d, at least %0d stalled cycles expected", values[5] - counter_base[5], full_low));
    end
    if (values[5] - counter_base[5] > store_wait_all) begin
      fail($sformatf("FULL_CYCLES grew by %0d, but an offered store waited only %0d cycles", values[5] - counter_base[5], store_wait_all));
    end
  endtask

  // cache behaviour
  task automatic cache_fixed(int latency);
    u_cache.latency_min = latency;
    u_cache.latency_max = latency;
    u_cache.credit_delay_min = 0;
    u_cache.credit_delay_max = 0;
    u_cache.gap_percent = 0;
    u_cache.hold_credits = 0;
    u_cache.hold_responses = 0;
    model.bursty = 0;
  endtask

  task automatic cache_random();
    case (rng.range(0, 3))
      0: begin u_cache.latency_min = 1; u_cache.latency_max = 3; end
      1: begin u_cache.latency_min = 2; u_cache.latency_max = 12; end
      2: begin u_cache.latency_min = 8; u_cache.latency_max = 30; end
      default: begin u_cache.latency_min = 4; u_cache.latency_max = 4; end
    endcase
    case (rng.range(0, 2))
      0: begin u_cache.credit_delay_min = 0; u_cache.credit_delay_max = 0; end
      1: begin u_cache.credit_delay_min = 0; u_cache.credit_delay_max = 4; end
      default: begin u_cache.credit_delay_min = 2; u_cache.credit_delay_max = 8; end
    endcase
    u_cache.gap_percent = rng.chance(30) ? 25 : 0;
    model.bursty = 1;
  endtask

  // spend every request credit on loads while the cache keeps the credits, so nothing more can reach it
  task automatic exhaust_credits(bit [47:0] region);
    u_cache.hold_credits = 1;
    for (int n = 0; n < REQ_CREDITS / 4; n++) issue_op(make_op(0, KIND_UNIT, 2'd3, 32, 30 + n % 2, region + n * 256));
    wait_cycles(24);
    if (unit_credits != 0) fail($sformatf("%0d request credits left after %0d load lines", unit_credits, REQ_CREDITS));
  endtask

  // random traffic

  localparam logic [47:0] REGION_LOW = 48'h0000_0001_0000;
  localparam logic [47:0] REGION_MID = 48'h5A3C_7E10_0000;
  localparam logic [47:0] REGION_HIGH = 48'hFFFF_FFFF_0000;

  int traffic_epoch = 0;

  function automatic bit [47:0] pick_region();
    case (rng.range(0, 2))
      0: return REGION_LOW;
      1: return REGION_MID;
      default: return REGION_HIGH;
    endcase
  endfunction

  task automatic random_op(output vlsu_op op, output int widen, input int pool);
    bit store;
    bit [1:0] kind;
    bit [1:0] ew;
    int width;
    int vl;
    int vd;
    int fields;
    int vs;
    int roll;
    bit [47:0] region;
    bit [47:0] base;
    bit [47:0] stride;
    longint stride_value;
    store = rng.chance(50);
    roll = rng.range(0, 99);
    kind = roll < 35 ? KIND_UNIT : roll < 60 ? KIND_STRIDED : roll < 78 ? KIND_INDEXED : KIND_SEGMENT;
    ew = rng.range(0, 3);
    width = 1 << ew;
    vl = rng.chance(50) ? (256 >> ew) : rng.range(1, 256 >> ew);
    fields = 1;
    vd = rng.range(0, 31);
    vs = 0;
    stride = 0;
    widen = 0;
    region = pick_region() + 48'd2048;
    base = region + rng.range(0, pool - 1);
    case (kind)
      KIND_STRIDED: begin
        case (rng.range(0, 7))
          0: stride_value = width;
          1: stride_value = 2 * width;
          2: stride_value = 0;
          3: stride_value = -width;
          4: stride_value = width + 1;
          5: stride_value = 64;
          6: stride_value = -3 * width;
          default: stride_value = rng.range(-200, 200);
        endcase
        stride = stride_value;
        if (vl > 64) vl = rng.range(1, 64);
        if (stride_value > 16 || stride_value < -16) vl = (vl > 24) ? rng.range(1, 24) : vl;
      end
      KIND_INDEXED: begin
        vs = rng.range(0, 31);
        if (vl > 64) vl = rng.range(1, 64);
        set_indices(vs, ew, pool);
        widen = rng.chance(30) ? rng.range(1, 200) : 0;
      end
      KIND_SEGMENT: begin
        fields = rng.range(2, 8);
        vd = rng.range(0, 32 - fields);
      end
      default: ;
    endcase
    op = make_op(store, kind, ew, vl, vd, base, stride, fields, vs);
  endtask

  task automatic random_traffic(int count, int pool, bit scribbles = 1);
    vlsu_op op;
    int widen;
    int epoch;
    bit accepted;
    epoch = traffic_epoch;
    for (int n = 0; n < count; n++) begin
      if (traffic_epoch != epoch) return;
      if (scribbles && rng.chance(10)) scribble(rng.range(0, 31));
      random_op(op, widen, pool);
      if (traffic_epoch != epoch) return;
      issue(op, accepted, widen, 0);
      if (rng.chance(5)) wait_cycles(rng.range(1, 30));
    end
  endtask

  // cache settings change while traffic runs, with stretches of held credits that fill the queue
  bit chaos_on = 0;

  task automatic cache_chaos();
    while (chaos_on) begin
      cache_random();
      wait_cycles(rng.range(50, 250));
      if (chaos_on && rng.chance(35)) begin
        u_cache.hold_credits = 1;
        wait_cycles(rng.range(40, 160));
        u_cache.hold_credits = 0;
      end
    end
    u_cache.hold_credits = 0;
  endtask

  // runs

  real figure_unit_load = 0;
  real figure_unit_store = 0;
  real figure_segment_load = 0;
  real figure_segment_store = 0;
  real figure_gather = 0;

  task automatic start_stats();
    stat_responses = 0;
    stat_store_lines = 0;
  endtask

  function automatic real response_rate();
    if (stat_responses < 2) return 0.0;
    return real'(stat_responses) / real'(stat_response_last - stat_response_first + 1);
  endfunction

  function automatic real store_rate();
    if (stat_store_lines < 2) return 0.0;
    return real'(stat_store_lines) / real'(stat_store_last - stat_store_first + 1);
  endfunction

  // sustained streams against a cache with a fixed latency and immediate credits
  task automatic test_workload();
    bit [47:0] region;
    cache_fixed(4);

    // unit-stride loads
    region = REGION_MID;
    start_stats();
    for (int n = 0; n < 40; n++) issue_op(make_op(0, KIND_UNIT, n % 4, 256 >> (n % 4), n % 24, region + n * 256), 0, 0);
    drain();
    figure_unit_load = response_rate();

    // unit-stride stores
    start_stats();
    for (int n = 0; n < 30; n++) issue_op(make_op(1, KIND_UNIT, n % 4, 256 >> (n % 4), n % 24, region + 48'h10000 + n * 256), 0, 0);
    drain();
    figure_unit_store = store_rate();

    // eight-field segment loads, back to back
    start_stats();
    for (int n = 0; n < 6; n++) issue_op(make_op(0, KIND_SEGMENT, n % 4, 256 >> (n % 4), (n % 3) * 8, region + 48'h20000 + n * 2048, 0, 8), 0, 0);
    drain();
    figure_segment_load = response_rate();

    // eight-field segment stores, back to back
    start_stats();
    for (int n = 0; n < 6; n++) issue_op(make_op(1, KIND_SEGMENT, n % 4, 256 >> (n % 4), (n % 3) * 8, region + 48'h30000 + n * 2048, 0, 8), 0, 0);
    drain();
    figure_segment_store = store_rate();

    // gathers with one element per line
    for (int n = 0; n < 4; n++) set_indices(24 + n, 2'd3, 0, 1, n * 8);
    start_stats();
    for (int n = 0; n < 10; n++) issue_op(make_op(0, KIND_INDEXED, 2'd3, 32, n % 16, region + 48'h40000 + n * 2048, 0, 1, 24 + n % 4), 0, 0);
    drain();
    figure_gather = response_rate();

    $display("FIGURE unit_load_lines_per_cycle %0.4f", figure_unit_load);
    $display("FIGURE unit_store_lines_per_cycle %0.4f", figure_unit_store);
    $display("FIGURE segment_load_lines_per_cycle %0.4f", figure_segment_load);
    $display("FIGURE segment_store_lines_per_cycle %0.4f", figure_segment_store);
    $display("FIGURE gather_lines_per_cycle %0.4f", figure_gather);
    coalesced_gathers(region + 48'h50000);

    // the rest of the datapath, for activity
    cache_random();
    random_traffic(40, 1024, 0);
    drain();

  endtask

  // index vector that puts each window of a register beat in a line of its own, one element per lane
  task automatic set_window_indices(int vreg, bit [1:0] ew, int lines);
    int per_beat;
    int window;
    per_beat = 64 >> ew;
    wait_not_pending(vreg);
    scribble(vreg);
    for (int element = 0; element < (256 >> ew); element++) begin
      window = (element / per_beat) * ((per_beat + LANES - 1) / LANES) + (element % per_beat) / LANES;
      set_element(vreg, element, 1 << ew, (window % lines) * 64 + ((element % per_beat) % LANES) * (1 << ew));
    end
  endtask

  // back-to-back gathers of full registers with LANES elements in each line, at a fixed latency of 10
  task automatic coalesced_gathers(bit [47:0] region);
    real rate;
    real worst;
    cache_fixed(10);
    worst = 1.0;
    for (int ew = 0; ew < 4; ew++) begin
      for (int n = 0; n < 4; n++) set_window_indices(24 + n, ew, (ew == 0) ? 4 : 256);
      start_stats();
      for (int n = 0; n < 30; n++) begin
        issue_op(make_op(0, KIND_INDEXED, ew, 256 >> ew, n % 16, region + ew * 48'h40000 + n * 48'h2000, 0, 1, 24 + n % 4), 0, 0);
      end
      drain();
      rate = response_rate();
      if (rate < worst) worst = rate;
      $display("FIGURE gather_coalesced_e%0d_lines_per_cycle %0.4f", 8 << ew, rate);
    end
    $display("FIGURE gather_coalesced_lines_per_cycle %0.4f", worst);
    cache_fixed(4);
  endtask

  // every kind, width and field count, with the strides that the coalescer must separate
  task automatic test_kinds();
    bit [47:0] region;
    bit [47:0] base;
    longint strides [8];
    int width;
    int vl;
    int vreg;
    region = REGION_LOW + 48'h8000;
    vreg = 0;
    u_cache.latency_min = 2;
    u_cache.latency_max = 9;
    u_cache.credit_delay_min = 0;
    u_cache.credit_delay_max = 3;
    model.bursty = 1;

    for (int ew = 0; ew < 4; ew++) begin
      width = 1 << ew;
      for (int store = 1; store >= 0; store--) begin
        // unit stride, full and short, aligned and not
        issue_op(make_op(store, KIND_UNIT, ew, 256 >> ew, vreg, region + 48'h100 * ew));
        issue_op(make_op(store, KIND_UNIT, ew, rng.range(1, (256 >> ew) - 1), vreg + 1, region + 48'h400 + 48'h100 * ew + rng.range(1, 63)));
        vreg = (vreg + 2) % 32;

        // strided
        strides = '{width, 2 * width, width + 1, 64, 0, -width, 4096 + 8, -(64 + width)};
        foreach (strides[n]) begin
          vl = (strides[n] > 64 || strides[n] < -64) ? 12 : rng.chance(50) ? (256 >> ew) : rng.range(1, 256 >> ew);
          if (vl > 48) vl = 48;
          if (strides[n] == 64 || strides[n] == -(64 + width)) vl = rng.range(8, 32);
          base = region + 48'h1000 + 48'h100 * n + rng.range(0, 7) + ((strides[n] < 0) ? 48'h2000 : 48'h0);
          issue_op(make_op(store, KIND_STRIDED, ew, vl, vreg, base, strides[n]));
          vreg = (vreg + 1) % 32;
        end

        // indexed, with a conservative range on every other one
        set_indices(31, ew, 1024);
        issue_op(make_op(store, KIND_INDEXED, ew, (ew == 3) ? 32 : 64, vreg, region + 48'h100, 0, 1, 31), 0);
        set_indices(30, ew, 300);
        issue_op(make_op(store, KIND_INDEXED, ew, rng.range(1, (ew == 3) ? 32 : 64), vreg + 1, region + 48'h900 + rng.range(0, 63), 0, 1, 30), 64);
        vreg = (vreg + 2) % 28;

        // segment, short and long records
        for (int fields = 2; fields <= 8; fields += 3) begin
          vl = rng.chance(50) ? (256 >> ew) : rng.range(1, 256 >> ew);
          issue_op(make_op(store, KIND_SEGMENT, ew, vl, rng.range(0, 32 - fields), region + 48'h4000 + 48'h40 * fields + rng.range(0, 9), 0, fields));
        end
      end
    end

    // read back every area through unit-stride loads
    for (int n = 0; n < 16; n++) issue_op(make_op(0, KIND_UNIT, 2'd0, 256, n, region + n * 512), 0, 0);

    // accesses that wrap at the top of the address space
    issue_op(make_op(1, KIND_UNIT, 2'd2, 64, 3, ADDRESS_MASK - 48'd99));
    issue_op(make_op(0, KIND_UNIT, 2'd0, 256, 4, ADDRESS_MASK - 48'd127));
    issue_op(make_op(1, KIND_STRIDED, 2'd3, 8, 5, 48'd24, -48'd16));
    issue_op(make_op(0, KIND_UNIT, 2'd1, 128, 6, ADDRESS_MASK - 48'd63));
    drain();
  endtask

  task automatic test_random();
    cache_random();
    chaos_on = 1;
    fork
      cache_chaos();
      begin
        random_traffic(75, 2048);
        chaos_on = 0;
      end
    join
  endtask

  // each row of the order table
  task automatic test_order();
    vlsu_op store_op;
    vlsu_op other_op;
    vlsu_op load_op;
    vlsu_op next_op;
    bit [47:0] region;
    longint earliest;
    int accepted_before;
    int stores_accepted;
    int forwards;
    int full_low;
    region = REGION_MID + 48'h100000;
    cache_fixed(5);
    counter_baseline();
    forwards = 0;

    // no overlap, so the load is accepted at once although the store cannot drain
    exhaust_credits(region + 48'h8000);
    store_op = make_op(1, KIND_UNIT, 2'd3, 32, 1, region);
    issue_op(store_op);
    load_op = make_op(0, KIND_UNIT, 2'd3, 32, 2, region + 48'h1000);
    issue_op(load_op);
    earliest = store_op.accept_cycle + store_op.source_beats;
    if (load_op.accept_cycle > earliest) fail($sformatf("load without overlap accepted at edge %0d, ready from edge %0d", load_op.accept_cycle, earliest));
    u_cache.hold_credits = 0;
    drain();

    // one overlapping unit-stride store, from which the load is forwarded without waiting
    exhaust_credits(region + 48'h8000);
    issue_op(make_op(1, KIND_UNIT, 2'd3, 32, 3, region + 48'h2000));
    store_op = make_op(1, KIND_UNIT, 2'd2, 64, 4, region + 48'h3010);
    issue_op(store_op);
    load_op = make_op(0, KIND_UNIT, 2'd0, 256, 5, region + 48'h3080);
    issue_op(load_op, 0, 0);
    next_op = make_op(0, KIND_UNIT, 2'd3, 32, 6, region + 48'h5000);
    issue_op(next_op);
    forwards++;
    u_cache.hold_credits = 0;
    drain();

    // two overlapping unit-stride stores, so the load waits for the first and forwards from the second
    exhaust_credits(region + 48'h8000);
    other_op = make_op(1, KIND_UNIT, 2'd1, 128, 7, region + 48'h6000);
    issue_op(other_op);
    store_op = make_op(1, KIND_UNIT, 2'd0, 256, 8, region + 48'h6040);
    issue_op(store_op);
    load_op = make_op(0, KIND_UNIT, 2'd3, 32, 9, region + 48'h6020);
    issue_op(load_op);
    next_op = make_op(0, KIND_UNIT, 2'd3, 32, 10, region + 48'h9000);
    fork
      issue_op(next_op);
      begin
        wait_cycles(30);
        u_cache.hold_credits = 0;
      end
    join
    drain();
    if (load_op.first_request_cycle >= 0 && load_op.first_request_cycle <= other_op.last_line_cycle)
      fail($sformatf("load overlapping two stores sent a line in cycle %0d before the older store drained in cycle %0d",
                     load_op.first_request_cycle, other_op.last_line_cycle));
    if (next_op.accept_cycle <= other_op.last_line_cycle)
      fail($sformatf("issue accepted an operation at edge %0d while a load waited for the store draining until cycle %0d",
                     next_op.accept_cycle, other_op.last_line_cycle));
    forwards++;

    // overlap with strided, indexed and segment stores, each of which the load waits for
    for (int variant = 0; variant < 3; variant++) begin
      exhaust_credits(region + 48'h8000);
      case (variant)
        0: store_op = make_op(1, KIND_STRIDED, 2'd2, 32, 11, region + 48'hA000, 48'd12);
        1: begin
          set_indices(12, 2'd1, 512);
          store_op = make_op(1, KIND_INDEXED, 2'd1, 64, 13, region + 48'hA000, 0, 1, 12);
        end
        default: store_op = make_op(1, KIND_SEGMENT, 2'd0, 100, 14, region + 48'hA000, 0, 3);
      endcase
      other_op = make_op(1, KIND_UNIT, 2'd3, 32, 15, region + 48'hA100);
      issue_op(other_op);
      issue_op(store_op);
      load_op = make_op(0, KIND_UNIT, 2'd3, 32, 16, region + 48'hA080);
      issue_op(load_op);
      wait_cycles(30);
      u_cache.hold_credits = 0;
      drain();
      if (load_op.first_request_cycle <= store_op.last_line_cycle)
        fail($sformatf("load overlapping %s sent a line in cycle %0d before the store drained in cycle %0d", store_op.describe(),
                       load_op.first_request_cycle, store_op.last_line_cycle));
    end

    // store after an older load, which sends no line until the load has sent every line
    exhaust_credits(region + 48'h8000);
    load_op = make_op(0, KIND_STRIDED, 2'd2, 40, 17, region + 48'hC000, 48'd68);
    issue_op(load_op);
    store_op = make_op(1, KIND_UNIT, 2'd3, 32, 18, region + 48'hC000);
    issue_op(store_op);
    for (int n = 0; n < 200 && !model.quiet(); n++) begin
      u_cache.hold_credits = (n % 3) != 0;
      wait_cycles(1);
    end
    u_cache.hold_credits = 0;
    drain();
    if (store_op.first_line_cycle <= load_op.last_request_cycle)
      fail($sformatf("store line in cycle %0d before the older load's last line in cycle %0d", store_op.first_line_cycle, load_op.last_request_cycle));

    // stores after stores, and elements of one store on one byte
    issue_op(make_op(1, KIND_UNIT, 2'd3, 32, 19, region + 48'hD000));
    issue_op(make_op(1, KIND_STRIDED, 2'd0, 200, 20, region + 48'hD010, 48'd1));
    issue_op(make_op(1, KIND_UNIT, 2'd1, 30, 21, region + 48'hD021));
    issue_op(make_op(1, KIND_STRIDED, 2'd2, 16, 22, region + 48'hD100, 48'd0));
    issue_op(make_op(1, KIND_STRIDED, 2'd3, 20, 23, region + 48'hD200, -48'd3));
    set_indices(24, 2'd1, 40);
    issue_op(make_op(1, KIND_INDEXED, 2'd1, 128, 25, region + 48'hD300, 0, 1, 24));
    issue_op(make_op(0, KIND_UNIT, 2'd0, 256, 26, region + 48'hD000));
    issue_op(make_op(0, KIND_UNIT, 2'd0, 256, 27, region + 48'hD100));
    issue_op(make_op(0, KIND_UNIT, 2'd0, 256, 28, region + 48'hD200));
    issue_op(make_op(0, KIND_UNIT, 2'd0, 256, 29, region + 48'hD300));
    drain();

    // two loads writing one register, a slow strided one and then a fast one
    set_ctrl(3'b101);
    issue_op(make_op(0, KIND_STRIDED, 2'd3, 32, 9, region + 48'hE000, 48'd200));
    issue_op(make_op(0, KIND_UNIT, 2'd3, 32, 9, region + 48'hF000));
    issue_op(make_op(0, KIND_SEGMENT, 2'd2, 64, 8, region + 48'hF400, 0, 2));
    issue_op(make_op(0, KIND_UNIT, 2'd2, 64, 9, region + 48'hF800));
    drain();
    set_ctrl(3'b111);

    // full queue by entries, where the seventeenth store waits at the port
    exhaust_credits(region + 48'h8000);
    accepted_before = u_issue.accepted_count;
    full_low = store_wait_outside;
    fork
      for (int n = 0; n < QUEUE_ENTRIES + 1; n++) issue_op(make_op(1, KIND_UNIT, 2'd0, rng.range(1, 256), n, region + 48'h20000 + n * 512));
      begin
        wait_cycles(QUEUE_ENTRIES * 5 + 60);
        stores_accepted = u_issue.accepted_count - accepted_before;
        if (stores_accepted != QUEUE_ENTRIES) fail($sformatf("%0d stores accepted with no line drained, the queue holds %0d", stores_accepted, QUEUE_ENTRIES));
        u_cache.hold_credits = 0;
      end
    join
    drain();

    // full queue by rows, with a segment store and indexed stores of eight rows each
    exhaust_credits(region + 48'h8000);
    accepted_before = u_issue.accepted_count;
    for (int n = 0; n < 4; n++) set_indices(28 + n, 2'd2, 2048);
    fork
      begin
        issue_op(make_op(1, KIND_SEGMENT, 2'd3, 32, 0, region + 48'h30000, 0, 8));
        for (int n = 0; n < 11; n++) issue_op(make_op(1, KIND_INDEXED, 2'd2, 8, 8 + n, region + 48'h31000 + n * 2048, 0, 1, 28 + n % 4));
        issue_op(make_op(1, KIND_UNIT, 2'd3, 32, 20, region + 48'h40000));
        issue_op(make_op(1, KIND_INDEXED, 2'd2, 8, 21, region + 48'h41000, 0, 1, 28));
      end
      begin
        wait_cycles(14 * 12 + 60);
        stores_accepted = u_issue.accepted_count - accepted_before;
        if (stores_accepted != 13) fail($sformatf("%0d stores accepted into %0d rows, 13 fit", stores_accepted, SDB_ROWS));
        u_cache.hold_credits = 0;
      end
    join
    drain();
    full_low = store_wait_outside - full_low;

    check_counters(forwards, full_low > 4 ? full_low - 4 : 0);

    // an indexed store keeps the indices that it read, although a later load rewrites the index register
    exhaust_credits(region + 48'h8000);
    issue_op(make_op(1, KIND_UNIT, 2'd3, 32, 1, region + 48'h50000));
    set_indices(4, 2'd2, 1024);
    store_op = make_op(1, KIND_INDEXED, 2'd2, 64, 8, region + 48'h51000, 0, 1, 4);
    issue_op(store_op);
    issue_op(make_op(0, KIND_UNIT, 2'd3, 32, 4, region + 48'h58000));
    wait_cycles(20);
    u_cache.hold_credits = 0;
    drain();
    issue_op(make_op(0, KIND_UNIT, 2'd0, 256, 5, region + 48'h51000));
    issue_op(make_op(0, KIND_UNIT, 2'd0, 256, 6, region + 48'h51100));
    issue_op(make_op(0, KIND_UNIT, 2'd0, 256, 7, region + 48'h51200));
    issue_op(make_op(0, KIND_UNIT, 2'd0, 256, 9, region + 48'h51300));
    drain();

    test_protocol_cases(region + 48'h60000);
  endtask

  // cases that the protocol models found, rules Q1 to Q4 and M1 of the model manual
  task automatic test_protocol_cases(bit [47:0] region);
    vlsu_op store_op;
    vlsu_op load_op;
    bit [31:0] forwards_before;
    bit [31:0] forwards_after;
    longint earliest;
    cache_fixed(4);

    // Q1, the store's only line leaves around the range check of a load that forwards from it
    drain();
    wait_hclk(40);
    ahb_read(ADDR_FORWARDS, forwards_before);
    // the request path takes some cycles from a credit to a line, so the credits come back 7 to 3 cycles ahead of the load
    for (int offset = -7; offset <= -3; offset++) begin
      u_cache.hold_credits = 1;
      for (int n = 0; n < REQ_CREDITS / 4; n++) issue_op(make_op(1, KIND_UNIT, 2'd3, 32, 20 + n, region + 48'h1000 + n * 256));
      wait_cycles(20);
      store_op = make_op(1, KIND_UNIT, 2'd3, 8, 22, region);
      issue_op(store_op);

      // the load transfers at edge earliest, once the store's rows are written, and one credit comes back around it
      wait_cycles(20);
      earliest = cycle_count + 8;
      u_cache.release_at = earliest + offset;
      while (cycle_count < earliest - 2) @(negedge clk);
      load_op = make_op(0, KIND_UNIT, 2'd3, 8, 23, region);
      issue_op(load_op, 0, 0);
      fork
        for (int n = 0; n < QUEUE_ENTRIES + 1; n++) issue_op(make_op(1, KIND_UNIT, 2'd3, 8, n % 20, region + 48'h2000 + n * 64));
        begin
          wait_cycles(QUEUE_ENTRIES * 5 + 40);
          u_cache.hold_credits = 0;
          u_cache.release_at = -1;
        end
      join
      drain();
      if (load_op.accept_cycle != earliest) fail($sformatf("Q1 case: load offered for edge %0d accepted at edge %0d", earliest, load_op.accept_cycle));
    end
    wait_hclk(40);
    ahb_read(ADDR_FORWARDS, forwards_after);
    if (forwards_after - forwards_before > 5) fail($sformatf("Q1 cases: FORWARDS grew by %0d over 5 loads", forwards_after - forwards_before));

    // Q2, a load of a store's bytes at the earliest edge
    issue_op(make_op(1, KIND_UNIT, 2'd2, 64, 24, region + 48'h3000), 0, 0);
    issue_op(make_op(0, KIND_UNIT, 2'd2, 64, 25, region + 48'h3000), 0, 0);
    drain();

    // Q3, a one-line load's request leaves as a store enters the queue, then nothing more is issued
    for (int offset = 1; offset <= 7; offset += 2) begin
      exhaust_credits(region + 48'h8000);
      load_op = make_op(0, KIND_UNIT, 2'd3, 8, 26, region + 48'h4000);
      issue_op(load_op);
      u_cache.release_at = load_op.accept_cycle + offset;
      store_op = make_op(1, KIND_UNIT, 2'd3, 8, 27, region + 48'h4040);
      issue_op(store_op, 0, 0);
      wait_cycles(20);
      u_cache.hold_credits = 0;
      u_cache.release_at = -1;
      drain();
    end

    // Q4, a store to the lines of an older load leaves the old data to the load
    issue_op(make_op(0, KIND_UNIT, 2'd3, 32, 28, region + 48'h5000), 0, 0);
    issue_op(make_op(1, KIND_UNIT, 2'd3, 32, 29, region + 48'h5000), 0, 0);
    drain();

    // M1, the cache leaves a core reset at the latest allowed edge, and a load is issued in that cycle
    u_cache.late_release = 1;
    cache_random();
    for (int n = 0; n < 6; n++) issue_op(make_op(n % 2, KIND_UNIT, 2'd0, 256, 10 + n, region + 48'h6000 + n * 128), 0, 0);
    wait_cycles(12);
    #(0.3);
    traffic_epoch++;
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    load_op = make_op(0, KIND_UNIT, 2'd3, 32, 16, region + 48'h6000);
    issue_op(load_op);
    drain();
    u_cache.late_release = 0;
  endtask

  // every field count and width, then back-to-back segment streams of both directions
  task automatic test_segment();
    bit [47:0] region;
    int vl;
    region = REGION_HIGH - 48'h40000;
    cache_fixed(3);
    for (int ew = 0; ew < 4; ew++) begin
      for (int fields = 2; fields <= 8; fields++) begin
        vl = rng.chance(60) ? (256 >> ew) : rng.range(1, 256 >> ew);
        issue_op(make_op(1, KIND_SEGMENT, ew, vl, rng.range(0, 32 - fields), region + (ew * 8 + fields) * 2048 + rng.range(0, 15), 0, fields));
        vl = rng.chance(60) ? (256 >> ew) : rng.range(1, 256 >> ew);
        issue_op(make_op(0, KIND_SEGMENT, ew, vl, rng.range(0, 32 - fields), region + (ew * 8 + fields) * 2048 + rng.range(0, 15), 0, fields));
      end
    end
    drain();

    // back to back, each direction, then alternating
    cache_random();
    for (int n = 0; n < 6; n++) issue_op(make_op(0, KIND_SEGMENT, n % 4, 256 >> (n % 4), (n % 3) * 8, region + n * 2048, 0, 8));
    for (int n = 0; n < 6; n++) issue_op(make_op(1, KIND_SEGMENT, n % 4, 256 >> (n % 4), (n % 3) * 8, region + 48'h10000 + n * 2048 + n, 0, 8));
    for (int n = 0; n < 12; n++) begin
      issue_op(make_op(n % 2, KIND_SEGMENT, rng.range(0, 3), rng.range(1, 32), rng.range(0, 24), region + 48'h20000 + n * 512, 0, rng.range(2, 8)));
    end
    drain();
    for (int n = 0; n < 8; n++) issue_op(make_op(0, KIND_UNIT, 2'd0, 256, n, region + 48'h20000 + n * 256));
    drain();
  endtask

  // Segment stores of 2 to 8 fields with register stores and a few loads between them, while the cache timing
  // changes. The operations and the cache timing take seeds of their own, so that they stay as they are under
  // another run name.
  bit mix_on = 0;

  task automatic mix_timing(vlsu_rng timing);
    model.bursty = 1;
    while (mix_on) begin
      case (timing.range(0, 3))
        0: begin u_cache.latency_min = 1; u_cache.latency_max = 2; end
        1: begin u_cache.latency_min = 2; u_cache.latency_max = 10; end
        2: begin u_cache.latency_min = 6; u_cache.latency_max = 24; end
        default: begin u_cache.latency_min = 3; u_cache.latency_max = 3; end
      endcase
      case (timing.range(0, 2))
        0: begin u_cache.credit_delay_min = 0; u_cache.credit_delay_max = 0; end
        1: begin u_cache.credit_delay_min = 0; u_cache.credit_delay_max = 6; end
        default: begin u_cache.credit_delay_min = 0; u_cache.credit_delay_max = 2; end
      endcase
      u_cache.gap_percent = timing.chance(40) ? timing.range(10, 40) : 0;
      wait_cycles(timing.range(10, 60));
      if (mix_on && timing.chance(50)) begin
        u_cache.hold_credits = 1;
        wait_cycles(timing.range(4, 30));
        u_cache.hold_credits = 0;
      end
    end
    u_cache.hold_credits = 0;
  endtask

  // Most steps repeat one pattern: a long line-aligned segment store, a shorter one, a short one, a register store
  // and another segment store. The last one can then take the second one's transposer half while the register
  // beats meet the first one's drain reads beside the second one's last rows in the store data buffer.
  function automatic vlsu_op mix_op(vlsu_rng mix, int n, bit [47:0] region);
    bit [1:0] ew;
    int step;
    int fields;
    bit [47:0] base;
    ew = mix.range(0, 3);
    base = region + n * 2048 + (mix.chance(60) ? 0 : mix.range(1, 63));
    step = mix.chance(90) ? n % 5 : mix.range(0, 6);

    // sources in v0 to v23, loads into v24 to v31
    case (step)
      0: begin
        fields = mix.range(7, 8);
        return make_op(1, KIND_SEGMENT, ew, 256 >> ew, mix.range(0, 24 - fields), region + n * 2048, 0, fields);
      end
      1: begin
        fields = mix.range(4, 7);
        return make_op(1, KIND_SEGMENT, ew, (256 >> ew) - mix.range(0, 8), mix.range(0, 24 - fields), base, 0, fields);
      end
      2: begin
        fields = mix.range(2, 4);
        return make_op(1, KIND_SEGMENT, ew, mix.range(1, 64 >> ew), mix.range(0, 24 - fields), base, 0, fields);
      end
      3: begin
        if (mix.chance(60)) return make_op(1, KIND_UNIT, ew, mix.range(1, 256 >> ew), mix.range(0, 23), base);
        return make_op(1, KIND_STRIDED, ew, mix.range(1, 16), mix.range(0, 23), base, 48'(mix.range(1, 3) << ew));
      end
      4: begin
        fields = mix.range(2, 8);
        return make_op(1, KIND_SEGMENT, ew, mix.range(1, 256 >> ew), mix.range(0, 24 - fields), base, 0, fields);
      end
      5: return make_op(0, KIND_UNIT, ew, mix.range(1, 256 >> ew), mix.range(24, 31), region + mix.range(0, n) * 2048);
      default: begin
        fields = mix.range(2, 4);
        return make_op(0, KIND_SEGMENT, ew, mix.range(1, 64 >> ew), 24 + mix.range(0, 8 - fields), region + mix.range(0, n) * 2048, 0, fields);
      end
    endcase
  endfunction

  task automatic test_segment_mix();
    vlsu_rng mix;
    vlsu_rng timing;
    bit [47:0] region;
    region = REGION_LOW + 48'h80000;
    cycle_limit += 30000;
    for (int pass = 1; pass <= 6; pass++) begin
      mix = new(pass);
      timing = new(pass + 1000);
      u_cache.rng = new(pass + 2000);
      for (int vreg = 0; vreg < 24; vreg++) scribble(vreg);
      mix_on = 1;
      fork
        mix_timing(timing);
        begin
          for (int n = 0; n < 200; n++) issue_op(mix_op(mix, n, region + pass * 48'h100000), 0, 0);
          mix_on = 0;
        end
      join
      drain();
    end
    cache_fixed(4);
  endtask

  // core reset alone at random phases, in traffic and in the middle of AHB accesses
  task automatic test_reset_core();
    vlsu_op first_op;
    bit [31:0] value;
    bit [31:0] held;
    bit accepted;
    counter_baseline();
    for (int round = 0; round < 4; round++) begin
      cache_random();
      fork
        random_traffic(1000, 1024);
        begin
          wait_cycles(rng.range(60, 300));
          #(rng.range(1, 1000) * clk_period / 1000.0);
          traffic_epoch++;
          rst_n = 1'b0;
          wait_cycles(rng.range(1, 6));
          #(rng.range(1, 1000) * clk_period / 1000.0);
          rst_n = 1'b1;
        end
      join

      // the first access after release is offered while the synchronizer still holds the core
      first_op = make_op(round % 2, KIND_UNIT, 2'd2, 64, 7, REGION_MID + 48'h7000 + round * 256);
      issue(first_op, accepted);
      if (!accepted) fail("access after a core reset was not accepted");
      drain();
      for (int vreg = 0; vreg < 32; vreg++) scribble(vreg);
    end

    // counters restart from zero
    check_counters();

    // counter read during a core reset returns the held value or zero
    drain();
    wait_hclk(40);
    ahb_read(ADDR_LOAD_OPS, held);
    fork
      ahb_read(ADDR_LOAD_OPS, value);
      begin
        #(0.5);
        rst_n = 1'b0;
        wait_cycles(3);
        #(0.3);
        rst_n = 1'b1;
      end
    join
    if (value !== held && value !== 0) fail($sformatf("LOAD_OPS read during a core reset gives %0d, held value %0d", value, held));
    wait_hclk(40);
    ahb_expect(ADDR_LOAD_OPS, 0);

    // core reset during a CTRL handshake, after which the core takes the AHB value again
    fork
      ahb_write(ADDR_CTRL, 32'h5);
      begin
        wait_hclk(1);
        #(0.9);
        rst_n = 1'b0;
        wait_cycles(4);
        rst_n = 1'b1;
      end
    join
    wait_ctrl_idle();
    wait_hclk(40);
    model.coalesce_en = 0;
    coalesce_probe(0);
    set_ctrl(3'b111);
    coalesce_probe(1);
    issue_op(make_op(0, KIND_UNIT, 2'd3, 32, 1, REGION_LOW));
    check_counters();
  endtask

  // a strided load and store with four elements in every line
  task automatic coalesce_probe(bit coalesce);
    int requests_before;
    int lines;
    bit one_element;
    drain();
    requests_before = model.requests.size();
    issue_op(make_op(0, KIND_STRIDED, 2'd2, 32, 2, REGION_LOW + 48'h3000, 48'd16));
    issue_op(make_op(1, KIND_STRIDED, 2'd2, 32, 3, REGION_LOW + 48'h3400, 48'd16));
    drain();
    lines = model.requests.size() - requests_before;
    one_element = 1;
    for (int n = requests_before; n < model.requests.size(); n++) begin
      if ($countones(model.requests[n].mask) != 4) one_element = 0;
    end
    if (!coalesce && (lines != 64 || !one_element)) fail($sformatf("COALESCE_EN low: %0d line requests for 64 elements, one element each %0d", lines, one_element));
    if (coalesce && lines >= 64) fail($sformatf("COALESCE_EN high: %0d line requests for 64 elements, four to a line", lines));
  endtask

  // AHB reset alone, with core traffic running
  task automatic test_reset_ahb();
    bit [31:0] value;
    bit [31:0] held [6];
    bit [31:0] after [6];
    bit completed;
    cache_random();
    counter_baseline();

    // in the middle of a CTRL write, with the core busy
    fork
      random_traffic(30, 1024);
      begin
        wait_cycles(60);
        fork
          begin
            u_ahb.write(ADDR_CTRL, 32'h0, 3'd2, completed);
          end
          begin
            wait_hclk(1);
            #(0.7);
            hresetn = 1'b0;
            wait_hclk(3);
            #(1.1);
            hresetn = 1'b1;
          end
        join
        // first access after release, offered while the synchronizer still holds the AHB side
        ahb_expect(ADDR_CTRL, {29'd0, CTRL_DEFAULT}, 32'h7);
        wait_ctrl_idle();
      end
    join
    drain();
    model.forward_en = 1;
    model.coalesce_en = 1;
    model.count_en = 1;
    coalesce_probe(1);
    counter_baseline();
    random_traffic(20, 1024);
    check_counters();

    // in the middle of a counter read, after which the holding registers keep their values
    drain();
    wait_hclk(40);
    read_counters(held);
    fork
      u_ahb.read(ADDR_STORE_OPS, value, completed);
      begin
        #(0.4);
        hresetn = 1'b0;
        wait_hclk(2);
        #(0.6);
        hresetn = 1'b1;
      end
    join
    ahb_read(ADDR_STORE_OPS, value);
    if (value !== held[1] && value !== 0) fail($sformatf("STORE_OPS right after an AHB reset gives %0d, expected %0d or zero", value, held[1]));
    wait_hclk(40);
    read_counters(after);
    foreach (after[n]) if (after[n] !== held[n]) fail($sformatf("counter at %h changed from %0d to %0d over an AHB reset", COUNTER_ADDR[n], held[n], after[n]));
    ahb_expect(ADDR_CTRL, {29'd0, CTRL_DEFAULT}, 32'h7);

    // traffic during a long AHB reset
    fork
      random_traffic(20, 1024);
      begin
        wait_cycles(30);
        hresetn = 1'b0;
        wait_cycles(120);
        hresetn = 1'b1;
      end
    join
    drain();
    wait_hclk(4);
    ahb_expect(ADDR_ID, ID_VALUE);
  endtask

  // registers, narrow writes and each control bit
  task automatic test_ahb();
    bit [31:0] value;
    bit completed;
    int loads_before;
    cache_fixed(3);

    // reset values
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_expect(ADDR_CTRL, {29'd0, CTRL_DEFAULT}, 32'h7);
    ahb_expect(ADDR_STATUS, 32'd0, 32'h1);
    for (int n = 0; n < 6; n++) ahb_expect(COUNTER_ADDR[n], 32'd0);

    // unmapped offsets read zero, and writes to them or to read-only registers change nothing
    for (int addr = 8'h28; addr < 256; addr += 8'h14) ahb_expect(addr, 32'd0);
    ahb_expect(8'h0C, 32'd0);
    ahb_write(8'h0C, 32'hFFFF_FFFF);
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_LOAD_OPS, 32'h1234);
    ahb_write(8'h40, 32'hFFFF_FFFF);
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_expect(ADDR_LOAD_OPS, 32'd0);
    ahb_expect(8'h0C, 32'd0);
    ahb_expect(8'h40, 32'd0);
    ahb_expect(ADDR_CTRL, {29'd0, CTRL_DEFAULT}, 32'h7);

    // byte and halfword writes touch only their lanes
    ahb_write(ADDR_CTRL, 32'h0);
    wait_ctrl_idle();
    ahb_write(ADDR_CTRL + 1, 32'hFF, 3'd0);
    ahb_write(ADDR_CTRL + 2, 32'hFFFF, 3'd1);
    ahb_write(ADDR_CTRL + 3, 32'hFF, 3'd0);
    wait_ctrl_idle();
    ahb_expect(ADDR_CTRL, 32'h0, 32'h7);
    ahb_write(ADDR_CTRL, 32'h5, 3'd0);
    wait_ctrl_idle();
    ahb_expect(ADDR_CTRL, 32'h5, 32'h7);
    ahb_write(ADDR_CTRL, 32'h2, 3'd1);
    wait_ctrl_idle();
    ahb_expect(ADDR_CTRL, 32'h2, 32'h7);

    // a second write while the first is on its way is taken after it
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_write(ADDR_CTRL, 32'h7);
    ahb_expect(ADDR_CTRL, 32'h7, 32'h7);
    wait_ctrl_idle();
    model.forward_en = 1;
    model.coalesce_en = 1;
    model.count_en = 1;

    // pipelined and sequential transfers, idle and busy transfers, and another slave's wait states
    u_ahb.items.delete();
    u_ahb.add(0, ADDR_ID, 0);
    u_ahb.add(0, ADDR_CTRL, 0, 3'd2, 2'd3);
    u_ahb.add(1, ADDR_CTRL, 32'h0, 3'd2, 2'd0);
    u_ahb.add(1, ADDR_CTRL, 32'h0, 3'd2, 2'd1);
    u_ahb.add(1, ADDR_CTRL, 32'h0, 3'd2, 2'd2, 1'b0, 3);
    u_ahb.add(0, ADDR_ID, 0, 3'd2, 2'd2);
    u_ahb.add(0, ADDR_STATUS, 0, 3'd2, 2'd3);
    u_ahb.add(0, ADDR_ID, 0, 3'd0, 2'd2);
    u_ahb.run(completed);
    if (!completed) fail("AHB burst did not complete");
    else begin
      if (u_ahb.results[0] !== ID_VALUE || u_ahb.results[5] !== ID_VALUE) fail("ID read in a burst is wrong");
      if (u_ahb.results[1][2:0] !== CTRL_DEFAULT) fail("CTRL read in a burst is wrong");
    end
    ahb_expect(ADDR_CTRL, 32'h7, 32'h7);
    ahb_expect(ADDR_STATUS, 32'd0, 32'h1);

    // counters
    counter_baseline();
    random_traffic(30, 1024);
    check_counters();

    // COUNT_EN low stops the counters
    set_ctrl(3'b011);
    counter_baseline();
    random_traffic(12, 1024);
    check_counters(0, 0);
    set_ctrl(3'b111);

    // COALESCE_EN
    coalesce_probe(1);
    set_ctrl(3'b101);
    coalesce_probe(0);
    set_ctrl(3'b111);

    // with FORWARD_EN low the overlapping load waits for the drain
    for (int forward = 1; forward >= 0; forward--) begin
      vlsu_op store_op;
      vlsu_op load_op;
      set_ctrl({2'b11, forward[0]});
      counter_baseline();
      exhaust_credits(REGION_MID + 48'h8000);
      issue_op(make_op(1, KIND_UNIT, 2'd3, 32, 10, REGION_MID));
      store_op = make_op(1, KIND_UNIT, 2'd3, 32, 11, REGION_MID + 48'h1000);
      issue_op(store_op);
      load_op = make_op(0, KIND_UNIT, 2'd3, 32, 12, REGION_MID + 48'h1040);
      issue_op(load_op);
      wait_cycles(30);
      u_cache.hold_credits = 0;
      drain();
      if (!forward && load_op.first_request_cycle <= store_op.last_line_cycle)
        fail($sformatf("FORWARD_EN low: the load sent a line in cycle %0d before the store drained in cycle %0d", load_op.first_request_cycle, store_op.last_line_cycle));
      check_counters(forward);
    end
    set_ctrl(3'b111);
  endtask

  // review cases

  function automatic bit [41:0] last_line_of(vlsu_op op);
    bit [47:0] last_byte;
    last_byte = op.base + op.vl * op.field_count() * op.width() - 1;
    return last_byte[47:6];
  endfunction

  function automatic longint last_write_of(vlsu_op op);
    longint last;
    last = -1;
    foreach (op.write_cycles[n]) if (op.write_cycles[n] > last) last = op.write_cycles[n];
    return last;
  endfunction

  task automatic settle();
    longint start;
    start = cycle_count;
    while (!(u_issue.idle() && model.loads.size() == 0 && !u_cache.busy()) && cycle_count - start < 2500) @(negedge clk);
    wait_cycles(100);
  endtask

  // a segment load whose last line misses, then unit-stride loads whose lines hit and so return right behind it.
  // A store of each loaded register is offered on the wake count alone.
  task automatic wake_case(string name, bit [1:0] ew, int fields, int vl, int offset, int followers, bit [47:0] region);
    vlsu_op segment_op;
    vlsu_op follower_op [$];
    vlsu_op check_op;
    int errors_before;
    errors_before = error_count;
    segment_op = make_op(0, KIND_SEGMENT, ew, vl, 8, region + offset, 0, fields, 0, name);
    u_cache.set_line_latency(last_line_of(segment_op), 40);
    issue_op(segment_op, 0, 0);
    for (int n = 0; n < followers; n++) begin
      follower_op.push_back(make_op(0, KIND_UNIT, 2'd3, 32, 1 + n, region + 48'h4000 + n * 256, 0, 1, 0, name));
      issue_op(follower_op[n], 0, 0);
    end

    check_op = make_op(1, KIND_UNIT, 2'd3, 32, 8 + fields - 1, region + 48'h8000, 0, 1, 0, name);
    check_op.wake_source = segment_op;
    issue_op(check_op, 0, 0);
    foreach (follower_op[n]) begin
      check_op = make_op(1, KIND_UNIT, 2'd3, 32, 1 + n, region + 48'h8400 + n * 256, 0, 1, 0, name);
      check_op.wake_source = follower_op[n];
      issue_op(check_op, 0, 0);
    end

    // a stale read leaves its store short of the model's bytes, so after a miss the model takes the cache's memory
    settle();
    if (error_count != errors_before) begin
      model.stores.delete();
      model.memory.copy_from(u_cache.memory);
    end
    drain();
    u_cache.clear_line_latency();

    $display("%s: segment wake in cycle %0d, promised by %0d, last write in cycle %0d", name, segment_op.wake_cycle,
             segment_op.wake_cycle + model.wake_promise(segment_op), last_write_of(segment_op));
    foreach (follower_op[n]) begin
      $display("%s: unit-stride load %0d wake in cycle %0d, promised by %0d, last write in cycle %0d", name, n, follower_op[n].wake_cycle,
               follower_op[n].wake_cycle + model.wake_promise(follower_op[n]), last_write_of(follower_op[n]));
    end
    $display("%s: %s", name, error_count == errors_before ? "kept" : "missed");
  endtask

  task automatic test_review_1();
    bit [47:0] region;
    region = REGION_MID + 48'h200000;
    cache_fixed(4);
    // the latency varies, which allows a load beat to wait behind other beats but leaves the wake bound as it is
    model.bursty = 1;
    wake_case("review_1a", 2'd3, 8, 32, 0, 1, region);
    wake_case("review_1b", 2'd3, 8, 32, 0, 3, region + 48'h10000);
    wake_case("review_1c", 2'd3, 8, 25, 32, 1, region + 48'h20000);
    wake_case("review_1d", 2'd2, 8, 64, 0, 2, region + 48'h30000);
    wake_case("review_1e", 2'd0, 4, 100, 16, 2, region + 48'h40000);
  endtask

  // an indexed load forwards from the oldest store over hundreds of line requests, while a younger store waits
  // for that store's rows
  task automatic test_review_2();
    vlsu_op source_op;
    vlsu_op load_op;
    vlsu_op late_op;
    bit [47:0] region;
    region = REGION_LOW + 48'h40000;
    cache_fixed(12);

    // byte indices alternate between the first two lines of the store
    scribble(6);
    for (int element = 0; element < 256; element++) set_element(6, element, 1, (element % 2) * 64 + (element / 2) % 64);
    for (int n = 0; n < 3; n++) set_indices(25 + n, 2'd2, 2048);

    // 128 rows: the store of 4, three segment stores of 32, three indexed stores of 8 and one more of 4
    exhaust_credits(region + 48'h8000);
    source_op = make_op(1, KIND_UNIT, 2'd0, 256, 2, region);
    issue_op(source_op);
    for (int n = 0; n < 3; n++) issue_op(make_op(1, KIND_SEGMENT, 2'd3, 32, 8 * n, region + 48'h10000 + n * 48'h800, 0, 8));
    for (int n = 0; n < 3; n++) issue_op(make_op(1, KIND_INDEXED, 2'd2, 8, 24 + n, region + 48'h14000 + n * 48'h1000, 0, 1, 25 + n));
    issue_op(make_op(1, KIND_UNIT, 2'd3, 32, 28, region + 48'h18000));

    load_op = make_op(0, KIND_INDEXED, 2'd0, 256, 4, region, 0, 1, 6);
    issue_op(load_op);
    late_op = make_op(1, KIND_UNIT, 2'd3, 32, 5, region + 48'h1C000);
    issue_op(late_op, 0, 0);
    wait_cycles(40);
    if (late_op.accept_cycle >= 0) fail($sformatf("review_2: a store was accepted at edge %0d with every row taken", late_op.accept_cycle));
    u_cache.hold_credits = 0;
    drain(6000);
    if (late_op.accept_cycle <= load_op.last_request_cycle)
      fail($sformatf("review_2: a store needing the forwarded store's rows was accepted at edge %0d, before the load's last line request in cycle %0d",
                     late_op.accept_cycle, load_op.last_request_cycle));
    $display("review_2: store %s drained by cycle %0d, load sent lines from cycle %0d to %0d, later store accepted at edge %0d",
             source_op.describe(), source_op.last_line_cycle, load_op.first_request_cycle, load_op.last_request_cycle, late_op.accept_cycle);
  endtask

  // segment load and segment store offered back to back, with the load's lines returning while the store's
  // beats arrive
  task automatic overlap_case(string name, bit load_first, bit [1:0] load_ew, int load_fields, bit [1:0] store_ew, int store_fields,
                              int latency, bit [47:0] region, int load_offset = 0, int store_offset = 0);
    vlsu_op load_op;
    vlsu_op store_op;
    load_op = make_op(0, KIND_SEGMENT, load_ew, 256 >> load_ew, 0, region + 48'(load_offset), 0, load_fields, 0, name);
    store_op = make_op(1, KIND_SEGMENT, store_ew, 256 >> store_ew, 16, region + 48'h1000 + 48'(store_offset), 0, store_fields, 0, name);
    for (int line = 0; line <= int'(last_line_of(load_op) - load_op.base[47:6]); line++) u_cache.set_line_latency(load_op.base[47:6] + line, latency);
    if (load_first) begin
      issue_op(load_op, 0, 0);
      issue_op(store_op, 0, 0);
    end else begin
      issue_op(store_op, 0, 0);
      issue_op(load_op, 0, 0);
    end
    drain();
    u_cache.clear_line_latency();
    if (load_first && store_op.accept_cycle < last_write_of(load_op))
      fail($sformatf("%s: segment store accepted at edge %0d, before the older segment load's last write in cycle %0d", name,
                     store_op.accept_cycle, last_write_of(load_op)));
    $display("%s: load accepted at edge %0d, lines back from cycle %0d, last write in cycle %0d; store accepted at edge %0d, first line in cycle %0d",
             name, load_op.accept_cycle, load_op.first_request_cycle + latency, last_write_of(load_op), store_op.accept_cycle, store_op.first_line_cycle);
  endtask

  task automatic test_review_3();
    bit [47:0] region;
    region = REGION_MID + 48'h300000;
    cache_fixed(4);
    overlap_case("review_3a", 1, 2'd3, 8, 2'd3, 8, 20, region);
    overlap_case("review_3b", 1, 2'd3, 8, 2'd3, 8, 40, region + 48'h4000);
    overlap_case("review_3c", 1, 2'd0, 5, 2'd2, 8, 16, region + 48'h8000);
    overlap_case("review_3d", 0, 2'd3, 8, 2'd3, 8, 4, region + 48'hC000);
    overlap_case("review_3e", 0, 2'd1, 3, 2'd3, 8, 10, region + 48'h10000);
  endtask

  // segment loads of every field count and width, aligned and not, counting the edges at which a bank reads
  // the row that it writes
  task automatic test_review_4();
    bit [47:0] region;
    bit [47:0] base;
    int same_rows_before;
    int total;
    int aligned_full;
    region = REGION_HIGH - 48'h80000;
    cache_fixed(4);
    total = 0;
    aligned_full = 0;
    for (int ew = 3; ew >= 0; ew--) begin
      for (int fields = 8; fields >= 2; fields--) begin
        for (int offset = 0; offset < 2; offset++) begin
          base = region + (ew * 8 + fields) * 48'h1000 + ((offset == 0) ? 48'd0 : 48'(rng.range(1, 63)));
          same_rows_before = bank_same_row;
          issue_op(make_op(0, KIND_SEGMENT, ew, 256 >> ew, 0, base, 0, fields), 0, 0);
          drain();
          total += bank_same_row - same_rows_before;
          if (ew == 3 && fields == 8 && offset == 0) aligned_full = bank_same_row - same_rows_before;
        end
      end
    end
    if (bank_probe_bound) $display("review_4: same-row bank reads, 8 fields of 64 bits aligned %0d, all field counts and widths %0d", aligned_full, total);

    // back to back, then with a varying latency
    same_rows_before = bank_same_row;
    for (int n = 0; n < 4; n++) issue_op(make_op(0, KIND_SEGMENT, 2'd3, 32, (n % 2) * 8, region + 48'h40000 + n * 48'h800, 0, 8), 0, 0);
    drain();
    cache_random();
    for (int n = 0; n < 6; n++) begin
      issue_op(make_op(0, KIND_SEGMENT, n % 4, 256 >> (n % 4), (n % 3) * 8, region + 48'h48000 + n * 48'h800 + ((n % 2) ? 48'd24 : 48'd0), 0, 8 - n % 3), 0, 0);
    end
    drain();
    if (bank_probe_bound) $display("review_4: same-row bank reads in back-to-back streams %0d", bank_same_row - same_rows_before);
  endtask

  // the first operations after a core reset alone must run on the programmed CTRL
  task automatic core_pulse(int width);
    #(rng.range(1, 1000) * clk_period / 1000.0);
    traffic_epoch++;
    rst_n = 1'b0;
    #(rng.range(500, 1000 * width) * clk_period / 1000.0);
    rst_n = 1'b1;
    // issue drops its operations at the first edge after the fall, which a short pulse puts after the rise
    @(posedge clk);
    wait_cycles(1);
  endtask

  // a strided load with four elements in each line, offered right after a core reset while its synchronizer still holds the core
  task automatic strided_probe(string name, bit coalesce, int reset_width, longint accept_by = -1);
    vlsu_op probe_op;
    int requests_before;
    int lines;
    bit one_element;
    requests_before = model.requests.size();
    probe_op = make_op(0, KIND_STRIDED, 2'd2, 32, 2, REGION_LOW + 48'h3000, 48'd16, 1, 0, name);
    drain();
    if (reset_width > 0) core_pulse(reset_width);
    issue_op(probe_op);
    drain();
    lines = model.requests.size() - requests_before;
    one_element = 1;
    for (int n = requests_before; n < model.requests.size(); n++) if ($countones(model.requests[n].mask) != 4) one_element = 0;
    if (!coalesce && (lines != 32 || !one_element))
      fail($sformatf("%s: COALESCE_EN low, load accepted at edge %0d sent %0d line requests for 32 elements, one element each %0d", name,
                     probe_op.accept_cycle, lines, one_element));
    if (coalesce && lines >= 32) fail($sformatf("%s: COALESCE_EN high, %0d line requests for 32 elements, four to a line", name, lines));
    if (accept_by >= 0 && (probe_op.accept_cycle < 0 || probe_op.accept_cycle > accept_by))
      fail($sformatf("%s: load accepted at edge %0d, after edge %0d, although the core does not wait for the AHB side in reset", name,
                     probe_op.accept_cycle, accept_by));
  endtask

  task automatic test_review_5();
    vlsu_op store_op;
    vlsu_op load_op;
    bit [31:0] forwards;
    cache_fixed(4);

    // COALESCE_EN low, with core resets from half a cycle to four cycles long
    set_ctrl(3'b101);
    for (int width = 1; width <= 4; width++) strided_probe($sformatf("review_5a, reset %0d", width), 0, width);

    // FORWARD_EN low, with a load of a store's bytes right after the reset
    set_ctrl(3'b110);
    for (int width = 1; width <= 4; width++) begin
      store_op = make_op(1, KIND_UNIT, 2'd3, 32, 10, REGION_MID + 48'h1000 + width * 48'h400, 0, 1, 0, "review_5b");
      load_op = make_op(0, KIND_UNIT, 2'd3, 32, 12, REGION_MID + 48'h1040 + width * 48'h400, 0, 1, 0, "review_5b");
      drain();
      core_pulse(width);
      issue_op(store_op, 0, 0);
      issue_op(load_op, 0, 0);
      drain();
      wait_hclk(40);
      ahb_read(ADDR_FORWARDS, forwards);
      if (forwards != 0) fail($sformatf("review_5b, reset %0d: FORWARD_EN low, but FORWARDS counts %0d after the core reset", width, forwards));
      if (load_op.first_request_cycle <= store_op.last_line_cycle)
        fail($sformatf("review_5b, reset %0d: FORWARD_EN low, but the load accepted at edge %0d sent a line in cycle %0d before the store drained in cycle %0d",
                       width, load_op.accept_cycle, load_op.first_request_cycle, store_op.last_line_cycle));
    end

    // a core reset within an AHB reset leaves the core on the defaults, and it must still accept operations
    set_ctrl(3'b101);
    #(0.4);
    hresetn = 1'b0;
    wait_hclk(2);
    model.forward_en = 1;
    model.coalesce_en = 1;
    model.count_en = 1;
    traffic_epoch++;
    rst_n = 1'b0;
    wait_hclk(8);
    #(0.3);
    rst_n = 1'b1;
    strided_probe("review_5c", 1, 0, cycle_count + 40);
    hresetn = 1'b1;
    wait_hclk(4);
    ahb_expect(ADDR_CTRL, {29'd0, CTRL_DEFAULT}, 32'h7);
    wait_ctrl_idle();
    strided_probe("review_5c", 1, 0);
    set_ctrl(3'b111);
  endtask

  // AHB transfers whose address phase ends at the first hclk edge after hresetn rises, with the bus
  // driving hready high because no data phase is pending
  task automatic first_transfer(bit write, bit [7:0] addr, bit [31:0] data, bit early_release, output bit [31:0] result);
    bit completed;
    #(0.3);
    hresetn = 1'b0;
    wait_hclk(4);
    u_ahb.items.delete();
    u_ahb.add(write, addr, data);
    if (early_release) begin
      @(posedge hclk);
      #(0.2);
      hresetn = 1'b1;
      u_ahb.run(completed);
    end else begin
      fork
        u_ahb.run(completed);
        begin
          @(negedge hclk);
          hresetn = 1'b1;
        end
      join
    end
    if (!completed) fail($sformatf("review_6: the first transfer to %h after hresetn did not complete", addr));
    if (u_ahb.own_waits > 1) fail($sformatf("review_6: the first transfer to %h after hresetn took %0d wait states", addr, u_ahb.own_waits));
    result = completed ? u_ahb.results[0] : 32'd0;
  endtask

  task automatic test_review_6();
    bit [31:0] value;
    string release_time [2] = '{"released with the address", "released early in the cycle"};
    cache_fixed(4);
    u_ahb.idle_ready = 1;

    // a write of CTRL as the first transfer, with hresetn rising early in the address cycle or with its falling edge
    for (int early_release = 0; early_release < 2; early_release++) begin
      first_transfer(1, ADDR_CTRL, 32'h5, early_release, value);
      ahb_read(ADDR_CTRL, value);
      if (value[2:0] !== 3'h5) begin
        fail($sformatf("review_6: CTRL written in the first cycle after hresetn (%s) reads %h, expected 5", release_time[early_release], value[2:0]));
      end else begin
        wait_ctrl_idle();
        model.forward_en = 1;
        model.coalesce_en = 0;
        model.count_en = 1;
        coalesce_probe(0);
      end
    end

    // a read of ID as the first transfer, after a read that leaves other data on the bus
    for (int early_release = 0; early_release < 2; early_release++) begin
      ahb_read(ADDR_CTRL, value);
      first_transfer(0, ADDR_ID, 32'd0, early_release, value);
      if (value !== ID_VALUE)
        fail($sformatf("review_6: ID read in the first cycle after hresetn (%s) gives %h", release_time[early_release], value));
    end

    wait_ctrl_idle();
    model.forward_en = 1;
    model.coalesce_en = 1;
    model.count_en = 1;
    u_ahb.idle_ready = 0;
  endtask

  // a base offset, whole elements below the line end, at which the first record straddles two lines
  function automatic int straddle_offset(int fields, int width);
    return (64 - (fields * width + 1) / 2) & ~(width - 1);
  endfunction

  // every field count and width, line-aligned and with the first record across a line end, back to back
  task automatic test_review_7();
    bit [47:0] region;
    bit [47:0] base;
    int offset;
    int count;
    int same_rows_before;
    region = REGION_LOW + 48'h80000;
    cache_fixed(4);
    count = 0;
    same_rows_before = bank_same_row;
    for (int ew = 0; ew < 4; ew++) begin
      for (int fields = 2; fields <= 8; fields++) begin
        for (int shifted = 0; shifted < 2; shifted++) begin
          offset = shifted ? straddle_offset(fields, 1 << ew) : 0;
          base = region + (ew * 8 + fields) * 48'h2000 + shifted * 48'h1000 + 48'(offset);
          issue_op(make_op(0, KIND_SEGMENT, ew, 256 >> ew, (count % 2) * 16, base, 0, fields, 0,
                           $sformatf("review_7 nf%0d w%0d offset %0d", fields, 1 << ew, offset)), 0, 0);
          count++;
        end
      end
      drain();

      // stores of the same shapes, whose last row ends the record stream
      for (int fields = 2; fields <= 8; fields++) begin
        for (int shifted = 0; shifted < 2; shifted++) begin
          offset = shifted ? straddle_offset(fields, 1 << ew) : 0;
          base = region + 48'h80000 + (ew * 8 + fields) * 48'h2000 + shifted * 48'h1000 + 48'(offset);
          issue_op(make_op(1, KIND_SEGMENT, ew, 256 >> ew, 8, base, 0, fields, 0,
                           $sformatf("review_7 nf%0d w%0d offset %0d", fields, 1 << ew, offset)), 0, 0);
        end
      end
      drain();
    end
    if (bank_probe_bound) $display("review_7: same-row bank reads %0d", bank_same_row - same_rows_before);
  endtask

  // one segment load at a time, whose lines return back to back (pattern 0), with an idle cycle after every
  // line (1), in pairs with two idle cycles between them (2), or with every third line five cycles late (3)
  task automatic gapped_load(string name, bit [1:0] ew, int fields, bit [47:0] base, int pattern);
    vlsu_op op;
    int latency;
    op = make_op(0, KIND_SEGMENT, ew, 256 >> ew, 4, base, 0, fields, 0, name);
    latency = 4;
    for (int line = 0; line <= int'(last_line_of(op) - base[47:6]); line++) begin
      u_cache.set_line_latency(base[47:6] + line, latency);
      case (pattern)
        1: latency += 1;
        2: latency += (line % 2 == 1) ? 2 : 0;
        3: latency += (line % 3 == 2) ? 5 : 0;
        default: ;
      endcase
    end
    issue_op(op, 0, 0);
    drain();
    u_cache.clear_line_latency();
  endtask

  task automatic test_review_8();
    bit [47:0] region;
    bit [1:0] ew;
    int offset;
    int latency_before;
    region = REGION_MID + 48'h500000;
    cache_fixed(4);
    latency_before = model.max_latency;
    model.max_latency = -1;
    for (int fields = 2; fields <= 8; fields++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        for (int second = 0; second < 2; second++) begin
          ew = (fields + pattern + second) % 4;
          offset = second ? (36 & ~((1 << ew) - 1)) : 8;
          gapped_load($sformatf("review_8 nf%0d w%0d offset %0d pattern %0d", fields, 1 << ew, offset, pattern), ew, fields,
                      region + (fields * 8 + pattern * 2 + second) * 48'h1000 + 48'(offset), pattern);
        end
      end
    end
    $display("review_8: largest w - n - q %0d", model.max_latency);
    if (latency_before > model.max_latency) model.max_latency = latency_before;
  endtask

  // a segment access of one field count, then a segment load of another whose first transfer is a part
  task automatic count_change(string name, bit first_store, bit [1:0] first_ew, int first_fields, int first_offset,
                              bit [1:0] ew, int fields, int offset, bit separate, bit [47:0] region);
    issue_op(make_op(first_store, KIND_SEGMENT, first_ew, 256 >> first_ew, 0, region + 48'(first_offset), 0, first_fields, 0, name), 0, 0);
    if (separate) drain();
    issue_op(make_op(0, KIND_SEGMENT, ew, 256 >> ew, 16, region + 48'h1000 + 48'(offset), 0, fields, 0, name), 0, 0);
    drain();
  endtask

  task automatic test_review_9();
    bit [47:0] region;
    region = REGION_HIGH - 48'h100000;
    cache_fixed(4);
    for (int separate = 0; separate < 2; separate++) begin
      region += separate * 48'h10000;
      count_change("review_9a", 0, 2'd0, 5, 0, 2'd0, 3, 8, separate, region);
      count_change("review_9b", 0, 2'd2, 5, 0, 2'd2, 3, 8, separate, region + 48'h2000);
      count_change("review_9c", 0, 2'd3, 2, 0, 2'd1, 7, 24, separate, region + 48'h4000);
      count_change("review_9d", 0, 2'd0, 8, 0, 2'd1, 6, 40, separate, region + 48'h6000);
      count_change("review_9e", 0, 2'd1, 3, 0, 2'd0, 5, 8, separate, region + 48'h8000);
      count_change("review_9f", 0, 2'd0, 6, 8, 2'd0, 3, 8, separate, region + 48'hA000);
      count_change("review_9g", 0, 2'd2, 7, 0, 2'd3, 4, 16, separate, region + 48'hC000);
      count_change("review_9h", 1, 2'd0, 5, 0, 2'd0, 3, 8, separate, region + 48'hE000);
    end
  endtask

  task automatic test_review_10();
    bit [47:0] region;
    bit [1:0] ew;
    int fields;
    region = REGION_MID + 48'h600000;
    cache_fixed(4);

    // segment load and store in flight together, at line offsets
    overlap_case("review_10a", 1, 2'd0, 3, 2'd1, 5, 12, region, 8, 37);
    overlap_case("review_10b", 0, 2'd2, 7, 2'd0, 2, 6, region + 48'h4000, 40, 1);
    overlap_case("review_10c", 1, 2'd1, 6, 2'd3, 4, 30, region + 48'h8000, 56, 16);
    overlap_case("review_10d", 0, 2'd0, 8, 2'd2, 3, 4, region + 48'hC000, 8, 8);

    // alternating directions, at a fixed and then at a varying latency
    for (int round = 0; round < 2; round++) begin
      if (round == 1) cache_random();
      for (int n = 0; n < 8; n++) begin
        fields = 2 + (3 * n + round) % 7;
        ew = (n + round) % 4;
        issue_op(make_op(n % 2, KIND_SEGMENT, ew, rng.range(1, 256 >> ew), (n % 2) ? 0 : 16,
                         region + 48'h10000 + round * 48'h8000 + n * 48'h1000 + 48'(rng.range(0, 63)), 0, fields, 0, "review_10e"), 0, 0);
      end
      drain();
    end

    // one line completes a beat of every field, and other loads follow at once
    cache_fixed(4);
    for (fields = 2; fields <= 8; fields++) begin
      issue_op(make_op(0, KIND_SEGMENT, 2'd0, 8, 0, region + 48'h20000 + fields * 48'h400, 0, fields, 0, "review_10f"), 0, 0);
      issue_op(make_op(0, KIND_UNIT, 2'd3, 32, 24, region + 48'h20000 + fields * 48'h400 + 48'h100, 0, 1, 0, "review_10f"), 0, 0);
      issue_op(make_op(0, KIND_SEGMENT, 2'd2, 16, 8, region + 48'h20000 + fields * 48'h400 + 48'h200, 0, fields, 0, "review_10f"), 0, 0);
    end
    drain();
  endtask

  // a core reset some cycles after a segment access transfers, with a second one behind it, then a segment load
  // that starts with a part and a segment store of other field counts
  task automatic reset_segment(string name, bit store, int delay, bit held, bit [47:0] region);
    vlsu_op first_op;
    drain();
    if (held) exhaust_credits(region + 48'h8000);
    first_op = make_op(store, KIND_SEGMENT, 2'd1, 128, 8, region + 48'd8, 0, 5, 0, name);
    issue_op(first_op);
    issue_op(make_op(store, KIND_SEGMENT, 2'd3, 32, 16, region + 48'h1000 + 48'd24, 0, 8, 0, name), 0, 0);
    wait_cycles(delay);
    if (store) $display("%s: reset after %0d store lines", name, first_op.lines_sent);
    else $display("%s: reset after %0d of %0d beats written", name, first_op.write_cycles.size(), first_op.write_cycles.size() + first_op.pending_writes);
    #(rng.range(1, 1000) * clk_period / 1000.0);
    traffic_epoch++;
    rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    u_cache.hold_credits = 0;

    issue_op(make_op(0, KIND_SEGMENT, 2'd0, 256, 8, region + 48'h2000 + 48'd8, 0, 3, 0, name), 0, 0);
    issue_op(make_op(1, KIND_SEGMENT, 2'd1, 100, 0, region + 48'h3000 + 48'd5, 0, 7, 0, name), 0, 0);
    issue_op(make_op(0, KIND_SEGMENT, 2'd1, 100, 16, region + 48'h3000 + 48'd5, 0, 7, 0, name), 0, 0);
    drain();
  endtask

  // A core reset while the first line of a third segment load waits in the response buffer for a transposer
  // half, then a unit-stride load of v0, a field register of the first. The first load's last line misses, so
  // the one line of the second load and the lines of the third come right behind it, about 10 cycles before its
  // half is free. The bench sees the wait as a response whose credit stays out, because no other line is held then.
  localparam int HALF_WAIT_CYCLES = 3;
  localparam int RESET_FIRST_LINE_CYCLES = 10;

  task automatic reset_half_wait(string name, bit [1:0] ew, bit [47:0] region);
    vlsu_op first_op;
    vlsu_op check_op;
    bit [41:0] third_line;
    longint start;
    longint waited;
    int hold_before;
    drain();
    model.bursty = 1;
    first_op = make_op(0, KIND_SEGMENT, ew, 256 >> ew, 0, region, 0, 8, 0, name);
    u_cache.set_line_latency(last_line_of(first_op), 40);
    third_line = (region + 48'h1000) >> 6;
    hold_before = segment_hold_cycles;
    issue_op(first_op, 0, 0);
    issue_op(make_op(0, KIND_SEGMENT, ew, 32 >> ew, 8, region + 48'h800, 0, 2, 0, name), 0, 0);
    issue_op(make_op(0, KIND_SEGMENT, ew, 256 >> ew, 10, region + 48'h1000, 0, 2, 0, name), 0, 0);

    // the third load's first line delivered, with its credit out for a few cycles
    start = cycle_count;
    waited = 0;
    while (waited < HALF_WAIT_CYCLES && cycle_count - start < 500) begin
      @(negedge clk);
      waited = (lines_waiting_credit.size() > 0 && lines_waiting_credit[0] == third_line) ? cycle_count - responses_waiting_credit[0] : 0;
    end
    if (waited < HALF_WAIT_CYCLES) fail($sformatf("%s: the first line of the third segment load never waited in the response buffer", name));
    if (hold_probe_lines && segment_hold_cycles == hold_before) fail($sformatf("%s: the hold probe saw no wait for a half before the reset", name));
    $display("%s: reset in cycle %0d, the third load's first line waiting for %0d cycles", name, cycle_count, waited);

    #(rng.range(1, 1000) * clk_period / 1000.0);
    traffic_epoch++;
    rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    u_cache.clear_line_latency();

    check_op = make_op(0, KIND_UNIT, 2'd3, 32, 0, region + 48'h2000, 0, 1, 0, name);
    issue_op(check_op);
    while (check_op.first_request_cycle < 0 && cycle_count - check_op.accept_cycle <= RESET_FIRST_LINE_CYCLES) @(negedge clk);
    if (check_op.first_request_cycle < 0 || check_op.first_request_cycle - check_op.accept_cycle > RESET_FIRST_LINE_CYCLES)
      fail($sformatf("%s: the load of v0 after the reset sent no line within %0d cycles of its transfer in cycle %0d", name,
                     RESET_FIRST_LINE_CYCLES, check_op.accept_cycle));
    else $display("%s: load of v0 transferred in cycle %0d, first line in cycle %0d", name, check_op.accept_cycle, check_op.first_request_cycle);
    drain();
    model.bursty = 0;
  endtask

  task automatic test_review_11();
    bit [47:0] region;
    int load_delays [7] = '{2, 12, 20, 25, 30, 36, 48};
    int store_delays [7] = '{2, 10, 20, 30, 45, 60, 75};
    region = REGION_LOW + 48'h100000;
    cache_fixed(4);
    foreach (load_delays[n]) reset_segment($sformatf("review_11a delay %0d", load_delays[n]), 0, load_delays[n], 0, region + n * 48'h10000);
    foreach (store_delays[n]) reset_segment($sformatf("review_11b delay %0d", store_delays[n]), 1, store_delays[n], 0, region + 48'h80000 + n * 48'h10000);

    // stores whose lines cannot leave, so every row is still in the queue when the reset comes
    reset_segment("review_11c delay 10", 1, 10, 1, region + 48'h100000);
    reset_segment("review_11c delay 40", 1, 40, 1, region + 48'h110000);

    reset_half_wait("review_11d", 2'd3, region + 48'h120000);
    reset_half_wait("review_11e", 2'd0, region + 48'h130000);
  endtask

  // The descriptor table holds 32 requests. An entry is taken at the edge that loads the request port and
  // comes free two edges after the response register, one for desc_free and one for the count, so one line
  // per cycle covers a round trip of 30 cycles from the request port to the response register. The cache
  // model counts its latency from the edge after the request port, so that round trip is a latency of 29.
  localparam int DESCRIPTORS = 32;
  localparam int RATE_LATENCY = DESCRIPTORS - 3;

  // back-to-back segment stores of 8 and 2 fields in turn. A line-aligned store sends each row as one line,
  // so the lines of five whole pairs give the rows per cycle.
  task automatic store_alternation(bit [47:0] region);
    vlsu_op stores [$];
    int rows;
    cache_fixed(4);
    for (int n = 0; n < 12; n++) begin
      stores.push_back(make_op(1, KIND_SEGMENT, 2'(n / 3), 256 >> (n / 3), (n % 2) ? 24 : (n % 4) * 4, region + n * 2048, 0, (n % 2) ? 2 : 8));
      issue_op(stores[n], 0, 0);
    end
    drain();
    rows = 0;
    for (int n = 0; n < 10; n++) rows += stores[n].lines_sent;
    $display("segment_rate: alternating stores, %0d rows from cycle %0d to %0d", rows, stores[0].first_line_cycle, stores[10].first_line_cycle);
    $display("FIGURE segment_store_alternating_rows_per_cycle %0.4f", real'(rows) / real'(stores[10].first_line_cycle - stores[0].first_line_cycle));
  endtask

  // lines per cycle of a load stream at a fixed latency, from the first request of load first to the first
  // request of load last, so that the window holds whole periods of the stream
  function automatic real window_rate(vlsu_op loads [$], int first, int last, string name);
    int lines;
    lines = 0;
    for (int n = first; n < last; n++) lines += loads[n].line_need.num();
    $display("segment_rate: %s, %0d lines of loads %0d to %0d from cycle %0d to %0d", name, lines, first, last - 1,
             loads[first].first_request_cycle, loads[last].first_request_cycle);
    return real'(lines) / real'(loads[last].first_request_cycle - loads[first].first_request_cycle);
  endfunction

  // back-to-back segment loads of full registers, 8 and 2 fields in turn, where the write-port spacing and not
  // the transposer halves sets the rate
  task automatic load_alternation(bit [47:0] region);
    vlsu_op loads [$];
    for (int n = 0; n < 12; n++) begin
      loads.push_back(make_op(0, KIND_SEGMENT, 2'(n / 3), 256 >> (n / 3), (n % 2) ? 24 : (n % 4) * 4, region + n * 2048, 0, (n % 2) ? 2 : 8));
      issue_op(loads[n], 0, 0);
    end
    drain();
    $display("FIGURE segment_load_alternating_lines_per_cycle %0.4f", window_rate(loads, 0, 10, "alternating loads"));
  endtask

  // back-to-back 2-field byte segment loads of two lines each, which wait for the spacing from the segment load two before
  task automatic short_loads(bit [47:0] region);
    vlsu_op loads [$];
    for (int n = 0; n < 32; n++) begin
      loads.push_back(make_op(0, KIND_SEGMENT, 2'd0, 64, (n % 16) * 2, region + n * 128, 0, 2));
      issue_op(loads[n], 0, 0);
    end
    drain();
    $display("FIGURE segment_load_short_lines_per_cycle %0.4f", window_rate(loads, 0, 30, "short loads"));
  endtask

  // a segment load with the given read tail (vlsu_agen, Spacing at the write port), then two one-line segment loads
  task automatic hold_triple(int tail, bit [47:0] base, int first_vd, int miss);
    int tail_fields [14] = '{2, 3, 4, 5, 6, 7, 8, 5, 6, 6, 7, 7, 8, 8};
    int tail_records [14] = '{8, 8, 8, 8, 8, 8, 8, 65, 75, 65, 74, 65, 73, 65};
    vlsu_op first_op;
    first_op = make_op(0, KIND_SEGMENT, 2'd0, tail_records[tail - 1], first_vd, base, 0, tail_fields[tail - 1]);
    if (miss > 0) u_cache.set_line_latency(last_line_of(first_op), miss);
    issue_op(first_op, 0, 0);
    issue_op(make_op(0, KIND_SEGMENT, 2'd0, 8, first_vd + 8, base + 48'h800, 0, 2), 0, 0);
    issue_op(make_op(0, KIND_SEGMENT, 2'd1, 4, first_vd + 10, base + 48'hC00, 0, 3), 0, 0);
  endtask

  int line_hold_mark = 0;
  int bound_cases_mark = 0;

  function automatic void hold_counts_mark();
    line_hold_mark = segment_hold_cycles;
    bound_cases_mark = segment_spacing_bound_cases;
  endfunction

  function automatic void hold_counts_report(string pattern);
    if (hold_probe_lines) begin
      $display("segment_rate: %s, line hold %0d cycles, spacing bound %0d cases", pattern,
               segment_hold_cycles - line_hold_mark, segment_spacing_bound_cases - bound_cases_mark);
    end
    hold_counts_mark();
  endfunction

  // short segment loads that reach the holds of a third segment load, counted where the hold probe is compiled in
  task automatic hold_bursts(bit [47:0] region, int latency);
    int line_hold_start;
    int bound_cases_start;
    line_hold_start = segment_hold_cycles;
    bound_cases_start = segment_spacing_bound_cases;
    hold_counts_mark();

    // read tails 1 to 14
    cache_fixed(latency);
    for (int tail = 1; tail <= 14; tail++) hold_triple(tail, region + tail * 48'h1000, (tail % 2) * 16, 0);
    drain();
    hold_counts_report("read tails");

    // the same, with the first load's last line missing
    model.bursty = 1;
    for (int tail = 1; tail <= 14; tail++) hold_triple(tail, region + 48'h10000 + tail * 48'h1000, (tail % 2) * 16, latency + 30);
    drain();
    u_cache.clear_line_latency();
    hold_counts_report("read tails, last line missing");

    // one-line loads while the cache keeps its credits and responses
    for (int burst = 0; burst < 3; burst++) begin
      u_cache.hold_credits = 1;
      u_cache.hold_responses = 1;
      fork
        for (int n = 0; n < 12; n++) begin
          issue_op(make_op(0, KIND_SEGMENT, 2'(n % 2), 8 >> (n % 2), (n % 4) * 8, region + 48'h20000 + burst * 48'h1000 + n * 64, 0, 2 + n % 2), 0, 0);
        end
        begin
          wait_cycles(20 + burst * 20);
          u_cache.hold_credits = 0;
          u_cache.hold_responses = 0;
        end
      join
      drain();
    end
    hold_counts_report("held bursts");
    cache_fixed(latency);

    // the probe's counts must grow
    if (hold_probe_bound && !hold_probe_lines) fail("the hold probe names no line hold of this RTL");
    if (hold_probe_lines) begin
      if (segment_hold_cycles == line_hold_start) fail("the hold bursts never held a segment load's first line in the response buffer");
      if (segment_spacing_bound_cases == bound_cases_start) fail("the hold bursts never brought the segment spacing to its bound");
    end
  endtask

  // back-to-back full segment loads at the longest round trip that the descriptor table covers
  task automatic test_segment_rate();
    bit [47:0] region;
    int latency;
    int fields;
    real unit_rate;
    if (!$value$plusargs("rate_latency=%d", latency)) latency = RATE_LATENCY;
    region = REGION_MID + 48'h700000;
    cache_fixed(latency);

    // unit-stride loads, which only the descriptor table limits
    start_stats();
    for (int n = 0; n < 16; n++) issue_op(make_op(0, KIND_UNIT, n % 4, 256 >> (n % 4), n % 24, region + n * 256), 0, 0);
    drain();
    unit_rate = response_rate();
    $display("segment_rate: unit-stride loads at a latency of %0d cycles, %0.4f lines per cycle", latency, unit_rate);
    if (latency <= RATE_LATENCY && unit_rate < 1.0)
      fail($sformatf("unit-stride loads take %0.4f lines per cycle at a latency of %0d, which the descriptor table should cover", unit_rate, latency));

    // segment loads of 2, 4 and 8 fields
    for (int step = 0; step < 3; step++) begin
      fields = 2 << step;
      start_stats();
      for (int n = 0; n < 8; n++) begin
        issue_op(make_op(0, KIND_SEGMENT, n % 4, 256 >> (n % 4), (n * fields) % 32, region + (step + 1) * 48'h10000 + n * 2048, 0, fields), 0, 0);
      end
      drain();
      $display("FIGURE segment_rate_nf%0d_lines_per_cycle %0.4f", fields, response_rate());
    end

    // segment stores of 2, 4 and 8 fields, 30 back to back at a fixed latency of 8
    cache_fixed(8);
    for (int step = 0; step < 3; step++) begin
      fields = 2 << step;
      start_stats();
      for (int n = 0; n < 30; n++) begin
        issue_op(make_op(1, KIND_SEGMENT, 2'd2, 64, (n * fields) % 32, region + 48'h80000 + step * 48'h10000 + n * 2048, 0, fields), 0, 0);
      end
      drain();
      $display("FIGURE segment_store_rate_nf%0d_lines_per_cycle %0.4f", fields, store_rate());
    end
    cache_fixed(latency);

    // streams that the halves or the write port slow down, then the holds
    load_alternation(region + 48'h60000);
    short_loads(region + 48'h70000);
    store_alternation(region + 48'h40000);
    hold_bursts(region + 48'h50000, latency);
  endtask

  // corner cases

  int stores_since_reset = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) stores_since_reset = 0;
    else if (issue_valid === 1'b1 && issue_ready === 1'b1 && issue_store === 1'b1) stores_since_reset++;
  end

  // the tail beat of a segment load for every length of byte and halfword elements
  task automatic tail_lengths(bit [47:0] region);
    for (int vl = 1; vl <= 64; vl++) issue_op(make_op(0, KIND_SEGMENT, 2'd0, vl, 2 * (vl % 8), region + vl * 256, 0, 2), 0, 0);
    for (int vl = 1; vl <= 32; vl++) issue_op(make_op(0, KIND_SEGMENT, 2'd1, vl, 2 * (vl % 8) + 16, region + 48'h4000 + vl * 256 + 48'(vl % 7), 0, 2), 0, 0);
    drain();
  endtask

  // unit-stride loads whose last line holds the ends of two beats, at every base offset
  task automatic split_lines(bit [47:0] region);
    for (int offset = 1; offset < 64; offset++) issue_op(make_op(0, KIND_UNIT, 2'd0, 128 - offset, offset % 32, region + offset * 256 + offset), 0, 0);
    drain();
  endtask

  // a load to the register above a segment load's fields does not wait for the transposer to read it out
  task automatic register_spacing(bit [47:0] region);
    vlsu_op segment_op;
    vlsu_op next_op;
    longint spacing;
    cache_fixed(12);
    for (int fields = 2; fields <= 8; fields++) begin
      for (int above = 1; above <= 2; above++) begin
        segment_op = make_op(0, KIND_SEGMENT, 2'd3, 32, 11 - fields - above + 1, region + fields * 48'h1000 + above * 48'h800, 0, fields);
        next_op = make_op(0, KIND_UNIT, 2'd3, 32, 11, region + 48'h10000 + fields * 256 + above * 48'h80);
        issue_op(segment_op, 0, 0);
        issue_op(next_op, 0, 0);
        drain();
        spacing = next_op.first_request_cycle - segment_op.last_request_cycle;
        if (spacing > 15)
          fail($sformatf("a load of v11 sent its first line %0d cycles after the last line of %s", spacing, segment_op.describe()));
      end
    end
    cache_fixed(4);
  endtask

  // two overlapping unit-stride stores in the last queue entry and its neighbour, then a load of both
  task automatic ring_pair(int first_entry, bit [47:0] region);
    vlsu_op older_op;
    vlsu_op younger_op;
    vlsu_op load_op;
    vlsu_op next_op;
    drain();
    while (stores_since_reset % QUEUE_ENTRIES != first_entry) begin
      issue_op(make_op(1, KIND_UNIT, 2'd0, 1, 0, region + 48'h4000 + 48'(stores_since_reset % QUEUE_ENTRIES) * 64));
    end
    drain();
    exhaust_credits(region + 48'h8000);
    older_op = make_op(1, KIND_UNIT, 2'd1, 128, 7, region);
    younger_op = make_op(1, KIND_UNIT, 2'd0, 256, 8, region + 48'h40);
    issue_op(older_op);
    issue_op(younger_op);
    load_op = make_op(0, KIND_UNIT, 2'd3, 32, 9, region + 48'h20);
    issue_op(load_op);
    next_op = make_op(0, KIND_UNIT, 2'd3, 32, 10, region + 48'h3000);
    fork
      issue_op(next_op);
      begin
        wait_cycles(30);
        u_cache.hold_credits = 0;
      end
    join
    drain();
    if (next_op.accept_cycle <= older_op.last_line_cycle)
      fail($sformatf("entries %0d and %0d: an operation was accepted at edge %0d while a load waited for the store draining until cycle %0d",
                     first_entry, (first_entry + 1) % QUEUE_ENTRIES, next_op.accept_cycle, older_op.last_line_cycle));
  endtask

  // a load that forwards from one store, or overlaps none, is dispatched at once
  task automatic dispatch_timing(bit [47:0] region);
    vlsu_op store_op;
    vlsu_op load_op;
    vlsu_op next_op;
    for (int overlap = 0; overlap < 2; overlap++) begin
      drain();
      exhaust_credits(region + 48'h8000);
      store_op = make_op(1, KIND_UNIT, 2'd3, 32, 3, region);
      issue_op(store_op);
      load_op = make_op(0, KIND_UNIT, 2'd2, 64, 4, region + 48'h800 - overlap * 48'h7E0);
      issue_op(load_op, 0, 0);
      next_op = make_op(0, KIND_UNIT, 2'd3, 32, 5, region + 48'h2000);
      issue_op(next_op);
      if (next_op.accept_cycle != load_op.accept_cycle + 2)
        fail($sformatf("a load %s accepted at edge %0d, the next operation at edge %0d, expected two edges later",
                       overlap ? "forwarded from one store" : "overlapping no store", load_op.accept_cycle, next_op.accept_cycle));
      u_cache.hold_credits = 0;
      drain();
    end
  endtask

  // queued unit-stride stores drain one line per cycle while the beats of later stores arrive at either bank phase
  task automatic drain_stream(bit [47:0] region);
    vlsu_op queued [$];
    longint span;
    for (int phase = 0; phase < 2; phase++) begin
      drain();
      queued.delete();
      exhaust_credits(region + 48'h8000);
      for (int n = 0; n < 8; n++) begin
        queued.push_back(make_op(1, KIND_UNIT, 2'd3, 32, n, region + phase * 48'h4000 + n * 256));
        issue_op(queued[n]);
      end
      wait_cycles(10);
      fork
        begin
          wait_cycles(phase);
          u_cache.hold_credits = 0;
        end
        for (int n = 0; n < 4; n++) issue_op(make_op(1, KIND_UNIT, 2'd3, 32, 8 + n, region + phase * 48'h4000 + 48'h2000 + n * 256), 0, 0);
      join
      drain();
      span = queued[7].last_line_cycle - queued[0].first_line_cycle + 1;
      if (span != 32) fail($sformatf("32 queued store lines took %0d cycles to drain while later beats arrived", span));
    end
  endtask

  // segment loads of byte elements at line offset 35, each in the second half of the transposer, where a
  // partial chunk is read from the kept tail
  task automatic second_half_tails(bit [47:0] region);
    for (int fields = 2; fields <= 8; fields++) begin
      issue_op(make_op(0, KIND_SEGMENT, 2'd2, 14, 12, region + fields * 48'h1000 + 48'h51, 0, 3), 0, 0);
      issue_op(make_op(0, KIND_SEGMENT, 2'd0, 73, 17, region + fields * 48'h1000 + 48'h800 + 48'h23, 0, fields), 0, 0);
      drain();
    end
  endtask

  // a segment load whose last line misses, with a short segment load right behind whose wake must wait for the write port
  task automatic segment_wake(bit [1:0] ew, int fields, int vl, bit [47:0] region);
    vlsu_op older_op;
    vlsu_op younger_op;
    vlsu_op check_op;
    model.bursty = 1;
    older_op = make_op(0, KIND_SEGMENT, 2'd3, 32, 0, region, 0, 8);
    u_cache.set_line_latency(last_line_of(older_op), 40);
    issue_op(older_op, 0, 0);
    younger_op = make_op(0, KIND_SEGMENT, ew, vl, 16, region + 48'h4000, 0, fields);
    issue_op(younger_op, 0, 0);
    check_op = make_op(1, KIND_UNIT, 2'd3, 32, 16 + fields - 1, region + 48'h8000);
    check_op.wake_source = younger_op;
    issue_op(check_op, 0, 0);
    drain();
    u_cache.clear_line_latency();
    model.bursty = 0;
  endtask

  task automatic test_corners();
    bit [47:0] region;
    region = REGION_MID + 48'h400000;
    cache_fixed(4);
    tail_lengths(region);
    second_half_tails(region + 48'h10000);
    split_lines(region + 48'h20000);
    register_spacing(region + 48'h40000);
    ring_pair(14, region + 48'h60000);
    ring_pair(15, region + 48'h70000);
    dispatch_timing(region + 48'h80000);
    drain_stream(region + 48'h90000);
    segment_wake(2'd3, 2, 8, region + 48'hA0000);
    segment_wake(2'd0, 4, 100, region + 48'hB0000);
    segment_wake(2'd3, 8, 32, region + 48'hC0000);
    gather_windows();
  endtask

  // byte gather whose windows hold the even elements in one line and the odd ones in the next
  task automatic gather_windows();
    vlsu_op gather_op;
    int first;
    int windows;
    int lines;
    bit [63:0] even_mask;
    drain();
    wait_not_pending(20);
    for (int element = 0; element < 256; element++) set_element(20, element, 1, (element % 2) * 128 + element / 2);
    first = model.requests.size();
    gather_op = make_op(0, KIND_INDEXED, 2'd0, 256, 4, 48'hE000000, 0, 1, 20, "gather_windows");
    issue_op(gather_op);
    drain();
    windows = 4 * ((64 + LANES - 1) / LANES);
    lines = 8 * (64 / LANES) + ((64 % LANES) == 0 ? 0 : (64 % LANES == 1 ? 4 : 8));
    even_mask = (64'd1 << ((LANES + 1) / 2)) - 1;
    $display("gather_windows: %0d windows of %0d lanes, %0d requests, the first line %h mask %h", windows, LANES,
             model.requests.size() - first, model.requests[first].line, model.requests[first].mask);
    if (model.requests.size() - first != lines)
      fail($sformatf("gather_windows: %0d requests for %0d windows of %0d lanes, expected %0d", model.requests.size() - first, windows, LANES, lines));
    if (model.requests[first].line != 42'h380000 || model.requests[first].mask != even_mask)
      fail($sformatf("gather_windows: the first request is line %h mask %h, expected line 380000 mask %h", model.requests[first].line,
                     model.requests[first].mask, even_mask));
  endtask

  // the first load after reset, four lines at a fixed latency of 5
  task automatic test_wake();
    vlsu_op load_op;
    cache_fixed(5);
    load_op = make_op(0, KIND_UNIT, 2'd3, 32, 1, 48'h1000);
    issue_op(load_op);
    drain();
    $display("wake: load transferred at edge %0d, credit of its last response in cycle %0d, wake in cycle %0d", load_op.accept_cycle,
             load_op.last_credit_cycle, load_op.wake_cycle);
    if (load_op.wake_cycle != load_op.last_credit_cycle)
      fail($sformatf("wake: the wake in cycle %0d, expected in cycle %0d with the credit of the last response", load_op.wake_cycle, load_op.last_credit_cycle));
    cache_fixed(4);
  endtask

  // a strided load of one byte per element, 64 elements in one line, whose requests show COALESCE_EN
  task automatic ctrl_probe(string name, bit [2:0] value);
    vlsu_op probe_op;
    int first;
    int requests;
    bit one_element;
    model.forward_en = value[CTRL_FORWARD_EN];
    model.coalesce_en = value[CTRL_COALESCE_EN];
    model.count_en = value[CTRL_COUNT_EN];
    first = model.requests.size();
    probe_op = make_op(0, KIND_STRIDED, 2'd0, 64, 6, 48'h40000, 48'd1, 1, 0, name);
    issue_op(probe_op);
    drain();
    requests = model.requests.size() - first;
    one_element = 1;
    for (int n = first; n < model.requests.size(); n++) if ($countones(model.requests[n].mask) != 1) one_element = 0;
    $display("%s: CTRL %0d, load transferred at edge %0d, %0d requests, one element each %0d", name, value, probe_op.accept_cycle, requests, one_element);
    if (!value[CTRL_COALESCE_EN] && (requests != 64 || !one_element))
      fail($sformatf("%s: CTRL is %0d, but the load sent %0d requests for 64 elements, one element each %0d", name, value, requests, one_element));
    if (value[CTRL_COALESCE_EN] && requests >= 64)
      fail($sformatf("%s: CTRL is %0d, but the load sent %0d requests for 64 elements in one line", name, value, requests));
  endtask

  task automatic core_fall();
    traffic_epoch++;
    rst_n = 1'b0;
  endtask

  // CTRL written while the core is in reset, or during the handshake that a core reset cuts or starts
  task automatic test_ctrl_reset();
    cache_fixed(4);

    // a write of 5 whose data phase ends in the reset
    set_ctrl(3'b111);
    drain();
    core_fall();
    wait_cycles(3);
    ahb_write(ADDR_CTRL, 32'h5);
    wait_cycles(4);
    rst_n = 1'b1;
    ctrl_probe("ctrl_reset_a", 3'd5);
    wait_ctrl_idle();

    // a handshake carrying 1 under way when rst_n falls, with 3 written behind it, at half-cycle steps of the fall
    for (int delay = 0; delay < 12; delay++) begin
      set_ctrl(3'b111);
      drain();
      ahb_write(ADDR_CTRL, 32'h1);
      fork
        ahb_write(ADDR_CTRL, 32'h3);
        begin
          #(delay * clk_period / 2.0);
          core_fall();
        end
      join
      wait_cycles(4);
      rst_n = 1'b1;
      ctrl_probe($sformatf("ctrl_reset_b, fall %0d half cycles after the write of 1", delay), 3'd3);
      wait_ctrl_idle();
    end

    // a write of 5 between two core resets while the core fetches its copy of 7, at half-cycle steps of the second fall
    for (int delay = 0; delay < 12; delay++) begin
      set_ctrl(3'b111);
      drain();
      core_fall();
      wait_cycles(4);
      rst_n = 1'b1;
      fork
        ahb_write(ADDR_CTRL, 32'h5);
        begin
          #(delay * clk_period / 2.0);
          core_fall();
        end
      join
      wait_cycles(4);
      rst_n = 1'b1;
      ctrl_probe($sformatf("ctrl_reset_c, second fall %0d half cycles after the release", delay), 3'd5);
      wait_ctrl_idle();
    end
    set_ctrl(3'b111);
  endtask

  // a read of ID right after an AHB reset, cut in its data phase by a second reset of two cycles, then of half a cycle
  task automatic test_ahb_cut();
    bit completed;
    u_ahb.idle_ready = 1;
    for (int second = 0; second < 2; second++) begin
      @(posedge hclk);
      #(0.2);
      hresetn = 1'b0;
      repeat (2) @(posedge hclk);
      #(0.01);
      hresetn = 1'b1;
      u_ahb.items.delete();
      u_ahb.add(0, ADDR_ID, 32'd0);
      fork
        u_ahb.run(completed);
        begin
          @(posedge hclk);
          $display("ahb_cut: hresetn released at %0.3f ns, the read's address phase ends at %0.3f ns", $realtime - 2.49, $realtime);
          #(0.453);
          hresetn = 1'b0;
          if (second == 0) repeat (2) @(posedge hclk);
          else #(1.25);
          #(0.01);
          hresetn = 1'b1;
        end
      join
      // the cut read is dropped, so nothing holds hreadyout low once the synchronizer releases
      wait (hresetn === 1'b1);
      repeat (2) @(posedge hclk);
      repeat (6) begin
        @(posedge hclk);
        if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_cut: ahb_hreadyout is %b at %0.3f ns after the second AHB reset, with no transfer", ahb_hreadyout, $realtime));
      end
      ahb_expect(ADDR_ID, ID_VALUE);
    end
    u_ahb.idle_ready = 0;
    ahb_expect(ADDR_CTRL, {29'd0, CTRL_DEFAULT}, 32'h7);
    wait_ctrl_idle();
    model.forward_en = 1;
    model.coalesce_en = 1;
    model.count_en = 1;
  endtask

  // Segment loads back to back, with a unit-stride load now and then, while the cache keeps its responses. The
  // release sends the lines in a burst, so the wake of a segment load can be held back by the write-port schedule
  // while the last line of a younger one arrives. That close must wait for the older wake.
  int burst_close_at_delayed_wake;
  int burst_close_before_older_wake;
  int burst_delayed_wakes;

  task automatic burst_round(string name, int round, bit [47:0] region);
    vlsu_op ops [$];
    vlsu_op op;
    bit [1:0] ew;
    int fields;
    int vl;
    int count;
    int hold;
    int lines;
    count = rng.range(3, 5);
    hold = rng.range(8, 40);
    u_cache.hold_responses = 1;
    for (int n = 0; n < count; n++) begin
      ew = rng.range(0, 3);
      fields = rng.range(2, 8);
      lines = rng.range(1, 4);
      case (n < 2 ? n : n == 2 && rng.chance(70) ? 2 : rng.range(0, 4))
        // one line that completes a beat of every field, whose transposer reads delay the next load's
        0: op = make_op(0, KIND_SEGMENT, 2'd0, 64 / fields, n * 8, region + n * 48'h1000, 0, fields, 0, name);
        // whole registers of few fields, which complete their beats while those reads go on
        1: op = make_op(0, KIND_SEGMENT, ew, 256 >> ew, n * 8, region + n * 48'h1000 + 48'(rng.range(0, 63)), 0, rng.range(2, 4), 0, name);
        // a load of a few lines behind them
        2: op = make_op(0, KIND_SEGMENT, ew, (lines * 64 - 1) / (fields << ew) + 1, n * 8, region + n * 48'h1000, 0, fields, 0, name);
        3: op = make_op(0, KIND_SEGMENT, ew, rng.range(1, 256 >> ew), n * 8, region + n * 48'h1000 + 48'(rng.range(0, 63)), 0, fields, 0, name);
        default: op = make_op(0, KIND_UNIT, ew, rng.range(1, 256 >> ew), n * 8, region + n * 48'h1000 + 48'(rng.range(0, 63)), 0, 1, 0, name);
      endcase
      ops.push_back(op);
      issue_op(op, 0, 0);
    end
    wait_cycles(hold);
    u_cache.hold_responses = 0;
    drain();

    // closes seen at the ports: the last credit of a younger segment load in the cycle of an older one's delayed
    // wake, or before it
    foreach (ops[older]) begin
      if (ops[older].kind != KIND_SEGMENT) continue;
      if (ops[older].wake_cycle > ops[older].last_credit_cycle) burst_delayed_wakes++;
      for (int younger = older + 1; younger < ops.size(); younger++) begin
        if (ops[younger].kind != KIND_SEGMENT || ops[younger].last_credit_cycle < 0) continue;
        if (ops[older].wake_cycle == ops[younger].last_credit_cycle && ops[older].wake_cycle > ops[older].last_credit_cycle) begin
          burst_close_at_delayed_wake++;
          $display("%s round %0d: close of %s in cycle %0d, with the delayed wake of %s", name, round, ops[younger].describe(),
                   ops[younger].last_credit_cycle, ops[older].describe());
        end
        if (ops[older].wake_cycle > ops[younger].last_credit_cycle) begin
          burst_close_before_older_wake++;
          $display("%s round %0d: close of %s in cycle %0d, before the wake of %s in cycle %0d", name, round, ops[younger].describe(),
                   ops[younger].last_credit_cycle, ops[older].describe(), ops[older].wake_cycle);
        end
      end
    end
  endtask

  task automatic test_wake_burst();
    bit [47:0] region;
    region = REGION_MID + 48'h800000;
    cache_fixed(4);
    model.bursty = 1;
    burst_close_at_delayed_wake = 0;
    burst_close_before_older_wake = 0;
    burst_delayed_wakes = 0;
    for (int round = 0; round < WAKE_BURST_ROUNDS; round++) burst_round("wake_burst", round, region + round * 48'h8000);
    cache_fixed(4);
    $display("wake_burst: %0d rounds, %0d delayed wakes, %0d closes in the cycle of a delayed wake, %0d closes before an older wake, wake at most %0d cycles after its backlog fit",
             WAKE_BURST_ROUNDS, burst_delayed_wakes, burst_close_at_delayed_wake, burst_close_before_older_wake, model.max_wake_hold);
    if (burst_close_at_delayed_wake == 0) fail("wake_burst: no close came in the cycle of a delayed wake");
    if (burst_close_before_older_wake == 0) fail("wake_burst: no close came before the wake of an older segment load");
  endtask

  task automatic run_test();
    case (test_name)
      "wake": test_wake();
      "wake_burst": test_wake_burst();
      "ctrl_reset": test_ctrl_reset();
      "ahb_cut": test_ahb_cut();
      "workload": test_workload();
      "kinds": test_kinds();
      "random": test_random();
      "order": test_order();
      "segment": test_segment();
      "segment_mix": test_segment_mix();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "ahb": test_ahb();
      "review_1": test_review_1();
      "review_2": test_review_2();
      "review_3": test_review_3();
      "review_4": test_review_4();
      "review_5": test_review_5();
      "review_6": test_review_6();
      "review_7": test_review_7();
      "review_8": test_review_8();
      "review_9": test_review_9();
      "review_10": test_review_10();
      "review_11": test_review_11();
      "segment_rate": test_segment_rate();
      "corners": test_corners();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

  // main

  initial begin
    bit [7:0] name_hash;
    rst_n = 1'b1;
    hresetn = 1'b1;
    cycle_limit = 0;
    traffic_epoch = 0;
    model = new();
    model.lanes = LANES;
    u_issue.model = model;
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("fail_limit=%d", error_limit));
    trace_on = $test$plusargs("trace");
    name_hash = 0;
    for (int n = 0; n < run_name.len(); n++) name_hash = name_hash * 31 + run_name[n];
    rng = new(seed * 256 + name_hash);

    // a run is one test or a comma-separated list of tests, run in order
    test_name = "";
    for (int n = 0; n <= run_name.len(); n++) begin
      if (n == run_name.len() || run_name[n] == ",") begin
        tests.push_back(test_name);
        test_name = "";
      end else begin
        test_name = {test_name, run_name.substr(n, n)};
      end
    end
    foreach (tests[n]) begin
      cycle_limit += (tests[n] == "workload" || tests[n] == "wake_burst") ? 20000 : (tests[n] == "random" || tests[n] == "order") ? 12000 : 8000;
      if (tests[n] == "ahb" || tests[n] == "reset_ahb" || tests[n] == "reset_core" || tests[n] == "ctrl_reset" || tests[n] == "ahb_cut") counters_known = 0;
    end

    // both resets from power-up, held together for 6 hclk cycles and released at different phases
    #0.2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(6);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_hclk(2);
    #(0.9);
    hresetn = 1'b1;
    wait_cycles(10);

    foreach (tests[n]) begin
      test_name = tests[n];
      run_test();
    end
    test_name = run_name;

    // final state
    drain();
    model.final_check(u_cache.memory);
    for (int vreg = 0; vreg < 32; vreg++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        if (u_rf.regs[vreg][beat] !== model.rf[vreg][beat]) begin
          fail($sformatf("v%0d beat %0d differs from the model at the end", vreg, beat));
          break;
        end
      end
    end
    if (counters_known) check_counters();
    if (unit_credits != REQ_CREDITS) fail($sformatf("the unit holds %0d request credits at the end", unit_credits));
    if (model.max_latency >= 0) begin
      $display("FIGURE load_latency_cycles %0d", model.max_latency);
      $display("FIGURE load_tail_cycles %0d", model.max_tail);
    end
    if (hold_probe_bound && hold_probe_lines) begin
      $display("segment_hold_cycles %0d", segment_hold_cycles);
      $display("segment_spacing_bound_cases %0d", segment_spacing_bound_cases);
    end
    $display("run %s: %0d cycles, %0d operations, %0d core resets", run_name, cycle_count, u_issue.accepted_count, core_resets);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
