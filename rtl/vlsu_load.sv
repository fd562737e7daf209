module vlsu_load
  import vlsu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic                 dc_rsp_valid,
  output logic                 dc_rsp_credit,
  input  logic [5:0]           dc_rsp_id,
  input  logic [511:0]         dc_rsp_data,
  input  logic [63:0]          dc_rsp_mask,

  input  logic                 desc_valid,
  input  logic [5:0]           desc_id,
  input  logic [1:0]           desc_kind,
  input  logic [1:0]           desc_ew,
  input  logic [2:0]           desc_nf,
  input  logic [8:0]           desc_vl,
  input  logic [4:0]           desc_vd,
  input  logic [5:0]           desc_rotate,
  input  logic [1:0]           desc_beat,
  input  logic                 desc_emit,
  input  logic                 desc_merge,
  input  logic                 desc_first,
  input  logic                 desc_last,
  input  logic                 desc_fwd,
  input  logic [1:0]           desc_fwd_slot,
  input  logic [LANES-1:0]     desc_lane_valid,
  input  logic [6*LANES-1:0]   desc_lane_offset,
  input  logic [5:0]           desc_position,
  output logic                 desc_free,

  input  logic                 fwd_wr_valid,
  input  logic [1:0]           fwd_wr_slot,
  input  logic [511:0]         fwd_wr_data,
  input  logic [63:0]          fwd_wr_mask,
  output logic                 fwd_free_valid,
  output logic [1:0]           fwd_free_slot,

  output logic                 lw_valid,
  output logic [4:0]           lw_reg,
  output logic [1:0]           lw_beat,
  output logic [511:0]         lw_data,
  output logic [63:0]          lw_be,

  output logic                 seg_valid,
  output logic [511:0]         seg_data,
  output logic                 seg_first,
  output logic                 seg_last,
  output logic [6:0]           seg_bytes,
  output logic [2:0]           seg_nf,
  output logic [1:0]           seg_ew,
  output logic [4:0]           seg_vd,
  output logic [8:0]           seg_vl,
  input  logic                 xw_valid,
  input  logic                 xw_valid_next,
  input  logic                 xp_load_done,

  output logic                 issue_wake_valid,
  output logic [4:0]           issue_wake_vd
);

  localparam int DESC_DEPTH = 32;
  localparam int DESC_BITS = $clog2(DESC_DEPTH);

  localparam int SHAPE_BITS = 7 * LANES + 6;

  // the line shape of a unit-stride or segment request and the lanes of a strided or indexed
  // request share one field of the table, which saves 19 bits an entry
  typedef struct packed {
    logic [1:0]            kind;
    logic [1:0]            ew;
    logic [4:0]            vd;
    logic [1:0]            beat;
    logic                  emit;
    logic                  merge;
    logic                  last;
    logic                  fwd;
    logic [1:0]            fwd_slot;
    logic [SHAPE_BITS-1:0] shape;
  } descriptor_t;

  typedef struct packed {
    logic [1:0]         kind;
    logic [1:0]         ew;
    logic [4:0]         vd;
    logic [5:0]         rotate;
    logic [1:0]         beat;
    logic               emit;
    logic               merge;
    logic [LANES-1:0]   lane_valid;
    logic [6*LANES-1:0] lane_slot;
  } aligned_t;

  typedef struct packed {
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
    logic [LANES-1:0]   lane_valid;
    logic [5:0]         position;
    logic [6*LANES-1:0] lane_offset;
  } coarse_t;

  // descriptor table, one entry per request id

  descriptor_t          desc_table [DESC_DEPTH];
  descriptor_t          desc_in;
  logic [DESC_BITS-1:0] read_slot;
  logic                 unused_id;

  always_comb begin
    desc_in.kind = desc_kind;
    desc_in.ew = desc_ew;
    desc_in.vd = desc_vd;
    desc_in.beat = desc_beat;
    desc_in.emit = desc_emit;
    desc_in.merge = desc_merge;
    desc_in.last = desc_last;
    desc_in.fwd = desc_fwd;
    desc_in.fwd_slot = desc_fwd_slot;
    if (desc_kind == KIND_UNIT || desc_kind == KIND_SEGMENT) begin
      desc_in.shape = SHAPE_BITS'({desc_first, desc_vl, desc_nf, desc_rotate});
    end else begin
      desc_in.shape = {desc_position, desc_lane_valid, desc_lane_offset};
    end
  end

  // ids run over the table, so the top id bit stays clear
  assign unused_id = desc_id[5];

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_desc
    logic        entry_clk;
    descriptor_t entry;

    vlsu_clock_gate u_gate (
      .clk     (clk),
      .enable  ((desc_valid && desc_id[DESC_BITS-1:0] == DESC_BITS'(i)) || !core_rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= desc_in;
    end

    assign desc_table[i] = entry;
  end

  // forward buffer

  logic [511:0] forward_data [4];
  logic [63:0]  forward_mask [4];

  for (genvar i = 0; i < 4; i++) begin : g_forward
    logic         slot_clk;
    logic [511:0] slot_data;
    logic [63:0]  slot_mask;

    vlsu_clock_gate u_gate (
      .clk     (clk),
      .enable  ((fwd_wr_valid && fwd_wr_slot == 2'(i)) || !core_rst_n),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= fwd_wr_data;
      slot_mask <= fwd_wr_mask;
    end

    assign forward_data[i] = slot_data;
    assign forward_mask[i] = slot_mask;
  end

  // response buffer

  // A line waits here only while its load beat would take a write slot that a segment load needs to
  // keep its wake count, or while it starts a segment load and both transposer halves are taken.
  // Otherwise it passes to the response register in the cycle in which it arrives.
  localparam int BUFFER_DEPTH = RSP_CREDITS;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);

  logic [511:0] buffer_data [BUFFER_DEPTH];
  logic [63:0]  buffer_mask [BUFFER_DEPTH];
  logic [5:0]   buffer_id [BUFFER_DEPTH];
  logic [POINTER_BITS-1:0] buffer_head;
  logic [POINTER_BITS:0]   buffer_count;
  logic [POINTER_BITS-1:0] buffer_tail;
  logic         buffer_empty;
  logic         line_offered;
  logic         admit;
  logic         push;
  logic         pop;
  descriptor_t  head_desc;
  logic         head_takes_slot;
  logic         slot_blocked;
  logic         half_wait;

  assign head_desc = desc_table[read_slot];
  assign head_takes_slot = head_desc.kind != KIND_SEGMENT && head_desc.emit;
  assign buffer_empty = buffer_count == '0;
  assign buffer_tail = buffer_head + buffer_count[POINTER_BITS-1:0];
  assign line_offered = !buffer_empty || dc_rsp_valid;
  assign admit = line_offered && !(head_takes_slot && slot_blocked) && !half_wait;
  assign pop = !buffer_empty && admit;
  assign push = dc_rsp_valid && !(buffer_empty && admit);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      buffer_head <= '0;
      buffer_count <= '0;
    end else begin
      if (pop) begin
        buffer_head <= buffer_head + 1'b1;
      end
      buffer_count <= buffer_count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    logic         entry_clk;
    logic [511:0] entry_data;
    logic [63:0]  entry_mask;
    logic [5:0]   entry_id;

    // The free entry at the tail takes the port at every edge, and push only
    // counts it. A gate enable from dc_rsp_valid missed setup by 82 ps,
    // because the gate is clocked well ahead of the registers.
    vlsu_clock_gate u_gate (
      .clk     (clk),
      .enable  ((buffer_tail == POINTER_BITS'(i) && !buffer_count[POINTER_BITS]) || !core_rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= dc_rsp_data;
      entry_mask <= dc_rsp_mask;
      entry_id <= dc_rsp_id;
    end

    assign buffer_data[i] = entry_data;
    assign buffer_mask[i] = entry_mask;
    assign buffer_id[i] = entry_id;
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(push && buffer_count == (POINTER_BITS + 1)'(BUFFER_DEPTH)));
    end
  end

  // transposer halves

  // a misaligned segment load starts with a line that emits no stream beat. xp_load_done comes late in the
  // cycle from the transposer's read logic, so it is registered before it meets the count.
  logic [1:0] halves_taken;
  logic       half_freed;
  logic       head_starts_segment;

  assign head_starts_segment = head_desc.kind == KIND_SEGMENT
                            && (!head_desc.emit || (head_desc.shape[18] && !head_desc.merge));
  assign half_wait = line_offered && head_starts_segment && halves_taken == 2'd2;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      halves_taken <= 2'd0;
      half_freed <= 1'b0;
    end else begin
      half_freed <= xp_load_done;
      halves_taken <= halves_taken + 2'(admit && head_starts_segment) - 2'(half_freed);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(half_freed && halves_taken == 2'd0));
    end
  end

  // edge 0: response register

  logic                 response_valid;
  logic [511:0]         response_data;
  logic [63:0]          response_mask;
  descriptor_t          response_desc;
  logic                 credit;
  logic [5:0]           offered_id;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      response_valid <= 1'b0;
      credit <= 1'b0;
      read_slot <= '0;
    end else begin
      response_valid <= admit;
      credit <= admit;
      if (admit) begin
        read_slot <= read_slot + 1'b1;
      end
    end
  end

  // the head descriptor is read ahead, so an unbuffered line goes straight to its register
  always_ff @(posedge clk) begin
    response_data <= buffer_empty ? dc_rsp_data : buffer_data[buffer_head];
    response_mask <= buffer_empty ? dc_rsp_mask : buffer_mask[buffer_head];
    response_desc <= head_desc;
  end

  assign offered_id = buffer_empty ? dc_rsp_id : buffer_id[buffer_head];

  always_ff @(posedge clk) begin
    if (core_rst_n && admit) begin
      assert (offered_id == 6'(read_slot));
    end
  end

  assign dc_rsp_credit = credit && core_rst_n;
  assign desc_free = response_valid;

  // edge 1: forward merge, rotation by 32, 16 and 8 bytes

  logic         response_contiguous;
  logic [5:0]   response_rotate;
  logic [63:0]  merge_select;
  logic [511:0] merged;
  logic [511:0] rotate_32;
  logic [511:0] rotate_16;
  logic [511:0] rotate_8;
  logic [63:0]  mask_32;
  logic [63:0]  mask_16;
  logic [63:0]  mask_8;

  assign response_contiguous = response_desc.kind == KIND_UNIT || response_desc.kind == KIND_SEGMENT;
  assign response_rotate = response_contiguous ? response_desc.shape[5:0] : 6'd0;

  assign merge_select = response_desc.fwd ? forward_mask[response_desc.fwd_slot] : 64'd0;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      merged[8*b +: 8] = merge_select[b] ? forward_data[response_desc.fwd_slot][8*b +: 8] : response_data[8*b +: 8];
    end
  end

  assign rotate_32 = response_rotate[5] ? {merged[255:0], merged[511:256]} : merged;
  assign rotate_16 = response_rotate[4] ? {rotate_32[127:0], rotate_32[511:128]} : rotate_32;
  assign rotate_8 = response_rotate[3] ? {rotate_16[63:0], rotate_16[511:64]} : rotate_16;
  assign mask_32 = response_rotate[5] ? {response_mask[31:0], response_mask[63:32]} : response_mask;
  assign mask_16 = response_rotate[4] ? {mask_32[15:0], mask_32[63:16]} : mask_32;
  assign mask_8 = response_rotate[3] ? {mask_16[7:0], mask_16[63:8]} : mask_16;

  logic         coarse_valid;
  logic [511:0] coarse_data;
  logic [63:0]  coarse_mask;
  coarse_t       coarse_desc;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      coarse_valid <= 1'b0;
      fwd_free_valid <= 1'b0;
    end else begin
      coarse_valid <= response_valid;
      fwd_free_valid <= response_valid && response_desc.fwd;
    end
  end

  always_ff @(posedge clk) begin
    coarse_data <= rotate_8;
    coarse_mask <= mask_8;
    coarse_desc.kind <= response_desc.kind;
    coarse_desc.ew <= response_desc.ew;
    coarse_desc.nf <= response_desc.shape[8:6];
    coarse_desc.vl <= response_desc.shape[17:9];
    coarse_desc.vd <= response_desc.vd;
    coarse_desc.rotate <= response_rotate;
    coarse_desc.beat <= response_desc.beat;
    coarse_desc.emit <= response_desc.emit;
    coarse_desc.merge <= response_desc.merge;
    coarse_desc.first <= response_desc.shape[18];
    coarse_desc.last <= response_desc.last;
    coarse_desc.lane_valid <= response_desc.shape[6*LANES +: LANES];
    coarse_desc.position <= response_desc.shape[7*LANES +: 6];
    coarse_desc.lane_offset <= response_desc.shape[6*LANES-1:0];
    fwd_free_slot <= response_desc.fwd_slot;
  end

  // edge 2: rotation by 4, 2 and 1 bytes, or extraction lanes

  logic         coarse_contiguous;
  logic [511:0] rotate_4;
  logic [511:0] rotate_2;
  logic [511:0] rotate_1;
  logic [63:0]  mask_4;
  logic [63:0]  mask_2;
  logic [63:0]  mask_1;
  logic [511:0] lane_data;
  logic [63:0]  lane_mask;
  logic [5:0]   lane_offset [LANES];
  logic [127:0] word_pair [LANES];
  logic [15:0]  mask_pair [LANES];
  logic [63:0]  element [LANES];
  logic [7:0]   element_mask [LANES];
  logic [2:0]   repeat_byte;
  logic [6*LANES-1:0] lane_slots;

  assign coarse_contiguous = coarse_desc.kind == KIND_UNIT || coarse_desc.kind == KIND_SEGMENT;
  assign rotate_4 = coarse_desc.rotate[2] ? {coarse_data[31:0], coarse_data[511:32]} : coarse_data;
  assign rotate_2 = coarse_desc.rotate[1] ? {rotate_4[15:0], rotate_4[511:16]} : rotate_4;
  assign rotate_1 = coarse_desc.rotate[0] ? {rotate_2[7:0], rotate_2[511:8]} : rotate_2;
  assign mask_4 = coarse_desc.rotate[2] ? {coarse_mask[3:0], coarse_mask[63:4]} : coarse_mask;
  assign mask_2 = coarse_desc.rotate[1] ? {mask_4[1:0], mask_4[63:2]} : mask_4;
  assign mask_1 = coarse_desc.rotate[0] ? {mask_2[0], mask_2[63:1]} : mask_2;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_slots[6*l +: 6] = (coarse_desc.position >> coarse_desc.ew) + 6'(l);
    end
  end

  // each lane takes the two words that hold its element and shifts them by bytes, then repeats the
  // element over its 8 bytes so that placement needs no byte select. an element that crosses a line
  // wraps within its lane, and the next line's request fills the rest.
  always_comb begin
    lane_data = '0;
    lane_mask = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_offset[l] = coarse_desc.lane_offset[6*l +: 6];
      word_pair[l] = {coarse_data[64*(3'(lane_offset[l][5:3] + 3'd1)) +: 64], coarse_data[64*lane_offset[l][5:3] +: 64]};
      mask_pair[l] = {coarse_mask[8*(3'(lane_offset[l][5:3] + 3'd1)) +: 8], coarse_mask[8*lane_offset[l][5:3] +: 8]};
      element[l] = 64'(word_pair[l] >> (8 * lane_offset[l][2:0]));
      element_mask[l] = 8'(mask_pair[l] >> lane_offset[l][2:0]);
      for (int j = 0; j < 8; j++) begin
        case (coarse_desc.ew)
          2'd0: repeat_byte = 3'd0;
          2'd1: repeat_byte = 3'(j) & 3'd1;
          2'd2: repeat_byte = 3'(j) & 3'd3;
          default: repeat_byte = 3'(j);
        endcase
        lane_data[64*l + 8*j +: 8] = element[l][8*repeat_byte +: 8];
        lane_mask[8*l + j] = element_mask[l][repeat_byte];
      end
    end
  end

  logic         aligned_valid;
  logic [511:0] aligned_data;
  logic [63:0]  aligned_mask;
  aligned_t     aligned_desc;
  logic         aligned_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= coarse_valid;
    end
  end

  // the segment merge below reads the previous line here, so the register holds through gaps
  vlsu_clock_gate u_aligned_gate (
    .clk     (clk),
    .enable  (coarse_valid || !core_rst_n),
    .test_en (scan_en),
    .gclk    (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_data <= coarse_contiguous ? rotate_1 : lane_data;
    aligned_mask <= coarse_contiguous ? mask_1 : lane_mask;
    aligned_desc.kind <= coarse_desc.kind;
    aligned_desc.ew <= coarse_desc.ew;
    aligned_desc.vd <= coarse_desc.vd;
    aligned_desc.rotate <= coarse_desc.rotate;
    aligned_desc.beat <= coarse_desc.beat;
    aligned_desc.emit <= coarse_desc.emit;
    aligned_desc.merge <= coarse_desc.merge;
    aligned_desc.lane_valid <= coarse_desc.lane_valid;
    aligned_desc.lane_slot <= lane_slots;
  end

  // edge 2: stream beat of a segment load

  logic         coarse_segment;
  logic         coarse_line;
  logic [511:0] stream_data;
  logic         stream_valid;
  logic         part_pending;
  logic         part_late;

  assign coarse_segment = coarse_desc.kind == KIND_SEGMENT;
  assign coarse_line = coarse_valid && coarse_segment;

  // a misaligned line also starts the next stream beat. That part goes to the transposer on its own in
  // the next cycle, so that register beats which end in it do not wait for the following line, and the
  // following line replaces it when the two meet. The first of the two requests for a last line does not ask
  // for the part's bytes, which its mask shows at byte 0 after the rotation.
  assign part_late = part_pending && !coarse_line;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      part_pending <= 1'b0;
    end else begin
      part_pending <= coarse_line && coarse_desc.emit && !coarse_desc.last && coarse_desc.rotate != 6'd0 && mask_1[0];
    end
  end

  // a misaligned line closes the stream beat of the line before it with its bytes that wrapped to the top
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      if (!part_late && (!coarse_desc.merge || 7'(p) >= 7'd64 - 7'(coarse_desc.rotate))) begin
        stream_data[8*p +: 8] = rotate_1[8*p +: 8];
      end else begin
        stream_data[8*p +: 8] = aligned_data[8*p +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= coarse_line || part_late;
    end
  end

  logic stream_clk;

  vlsu_clock_gate u_stream_gate (
    .clk     (clk),
    .enable  (coarse_line || part_late || !core_rst_n),
    .test_en (scan_en),
    .gclk    (stream_clk)
  );

  // the first line of a misaligned load emits no beat and goes out as the part of beat 0
  always_ff @(posedge stream_clk) begin
    seg_data <= stream_data;
    if (part_late) begin
      seg_first <= 1'b0;
      seg_last <= 1'b0;
      seg_bytes <= 7'd64 - 7'(aligned_desc.rotate);
    end else begin
      seg_first <= coarse_desc.first || !coarse_desc.emit;
      seg_last <= coarse_desc.last;
      seg_bytes <= coarse_desc.emit ? 7'd64 : 7'd64 - 7'(coarse_desc.rotate);
    end
    seg_nf <= coarse_desc.nf;
    seg_ew <= coarse_desc.ew;
    seg_vd <= coarse_desc.vd;
    seg_vl <= coarse_desc.vl;
  end

  assign seg_valid = stream_valid;

  // edge 3: beat assembly, or element placement

  logic         aligned_contiguous;
  logic [511:0] placed_data;
  logic [63:0]  placed_mask;
  logic [5:0]   lane_slot [LANES];
  logic [511:0] current_data;
  logic [63:0]  current_mask;
  logic [63:0]  take_current;
  logic [511:0] beat_data;
  logic [63:0]  beat_mask;
  logic [511:0] held_data;
  logic [63:0]  held_mask;

  assign aligned_contiguous = aligned_desc.kind == KIND_UNIT || aligned_desc.kind == KIND_SEGMENT;

  always_comb begin
    placed_data = '0;
    placed_mask = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_slot[l] = aligned_desc.lane_slot[6*l +: 6];
    end
    for (int p = 0; p < 64; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if (aligned_desc.lane_valid[l] && lane_slot[l] == (6'(p) >> aligned_desc.ew)) begin
          placed_data[8*p +: 8] = placed_data[8*p +: 8] | aligned_data[64*l + 8*(p % 8) +: 8];
          placed_mask[p] = placed_mask[p] | aligned_mask[8*l + (p % 8)];
        end
      end
    end
  end

  assign current_data = aligned_contiguous ? aligned_data : placed_data;
  assign current_mask = aligned_contiguous ? aligned_mask : placed_mask;

  // a misaligned line closes the held beat with its bytes that wrapped to the top
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      if (!aligned_desc.merge) begin
        take_current[p] = 1'b1;
      end else if (aligned_contiguous) begin
        take_current[p] = 7'(p) >= 7'd64 - 7'(aligned_desc.rotate);
      end else begin
        take_current[p] = current_mask[p];
      end
      beat_data[8*p +: 8] = take_current[p] ? current_data[8*p +: 8] : held_data[8*p +: 8];
      beat_mask[p] = take_current[p] ? current_mask[p] : held_mask[p];
    end
  end

  logic held_clk;

  vlsu_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (aligned_valid || !core_rst_n),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= aligned_contiguous ? current_data : beat_data;
    held_mask <= aligned_contiguous ? current_mask : beat_mask;
  end

  logic out_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= aligned_valid && aligned_desc.emit && aligned_desc.kind != KIND_SEGMENT;
    end
  end

  always_ff @(posedge clk) begin
    lw_data <= beat_data;
    lw_be <= beat_mask;
    lw_reg <= aligned_desc.vd;
    lw_beat <= aligned_desc.beat;
  end

  assign lw_valid = out_valid;

  // write-port schedule of segment loads

  // Each segment load whose last line has been registered keeps an entry until the transposer has read
  // all its beats. Its slack counts the write slots up to the edge that its wake promises, 2F + 4 edges
  // after the wake cycle, less the load beats already in the pipeline and the beats still to be read for
  // it and for older segment loads. Reads and load beats leave the slack unchanged, while an idle slot or
  // a load line admitted into the window takes one. The wake waits for enough slack, and a load line that
  // would take the last spare slot waits in the response buffer. The transposer's reads arrive one cycle
  // late on xw_valid, so slot c + 1 is already settled in cycle c.

  localparam int ENTRIES = 2;

  logic        lw_sent;
  logic [2:0]  committed_late;
  logic [2:0]  committed_all;
  logic        slot_idle;
  logic        start_admitted;
  logic        load_close;
  logic [3:0]  head_fields;
  logic [5:0]  head_beats;
  logic [3:0]  response_fields;
  logic [6:0]  unread;
  logic [6:0]  close_reads;
  logic [6:0]  head_reads;
  logic signed [7:0] head_margin;
  logic signed [7:0] close_margin;
  logic signed [7:0] close_slack;
  logic        lw_admitted;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lw_sent <= 1'b0;
    end else begin
      lw_sent <= out_valid;
    end
  end

  // load beats that reach the write port at edges c + 3 to c + 5, or c + 2 to c + 5 with out_valid
  assign committed_late = 3'(aligned_valid && aligned_desc.emit && aligned_desc.kind != KIND_SEGMENT)
                        + 3'(coarse_valid && coarse_desc.emit && coarse_desc.kind != KIND_SEGMENT)
                        + 3'(response_valid && response_desc.emit && response_desc.kind != KIND_SEGMENT);
  assign committed_all = committed_late + 3'(out_valid);
  assign slot_idle = !xw_valid && !lw_sent;
  assign lw_admitted = admit && head_takes_slot;
  assign start_admitted = admit && head_starts_segment;

  // unread beats are counted from the edge at which the first line of each load enters
  assign head_fields = {1'b0, head_desc.shape[8:6]} + 4'd1;
  assign head_beats = 6'(head_fields) * (6'(((11'(head_desc.shape[17:9]) << head_desc.ew) - 11'd1) >> 6) + 6'd1);
  assign close_reads = unread - 7'(xw_valid);
  assign head_reads = close_reads + (head_starts_segment ? 7'(head_beats) : 7'd0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      unread <= 7'd0;
    end else begin
      unread <= start_admitted ? head_reads : close_reads;
    end
  end

  // The slack of a close is counted while its line is at the head and registered with the line, and only
  // the transposer read of the close cycle is added to it then.
  assign head_margin = 8'sd3 + 8'(2 * head_fields) - 8'(head_reads) - 8'(committed_late);

  always_ff @(posedge clk) begin
    close_margin <= head_margin;
  end

  assign load_close = response_valid && response_desc.kind == KIND_SEGMENT && response_desc.last;
  assign response_fields = {1'b0, response_desc.shape[8:6]} + 4'd1;
  assign close_slack = close_margin + 8'(xw_valid);

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_woken;
  logic [4:0]         entry_vd [ENTRIES];
  logic [3:0]         entry_fields [ENTRIES];
  logic [6:0]         entry_reads [ENTRIES];
  logic signed [7:0]  entry_slack [ENTRIES];
  logic signed [5:0]  entry_window [ENTRIES];
  logic [1:0]         entry_age [ENTRIES];

  // counts without slot c + 1
  logic [6:0]         reads_now [ENTRIES];
  logic signed [7:0]  slack_now [ENTRIES];
  logic               idle_ahead [ENTRIES];

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      reads_now[j] = entry_reads[j] - 7'(xw_valid && entry_reads[j] != 7'd0);
      slack_now[j] = entry_slack[j] - 8'(slot_idle && entry_reads[j] != 7'd0);
      // slot e + 3 can still be idle in cycle e + 1
      idle_ahead[j] = entry_age[j] == 2'd0;
    end
  end

  // the oldest entry without a wake, and the slack that a wake raised now, which leaves in the next cycle,
  // would leave it
  logic              deferred;
  logic              deferred_index;
  logic signed [7:0] deferred_slack;
  logic              deferred_fire;
  logic              close_wake;
  logic              natural_wake;
  logic              window_full;
  logic              delayed_wake;

  always_comb begin
    deferred = 1'b0;
    deferred_index = 1'b0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      if (entry_valid[j] && !entry_woken[j]) begin
        deferred = 1'b1;
        deferred_index = 1'(j);
      end
    end
  end

  assign deferred_slack = 8'sd4 + 8'(2 * entry_fields[deferred_index]) - 8'(reads_now[deferred_index]) - 8'(committed_all);
  assign close_wake = load_close && natural_wake;
  assign deferred_fire = deferred && !natural_wake && deferred_slack >= $signed({7'd0, idle_ahead[deferred_index]});

  always_comb begin
    window_full = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (entry_valid[j] && entry_woken[j] && entry_window[j] >= 6'sd0
          && slack_now[j] < 8'sd1 + $signed({7'd0, idle_ahead[j]})) begin
        window_full = 1'b1;
      end
    end
  end

  // a load line admitted now writes at edge c + 6, inside the window of a segment load that closes now
  assign slot_blocked = deferred || window_full || (load_close && (!close_wake || close_slack < 8'sd3));

  logic [ENTRIES-1:0] keep;
  logic [ENTRIES-1:0] next_valid;
  logic [ENTRIES-1:0] next_woken;
  logic [4:0]         next_vd [ENTRIES];
  logic [3:0]         next_fields [ENTRIES];
  logic [6:0]         next_reads [ENTRIES];
  logic signed [7:0]  next_slack [ENTRIES];
  logic signed [5:0]  next_window [ENTRIES];
  logic [1:0]         next_age [ENTRIES];
  logic signed [7:0]  slack_left [ENTRIES];
  logic signed [5:0]  window_left [ENTRIES];
  logic               woken_left [ENTRIES];
  int                 fill;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      slack_left[j] = slack_now[j] - 8'(lw_admitted && entry_window[j] >= 6'sd0);
      window_left[j] = (entry_window[j] >= 6'sd0) ? entry_window[j] - 6'sd1 : entry_window[j];
      woken_left[j] = entry_woken[j];
      if (deferred_fire && deferred_index == 1'(j)) begin
        woken_left[j] = 1'b1;
        slack_left[j] = deferred_slack;
        window_left[j] = 6'(2 * entry_fields[j]) - 6'sd2;
      end
      keep[j] = entry_valid[j] && !(woken_left[j] && reads_now[j] == 7'd0);
    end

    next_valid = '0;
    next_woken = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      next_vd[j] = entry_vd[j];
      next_fields[j] = entry_fields[j];
      next_reads[j] = entry_reads[j];
      next_slack[j] = entry_slack[j];
      next_window[j] = entry_window[j];
      next_age[j] = entry_age[j];
    end

    fill = 0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (keep[j] && fill < ENTRIES) begin
        next_valid[fill] = 1'b1;
        next_woken[fill] = woken_left[j];
        next_vd[fill] = entry_vd[j];
        next_fields[fill] = entry_fields[j];
        next_reads[fill] = reads_now[j];
        next_slack[fill] = slack_left[j];
        next_window[fill] = window_left[j];
        next_age[fill] = (entry_age[j] != 2'd3) ? entry_age[j] + 2'd1 : 2'd3;
        fill = fill + 1;
      end
    end

    if (load_close && fill < ENTRIES) begin
      next_valid[fill] = 1'b1;
      next_woken[fill] = close_wake;
      next_vd[fill] = response_desc.vd;
      next_fields[fill] = response_fields;
      next_reads[fill] = close_reads;
      next_slack[fill] = close_slack - 8'(lw_admitted);
      next_window[fill] = 6'(2 * response_fields) - 6'sd3;
      next_age[fill] = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
      entry_woken <= '0;
    end else begin
      entry_valid <= next_valid;
      entry_woken <= next_woken;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      entry_vd[j] <= next_vd[j];
      entry_fields[j] <= next_fields[j];
      entry_reads[j] <= next_reads[j];
      entry_slack[j] <= next_slack[j];
      entry_window[j] <= next_window[j];
      entry_age[j] <= next_age[j];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(load_close && fill == ENTRIES));
      assert (!(xw_valid && unread == 7'd0));
      for (int j = 0; j < ENTRIES; j++) begin
        if (entry_valid[j] && entry_woken[j]) begin
          assert (slack_now[j] >= 8'sd0);
          assert (!(entry_age[j] >= 2'd2 && entry_reads[j] != 7'd0 && slot_idle));
        end
      end
    end
  end

  // wake

  // The wake leaves from one register loaded with the last line at edge 0, together with its credit.
  // A close wakes if its slack with the transposer read of the next cycle will be at least 2, so that read
  // is taken from xw_valid_next. It waits while an older entry is still without a wake or a delayed wake
  // goes out in that cycle, which also keeps the wakes in load order.
  logic       deferred_next;
  logic       head_close;
  logic       close_clear;
  logic       natural_next;
  logic       wake;
  logic [4:0] wake_vd;

  assign deferred_next = |(next_valid & ~next_woken);
  assign head_close = head_desc.kind == KIND_SEGMENT && head_desc.last;
  assign close_clear = head_close && !deferred_next && !deferred_fire;
  assign natural_next = admit && head_desc.last
                     && (!head_close || (close_clear && (head_margin >= 8'sd2 || (head_margin == 8'sd1 && xw_valid_next))));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      natural_wake <= 1'b0;
      delayed_wake <= 1'b0;
      wake <= 1'b0;
    end else begin
      natural_wake <= natural_next;
      delayed_wake <= deferred_fire;
      wake <= natural_next || deferred_fire;
    end
  end

  always_ff @(posedge clk) begin
    wake_vd <= deferred_fire ? entry_vd[deferred_index] : head_desc.vd;
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(natural_wake && delayed_wake));
      assert (close_wake == (load_close && !deferred && !delayed_wake && close_slack >= 8'sd2));
    end
  end

  assign issue_wake_valid = wake && core_rst_n;
  assign issue_wake_vd = wake_vd;

endmodule
