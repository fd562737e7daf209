module vlsu
  import vlsu_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // vector issue
  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic         issue_store,
  input  logic [1:0]   issue_kind,
  input  logic [1:0]   issue_ew,
  input  logic [2:0]   issue_nf,
  input  logic [8:0]   issue_vl,
  input  logic [4:0]   issue_vd,
  input  logic [4:0]   issue_vs,
  input  logic [47:0]  issue_base,
  input  logic [47:0]  issue_stride,
  input  logic [47:0]  issue_lo,
  input  logic [47:0]  issue_hi,
  output logic         issue_wake_valid,
  output logic [4:0]   issue_wake_vd,

  // register-file read
  output logic         rf_rd_valid,
  output logic [4:0]   rf_rd_reg,
  output logic [1:0]   rf_rd_beat,
  input  logic [511:0] rf_rd_data,

  // register-file write
  output logic         rf_wr_valid,
  output logic [4:0]   rf_wr_reg,
  output logic [1:0]   rf_wr_beat,
  output logic [511:0] rf_wr_data,
  output logic [63:0]  rf_wr_be,

  // data cache requests
  output logic         dc_req_valid,
  input  logic         dc_req_credit,
  output logic         dc_req_write,
  output logic [41:0]  dc_req_addr,
  output logic [5:0]   dc_req_id,
  output logic [511:0] dc_req_data,
  output logic [63:0]  dc_req_mask,

  // data cache responses
  input  logic         dc_rsp_valid,
  output logic         dc_rsp_credit,
  input  logic [5:0]   dc_rsp_id,
  input  logic [511:0] dc_rsp_data,
  input  logic [63:0]  dc_rsp_mask,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic hresetn_sync;

  vlsu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  vlsu_reset_sync u_bus_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (hresetn_sync)
  );

  // Cleared with the bus reset synchronizer and released one edge ahead of
  // it, so that the bus side sees at once a reset that returns while a
  // transfer waits for the release.
  logic hresetn_early;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hresetn_early <= 1'b0;
    end else begin
      hresetn_early <= 1'b1;
    end
  end

  // The chains are stitched into the netlist after placement.
  assign scan_out = '0;

  // control and events
  logic        ctrl_forward_en;
  logic        ctrl_coalesce_en;
  // verilator lint_off UNUSEDSIGNAL
  logic        ctrl_count_en;
  // verilator lint_on UNUSEDSIGNAL
  logic        ev_load_op;
  logic        ev_store_op;
  logic        ev_load_line;
  logic        ev_store_line;
  logic        ev_forward;
  logic        ev_full;

  // load dispatch
  logic        ld_valid;
  logic        ld_ready;
  op_t         ld_op;
  logic        ld_fwd;
  logic [3:0]  ld_fwd_entry;
  logic        ld_done;
  logic        idx_buf_free;

  // source beats
  logic        src_valid;
  logic [511:0] src_data;
  logic [1:0]  src_beat;
  logic [2:0]  src_field;
  logic        src_to_agen;
  logic        src_to_xpose;

  // segment path
  logic        seg_valid;
  logic [511:0] seg_data;
  logic        seg_first;
  logic        seg_last;
  logic [6:0]  seg_bytes;
  logic [2:0]  seg_nf;
  logic [1:0]  seg_ew;
  logic [4:0]  seg_vd;
  logic [8:0]  seg_vl;
  logic        xs_op_valid;
  op_t         xs_op;
  logic        xs_row_valid;
  logic        xs_row_ready;
  logic [511:0] xs_row_data;
  logic        xs_row_last;
  logic [6:0]  xs_row_addr;
  logic        xp_load_busy;
  logic        xp_load_done;
  logic        xp_store_busy;
  logic        xp_store_full;
  logic        xp_store_freeing;

  // store data buffer
  logic        bw_valid;
  logic [6:0]  bw_row;
  logic [1:0]  dr_valid;
  logic [5:0]  dr_addr [2];
  logic        dr_ready;
  logic [511:0] rd_data [2];

  // oldest store
  logic        st_valid;
  logic [1:0]  st_kind;
  logic [1:0]  st_ew;
  logic [2:0]  st_nf;
  logic [8:0]  st_vl;
  logic [47:0] st_base;
  logic [47:0] st_stride;
  logic [6:0]  st_row;
  logic [3:0]  st_entry;
  logic        st_take;
  logic        st_done;
  logic [3:0]  st_done_entry;

  // load requests and forwarding
  logic        lreq_valid;
  logic        lreq_ready;
  logic [41:0] lreq_addr;
  logic [63:0] lreq_mask;
  logic [5:0]  lreq_id;
  logic        fwd_valid;
  logic        fwd_ready;
  logic [3:0]  fwd_entry;
  logic [41:0] fwd_line;
  logic [1:0]  fwd_slot;
  logic [47:0] fwd_base;
  logic [8:0]  fwd_vl;
  logic [1:0]  fwd_ew;
  logic [6:0]  fwd_row;
  logic [QUEUE_ENTRIES-1:0] rows_ready;
  logic        fwd_wr_valid;
  logic [1:0]  fwd_wr_slot;
  logic [511:0] fwd_wr_data;
  logic [63:0] fwd_wr_mask;
  logic        fwd_free_valid;
  logic [1:0]  fwd_free_slot;

  // load descriptors
  logic        desc_valid;
  logic [5:0]  desc_id;
  logic [1:0]  desc_kind;
  logic [1:0]  desc_ew;
  logic [2:0]  desc_nf;
  logic [8:0]  desc_vl;
  logic [4:0]  desc_vd;
  logic [5:0]  desc_rotate;
  logic [1:0]  desc_beat;
  logic        desc_emit;
  logic        desc_merge;
  logic        desc_first;
  logic        desc_last;
  logic        desc_fwd;
  logic [1:0]  desc_fwd_slot;
  logic [LANES-1:0] desc_lane_valid;
  logic [6*LANES-1:0] desc_lane_offset;
  logic [5:0]  desc_position;
  logic        desc_free;

  // write port inputs
  logic        lw_valid;
  logic [4:0]  lw_reg;
  logic [1:0]  lw_beat;
  logic [511:0] lw_data;
  logic [63:0] lw_be;
  logic        xw_valid;
  logic        xw_valid_next;
  logic [4:0]  xw_reg;
  logic [1:0]  xw_beat;
  logic [511:0] xw_data;
  logic [63:0] xw_be;
  logic        xw_hold;

  // handshake outputs before the reset gate
  logic        issue_ready_unit;
  logic        issue_wake_unit;
  logic        rf_rd_unit;
  logic        rf_wr_unit;
  logic        dc_req_unit;
  logic        dc_rsp_credit_unit;

  // port gates
  // Each edge of the block has its own copy of the core reset synchronizer for
  // the output gates, so the gates do not wait on the core's reset tree. A copy
  // asserts with the core's, and the register behind each gate is held by the
  // core reset until the core's copy releases, so no port opens early.
  logic        north_rst_n;
  logic        south_rst_n;

  vlsu_reset_sync u_north_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (north_rst_n)
  );

  vlsu_reset_sync u_south_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (south_rst_n)
  );

  assign issue_ready = issue_ready_unit && north_rst_n;
  assign issue_wake_valid = issue_wake_unit && north_rst_n;
  assign rf_rd_valid = rf_rd_unit && north_rst_n;
  assign rf_wr_valid = rf_wr_unit && north_rst_n;
  assign dc_req_valid = dc_req_unit && south_rst_n;
  assign dc_rsp_credit = dc_rsp_credit_unit && south_rst_n;

  // the queue stays in reset until the core has its control word
  logic        ctrl_ready;
  logic        queue_rst_n;

  assign queue_rst_n = core_rst_n && ctrl_ready;

  vlsu_lsq u_lsq (
    .clk             (clk),
    .rst_n           (queue_rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready_unit),
    .issue_store     (issue_store),
    .issue_kind      (issue_kind),
    .issue_ew        (issue_ew),
    .issue_nf        (issue_nf),
    .issue_vl        (issue_vl),
    .issue_vd        (issue_vd),
    .issue_vs        (issue_vs),
    .issue_base      (issue_base),
    .issue_stride    (issue_stride),
    .issue_lo        (issue_lo),
    .issue_hi        (issue_hi),
    .rf_rd_valid     (rf_rd_unit),
    .rf_rd_reg       (rf_rd_reg),
    .rf_rd_beat      (rf_rd_beat),
    .rf_rd_data      (rf_rd_data),
    .ctrl_forward_en (ctrl_forward_en),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_op           (ld_op),
    .ld_fwd          (ld_fwd),
    .ld_fwd_entry    (ld_fwd_entry),
    .ld_done         (ld_done),
    .idx_buf_free    (idx_buf_free),
    .src_valid       (src_valid),
    .src_data        (src_data),
    .src_beat        (src_beat),
    .src_field       (src_field),
    .src_to_agen     (src_to_agen),
    .src_to_xpose    (src_to_xpose),
    .xs_op_valid     (xs_op_valid),
    .xs_op           (xs_op),
    .xp_load_busy    (xp_load_busy),
    .xp_store_busy   (xp_store_busy),
    .xp_store_full   (xp_store_full),
    .xp_store_freeing (xp_store_freeing),
    .seg_valid       (seg_valid),
    .seg_last        (seg_last),
    .xs_row_valid    (xs_row_valid),
    .xs_row_last     (xs_row_last),
    .xs_row_ready    (xs_row_ready),
    .xs_row_addr     (xs_row_addr),
    .bw_valid        (bw_valid),
    .bw_row          (bw_row),
    .st_valid        (st_valid),
    .st_kind         (st_kind),
    .st_ew           (st_ew),
    .st_nf           (st_nf),
    .st_vl           (st_vl),
    .st_base         (st_base),
    .st_stride       (st_stride),
    .st_row          (st_row),
    .st_entry        (st_entry),
    .st_take         (st_take),
    .st_done         (st_done),
    .st_done_entry   (st_done_entry),
    .fwd_entry       (fwd_entry),
    .fwd_base        (fwd_base),
    .fwd_vl          (fwd_vl),
    .fwd_ew          (fwd_ew),
    .fwd_row         (fwd_row),
    .rows_ready      (rows_ready),
    .ev_load_op      (ev_load_op),
    .ev_store_op     (ev_store_op),
    .ev_forward      (ev_forward),
    .ev_full         (ev_full)
  );

  vlsu_agen #(
    .LANES (LANES)
  ) u_agen (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .ctrl_coalesce_en (ctrl_coalesce_en),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .ld_op            (ld_op),
    .ld_fwd           (ld_fwd),
    .ld_fwd_entry     (ld_fwd_entry),
    .ld_done          (ld_done),
    .src_valid        (src_valid),
    .src_data         (src_data),
    .src_beat         (src_beat),
    .src_to_agen      (src_to_agen),
    .idx_buf_free     (idx_buf_free),
    .lreq_valid       (lreq_valid),
    .lreq_ready       (lreq_ready),
    .lreq_addr        (lreq_addr),
    .lreq_mask        (lreq_mask),
    .lreq_id          (lreq_id),
    .fwd_valid        (fwd_valid),
    .fwd_ready        (fwd_ready),
    .fwd_entry        (fwd_entry),
    .fwd_line         (fwd_line),
    .fwd_slot         (fwd_slot),
    .fwd_wr_valid     (fwd_wr_valid),
    .fwd_wr_slot      (fwd_wr_slot),
    .fwd_free_valid   (fwd_free_valid),
    .fwd_free_slot    (fwd_free_slot),
    .desc_valid       (desc_valid),
    .desc_id          (desc_id),
    .desc_kind        (desc_kind),
    .desc_ew          (desc_ew),
    .desc_nf          (desc_nf),
    .desc_vl          (desc_vl),
    .desc_vd          (desc_vd),
    .desc_rotate      (desc_rotate),
    .desc_beat        (desc_beat),
    .desc_emit        (desc_emit),
    .desc_merge       (desc_merge),
    .desc_first       (desc_first),
    .desc_last        (desc_last),
    .desc_fwd         (desc_fwd),
    .desc_fwd_slot    (desc_fwd_slot),
    .desc_lane_valid  (desc_lane_valid),
    .desc_lane_offset (desc_lane_offset),
    .desc_position    (desc_position),
    .desc_free        (desc_free),
    .xp_load_done     (xp_load_done)
  );

  vlsu_load #(
    .LANES (LANES)
  ) u_load (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .dc_rsp_valid     (dc_rsp_valid),
    .dc_rsp_credit    (dc_rsp_credit_unit),
    .dc_rsp_id        (dc_rsp_id),
    .dc_rsp_data      (dc_rsp_data),
    .dc_rsp_mask      (dc_rsp_mask),
    .desc_valid       (desc_valid),
    .desc_id          (desc_id),
    .desc_kind        (desc_kind),
    .desc_ew          (desc_ew),
    .desc_nf          (desc_nf),
    .desc_vl          (desc_vl),
    .desc_vd          (desc_vd),
    .desc_rotate      (desc_rotate),
    .desc_beat        (desc_beat),
    .desc_emit        (desc_emit),
    .desc_merge       (desc_merge),
    .desc_first       (desc_first),
    .desc_last        (desc_last),
    .desc_fwd         (desc_fwd),
    .desc_fwd_slot    (desc_fwd_slot),
    .desc_lane_valid  (desc_lane_valid),
    .desc_lane_offset (desc_lane_offset),
    .desc_position    (desc_position),
    .desc_free        (desc_free),
    .fwd_wr_valid     (fwd_wr_valid),
    .fwd_wr_slot      (fwd_wr_slot),
    .fwd_wr_data      (fwd_wr_data),
    .fwd_wr_mask      (fwd_wr_mask),
    .fwd_free_valid   (fwd_free_valid),
    .fwd_free_slot    (fwd_free_slot),
    .lw_valid         (lw_valid),
    .lw_reg           (lw_reg),
    .lw_beat          (lw_beat),
    .lw_data          (lw_data),
    .lw_be            (lw_be),
    .seg_valid        (seg_valid),
    .seg_data         (seg_data),
    .seg_first        (seg_first),
    .seg_last         (seg_last),
    .seg_bytes        (seg_bytes),
    .seg_nf           (seg_nf),
    .seg_ew           (seg_ew),
    .seg_vd           (seg_vd),
    .seg_vl           (seg_vl),
    .xw_valid         (xw_valid),
    .xw_valid_next    (xw_valid_next),
    .xp_load_done     (xp_load_done),
    .issue_wake_valid (issue_wake_unit),
    .issue_wake_vd    (issue_wake_vd)
  );

  vlsu_xpose u_xpose (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .seg_first     (seg_first),
    .seg_last      (seg_last),
    .seg_bytes     (seg_bytes),
    .seg_nf        (seg_nf),
    .seg_ew        (seg_ew),
    .seg_vd        (seg_vd),
    .seg_vl        (seg_vl),
    .xw_valid      (xw_valid),
    .xw_valid_next (xw_valid_next),
    .xw_reg        (xw_reg),
    .xw_beat       (xw_beat),
    .xw_data       (xw_data),
    .xw_be         (xw_be),
    .xw_hold       (xw_hold),
    .xs_op_valid   (xs_op_valid),
    .xs_op         (xs_op),
    .src_valid     (src_valid),
    .src_data      (src_data),
    .src_beat      (src_beat),
    .src_field     (src_field),
    .src_to_xpose  (src_to_xpose),
    .xs_row_valid  (xs_row_valid),
    .xs_row_ready  (xs_row_ready),
    .xs_row_data   (xs_row_data),
    .xs_row_last   (xs_row_last),
    .xp_load_busy  (xp_load_busy),
    .xp_load_done  (xp_load_done),
    .xp_store_busy (xp_store_busy),
    .xp_store_full (xp_store_full),
    .xp_store_freeing (xp_store_freeing),
    .scan_en       (scan_en)
  );

  vlsu_wb u_wb (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .lw_valid    (lw_valid),
    .lw_reg      (lw_reg),
    .lw_beat     (lw_beat),
    .lw_data     (lw_data),
    .lw_be       (lw_be),
    .xw_valid    (xw_valid),
    .xw_reg      (xw_reg),
    .xw_beat     (xw_beat),
    .xw_data     (xw_data),
    .xw_be       (xw_be),
    .xw_hold     (xw_hold),
    .rf_wr_valid (rf_wr_unit),
    .rf_wr_reg   (rf_wr_reg),
    .rf_wr_beat  (rf_wr_beat),
    .rf_wr_data  (rf_wr_data),
    .rf_wr_be    (rf_wr_be),
    .scan_en     (scan_en)
  );

  vlsu_sdb u_sdb (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bw_valid     (bw_valid),
    .bw_row       (bw_row),
    .bw_data      (src_data),
    .xs_row_valid (xs_row_valid),
    .xs_row_ready (xs_row_ready),
    .xs_row_addr  (xs_row_addr),
    .xs_row_data  (xs_row_data),
    .dr_valid     (dr_valid),
    .dr_addr      (dr_addr),
    .dr_ready     (dr_ready),
    .rd_data      (rd_data)
  );

  vlsu_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ctrl_coalesce_en (ctrl_coalesce_en),
    .st_valid         (st_valid),
    .st_kind          (st_kind),
    .st_ew            (st_ew),
    .st_nf            (st_nf),
    .st_vl            (st_vl),
    .st_base          (st_base),
    .st_stride        (st_stride),
    .st_row           (st_row),
    .st_entry         (st_entry),
    .st_take          (st_take),
    .st_done          (st_done),
    .st_done_entry    (st_done_entry),
    .dr_valid         (dr_valid),
    .dr_addr          (dr_addr),
    .dr_ready         (dr_ready),
    .rd_data          (rd_data),
    .lreq_valid       (lreq_valid),
    .lreq_ready       (lreq_ready),
    .lreq_addr        (lreq_addr),
    .lreq_mask        (lreq_mask),
    .lreq_id          (lreq_id),
    .fwd_valid        (fwd_valid),
    .fwd_ready        (fwd_ready),
    .fwd_line         (fwd_line),
    .fwd_slot         (fwd_slot),
    .fwd_entry        (fwd_entry),
    .rows_ready       (rows_ready),
    .fwd_base         (fwd_base),
    .fwd_vl           (fwd_vl),
    .fwd_ew           (fwd_ew),
    .fwd_row          (fwd_row),
    .fwd_wr_valid     (fwd_wr_valid),
    .fwd_wr_slot      (fwd_wr_slot),
    .fwd_wr_data      (fwd_wr_data),
    .fwd_wr_mask      (fwd_wr_mask),
    .dc_req_valid     (dc_req_unit),
    .dc_req_credit    (dc_req_credit),
    .dc_req_write     (dc_req_write),
    .dc_req_addr      (dc_req_addr),
    .dc_req_id        (dc_req_id),
    .dc_req_data      (dc_req_data),
    .dc_req_mask      (dc_req_mask),
    .ev_load_line     (ev_load_line),
    .ev_store_line    (ev_store_line)
  );

  // configuration, AHB side
  logic        hclk_active;
  logic        clk_active;
  logic        ctrl_req;
  logic [2:0]  ctrl_data;
  logic        ctrl_ack;
  logic        ctrl_reload;
  logic        count_req;
  logic        count_ack;
  logic [5:0][31:0] count_data;

  vlsu_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn_sync),
    .hresetn_early (hresetn_early),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .hclk_active   (hclk_active),
    .ctrl_req      (ctrl_req),
    .ctrl_data     (ctrl_data),
    .ctrl_ack      (ctrl_ack),
    .ctrl_reload   (ctrl_reload),
    .count_req     (count_req),
    .count_ack     (count_ack),
    .count_data    (count_data),
    .clk_active    (clk_active)
  );

  vlsu_csr u_csr (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .hclk_active      (hclk_active),
    .ctrl_req         (ctrl_req),
    .ctrl_data        (ctrl_data),
    .ctrl_ack         (ctrl_ack),
    .ctrl_reload      (ctrl_reload),
    .count_req        (count_req),
    .count_ack        (count_ack),
    .count_data       (count_data),
    .clk_active       (clk_active),
    .ctrl_ready       (ctrl_ready),
    .ev_load_op       (ev_load_op),
    .ev_store_op      (ev_store_op),
    .ev_load_line     (ev_load_line),
    .ev_store_line    (ev_store_line),
    .ev_forward       (ev_forward),
    .ev_full          (ev_full),
    .ctrl_forward_en  (ctrl_forward_en),
    .ctrl_coalesce_en (ctrl_coalesce_en),
    .ctrl_count_en    (ctrl_count_en)
  );

endmodule
