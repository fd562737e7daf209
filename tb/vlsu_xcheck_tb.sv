module vlsu_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 1.111;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int SETTLE_HCLK_CYCLES = 4;
  localparam int CHECK_CLK_CYCLES = 64;

  // clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // vector issue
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

  // register file
  logic         rf_rd_valid;
  logic [4:0]   rf_rd_reg;
  logic [1:0]   rf_rd_beat;
  logic [511:0] rf_rd_data;
  logic         rf_wr_valid;
  logic [4:0]   rf_wr_reg;
  logic [1:0]   rf_wr_beat;
  logic [511:0] rf_wr_data;
  logic [63:0]  rf_wr_be;

  // data cache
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

  // ahb-lite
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

  // scan
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  vlsu u_vlsu (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // every input known
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    issue_valid = 1'b0;
    issue_store = 1'b0;
    issue_kind = '0;
    issue_ew = '0;
    issue_nf = '0;
    issue_vl = 9'd1;
    issue_vd = '0;
    issue_vs = '0;
    issue_base = '0;
    issue_stride = '0;
    issue_lo = '0;
    issue_hi = '0;
    rf_rd_data = '0;
    dc_req_credit = 1'b0;
    dc_rsp_valid = 1'b0;
    dc_rsp_id = '0;
    dc_rsp_data = '0;
    dc_rsp_mask = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  logic [5:0] core_outputs;
  logic [1:0] bus_outputs;
  int failures;
  bit in_reset;
  bit released;

  assign core_outputs = {issue_ready, issue_wake_valid, rf_rd_valid, rf_wr_valid, dc_req_valid, dc_rsp_credit};
  assign bus_outputs = {ahb_hreadyout, ahb_hresp};

  // once the reset synchronizers have cleared, every handshake output is low.
  // after release every control output is known.
  always @(negedge clk) begin
    if (in_reset && $realtime > 2 * HCLK_PERIOD) begin
      assert (core_outputs === 6'b000000)
      else begin
        failures++;
        $error("core handshake outputs %b in reset", core_outputs);
      end
    end
    if (released) begin
      assert (!$isunknown(core_outputs))
      else begin
        failures++;
        $error("core control outputs unknown after reset: %b", core_outputs);
      end
    end
  end

  always @(negedge hclk) begin
    if (in_reset && $realtime > 2 * HCLK_PERIOD) begin
      // hreadyout high and an OKAY response, as AHB-Lite asks of a slave in reset
      assert (bus_outputs === 2'b10)
      else begin
        failures++;
        $error("bus outputs %b in reset", bus_outputs);
      end
    end
    if (released) begin
      assert (!$isunknown(bus_outputs))
      else begin
        failures++;
        $error("bus control outputs unknown after reset: %b", bus_outputs);
      end
    end
  end

  // reset, release, then watch
  initial begin
    failures = 0;
    in_reset = 1'b1;
    released = 1'b0;
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #0.2;
    in_reset = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;

    // two edges for the synchronizers and a little more
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
    released = 1'b1;
    repeat (CHECK_CLK_CYCLES) @(posedge clk);

    if (ahb_hreadyout !== 1'b1) begin
      failures++;
      $error("ahb_hreadyout not high after reset");
    end
    $display("issue_ready issue_wake_valid rf_rd_valid rf_wr_valid dc_req_valid dc_rsp_credit = %b", core_outputs);
    $display("ahb_hreadyout ahb_hresp = %b", bus_outputs);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d checks)", failures);
    end
    $finish;
  end

endmodule
