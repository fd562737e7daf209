module vlsu_lsq
  import vlsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  // register-file read
  output logic         rf_rd_valid,
  output logic [4:0]   rf_rd_reg,
  output logic [1:0]   rf_rd_beat,
  input  logic [511:0] rf_rd_data,

  input  logic         ctrl_forward_en,

  // load dispatch
  output logic         ld_valid,
  input  logic         ld_ready,
  output op_t          ld_op,
  output logic         ld_fwd,
  output logic [3:0]   ld_fwd_entry,
  input  logic         ld_done,
  input  logic         idx_buf_free,

  // source beats
  output logic         src_valid,
  output logic [511:0] src_data,
  output logic [1:0]   src_beat,
  output logic [2:0]   src_field,
  output logic         src_to_agen,
  output logic         src_to_xpose,

  // segment stores
  output logic         xs_op_valid,
  output op_t          xs_op,
  input  logic         xp_load_busy,
  input  logic         xp_store_busy,
  input  logic         xp_store_full,
  input  logic         xp_store_freeing,
  input  logic         seg_valid,
  input  logic         seg_last,
  input  logic         xs_row_valid,
  input  logic         xs_row_last,
  input  logic         xs_row_ready,
  output logic [6:0]   xs_row_addr,

  // store data buffer writes of register beats
  output logic         bw_valid,
  output logic [6:0]   bw_row,

  // oldest store to the drain
  output logic         st_valid,
  output logic [1:0]   st_kind,
  output logic [1:0]   st_ew,
  output logic [2:0]   st_nf,
  output logic [8:0]   st_vl,
  output logic [47:0]  st_base,
  output logic [47:0]  st_stride,
  output logic [6:0]   st_row,
  output logic [3:0]   st_entry,
  input  logic         st_take,
  input  logic         st_done,
  input  logic [3:0]   st_done_entry,

  // forward source lookup
  input  logic [3:0]   fwd_entry,
  output logic [47:0]  fwd_base,
  output logic [8:0]   fwd_vl,
  output logic [1:0]   fwd_ew,
  output logic [6:0]   fwd_row,
  output logic [QUEUE_ENTRIES-1:0] rows_ready,

  // events
  output logic         ev_load_op,
  output logic         ev_store_op,
  output logic         ev_forward,
  output logic         ev_full
);

  localparam int ENTRIES = QUEUE_ENTRIES;

  function automatic logic [5:0] rows_needed(input logic [1:0] kind, input logic [2:0] nf);
    logic [5:0] rows;
    case (kind)
      KIND_INDEXED: rows = 6'd8;
      KIND_SEGMENT: rows = {1'b0, nf, 2'b00} + 6'd4;
      default: rows = 6'd4;
    endcase
    return rows;
  endfunction

  // two or more bits set, without a carry chain
  function automatic logic several(input logic [QUEUE_ENTRIES-1:0] bits);
    logic result;
    result = 1'b0;
    for (int a = 0; a < QUEUE_ENTRIES; a++) begin
      for (int b = a + 1; b < QUEUE_ENTRIES; b++) begin
        result = result | (bits[a] & bits[b]);
      end
    end
    return result;
  endfunction

  // issue register
  op_t         op_q;
  logic        accepted_q;
  logic        op_valid_q;
  logic        checked_q;
  logic        ready_q;
  logic        transfer;
  logic        dispatch;

  assign issue_ready = ready_q;
  assign transfer = issue_valid && ready_q;

  always_ff @(posedge clk) begin
    if (transfer) begin
      op_q.store <= issue_store;
      op_q.kind <= issue_kind;
      op_q.ew <= issue_ew;
      op_q.nf <= issue_nf;
      op_q.vl <= issue_vl;
      op_q.vd <= issue_vd;
      op_q.vs <= issue_vs;
      op_q.base <= issue_base;
      op_q.stride <= issue_stride;
      op_q.lo <= issue_lo;
      op_q.hi <= issue_hi;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
      op_valid_q <= 1'b0;
      checked_q <= 1'b0;
    end else begin
      accepted_q <= transfer;
      if (transfer && !issue_store) begin
        op_valid_q <= 1'b1;
        checked_q <= 1'b0;
      end else if (dispatch) begin
        op_valid_q <= 1'b0;
        checked_q <= 1'b0;
      end else if (op_valid_q) begin
        checked_q <= 1'b1;
      end
    end
  end

  logic allocate;

  assign allocate = accepted_q && op_q.store;

  // queue state
  logic [3:0]  alloc_ptr;
  logic [3:0]  free_ptr;
  logic [3:0]  drain_ptr;
  logic [4:0]  occupied_count;
  logic [6:0]  row_tail;
  logic [7:0]  rows_used;
  logic [4:0]  outstanding;

  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] data_ready;
  logic [ENTRIES-1:0] wrapped;
  logic [ENTRIES-1:0] is_unit;
  logic [4:0]  older_loads [ENTRIES];
  logic [4:0]  pin_count [ENTRIES];

  typedef struct packed {
    logic [47:0] lo;
    logic [47:0] hi;
    logic [47:0] base;
    logic [47:0] stride;
    logic [1:0]  kind;
    logic [1:0]  ew;
    logic [2:0]  nf;
    logic [8:0]  vl;
    logic [6:0]  row;
    logic [5:0]  rows;
    logic        wrapped;
  } entry_t;

  entry_t      entry [ENTRIES];

  logic [5:0]  alloc_rows;
  logic        free_head;
  logic [5:0]  free_rows;

  assign alloc_rows = rows_needed(op_q.kind, op_q.nf);
  assign free_head = occupied[free_ptr] && !pending[free_ptr] && (pin_count[free_ptr] == 5'd0);
  assign free_rows = free_head ? entry[free_ptr].rows : 6'd0;

  // entry fields, written once at allocation
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic   gclk;
    entry_t value;

    vlsu_clock_gate u_gate (
      .clk     (clk),
      .enable  ((allocate && (alloc_ptr == 4'(e))) || !rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value.lo <= op_q.lo;
      value.hi <= op_q.hi;
      value.base <= op_q.base;
      value.stride <= op_q.stride;
      value.kind <= op_q.kind;
      value.ew <= op_q.ew;
      value.nf <= op_q.nf;
      value.vl <= op_q.vl;
      value.row <= row_tail;
      value.rows <= alloc_rows;
      value.wrapped <= op_q.lo > op_q.hi;
    end

    assign entry[e] = value;
    assign wrapped[e] = value.wrapped;
    assign is_unit[e] = value.kind == KIND_UNIT;
  end

  // dispatch decision
  logic        fwd_go;
  logic [3:0]  youngest_q;

  // source beat routing
  logic        beat_done;
  logic [3:0]  beat_entry;
  logic        seg_rows_done;
  logic [3:0]  seg_entry;

  // entry control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      pending <= '0;
      data_ready <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        older_loads[e] <= 5'd0;
        pin_count[e] <= 5'd0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (ld_done && (older_loads[e] != 5'd0)) begin
          older_loads[e] <= older_loads[e] - 5'd1;
        end
        if (dispatch && fwd_go && (youngest_q == 4'(e))) begin
          pin_count[e] <= outstanding + 5'd1 - {4'd0, ld_done};
        end else if (ld_done && (pin_count[e] != 5'd0)) begin
          pin_count[e] <= pin_count[e] - 5'd1;
        end
      end

      if (free_head) begin
        occupied[free_ptr] <= 1'b0;
      end
      if (st_done) begin
        pending[st_done_entry] <= 1'b0;
      end
      if (beat_done) begin
        data_ready[beat_entry] <= 1'b1;
      end
      if (seg_rows_done) begin
        data_ready[seg_entry] <= 1'b1;
      end
      if (allocate) begin
        occupied[alloc_ptr] <= 1'b1;
        pending[alloc_ptr] <= 1'b1;
        data_ready[alloc_ptr] <= 1'b0;
        older_loads[alloc_ptr] <= outstanding - {4'd0, ld_done};
      end
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= 4'd0;
      free_ptr <= 4'd0;
      drain_ptr <= 4'd0;
      occupied_count <= 5'd0;
      row_tail <= 7'd0;
      rows_used <= 8'd0;
      outstanding <= 5'd0;
    end else begin
      if (allocate) begin
        alloc_ptr <= alloc_ptr + 4'd1;
        row_tail <= row_tail + {1'b0, alloc_rows};
      end
      if (free_head) begin
        free_ptr <= free_ptr + 4'd1;
      end
      if (st_take) begin
        drain_ptr <= drain_ptr + 4'd1;
      end
      occupied_count <= occupied_count + {4'd0, allocate} - {4'd0, free_head};
      rows_used <= rows_used + (allocate ? {2'b00, alloc_rows} : 8'd0) - {2'b00, free_rows};
      outstanding <= outstanding + {4'd0, dispatch} - {4'd0, ld_done};
    end
  end

  // range check against every entry
  logic [ENTRIES-1:0] overlap;
  logic [ENTRIES-1:0] overlap_young;
  logic [3:0]  youngest;
  logic [3:0]  youngest_wrapped;
  logic        any_young;
  logic        load_wrapped;
  logic        all_unit;

  assign load_wrapped = op_q.lo > op_q.hi;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      overlap[e] = pending[e] && (wrapped[e] || load_wrapped || ((op_q.lo <= entry[e].hi) && (entry[e].lo <= op_q.hi)));
    end
  end

  // youngest older overlapping store
  // Entries below the allocation pointer are younger than those at or above it.
  always_comb begin
    any_young = 1'b0;
    youngest = 4'd0;
    youngest_wrapped = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      overlap_young[e] = overlap[e] && (e < alloc_ptr);
      if (overlap_young[e]) begin
        youngest = e[3:0];
        any_young = 1'b1;
      end
      if (overlap[e]) begin
        youngest_wrapped = e[3:0];
      end
    end
    if (!any_young) begin
      youngest = youngest_wrapped;
    end
    all_unit = &(~overlap | is_unit);
  end

  logic [ENTRIES-1:0] overlap_q;
  logic        all_unit_q;
  logic        forward_en_q;

  always_ff @(posedge clk) begin
    if (op_valid_q && !checked_q) begin
      overlap_q <= overlap;
      youngest_q <= youngest;
      all_unit_q <= all_unit;
      forward_en_q <= ctrl_forward_en;
    end
  end

  // dispatch once the overlapping stores allow it
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] youngest_only;
  logic        plain_go;
  logic        order_go;
  logic        unit_go;
  logic [4:0]  segment_loads;
  logic        segment_load_active;

  assign live = overlap_q & pending;
  assign youngest_only = ENTRIES'(1) << youngest_q;
  assign plain_go = live == '0;
  assign fwd_go = !plain_go && forward_en_q && all_unit_q && (live == youngest_only);
  assign order_go = plain_go || fwd_go;
  assign unit_go = (op_q.kind != KIND_SEGMENT) || !xp_store_busy;

  assign ld_valid = op_valid_q && checked_q && order_go && unit_go && (outstanding != 5'd31);

  // dispatch decided in the range check cycle
  // The load then dispatches in the next cycle for certain, because until it
  // does, pending bits, the load count and xp_store_busy can only fall and
  // ld_ready stays high. issue_ready can therefore rise one cycle earlier.
  logic        plain_now;
  logic        forward_now;
  logic        early_go;

  assign plain_now = overlap == '0;
  assign forward_now = !plain_now && ctrl_forward_en && all_unit && !several(overlap);
  assign early_go = op_valid_q && !checked_q && (plain_now || forward_now) && unit_go && (outstanding != 5'd31) && ld_ready;
  assign ld_op = op_q;
  assign ld_fwd = fwd_go;
  assign ld_fwd_entry = youngest_q;
  assign dispatch = ld_valid && ld_ready;

  // segment loads until their last beat reaches the transposer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_loads <= 5'd0;
    end else begin
      segment_loads <= segment_loads + {4'd0, dispatch && (op_q.kind == KIND_SEGMENT)} - {4'd0, seg_valid && seg_last};
    end
  end

  assign segment_load_active = xp_load_busy || (segment_loads != 5'd0) || (op_valid_q && (op_q.kind == KIND_SEGMENT));

  // source beat requests
  // The first request is loaded straight from the issue port at the transfer
  // edge, the rest from the registers below.
  logic [3:0]  issue_groups;
  logic        issue_indexed;
  logic [5:0]  issue_total;
  logic        first_launch;
  logic [5:0]  request_left;
  logic [5:0]  request_left_next;
  logic [5:0]  request_index;
  logic [3:0]  request_data_groups;
  logic        request_store;
  logic        request_segment;
  logic        request_indexed;
  logic [4:0]  request_vd;
  logic [4:0]  request_vs;
  logic [3:0]  request_entry;
  logic [6:0]  request_row;
  logic        launch;
  logic [5:0]  launch_index;

  always_comb begin
    issue_groups = 4'd0;
    if (issue_store) begin
      issue_groups = (issue_kind == KIND_SEGMENT) ? ({1'b0, issue_nf} + 4'd1) : 4'd1;
    end
    issue_indexed = issue_kind == KIND_INDEXED;
    issue_total = {issue_groups + {3'd0, issue_indexed}, 2'b00};
  end

  assign first_launch = transfer && (issue_total != 6'd0);

  always_comb begin
    request_left_next = request_left;
    launch = 1'b0;
    launch_index = request_index + 6'd1;
    if (first_launch) begin
      request_left_next = issue_total - 6'd1;
      launch = 1'b1;
      launch_index = 6'd0;
    end else if (request_left != 6'd0) begin
      request_left_next = request_left - 6'd1;
      launch = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_left <= 6'd0;
    end else begin
      request_left <= request_left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (first_launch) begin
      request_data_groups <= issue_groups;
      request_store <= issue_store;
      request_segment <= issue_kind == KIND_SEGMENT;
      request_indexed <= issue_indexed;
      request_vd <= issue_vd;
      request_vs <= issue_vs;
      request_entry <= alloc_ptr;
      request_row <= row_tail;
    end
    if (launch) begin
      request_index <= launch_index;
    end
  end

  // request and its routing tag
  logic [3:0]  launch_group;
  logic        launch_is_index;
  logic [5:0]  launch_offset;
  logic        launch_last;

  always_comb begin
    launch_group = launch_index[5:2];
    launch_is_index = launch_group >= request_data_groups;
    launch_last = request_left_next == 6'd0;

    // An indexed store puts each index beat in the row after its data beat,
    // so a data row and its index row lie in opposite banks.
    launch_offset = launch_index;
    if (request_indexed) begin
      launch_offset = {3'd0, launch_index[1:0], launch_index[2]};
    end
  end

  typedef struct packed {
    logic       valid;
    logic [1:0] beat;
    logic [2:0] field;
    logic       to_agen;
    logic       to_xpose;
    logic       to_buffer;
    logic       last;
    logic [3:0] entry;
    logic [6:0] row;
  } tag_t;

  tag_t tag_first;
  tag_t tag_next;
  tag_t tag_q [4];

  always_comb begin
    tag_first.valid = 1'b1;
    tag_first.beat = 2'd0;
    tag_first.field = 3'd0;
    tag_first.to_agen = !issue_store;
    tag_first.to_xpose = issue_store && (issue_kind == KIND_SEGMENT);
    tag_first.to_buffer = issue_store && (issue_kind != KIND_SEGMENT);
    tag_first.last = 1'b0;
    tag_first.entry = alloc_ptr;
    tag_first.row = row_tail;

    tag_next.valid = launch;
    tag_next.beat = launch_index[1:0];
    tag_next.field = launch_is_index ? 3'd0 : launch_group[2:0];
    tag_next.to_agen = !request_store;
    tag_next.to_xpose = request_store && request_segment;
    tag_next.to_buffer = request_store && !request_segment;
    tag_next.last = launch_last;
    tag_next.entry = request_entry;
    tag_next.row = request_row + {1'b0, launch_offset};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_rd_valid <= 1'b0;
      tag_q[0].valid <= 1'b0;
      tag_q[1].valid <= 1'b0;
      tag_q[2].valid <= 1'b0;
      tag_q[3].valid <= 1'b0;
    end else begin
      rf_rd_valid <= launch;
      tag_q[0] <= first_launch ? tag_first : tag_next;
      tag_q[1] <= tag_q[0];
      tag_q[2] <= tag_q[1];
      tag_q[3] <= tag_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (first_launch) begin
      rf_rd_reg <= issue_store ? issue_vd : issue_vs;
      rf_rd_beat <= 2'd0;
    end else if (launch) begin
      rf_rd_reg <= launch_is_index ? request_vs : request_vd + {1'b0, launch_group};
      rf_rd_beat <= launch_index[1:0];
    end
  end

  // beat data registered at the port
  logic data_gclk;

  vlsu_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (tag_q[2].valid || !rst_n),
    .test_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    src_data <= rf_rd_data;
  end

  assign src_valid = tag_q[3].valid;
  assign src_beat = tag_q[3].beat;
  assign src_field = tag_q[3].field;
  assign src_to_agen = tag_q[3].valid && tag_q[3].to_agen;
  assign src_to_xpose = tag_q[3].valid && tag_q[3].to_xpose;

  assign bw_valid = tag_q[3].valid && tag_q[3].to_buffer;
  assign bw_row = tag_q[3].row;
  assign beat_done = bw_valid && tag_q[3].last;
  assign beat_entry = tag_q[3].entry;

  // segment stores waiting for transposer rows, in queue order
  logic [3:0]  seg_fifo [ENTRIES];
  logic [4:0]  seg_write_ptr;
  logic [4:0]  seg_read_ptr;
  logic [5:0]  seg_row_count;
  logic        seg_row_taken;

  assign seg_entry = seg_fifo[seg_read_ptr[3:0]];
  assign seg_row_taken = xs_row_valid && xs_row_ready;
  assign seg_rows_done = seg_row_taken && xs_row_last;
  assign xs_row_addr = entry[seg_entry].row + {1'b0, seg_row_count};

  always_ff @(posedge clk) begin
    if (allocate && (op_q.kind == KIND_SEGMENT)) begin
      seg_fifo[seg_write_ptr[3:0]] <= alloc_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_write_ptr <= 5'd0;
      seg_read_ptr <= 5'd0;
      seg_row_count <= 6'd0;
    end else begin
      if (allocate && (op_q.kind == KIND_SEGMENT)) begin
        seg_write_ptr <= seg_write_ptr + 5'd1;
      end
      if (seg_rows_done) begin
        seg_read_ptr <= seg_read_ptr + 5'd1;
        seg_row_count <= 6'd0;
      end else if (seg_row_taken) begin
        seg_row_count <= seg_row_count + 6'd1;
      end
    end
  end

  assign xs_op_valid = accepted_q && op_q.store && (op_q.kind == KIND_SEGMENT);
  assign xs_op = op_q;

  // oldest store to drain
  always_comb begin
    st_valid = occupied[drain_ptr] && pending[drain_ptr] && data_ready[drain_ptr] && (older_loads[drain_ptr] == 5'd0);
    st_kind = entry[drain_ptr].kind;
    st_ew = entry[drain_ptr].ew;
    st_nf = entry[drain_ptr].nf;
    st_vl = entry[drain_ptr].vl;
    st_base = entry[drain_ptr].base;
    st_stride = entry[drain_ptr].stride;
    st_row = entry[drain_ptr].row;
    st_entry = drain_ptr;
  end

  assign fwd_base = entry[fwd_entry].base;
  assign fwd_vl = entry[fwd_entry].vl;
  assign fwd_ew = entry[fwd_entry].ew;
  assign fwd_row = entry[fwd_entry].row;
  assign rows_ready = data_ready;

  // The address generator counts an index buffer as taken from the first index
  // beat on, so an indexed load is counted here until that beat is delivered.
  logic index_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_in_flight <= 1'b0;
    end else if (accepted_q && !op_q.store && (op_q.kind == KIND_INDEXED)) begin
      index_in_flight <= 1'b1;
    end else if (src_to_agen && (src_beat == 2'd0)) begin
      index_in_flight <= 1'b0;
    end
  end

  // issue_ready for the next cycle
  // The operation offered now stays offered until it transfers, so its own needs
  // are checked. With nothing offered the largest store is assumed.
  logic [5:0]  offered_rows;
  logic [8:0]  rows_after;
  logic        entry_free;
  logic        fits;
  logic        fits_largest;
  logic        index_busy;
  logic        offer_ok;
  logic        op_valid_next;

  assign offered_rows = rows_needed(issue_kind, issue_nf);
  assign rows_after = {1'b0, rows_used} + {3'd0, offered_rows};
  assign entry_free = occupied_count != 5'(ENTRIES);
  assign fits = entry_free && (rows_after <= 9'(SDB_ROWS));
  assign fits_largest = entry_free && (rows_used <= 8'(SDB_ROWS - 32));
  assign index_busy = !idx_buf_free || index_in_flight;

  // A segment store may take the older transposer half while its last groups are still read, because
  // they are read by the store's transfer unless the row port stalls. Only a register beat in the store
  // data buffer's skid stalls it, so a buffer beat from the last cycle to the next keeps the store waiting.
  logic        buffer_beat_q;
  logic        buffer_beat_near;
  logic        store_half_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_beat_q <= 1'b0;
    end else begin
      buffer_beat_q <= bw_valid;
    end
  end

  assign buffer_beat_near = buffer_beat_q || bw_valid || (tag_q[2].valid && tag_q[2].to_buffer);
  assign store_half_wait = xp_store_full && !(xp_store_freeing && !buffer_beat_near);

  always_comb begin
    if (!issue_valid) begin
      offer_ok = fits_largest && !segment_load_active && !store_half_wait && !index_busy;
    end else if (issue_store) begin
      offer_ok = fits && !((issue_kind == KIND_SEGMENT) && (segment_load_active || store_half_wait));
    end else begin
      offer_ok = !((issue_kind == KIND_INDEXED) && index_busy);
    end
  end

  assign op_valid_next = (transfer && !issue_store) || (op_valid_q && !dispatch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !transfer && (request_left_next == 6'd0) && (!op_valid_next || early_go) && offer_ok;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_load_op <= 1'b0;
      ev_store_op <= 1'b0;
      ev_forward <= 1'b0;
      ev_full <= 1'b0;
    end else begin
      ev_load_op <= accepted_q && !op_q.store;
      ev_store_op <= accepted_q && op_q.store;
      ev_forward <= dispatch && fwd_go;
      ev_full <= issue_valid && issue_store && !ready_q && !fits;
    end
  end

endmodule
