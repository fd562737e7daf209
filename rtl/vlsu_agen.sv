module vlsu_agen
  import vlsu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 ctrl_coalesce_en,

  input  logic                 ld_valid,
  output logic                 ld_ready,
  input  op_t                  ld_op,
  input  logic                 ld_fwd,
  input  logic [3:0]           ld_fwd_entry,
  output logic                 ld_done,

  input  logic                 src_valid,
  input  logic [511:0]         src_data,
  input  logic [1:0]           src_beat,
  input  logic                 src_to_agen,
  output logic                 idx_buf_free,

  output logic                 lreq_valid,
  input  logic                 lreq_ready,
  output logic [41:0]          lreq_addr,
  output logic [63:0]          lreq_mask,
  output logic [5:0]           lreq_id,

  output logic                 fwd_valid,
  input  logic                 fwd_ready,
  output logic [3:0]           fwd_entry,
  output logic [41:0]          fwd_line,
  output logic [1:0]           fwd_slot,
  input  logic                 fwd_wr_valid,
  input  logic [1:0]           fwd_wr_slot,
  input  logic                 fwd_free_valid,
  input  logic [1:0]           fwd_free_slot,

  output logic                 desc_valid,
  output logic [5:0]           desc_id,
  output logic [1:0]           desc_kind,
  output logic [1:0]           desc_ew,
  output logic [2:0]           desc_nf,
  output logic [8:0]           desc_vl,
  output logic [4:0]           desc_vd,
  output logic [5:0]           desc_rotate,
  output logic [1:0]           desc_beat,
  output logic                 desc_emit,
  output logic                 desc_merge,
  output logic                 desc_first,
  output logic                 desc_last,
  output logic                 desc_fwd,
  output logic [1:0]           desc_fwd_slot,
  output logic [LANES-1:0]     desc_lane_valid,
  output logic [6*LANES-1:0]   desc_lane_offset,
  output logic [5:0]           desc_position,
  input  logic                 desc_free,

  input  logic                 xp_load_done
);

  localparam int DESC_DEPTH = 32;
  localparam int DESC_BITS = $clog2(DESC_DEPTH);

  typedef struct packed {
    logic [41:0]        line;
    logic [63:0]        mask;
    logic [1:0]         kind;
    logic [1:0]         ew;
    logic [2:0]         nf;
    logic [8:0]         vl;
    logic [4:0]         vd;
    logic [5:0]         rotate;
    logic [1:0]         beat;
    logic               emit;
    logic               merge;
    logic               first;
    logic               last;
    logic               op_first;
    logic               fwd;
    logic [3:0]         fwd_entry;
    logic [3:0]         gap;
    logic [3:0]         read_tail;
    logic [LANES-1:0]   lane_valid;
    logic [6*LANES-1:0] lane_offset;
    logic [5:0]         position;
  } request_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  ew;
    logic [2:0]  nf;
    logic [8:0]  vl;
    logic [4:0]  vd;
    logic [47:0] base;
    logic [47:0] stride;
    logic        fwd;
    logic [3:0]  entry;
    logic        buffer;
  } load_t;

  // dispatched loads

  load_t      queue [2];
  load_t      queue_in;
  logic [1:0] queue_valid;
  logic       queue_wr;
  logic       queue_rd;
  logic       dispatch_buffer;
  logic       queue_push;
  logic       queue_pop;
  logic       unused_op;

  assign ld_ready = !queue_valid[queue_wr] && core_rst_n;
  assign queue_push = ld_valid && ld_ready;
  assign unused_op = ^{ld_op.store, ld_op.vs, ld_op.lo, ld_op.hi};

  always_comb begin
    queue_in.kind = ld_op.kind;
    queue_in.ew = ld_op.ew;
    queue_in.nf = ld_op.nf;
    queue_in.vl = ld_op.vl;
    queue_in.vd = ld_op.vd;
    queue_in.base = ld_op.base;
    queue_in.stride = ld_op.stride;
    queue_in.fwd = ld_fwd;
    queue_in.entry = ld_fwd_entry;
    queue_in.buffer = dispatch_buffer;
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_wr] <= queue_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queue_valid <= '0;
      queue_wr <= 1'b0;
      queue_rd <= 1'b0;
      dispatch_buffer <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_valid[queue_wr] <= 1'b1;
        queue_wr <= !queue_wr;
        if (ld_op.kind == KIND_INDEXED) begin
          dispatch_buffer <= !dispatch_buffer;
        end
      end
      if (queue_pop) begin
        queue_valid[queue_rd] <= 1'b0;
        queue_rd <= !queue_rd;
      end
    end
  end

  // index buffers, two operations of four beats

  logic [511:0] index_beats [2][4];
  logic [3:0]   index_valid [2];
  logic [1:0]   index_busy;
  logic         fill_buffer;
  logic         index_claim;
  logic         index_release;
  logic         release_buffer;

  assign index_claim = src_valid && src_to_agen && src_beat == 2'd0;

  always_comb begin
    case ({index_busy[1], index_busy[0], index_claim})
      3'b000: idx_buf_free = 1'b1;
      3'b001: idx_buf_free = 1'b1;
      3'b010: idx_buf_free = 1'b1;
      3'b100: idx_buf_free = 1'b1;
      default: idx_buf_free = 1'b0;
    endcase
  end

  // one clock gate per beat, in place of 4096 enable muxes
  for (genvar u = 0; u < 2; u++) begin : g_index_buffer
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic beat_clk;
      logic beat_write;

      assign beat_write = src_valid && src_to_agen && fill_buffer == 1'(u) && src_beat == 2'(b);

      vlsu_clock_gate u_gate (
        .clk     (clk),
        .enable  (beat_write || !core_rst_n),
        .test_en (scan_en),
        .gclk    (beat_clk)
      );

      logic [511:0] beat_data;

      always_ff @(posedge beat_clk) begin
        beat_data <= src_data;
      end

      assign index_beats[u][b] = beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      index_valid[0] <= '0;
      index_valid[1] <= '0;
      index_busy <= '0;
      fill_buffer <= 1'b0;
    end else begin
      if (index_release) begin
        index_valid[release_buffer] <= '0;
        index_busy[release_buffer] <= 1'b0;
      end
      if (src_valid && src_to_agen) begin
        index_valid[fill_buffer][src_beat] <= 1'b1;
        if (src_beat == 2'd0) begin
          index_busy[fill_buffer] <= 1'b1;
        end
        if (src_beat == 2'd3) begin
          fill_buffer <= !fill_buffer;
        end
      end
    end
  end

  // operation setup from the queue head

  load_t       head_op;
  logic        head_segment;
  logic [3:0]  head_fields;
  logic [11:0] head_elements;
  logic [11:0] head_bytes;
  logic [11:0] head_end;
  logic [6:0]  head_lines;
  logic [6:0]  head_beats;
  logic        head_split;
  logic [6:0]  head_per_beat;
  logic [5:0]  head_record_last;
  logic [11:0] head_record_bytes;
  logic [3:0]  head_record_lines;
  logic [3:0]  head_gap;
  logic [1:0]  head_last_beat;
  logic [4:0]  head_stream_last;
  logic [11:0] head_field_byte;
  logic [3:0]  head_read_tail_end;
  logic [5:0]  head_read_tail_full;
  logic [3:0]  head_read_tail;
  logic [47:0] head_multiple [1:LANES];

  assign head_op = queue[queue_rd];
  assign head_segment = head_op.kind == KIND_SEGMENT;
  assign head_fields = head_segment ? {1'b0, head_op.nf} + 4'd1 : 4'd1;
  assign head_elements = 12'(head_op.vl) * 12'(head_fields);
  assign head_bytes = head_elements << head_op.ew;
  assign head_end = 12'(head_op.base[5:0]) + head_bytes - 12'd1;
  assign head_lines = 7'(head_end[11:6]) + 7'd1;
  assign head_beats = 7'((head_bytes - 12'd1) >> 6) + 7'd1;
  assign head_split = head_op.base[5:0] != 6'd0 && head_lines == head_beats && head_beats >= 7'd2;
  assign head_per_beat = 7'd64 >> head_op.ew;

  // gap: stream beats before the first completed register beat of a segment load
  assign head_record_last = (head_op.vl < 9'(head_per_beat)) ? 6'(head_op.vl - 9'd1) : 6'(head_per_beat - 7'd1);
  assign head_record_bytes = (12'(head_record_last) * 12'(head_fields)) << head_op.ew;
  assign head_record_lines = 4'(head_record_bytes >> 6);
  assign head_gap = head_segment ? head_record_lines : 4'd1;

  // read tail: transposer reads after the last stream beat. The transposer reads one beat per
  // cycle, each once the stream beat with its last byte is in, so field 0 of the last register beat
  // gives one bound. When the last register beat is short, the full beat before it can still be
  // reading, which gives the other.
  assign head_last_beat = 2'(((12'(head_op.vl) << head_op.ew) - 12'd1) >> 6);
  assign head_stream_last = 5'((head_bytes - 12'd1) >> 6);
  assign head_field_byte = (((12'(head_op.vl) - 12'd1) * 12'(head_fields) + 12'd1) << head_op.ew) - 12'd1;
  assign head_read_tail_end = 4'(head_field_byte >> 6) + head_fields - 4'd1 - 4'(head_stream_last);
  assign head_read_tail_full = 6'(head_fields) * (6'(head_last_beat) + 6'd2) - 6'd2 - 6'(head_stream_last);
  assign head_read_tail = (head_last_beat != 2'd0 && head_read_tail_full > 6'(head_read_tail_end)) ? 4'(head_read_tail_full) : head_read_tail_end;

  always_comb begin
    for (int l = 1; l <= LANES; l++) begin
      head_multiple[l] = 48'(l) * head_op.stride;
    end
  end

  // current operation

  logic        current_active;
  logic [1:0]  current_kind;
  logic [1:0]  current_ew;
  logic [2:0]  current_nf;
  logic [8:0]  current_vl;
  logic [4:0]  current_vd;
  logic [47:0] current_base;
  logic        current_fwd;
  logic [3:0]  current_entry;
  logic [3:0]  current_gap;
  logic [3:0]  current_read_tail;
  logic        current_op_first;
  logic        current_buffer;

  logic [5:0]  current_line_low;
  logic [35:0] current_line_high;
  logic [35:0] current_line_high_next;
  logic        current_line_carry;
  logic [6:0]  current_index;
  logic [6:0]  current_lines;
  logic [5:0]  current_offset;
  logic [5:0]  current_end;
  logic        current_split;
  logic        current_phase;
  logic        current_emitted;

  logic [47:0]  current_address;
  logic [47:0]  current_multiple [1:LANES];
  logic [8:0]   current_left_op;
  logic [6:0]   current_left_beat;
  logic [1:0]   current_beat;
  logic [5:0]   current_position;
  logic         current_beat_first;
  logic [511:0] index_shift;
  logic         index_ready;
  logic         index_wait;
  logic         index_from_head;
  logic         index_next_buffer;
  logic [1:0]   index_next_beat;
  logic         index_next_valid;
  logic         index_load;
  logic         index_enable;
  logic         index_clk;

  logic     item_valid;
  logic     item_last;
  logic     item_push;
  request_t item;
  logic [LANES-1:0] item_lane_valid;
  logic [41:0]      item_lines [LANES];
  logic [5:0]       item_offsets [LANES];
  logic             current_finish;
  logic             setup;

  logic        contiguous;
  logic        strided;
  logic        first_line;
  logic        last_line;
  logic        split_now;
  logic        aligned;
  logic [5:0]  mask_low;
  logic [5:0]  mask_high;
  logic [63:0] line_mask;
  logic        line_emit;
  logic [1:0]  line_beat;

  logic [6:0]  per_beat;
  logic [6:0]  window_size;
  logic        window_beat_last;
  logic        window_op_last;
  logic [47:0] index_values [LANES];
  logic [47:0] lane_addresses [LANES];
  logic [47:0] lane_steps [LANES];
  logic [47:0] full_address;
  logic [47:0] next_address;

  assign contiguous = current_kind == KIND_UNIT || current_kind == KIND_SEGMENT;
  assign strided = current_kind == KIND_STRIDED;

  // contiguous lines

  // a load covers at most 34 lines, so its line address carries into the upper bits at most once.
  // the upper bits and their successor are set up with the load, which keeps a 42-bit increment
  // out of the per-line loop.

  assign first_line = current_index == 7'd0;
  assign last_line = current_index == current_lines - 7'd1;
  assign split_now = current_split && last_line;
  assign aligned = current_offset == 6'd0;
  assign mask_low = first_line ? current_offset : 6'd0;
  assign mask_high = last_line ? current_end : 6'd63;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      line_mask[b] = 6'(b) >= mask_low && 6'(b) <= mask_high;
      if (split_now && !current_phase && 6'(b) >= current_offset) begin
        line_mask[b] = 1'b0;
      end
      if (split_now && current_phase && 6'(b) < current_offset) begin
        line_mask[b] = 1'b0;
      end
    end
  end

  // a misaligned line completes the beat that the line before it started
  always_comb begin
    if (aligned) begin
      line_emit = 1'b1;
      line_beat = current_index[1:0];
    end else if (split_now) begin
      line_emit = 1'b1;
      line_beat = current_phase ? current_index[1:0] : current_index[1:0] - 2'd1;
    end else begin
      line_emit = !first_line || current_lines == 7'd1;
      line_beat = first_line ? 2'd0 : current_index[1:0] - 2'd1;
    end
  end

  // strided and indexed windows

  assign per_beat = 7'd64 >> current_ew;

  always_comb begin
    window_size = 7'(LANES);
    if (current_left_beat < window_size) begin
      window_size = current_left_beat;
    end
    if (current_left_op < 9'(window_size)) begin
      window_size = 7'(current_left_op);
    end
  end

  assign window_beat_last = window_size == current_left_beat || 9'(window_size) == current_left_op;
  assign window_op_last = 9'(window_size) == current_left_op;

  always_comb begin
    lane_steps[0] = '0;
    for (int l = 1; l < LANES; l++) begin
      lane_steps[l] = current_multiple[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      case (current_ew)
        2'd0: index_values[l] = 48'(index_shift[8*l +: 8]);
        2'd1: index_values[l] = 48'(index_shift[16*l +: 16]);
        2'd2: index_values[l] = 48'(index_shift[32*l +: 32]);
        default: index_values[l] = index_shift[64*l +: 48];
      endcase
      if (strided) begin
        lane_addresses[l] = current_address + lane_steps[l];
      end else begin
        lane_addresses[l] = current_base + index_values[l];
      end
      item_lines[l] = lane_addresses[l][47:6];
      item_offsets[l] = lane_addresses[l][5:0];
      item_lane_valid[l] = 7'(l) < window_size;
    end
  end

  // every candidate sum is formed beside the window size, so the size only selects
  assign full_address = current_address + current_multiple[LANES];

  always_comb begin
    next_address = full_address;
    for (int l = 1; l < LANES; l++) begin
      if (window_size == 7'(l)) begin
        next_address = lane_addresses[l];
      end
    end
  end

  // item to the window register

  always_comb begin
    item = '0;
    item.kind = current_kind;
    item.ew = current_ew;
    item.nf = current_nf;
    item.vl = current_vl;
    item.vd = current_vd;
    item.fwd = current_fwd;
    item.fwd_entry = current_entry;
    item.gap = current_gap;
    item.read_tail = current_read_tail;
    item.op_first = current_op_first;
    if (contiguous) begin
      item.line = {current_line_carry ? current_line_high_next : current_line_high, current_line_low};
      item.mask = line_mask;
      item.rotate = current_offset;
      item.beat = line_beat;
      item.emit = line_emit;
      item.merge = !aligned && (split_now ? !current_phase : !first_line);
      item.first = line_emit && !current_emitted;
      item.last = last_line && (!current_split || current_phase);
    end else begin
      item.beat = current_beat;
      item.position = current_position;
      item.emit = window_beat_last;
      item.last = window_op_last;
    end
  end

  assign item_valid = current_active && (contiguous || strided || index_ready);
  assign item_last = item.last;
  assign current_finish = item_push && item_last;
  assign setup = queue_valid[queue_rd] && (!current_active || current_finish);
  assign queue_pop = setup;
  assign index_release = current_finish && current_kind == KIND_INDEXED;
  assign release_buffer = current_buffer;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      current_active <= 1'b0;
      index_ready <= 1'b0;
    end else begin
      if (setup) begin
        current_active <= 1'b1;
        index_ready <= index_next_valid;
      end else if (current_finish) begin
        current_active <= 1'b0;
      end else if (item_push && !contiguous && window_beat_last) begin
        index_ready <= index_next_valid;
      end else if (index_wait && index_next_valid) begin
        index_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      current_kind <= head_op.kind;
      current_ew <= head_op.ew;
      current_nf <= head_op.nf;
      current_vl <= head_op.vl;
      current_vd <= head_op.vd;
      current_base <= head_op.base;
      current_fwd <= head_op.fwd;
      current_entry <= head_op.entry;
      current_buffer <= head_op.buffer;
      current_gap <= head_gap;
      current_read_tail <= head_read_tail;
      current_op_first <= 1'b1;
      current_line_low <= head_op.base[11:6];
      current_line_high <= head_op.base[47:12];
      current_line_high_next <= head_op.base[47:12] + 36'd1;
      current_line_carry <= 1'b0;
      current_index <= 7'd0;
      current_lines <= head_lines;
      current_offset <= head_op.base[5:0];
      current_end <= head_end[5:0];
      current_split <= head_split;
      current_phase <= 1'b0;
      current_emitted <= 1'b0;
      current_address <= head_op.base;
      current_multiple <= head_multiple;
      current_left_op <= head_op.vl;
      current_left_beat <= head_per_beat;
      current_beat <= 2'd0;
      current_position <= 6'd0;
      current_beat_first <= 1'b1;
    end else if (item_push) begin
      current_op_first <= 1'b0;
      if (contiguous) begin
        current_emitted <= current_emitted || line_emit;
        if (split_now && !current_phase) begin
          current_phase <= 1'b1;
        end else begin
          current_index <= current_index + 7'd1;
          current_line_low <= current_line_low + 6'd1;
          if (current_line_low == 6'd63) begin
            current_line_carry <= 1'b1;
          end
        end
      end else begin
        current_address <= next_address;
        current_left_op <= current_left_op - 9'(window_size);
        if (window_beat_last) begin
          current_beat <= current_beat + 2'd1;
          current_left_beat <= per_beat;
          current_position <= 6'd0;
          current_beat_first <= 1'b1;
        end else begin
          current_left_beat <= current_left_beat - window_size;
          current_position <= current_position + 6'(window_size << current_ew);
          current_beat_first <= 1'b0;
        end
      end
    end
  end

  // the next beat is copied in the cycle that uses up the current one. Its source is chosen from
  // registers alone and the push only opens the clock gate, which keeps the late window take off the
  // select of the 512 data bits.
  assign index_wait = current_active && current_kind == KIND_INDEXED && !index_ready;
  assign index_from_head = !index_wait && (!current_active || item_last);
  assign index_load = index_wait || index_from_head || window_beat_last;

  always_comb begin
    if (index_wait) begin
      index_next_buffer = current_buffer;
      index_next_beat = current_beat;
    end else if (index_from_head) begin
      index_next_buffer = head_op.buffer;
      index_next_beat = 2'd0;
    end else begin
      index_next_buffer = current_buffer;
      index_next_beat = current_beat + 2'd1;
    end
  end

  assign index_next_valid = index_valid[index_next_buffer][index_next_beat];
  assign index_enable = index_wait || (item_push && current_kind == KIND_INDEXED) || (setup && head_op.kind == KIND_INDEXED);

  vlsu_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (index_enable || !core_rst_n),
    .test_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (index_load) begin
      index_shift <= index_beats[index_next_buffer][index_next_beat];
    end else begin
      index_shift <= index_shift >> ((LANES * 8) << current_ew);
    end
  end

  // window register

  logic             window_valid;
  request_t         window;
  logic [41:0]      window_lines [LANES];
  logic [5:0]       window_offsets [LANES];
  logic [LANES-1:0] window_lane_valid;
  logic             window_contiguous;
  logic             window_beat_start;
  logic             window_take;
  logic             window_push;
  logic             window_finish;

  assign window_push = item_valid && (!window_valid || window_take);
  assign item_push = window_push;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      window_valid <= 1'b0;
    end else if (window_push) begin
      window_valid <= 1'b1;
    end else if (window_take) begin
      window_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_push) begin
      window <= item;
      window_lines <= item_lines;
      window_offsets <= item_offsets;
      window_lane_valid <= item_lane_valid;
      window_contiguous <= contiguous;
      window_beat_start <= current_beat_first;
    end
  end

  // line grouping of one window

  logic [LANES-1:0] group_done;
  logic             group_started;
  logic             tail_pending;
  logic [LANES-1:0] tail_lane;
  logic [LANES-1:0] crossing;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] first_lane;
  logic [LANES-1:0] reference_lane;
  logic [LANES-1:0] same_line;
  logic [LANES-1:0] member;
  logic [LANES-1:0] group;
  logic [LANES-1:0] blocked;
  logic [LANES-1:0] below [LANES];
  logic [7:0]       element_ones;
  logic [127:0]     lane_span [LANES];
  logic [63:0]      group_mask;
  logic [63:0]      tail_mask;
  logic [41:0]      group_line;
  logic [41:0]      compare_line;
  logic [41:0]      tail_line;
  logic             group_crossing;
  logic             group_final;
  logic             tail_final;
  logic             request_push;
  logic             request_space;
  request_t         request;

  always_comb begin
    case (window.ew)
      2'd0: element_ones = 8'h01;
      2'd1: element_ones = 8'h03;
      2'd2: element_ones = 8'h0f;
      default: element_ones = 8'hff;
    endcase
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      crossing[l] = 7'(window_offsets[l]) + (7'd1 << window.ew) > 7'd64;
      pending[l] = window_lane_valid[l] && !group_done[l];
      lane_span[l] = {120'd0, element_ones} << window_offsets[l];
    end
  end

  // first pending lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      below[l] = (LANES)'((1 << l) - 1);
      first_lane[l] = pending[l] && !(|(pending & below[l]));
    end
  end

  // only lanes above the first pending lane need its line, so the last lane is never the reference
  // and lane LANES - 2 stands in while no lane below it is pending. At two lanes this compares lane 1
  // with lane 0 alone.
  always_comb begin
    compare_line = '0;
    group_line = '0;
    for (int l = 0; l < LANES; l++) begin
      reference_lane[l] = (pending[l] || l == LANES - 2) && l < LANES - 1 && !(|(pending & below[l]));
      if (reference_lane[l]) begin
        compare_line = compare_line | window_lines[l];
      end
      if (first_lane[l]) begin
        group_line = group_line | window_lines[l];
      end
    end
  end

  // pending lanes in that line, up to the first of them that crosses into the next line
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      same_line[l] = window_lines[l] == compare_line;
      member[l] = first_lane[l] || (ctrl_coalesce_en && pending[l] && same_line[l]);
    end
    for (int l = 0; l < LANES; l++) begin
      blocked[l] = |(member & crossing & below[l]);
    end
    group = member & ~blocked;
  end

  always_comb begin
    group_mask = '0;
    tail_mask = '0;
    tail_line = '0;
    for (int l = 0; l < LANES; l++) begin
      if (group[l]) begin
        group_mask = group_mask | lane_span[l][63:0];
      end
      if (tail_lane[l]) begin
        tail_mask = tail_mask | lane_span[l][127:64];
        tail_line = tail_line | window_lines[l];
      end
    end
  end

  // the first crossing member is always in the group, so the end of the window needs no blocking
  assign group_crossing = |(member & crossing);
  assign group_final = !(|(pending & ~member)) && !group_crossing;
  assign tail_final = !(|pending);
  assign window_finish = window_contiguous || (tail_pending ? tail_final : group_final);

  always_comb begin
    request = window;
    if (!window_contiguous) begin
      request.rotate = 6'd0;
      request.merge = !(window_beat_start && !group_started);
      request.op_first = window.op_first && !group_started;
      request.emit = window.emit && window_finish;
      request.last = window.last && window_finish;
      for (int l = 0; l < LANES; l++) begin
        request.lane_offset[6*l +: 6] = window_offsets[l];
      end
      if (tail_pending) begin
        request.line = tail_line + 42'd1;
        request.mask = tail_mask;
        request.lane_valid = tail_lane;
      end else begin
        request.line = group_line;
        request.mask = group_mask;
        request.lane_valid = group;
      end
    end
  end

  assign request_push = window_valid && request_space;
  assign window_take = request_push && window_finish;

  always_ff @(posedge clk) begin
    if (window_push) begin
      group_done <= '0;
      group_started <= 1'b0;
      tail_pending <= 1'b0;
    end else if (request_push) begin
      group_started <= 1'b1;
      if (tail_pending) begin
        tail_pending <= 1'b0;
      end else begin
        group_done <= group_done | group;
        tail_pending <= group_crossing;
        tail_lane <= group & crossing;
      end
    end
  end

  // request queue

  request_t   request_queue [2];
  logic [1:0] request_valid;
  logic       request_wr;
  logic       request_rd;
  request_t   outgoing;
  logic       outgoing_valid;
  logic       send;

  assign request_space = !request_valid[request_wr];
  assign outgoing = request_queue[request_rd];
  assign outgoing_valid = request_valid[request_rd];

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_queue[request_wr] <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid <= '0;
      request_wr <= 1'b0;
      request_rd <= 1'b0;
    end else begin
      if (request_push) begin
        request_valid[request_wr] <= 1'b1;
        request_wr <= !request_wr;
      end
      if (send) begin
        request_valid[request_rd] <= 1'b0;
        request_rd <= !request_rd;
      end
    end
  end

  // forward slots

  logic [3:0] slot_busy;
  logic [3:0] slot_written;
  logic [1:0] slot_next;
  logic [1:0] outgoing_slot;
  logic       outgoing_forwarded;
  logic       forward_ok;

  assign fwd_valid = core_rst_n && outgoing_valid && outgoing.fwd && !outgoing_forwarded && !slot_busy[slot_next];
  assign fwd_entry = outgoing.fwd_entry;
  assign fwd_line = outgoing.line;
  assign fwd_slot = slot_next;
  assign forward_ok = !outgoing.fwd || (outgoing_forwarded && slot_written[outgoing_slot]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_busy <= '0;
      slot_written <= '0;
      slot_next <= 2'd0;
      outgoing_forwarded <= 1'b0;
      outgoing_slot <= 2'd0;
    end else begin
      if (fwd_free_valid) begin
        slot_busy[fwd_free_slot] <= 1'b0;
      end
      if (fwd_wr_valid) begin
        slot_written[fwd_wr_slot] <= 1'b1;
      end
      if (fwd_valid && fwd_ready) begin
        slot_busy[slot_next] <= 1'b1;
        slot_written[slot_next] <= 1'b0;
        slot_next <= slot_next + 2'd1;
        outgoing_forwarded <= 1'b1;
        outgoing_slot <= slot_next;
      end
      if (send) begin
        outgoing_forwarded <= 1'b0;
      end
    end
  end

  // registers of segment loads not yet read out of the transposer. A cache that bunches responses can
  // hold a segment beat in the transposer past a younger load's beat to the same register, so the first
  // request of a load to one of these registers waits until they are all read.
  logic [31:0] seg_regs;
  logic [5:0]  seg_count;
  logic        seg_start_sent;
  logic [31:0] seg_fields_mask;
  logic        seg_reg_wait;

  assign seg_start_sent = send && outgoing.op_first && outgoing.kind == KIND_SEGMENT;
  assign seg_reg_wait = outgoing.kind != KIND_SEGMENT && seg_regs[outgoing.vd];

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      seg_fields_mask[r] = 6'(r) >= {1'b0, outgoing.vd} && 6'(r) <= {1'b0, outgoing.vd} + {3'd0, outgoing.nf};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seg_count <= 6'd0;
      seg_regs <= 32'd0;
    end else begin
      if (seg_start_sent && !xp_load_done) begin
        seg_count <= seg_count + 6'd1;
      end else if (!seg_start_sent && xp_load_done) begin
        seg_count <= seg_count - 6'd1;
      end
      if (seg_start_sent) begin
        seg_regs <= seg_regs | seg_fields_mask;
      end else if (xp_load_done && seg_count == 6'd1) begin
        seg_regs <= 32'd0;
      end
    end
  end

  // spacing from the segment load two before, whose transposer half the next one takes. the load path
  // holds a first line while both halves are taken, and sees a half free t + 5 edges after the old
  // load's last line at the latest, so that a fixed cache latency never meets the hold.
  logic [1:0][4:0] half_timer;
  logic            half_select;
  logic            half_spacing_wait;

  assign half_spacing_wait = outgoing.op_first && outgoing.kind == KIND_SEGMENT && half_timer[half_select] != 5'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      half_timer[0] <= 5'd0;
      half_timer[1] <= 5'd0;
      half_select <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (send && outgoing.last && outgoing.kind == KIND_SEGMENT && half_select == 1'(h)) begin
          half_timer[h] <= 5'(outgoing.read_tail) + 5'd4;
        end else if (half_timer[h] != 5'd0) begin
          half_timer[h] <= half_timer[h] - 5'd1;
        end
      end
      if (send && outgoing.last && outgoing.kind == KIND_SEGMENT) begin
        half_select <= !half_select;
      end
    end
  end

  // spacing at the write port

  logic [3:0] gap_timer;
  logic       spacing_ok;

  assign spacing_ok = !outgoing.op_first || (gap_timer <= outgoing.gap && !seg_reg_wait && !half_spacing_wait);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      gap_timer <= 4'd0;
    end else if (send && outgoing.last) begin
      gap_timer <= outgoing.kind == KIND_SEGMENT ? outgoing.read_tail : 4'd1;
    end else if (gap_timer != 4'd0) begin
      gap_timer <= gap_timer - 4'd1;
    end
  end

  // line request and descriptor

  logic [DESC_BITS:0]   desc_count;
  logic [DESC_BITS-1:0] desc_next;

  assign lreq_valid = core_rst_n && outgoing_valid && forward_ok && spacing_ok && desc_count != (DESC_BITS + 1)'(DESC_DEPTH);
  assign send = lreq_valid && lreq_ready;
  assign lreq_addr = outgoing.line;
  assign lreq_mask = outgoing.mask;
  assign lreq_id = 6'(desc_next);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      desc_count <= '0;
      desc_next <= '0;
      ld_done <= 1'b0;
    end else begin
      ld_done <= send && outgoing.last;
      if (send) begin
        desc_next <= desc_next + 1'b1;
      end
      if (send && !desc_free) begin
        desc_count <= desc_count + 1'b1;
      end else if (!send && desc_free) begin
        desc_count <= desc_count - 1'b1;
      end
    end
  end

  assign desc_valid = send;
  assign desc_id = lreq_id;
  assign desc_kind = outgoing.kind;
  assign desc_ew = outgoing.ew;
  assign desc_nf = outgoing.nf;
  assign desc_vl = outgoing.vl;
  assign desc_vd = outgoing.vd;
  assign desc_rotate = outgoing.rotate;
  assign desc_beat = outgoing.beat;
  assign desc_emit = outgoing.emit;
  assign desc_merge = outgoing.merge;
  assign desc_first = outgoing.first;
  assign desc_last = outgoing.last;
  assign desc_fwd = outgoing.fwd;
  assign desc_fwd_slot = outgoing_slot;
  assign desc_lane_valid = outgoing.lane_valid;
  assign desc_lane_offset = outgoing.lane_offset;
  assign desc_position = outgoing.position;

endmodule
