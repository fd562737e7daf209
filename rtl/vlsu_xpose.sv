module vlsu_xpose
  import vlsu_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         seg_valid,
  input  logic [511:0] seg_data,
  input  logic         seg_first,
  input  logic         seg_last,
  input  logic [6:0]   seg_bytes,
  input  logic [2:0]   seg_nf,
  input  logic [1:0]   seg_ew,
  input  logic [4:0]   seg_vd,
  input  logic [8:0]   seg_vl,

  output logic         xw_valid,
  output logic         xw_valid_next,
  output logic [4:0]   xw_reg,
  output logic [1:0]   xw_beat,
  output logic [511:0] xw_data,
  output logic [63:0]  xw_be,
  input  logic         xw_hold,

  input  logic         xs_op_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  op_t          xs_op,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         src_valid,
  input  logic [511:0] src_data,
  input  logic [1:0]   src_beat,
  input  logic [2:0]   src_field,
  input  logic         src_to_xpose,

  output logic         xs_row_valid,
  input  logic         xs_row_ready,
  output logic [511:0] xs_row_data,
  output logic         xs_row_last,

  output logic         xp_load_busy,
  output logic         xp_load_done,
  output logic         xp_store_busy,
  output logic         xp_store_full,
  output logic         xp_store_freeing,

  input  logic         scan_en
);

  // bank of a chunk is its slot in the write group rotated by rotation(nf, group mod nf)
  function automatic logic [2:0] rotation(input logic [3:0] nf, input logic [2:0] residue);
    logic [2:0] amount;
    case (nf)
      4'd2, 4'd4, 4'd8: amount = residue;
      4'd6: amount = {2'b00, residue >= 3'd3};
      default: amount = 3'd0;
    endcase
    return amount;
  endfunction

  // remainder by a field count, one constant divisor per count
  function automatic logic [2:0] remainder(input logic [6:0] value, input logic [3:0] nf);
    logic [2:0] result;
    case (nf)
      4'd2: result = 3'(value % 7'd2);
      4'd3: result = 3'(value % 7'd3);
      4'd4: result = 3'(value % 7'd4);
      4'd5: result = 3'(value % 7'd5);
      4'd6: result = 3'(value % 7'd6);
      4'd7: result = 3'(value % 7'd7);
      4'd8: result = 3'(value % 7'd8);
      default: result = 3'd0;
    endcase
    return result;
  endfunction

  function automatic logic [2:0] field_of(input logic [3:0] nf, input logic [2:0] residue, input logic [2:0] slot);
    return remainder({1'b0, residue, slot}, nf);
  endfunction

  function automatic logic [2:0] residue_step(input logic [3:0] nf, input logic [2:0] residue, input logic up);
    logic [2:0] result;
    if (up) begin
      result = (4'(residue) + 4'd1 == nf) ? 3'd0 : residue + 3'd1;
    end else begin
      result = (residue == 3'd0) ? 3'(nf - 4'd1) : residue - 3'd1;
    end
    return result;
  endfunction

  // chunks from the window start to the first block boundary, a block being the nf chunks of 8 / w records
  function automatic logic [2:0] block_shift(input logic [3:0] nf, input logic [2:0] residue);
    return remainder(7'd8 * (7'(nf) + 7'd1 - 7'(residue)), nf);
  endfunction

  // one-hot code of the field count and width, bit (nf - 2) * 4 + ew
  localparam int PAIRS = 28;

  function automatic logic [PAIRS-1:0] pair_code(input logic [3:0] nf, input logic [1:0] ew);
    logic [PAIRS-1:0] code;
    for (int count = 2; count <= 8; count++) begin
      for (int width = 0; width < 4; width++) begin
        code[(count - 2) * 4 + width] = (nf == 4'(count)) && (ew == 2'(width));
      end
    end
    return code;
  endfunction

  // Sources of one output byte over every pair, for the de-interleave from stream order to chunk order
  // or the interleave back, both inside blocks of 8 * nf bytes from byte 0. A pair is left out where no
  // phase uses the byte: a load byte that is absent or lies in a chunk the step does not write, a row
  // byte outside the row. A byte has at most 17 sources.
  localparam int WIRING_INPUTS = 20;

  typedef struct packed {
    logic [WIRING_INPUTS-1:0][7:0]       source;
    logic [WIRING_INPUTS-1:0][PAIRS-1:0] pairs;
  } wiring_t;

  function automatic wiring_t wiring(input int position, input bit interleave);
    wiring_t result;
    int width;
    int block;
    int offset;
    int field;
    int record;
    int source;
    int shift;
    int group;
    int slot;
    bit used;
    bit placed;
    result = '0;
    for (int nf = 2; nf <= 8; nf++) begin
      for (int ew = 0; ew < 4; ew++) begin
        width = 1 << ew;
        block = position / (8 * nf);
        offset = position % (8 * nf);
        if (interleave) begin
          record = offset / (nf * width);
          field = (offset / width) % nf;
          source = 8 * nf * block + 8 * field + record * width + offset % width;
        end else begin
          field = offset / 8;
          record = (offset % 8) / width;
          source = 8 * nf * block + (record * nf + field) * width + offset % width;
        end
        used = 1'b0;
        for (int residue = 0; residue < nf; residue++) begin
          shift = (8 * (nf + 1 - residue)) % nf;
          group = (position / 8 + shift) / 8;
          slot = (position / 8 + shift) % 8;
          field = (8 * (residue - 1 + nf + group) + slot) % nf;
          if (interleave) begin
            used = used || (position >= 64 - 8 * shift && position < 128 - 8 * shift);
          end else if (source < 128 - 8 * shift && group < 3) begin
            used = used || group > 0 || 8 * slot + 7 + (8 - width) * (nf - 1 - field) >= 64;
          end
        end
        placed = !used || source >= 192;
        for (int k = 0; k < WIRING_INPUTS; k++) begin
          if (!placed && (result.pairs[k] == '0 || result.source[k] == 8'(source))) begin
            result.source[k] = 8'(source);
            result.pairs[k][(nf - 2) * 4 + ew] = 1'b1;
            placed = 1'b1;
          end
        end
      end
    end
    return result;
  endfunction

  // which levels of 4, 2 and 1 chunks shift all groups rather than rotate each one
  function automatic logic [2:0] shift_levels(input logic [3:0] nf);
    logic [2:0] levels;
    levels[2] = nf != 4'd2 && nf != 4'd4 && nf != 4'd8;
    levels[1] = levels[2];
    levels[0] = nf[0];
    return levels;
  endfunction

  // forming state of a load step, for groups n-1, n and n+1 around the middle residue n mod nf
  typedef struct packed {
    logic [2:0]      shift;
    logic [7:0]      late;
    logic [2:0][2:0] rot;
  } form_t;

  function automatic form_t form_state(input logic [3:0] nf, input logic [1:0] ew, input logic [2:0] middle);
    form_t result;
    logic [2:0] previous;
    logic [2:0] next;
    logic [3:0] gap;
    logic [2:0] field;
    previous = residue_step(nf, middle, 1'b0);
    next = residue_step(nf, middle, 1'b1);
    gap = 4'd8 - (4'd1 << ew);
    result.shift = block_shift(nf, middle);
    result.rot[0] = rotation(nf, previous);
    result.rot[1] = rotation(nf, middle);
    result.rot[2] = rotation(nf, next);
    for (int slot = 0; slot < 8; slot++) begin
      field = field_of(nf, previous, 3'(slot));
      result.late[slot] = (8 * slot + 7 + int'(gap) * (int'(nf) - 1 - int'(field))) >= 64;
    end
    return result;
  endfunction

  typedef struct packed {
    logic [7:0][4:0] group;
    logic [7:0][2:0] bank;
  } beat_map_t;

  // where the eight chunks of register beat (field, beat) are held
  function automatic beat_map_t beat_map(input logic [3:0] nf, input logic [2:0] field, input logic [1:0] beat);
    beat_map_t result;
    logic [7:0] chunk;
    logic [4:0] group;
    for (int lane = 0; lane < 8; lane++) begin
      chunk = 8'({beat, 3'(lane)}) * 8'(nf) + 8'(field);
      group = chunk[7:3];
      result.group[lane] = group;
      result.bank[lane] = chunk[2:0] + rotation(nf, remainder({2'b00, group}, nf));
    end
    return result;
  endfunction

  function automatic logic [1535:0] chunks_down(input logic [1535:0] data, input logic [2:0] amount);
    logic [1535:0] result;
    result = data;
    if (amount[0]) result = result >> 64;
    if (amount[1]) result = result >> 128;
    if (amount[2]) result = result >> 256;
    return result;
  endfunction

  function automatic logic [1535:0] chunks_up(input logic [1535:0] data, input logic [2:0] amount);
    logic [1535:0] result;
    result = data;
    if (amount[0]) result = result << 64;
    if (amount[1]) result = result << 128;
    if (amount[2]) result = result << 256;
    return result;
  endfunction

  function automatic logic [7:0] rotate_flags(input logic [7:0] flags, input logic [2:0] amount);
    return 8'({flags, flags} << amount >> 8);
  endfunction

  // banks
  logic [7:0]       bank_wen;
  logic [7:0][5:0]  bank_waddr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0]       bank_ren;
  logic [7:0][5:0]  bank_raddr;
  logic [7:0][63:0] bank_rdata;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    vlsu_sram_xp u_sram (
      .clk   (clk),
      .wen   (bank_wen[bank]),
      .waddr (bank_waddr[bank]),
      .wdata (bank_wdata[bank]),
      .ren   (bank_ren[bank]),
      .raddr (bank_raddr[bank]),
      .rdata (bank_rdata[bank])
    );
  end

  // segment load: chunk forming and bank writes

  // seg_first, seg_last and seg_bytes count only with seg_valid
  logic [3:0] seg_fields;
  logic       seg_start;
  logic       seg_part;
  logic       seg_advance;
  assign seg_fields = {1'b0, seg_nf} + 4'd1;
  assign seg_start = seg_valid & seg_first;
  assign seg_part = ~seg_bytes[6];
  assign seg_advance = seg_valid & ~seg_part;

  logic       stream_half;
  logic [4:0] stream_line;
  logic [2:0] stream_nf;
  logic [1:0] stream_ew;
  logic [2:0] stream_residue;
  form_t      stream_form;
  logic [PAIRS-1:0] stream_pairs;

  logic       step_half;
  logic [4:0] step_line;
  logic [2:0] step_residue;
  form_t      first_form;
  form_t      step_form;
  logic [2:0] step_shift;
  logic [7:0] step_late;
  logic [2:0][2:0] step_rot;
  logic [PAIRS-1:0] step_pairs;
  form_t      next_form;
  logic [3:0] step_fields;
  logic [1:0] step_ew;

  assign step_half = seg_start ? ~stream_half : stream_half;
  assign step_line = seg_start ? 5'd0 : stream_line;
  assign step_residue = seg_start ? 3'd0 : stream_residue;
  assign step_fields = seg_start ? seg_fields : {1'b0, stream_nf} + 4'd1;
  assign step_ew = seg_start ? seg_ew : stream_ew;
  assign first_form = form_state(seg_fields, seg_ew, 3'd0);
  assign step_form = seg_start ? first_form : stream_form;
  assign step_shift = step_form.shift;
  assign step_late = step_form.late;
  assign step_rot = step_form.rot;
  assign step_pairs = seg_start ? pair_code(seg_fields, seg_ew) : stream_pairs;
  assign next_form = form_state(step_fields, step_ew, residue_step(step_fields, step_residue, 1'b1));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stream_half <= 1'b1;
      stream_line <= 5'd0;
      stream_residue <= 3'd0;
    end else if (seg_advance) begin
      stream_half <= step_half;
      stream_line <= step_line + 5'd1;
      stream_residue <= residue_step(step_fields, step_residue, 1'b1);
    end
  end

  // registers that load with every whole stream beat
  logic line_clk;

  vlsu_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (seg_advance | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (seg_start) begin
      stream_nf <= seg_nf;
      stream_ew <= seg_ew;
    end
    stream_form <= next_form;
    stream_pairs <= step_pairs;
  end

  logic [511:0]  previous_line;
  logic [1023:0] window;

  always_ff @(posedge line_clk) begin
    previous_line <= seg_data;
  end

  assign window = {seg_data, previous_line};

  // chunk forming: window down to the first block boundary, de-interleave, then chunks up again into
  // groups n-1, n and n+1 and each group rotated into bank order
  logic [1023:0] aligned;
  logic [1535:0] deinterleaved;
  logic [2:0]    place_shift;
  logic [3:0][1535:0] placed;
  logic [2:0][511:0] formed;

  assign aligned = 1024'(chunks_down(1536'(window), step_shift));

  for (genvar position = 0; position < 192; position++) begin : g_deinterleave
    localparam wiring_t WIRING = wiring(position, 1'b0);
    logic [7:0] value;

    always_comb begin
      value = 8'd0;
      for (int k = 0; k < WIRING_INPUTS; k++) begin
        if (WIRING.pairs[k] != '0) begin
          value = value | ({8{|(WIRING.pairs[k] & step_pairs)}} & aligned[8 * WIRING.source[k] +: 8]);
        end
      end
    end

    assign deinterleaved[8 * position +: 8] = value;
  end

  // Levels of 4, 2 and 1 chunks. A level either shifts all 24 chunks up by the block shift or rotates
  // each group by its own bank rotation. Only six fields need both, with an even shift and a rotation
  // of 0 or 1, so the shift levels come first.
  assign place_shift = shift_levels(step_fields);
  assign placed[0] = deinterleaved;

  for (genvar level = 0; level < 3; level++) begin : g_place
    localparam int STEP = 4 >> level;

    for (genvar group = 0; group < 3; group++) begin : g_group
      logic move;
      assign move = place_shift[2 - level] ? step_shift[2 - level] : step_rot[group][2 - level];

      for (genvar chunk = 0; chunk < 8; chunk++) begin : g_chunk
        localparam int HERE = 8 * group + chunk;
        logic [63:0] moved;

        if (chunk >= STEP) begin : g_inside
          assign moved = placed[level][64 * (HERE - STEP) +: 64];
        end else if (group > 0) begin : g_edge
          assign moved = place_shift[2 - level] ? placed[level][64 * (HERE - STEP) +: 64]
                                                : placed[level][64 * (HERE + 8 - STEP) +: 64];
        end else begin : g_first
          // chunks below the shift in group n-1 are never written, so this group always wraps
          assign moved = placed[level][64 * (HERE + 8 - STEP) +: 64];
        end

        assign placed[level + 1][64 * HERE +: 64] = move ? moved : placed[level][64 * HERE +: 64];
      end
    end
  end

  for (genvar group = 0; group < 3; group++) begin : g_formed
    assign formed[group] = placed[3][512 * group +: 512];
  end

  logic [511:0] late_banked;
  logic [511:0] early_banked;
  logic [511:0] tail_banked;
  logic [7:0]   late_flags;

  assign late_banked = formed[0];
  assign early_banked = formed[1];
  assign tail_banked = formed[2];
  assign late_flags = rotate_flags(step_late, step_rot[0]);

  // staged chunks of group n and the tail of group n+1, one tail per half
  logic [511:0] staged;
  logic [1:0][511:0] tail;
  logic [511:0] written;
  logic         staged_valid;
  logic [5:0]   staged_tag;
  logic [1:0]   tail_valid;
  logic [1:0][4:0] tail_tag;
  logic         written_valid;
  logic [5:0]   written_tag;

  logic         flush_pending;
  logic [5:0]   flush_tag;

  logic         load_wen;
  logic [5:0]   load_waddr;
  logic [511:0] load_wdata;
  logic         line_write;

  // a part of a stream beat writes group n-1 and stages group n like a whole beat, and the whole beat
  // that follows repeats the step. Its early chunks of group n-1 are then taken from the written group,
  // because the part has already replaced the staged one.
  logic         after_part;
  logic [511:0] early_group;

  assign line_write = seg_valid & ~seg_first;
  assign load_wen = line_write | flush_pending;
  assign load_waddr = flush_pending ? flush_tag : {step_half, step_line - 5'd1};
  assign early_group = after_part ? written : staged;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!flush_pending && late_flags[bank]) begin
        load_wdata[64 * bank +: 64] = late_banked[64 * bank +: 64];
      end else begin
        load_wdata[64 * bank +: 64] = early_group[64 * bank +: 64];
      end
    end
  end

  // Group n+1 can hold the last active records at line n, so every step keeps it in the tail of its
  // half. The previous load, still read from the other half, keeps its own tail. The staged and
  // written groups need no copy per half, because a load's beats after its flush read them from the banks.
  logic [1:0] tail_clear;
  logic [1:0] tail_update;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      staged_valid <= 1'b0;
      tail_valid <= 2'b00;
      written_valid <= 1'b0;
      flush_pending <= 1'b0;
      after_part <= 1'b0;
    end else begin
      if (seg_valid) begin
        staged_valid <= 1'b1;
        after_part <= seg_part;
      end
      if (load_wen) begin
        written_valid <= 1'b1;
      end
      for (int half = 0; half < 2; half++) begin
        if (tail_update[half]) begin
          tail_valid[half] <= 1'b1;
        end else if (tail_clear[half]) begin
          tail_valid[half] <= 1'b0;
        end
      end
      flush_pending <= seg_valid & seg_last;
    end
  end

  logic stage_clk;

  vlsu_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (seg_valid | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged <= early_banked;
    staged_tag <= {step_half, step_line};
    if (seg_last) begin
      flush_tag <= {step_half, step_line};
    end
  end

  logic written_clk;

  for (genvar half = 0; half < 2; half++) begin : g_tail
    logic         tail_clk;
    logic [511:0] kept;
    logic [4:0]   kept_tag;

    vlsu_clock_gate u_tail_gate (
      .clk     (clk),
      .enable  (tail_update[half] | ~core_rst_n),
      .test_en (scan_en),
      .gclk    (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      kept <= tail_banked;
      kept_tag <= step_line + 5'd1;
    end

    assign tail[half] = kept;
    assign tail_tag[half] = kept_tag;
  end

  vlsu_clock_gate u_written_gate (
    .clk     (clk),
    .enable  (load_wen | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written <= load_wdata;
    written_tag <= load_waddr;
  end

  // segment load: operations per half and beat reads

  logic [1:0]      load_op_valid;
  logic [1:0][2:0] load_op_nf;
  logic [1:0][1:0] load_op_ew;
  logic [1:0][4:0] load_op_vd;
  logic [1:0][8:0] load_op_vl;
  logic [1:0][5:0] load_op_lines;
  logic [1:0]      load_op_part;
  logic [1:0][5:0] load_op_room;
  logic [1:0]      load_op_complete;
  logic [1:0][3:0][10:0] load_op_end;

  logic       read_half;
  logic       head_fresh;
  logic [2:0] head_field;
  logic [1:0] head_beat;
  beat_map_t  head_map;

  logic       read_op_valid;
  logic [2:0] read_nf;
  logic [3:0] read_fields;
  logic [1:0] read_ew;
  logic [4:0] read_vd;
  logic [8:0] read_vl;
  logic [5:0] read_lines;
  logic       read_part;
  logic [5:0] read_room;
  logic       read_complete;
  logic       read_now_arriving;

  assign read_now_arriving = seg_valid & (step_half == read_half);

  always_comb begin
    if (load_op_valid[read_half]) begin
      read_op_valid = 1'b1;
      read_nf = load_op_nf[read_half];
      read_ew = load_op_ew[read_half];
      read_vd = load_op_vd[read_half];
      read_vl = load_op_vl[read_half];
    end else begin
      read_op_valid = seg_start & (step_half == read_half);
      read_nf = seg_nf;
      read_ew = seg_ew;
      read_vd = seg_vd;
      read_vl = seg_vl;
    end
    read_fields = {1'b0, read_nf} + 4'd1;
    if (read_now_arriving) begin
      read_lines = {1'b0, step_line} + {5'd0, ~seg_part};
      read_part = seg_part;
      read_room = seg_bytes[5:0];
      read_complete = seg_last;
    end else begin
      read_lines = load_op_lines[read_half];
      read_part = load_op_part[read_half];
      read_room = load_op_room[read_half];
      read_complete = load_op_complete[read_half];
    end
  end

  // last byte of field 0 in each register beat, so field f ends w * f bytes later
  typedef logic [3:0][10:0] beat_end_t;

  function automatic beat_end_t beat_ends(input logic [3:0] nf, input logic [1:0] ew, input logic [8:0] vl);
    beat_end_t result;
    logic [9:0]  records;
    logic [9:0]  last_record;
    for (int beat = 0; beat < 4; beat++) begin
      records = 10'(beat + 1) << (3'd6 - 3'(ew));
      last_record = ((10'(vl) < records) ? 10'(vl) : records) - 10'd1;
      result[beat] = 11'(((13'(last_record) * 13'(nf) + 13'd1) << ew) - 13'd1);
    end
    return result;
  endfunction

  // the first beat of field 0 lies in line 0 when vl is at most ((64 / w) - 1) / nf + 1
  function automatic logic first_in_line(input logic [3:0] nf, input logic [1:0] ew, input logic [8:0] vl);
    logic [6:0] elements;
    logic [6:0] limit;
    elements = (7'd64 >> ew) - 7'd1;
    case (nf)
      4'd2: limit = elements / 7'd2;
      4'd3: limit = elements / 7'd3;
      4'd4: limit = elements / 7'd4;
      4'd5: limit = elements / 7'd5;
      4'd6: limit = elements / 7'd6;
      4'd7: limit = elements / 7'd7;
      default: limit = elements / 7'd8;
    endcase
    return vl <= 9'(limit) + 9'd1;
  endfunction

  function automatic logic [1:0] last_beat(input logic [1:0] ew, input logic [8:0] vl);
    logic [10:0] bytes;
    bytes = (11'(vl) << ew) - 11'd1;
    return 2'(bytes >> 6);
  endfunction

  function automatic logic [63:0] beat_enable(input logic [1:0] ew, input logic [8:0] vl, input logic [1:0] beat);
    logic [10:0] bytes;
    logic [10:0] start;
    logic [63:0] enable;
    bytes = 11'(vl) << ew;
    start = {3'd0, beat, 6'd0};
    for (int k = 0; k < 64; k++) begin
      enable[k] = (start + 11'(k)) < bytes;
    end
    return enable;
  endfunction

  beat_map_t  read_map;
  logic [4:0] read_need;
  logic       head_ready;
  logic       read_fire;
  logic       head_end;
  logic [2:0] next_field;
  logic [1:0] next_beat;

  assign read_map = head_fresh ? beat_map(read_fields, 3'd0, 2'd0) : head_map;
  logic [4:0]  fresh_need;
  logic [10:0] head_last_byte;

  // the record is written with the first beat, and until then only the line-0 test is needed
  assign fresh_need = load_op_valid[read_half] ? 5'(load_op_end[read_half][0] >> 6)
                                               : {4'd0, ~first_in_line(read_fields, read_ew, read_vl)};
  assign head_last_byte = load_op_end[read_half][head_beat] + (11'(head_field) << load_op_ew[read_half]);
  assign read_need = head_fresh ? fresh_need : 5'(head_last_byte >> 6);
  // a part of stream beat n holds its first read_room bytes. The head's last byte is known once the
  // operation is recorded, which costs a fresh head one cycle on a part of line 0.
  logic part_ready;

  assign part_ready = read_part
                    & (~head_fresh | load_op_valid[read_half])
                    & ({1'b0, head_last_byte[10:6]} == read_lines)
                    & (head_last_byte[5:0] < read_room);
  assign head_ready = read_complete | ({1'b0, read_need} < read_lines) | part_ready;
  assign read_fire = read_op_valid & head_ready & ~xw_hold;

  always_comb begin
    head_end = 1'b0;
    if (4'(head_field) + 4'd1 < read_fields) begin
      next_field = head_field + 3'd1;
      next_beat = head_beat;
    end else begin
      next_field = 3'd0;
      next_beat = head_beat + 2'd1;
      head_end = head_beat == last_beat(read_ew, read_vl);
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      tail_clear[half] = read_fire & head_end & (read_half == 1'(half));
      tail_update[half] = seg_valid & (step_half == 1'(half));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_half <= 1'b0;
      head_fresh <= 1'b1;
      head_field <= 3'd0;
      head_beat <= 2'd0;
    end else if (read_fire) begin
      if (head_end) begin
        read_half <= ~read_half;
        head_fresh <= 1'b1;
        head_field <= 3'd0;
        head_beat <= 2'd0;
      end else begin
        head_fresh <= 1'b0;
        head_field <= next_field;
        head_beat <= next_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      head_map <= beat_map(read_fields, next_field, next_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load_op_valid <= 2'b00;
    end else begin
      if (seg_start) begin
        load_op_valid[step_half] <= 1'b1;
      end
      if (read_fire && head_end) begin
        load_op_valid[read_half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seg_valid) begin
      load_op_lines[step_half] <= {1'b0, step_line} + {5'd0, ~seg_part};
      load_op_part[step_half] <= seg_part;
      load_op_room[step_half] <= seg_bytes[5:0];
      load_op_complete[step_half] <= seg_last;
      if (seg_first) begin
        load_op_nf[step_half] <= seg_nf;
        load_op_ew[step_half] <= seg_ew;
        load_op_vd[step_half] <= seg_vd;
        load_op_vl[step_half] <= seg_vl;
        load_op_end[step_half] <= beat_ends(seg_fields, seg_ew, seg_vl);
      end
    end
  end

  // source of each bank's chunk after this edge: bank, written group, staged group or a tail
  logic [5:0] written_tag_next;
  logic [5:0] staged_tag_next;
  logic [4:0] tail_tag_next;
  logic       written_valid_next;
  logic       staged_valid_next;
  logic       tail_valid_next;

  assign written_tag_next = load_wen ? load_waddr : written_tag;
  assign staged_tag_next = seg_valid ? {step_half, step_line} : staged_tag;
  assign tail_tag_next = tail_update[read_half] ? step_line + 5'd1 : tail_tag[read_half];
  assign written_valid_next = load_wen | written_valid;
  assign staged_valid_next = seg_valid | staged_valid;
  assign tail_valid_next = tail_update[read_half] | tail_valid[read_half];

  logic [7:0][4:0] read_group;
  logic [7:0][7:0] read_lane_of_bank;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_group[bank] = 5'd0;
      for (int lane = 0; lane < 8; lane++) begin
        read_lane_of_bank[bank][lane] = read_map.bank[lane] == 3'(bank);
        if (read_lane_of_bank[bank][lane]) begin
          read_group[bank] = read_group[bank] | read_map.group[lane];
        end
      end
    end
  end

  logic [7:0][4:0] source_next;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      source_next[bank] = 5'b00001;
      if (written_valid_next && written_tag_next == {read_half, read_group[bank]}) begin
        source_next[bank] = 5'b00010;
      end else if (staged_valid_next && staged_tag_next == {read_half, read_group[bank]}) begin
        source_next[bank] = 5'b00100;
      end else if (tail_valid_next && tail_tag_next == read_group[bank]) begin
        source_next[bank] = read_half ? 5'b10000 : 5'b01000;
      end
    end
  end

  logic [7:0][4:0] bank_source;
  logic [7:0][7:0] lane_bank;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      xw_valid <= 1'b0;
    end else begin
      xw_valid <= read_fire;
    end
  end

  // the load path registers its wake with the read of the next cycle
  assign xw_valid_next = read_fire;

  // beat payload and selects load every cycle, and only xw_valid qualifies them
  always_ff @(posedge clk) begin
    xw_reg <= read_vd + 5'(head_field);
    xw_beat <= head_beat;
    xw_be <= beat_enable(read_ew, read_vl, head_beat);
    bank_source <= source_next;
    for (int lane = 0; lane < 8; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        lane_bank[lane][bank] <= read_map.bank[lane] == 3'(bank);
      end
    end
  end

  logic [7:0][63:0] bank_chunk;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_chunk[bank] = ({64{bank_source[bank][0]}} & bank_rdata[bank])
                       | ({64{bank_source[bank][1]}} & written[64 * bank +: 64])
                       | ({64{bank_source[bank][2]}} & staged[64 * bank +: 64])
                       | ({64{bank_source[bank][3]}} & tail[0][64 * bank +: 64])
                       | ({64{bank_source[bank][4]}} & tail[1][64 * bank +: 64]);
    end
    for (int lane = 0; lane < 8; lane++) begin
      xw_data[64 * lane +: 64] = 64'd0;
      for (int bank = 0; bank < 8; bank++) begin
        xw_data[64 * lane +: 64] = xw_data[64 * lane +: 64] | ({64{lane_bank[lane][bank]}} & bank_chunk[bank]);
      end
    end
  end

  // segment store: register beats into the banks

  logic [1:0]      store_op_valid;
  logic [1:0]      store_op_written;
  logic [1:0]      store_op_fetched;
  logic [1:0][5:0] store_op_ready;
  logic [1:0][2:0] store_op_nf;
  logic [1:0][1:0] store_op_ew;
  logic [1:0][4:0] store_op_lines;
  logic [1:0][5:0] store_op_groups;
  logic            store_alloc_half;

  function automatic logic [4:0] store_lines(input logic [3:0] nf, input logic [1:0] ew, input logic [8:0] vl);
    logic [11:0] bytes;
    bytes = ((12'(vl) * 12'(nf)) << ew) - 12'd1;
    return 5'(bytes >> 6);
  endfunction

  function automatic logic [5:0] store_groups(input logic [3:0] nf, input logic [1:0] ew, input logic [8:0] vl);
    logic [10:0] chunks;
    chunks = ((11'(vl) << ew) + 11'd7) >> 3;
    chunks = chunks * 11'(nf) + 11'd7;
    return chunks[8:3];
  endfunction

  logic [3:0] xs_fields;
  assign xs_fields = {1'b0, xs_op.nf} + 4'd1;

  logic       write_half;
  logic       write_fresh;
  logic [2:0] write_field;
  logic [1:0] write_beat;
  beat_map_t  write_map;
  logic [3:0] write_fields;
  beat_map_t  write_map_now;
  logic       store_beat;
  logic       write_end;
  logic       write_last_field;
  logic [2:0] write_next_field;
  logic [1:0] write_next_beat;

  assign write_fields = {1'b0, store_op_nf[write_half]} + 4'd1;
  assign write_map_now = write_fresh ? beat_map(write_fields, 3'd0, 2'd0) : write_map;
  assign store_beat = src_valid & src_to_xpose;
  assign write_last_field = 4'(write_field) + 4'd1 == write_fields;
  assign write_end = write_last_field & (write_beat == 2'd3);

  always_comb begin
    write_next_field = write_field;
    write_next_beat = write_beat + 2'd1;
    if (write_beat == 2'd3) begin
      write_next_field = write_field + 3'd1;
    end
  end

  logic [7:0][5:0]  store_waddr;
  logic [7:0][63:0] store_wdata;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      store_waddr[bank] = {write_half, 5'd0};
      store_wdata[bank] = 64'd0;
      for (int lane = 0; lane < 8; lane++) begin
        if (write_map_now.bank[lane] == 3'(bank)) begin
          store_waddr[bank] = store_waddr[bank] | {1'b0, write_map_now.group[lane]};
          store_wdata[bank] = store_wdata[bank] | src_data[64 * lane +: 64];
        end
      end
    end
  end

  // segment store: groups read in order and formed into rows

  logic       fetch_half;
  logic [5:0] fetch_group;
  logic [2:0] fetch_residue;
  logic       fetch_fire;
  logic       fetch_end;
  logic [3:0] fetch_fields;

  logic       current_valid;
  logic [5:0] current_group;
  logic [2:0] current_residue;
  logic [3:0] current_fields;
  logic [1:0] current_ew;
  logic [4:0] current_lines;
  logic [5:0] current_groups;

  logic         middle_valid;
  logic [5:0]   middle_group;
  logic [4:0]   middle_lines;
  logic [5:0]   middle_groups;
  logic [511:0] middle_data;
  logic [511:0] older_data;

  logic shift_ready;
  logic fetch_ready;
  logic advance;
  logic bubble;
  logic middle_last_group;
  logic middle_has_row;

  assign fetch_fields = {1'b0, store_op_nf[fetch_half]} + 4'd1;
  assign fetch_end = fetch_group + 6'd1 == store_op_groups[fetch_half];
  assign middle_last_group = middle_group + 6'd1 == middle_groups;
  assign middle_has_row = middle_group <= {1'b0, middle_lines};
  assign shift_ready = ~xs_row_valid | xs_row_ready;
  assign fetch_ready = store_op_valid[fetch_half] & ~store_op_fetched[fetch_half] & (fetch_group < store_op_ready[fetch_half]);
  assign fetch_fire = fetch_ready & (~current_valid | advance);
  assign bubble = ~current_valid & middle_valid & middle_last_group & ~fetch_ready;
  assign advance = shift_ready & (current_valid | bubble);

  // a half is free once it is written and its last group has been read, and the row pipeline keeps the rest
  logic [1:0] store_written_now;
  logic [1:0] store_fetched_now;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      store_written_now[half] = store_op_written[half] | (store_beat & write_end & (write_half == 1'(half)));
      store_fetched_now[half] = store_op_fetched[half] | (fetch_fire & fetch_end & (fetch_half == 1'(half)));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      store_op_valid <= 2'b00;
      store_op_written <= 2'b00;
      store_op_fetched <= 2'b00;
      store_alloc_half <= 1'b0;
      write_half <= 1'b0;
      write_fresh <= 1'b1;
      write_field <= 3'd0;
      write_beat <= 2'd0;
      fetch_half <= 1'b0;
      fetch_group <= 6'd0;
      fetch_residue <= 3'd0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (xs_op_valid && store_alloc_half == 1'(half)) begin
          store_op_valid[half] <= 1'b1;
          store_op_written[half] <= 1'b0;
          store_op_fetched[half] <= 1'b0;
        end else if (store_written_now[half] && store_fetched_now[half]) begin
          store_op_valid[half] <= 1'b0;
          store_op_written[half] <= 1'b0;
          store_op_fetched[half] <= 1'b0;
        end else begin
          store_op_written[half] <= store_written_now[half];
          store_op_fetched[half] <= store_fetched_now[half];
        end
      end
      if (xs_op_valid) begin
        store_alloc_half <= ~store_alloc_half;
      end
      if (store_beat) begin
        if (write_end) begin
          write_half <= ~write_half;
          write_fresh <= 1'b1;
          write_field <= 3'd0;
          write_beat <= 2'd0;
        end else begin
          write_fresh <= 1'b0;
          write_field <= write_next_field;
          write_beat <= write_next_beat;
        end
      end
      if (fetch_fire) begin
        if (fetch_end) begin
          fetch_half <= ~fetch_half;
          fetch_group <= 6'd0;
          fetch_residue <= 3'd0;
        end else begin
          fetch_group <= fetch_group + 6'd1;
          fetch_residue <= residue_step(fetch_fields, fetch_residue, 1'b1);
        end
      end
    end
  end

  // groups below nf * (b + 1) are complete once beat b of the last field is written
  always_ff @(posedge clk) begin
    if (xs_op_valid) begin
      store_op_ready[store_alloc_half] <= 6'd0;
      store_op_nf[store_alloc_half] <= xs_op.nf;
      store_op_ew[store_alloc_half] <= xs_op.ew;
      store_op_lines[store_alloc_half] <= store_lines(xs_fields, xs_op.ew, xs_op.vl);
      store_op_groups[store_alloc_half] <= store_groups(xs_fields, xs_op.ew, xs_op.vl);
    end
    if (store_beat && write_last_field) begin
      store_op_ready[write_half] <= 6'(write_fields) * (6'(write_beat) + 6'd1);
    end
    if (store_beat) begin
      write_map <= beat_map(write_fields, write_next_field, write_next_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      current_valid <= 1'b0;
      middle_valid <= 1'b0;
      xs_row_valid <= 1'b0;
    end else begin
      if (fetch_fire) begin
        current_valid <= 1'b1;
      end else if (advance) begin
        current_valid <= 1'b0;
      end
      if (advance) begin
        middle_valid <= current_valid;
      end
      if (advance && middle_valid && middle_has_row) begin
        xs_row_valid <= 1'b1;
      end else if (xs_row_ready) begin
        xs_row_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_fire) begin
      current_group <= fetch_group;
      current_residue <= fetch_residue;
      current_fields <= fetch_fields;
      current_ew <= store_op_ew[fetch_half];
      current_lines <= store_op_lines[fetch_half];
      current_groups <= store_op_groups[fetch_half];
    end
  end

  // groups stay in bank order until the row is formed
  logic [511:0] current_data;
  assign current_data = bank_rdata;

  logic shift_clk;
  logic row_clk;

  vlsu_clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (advance | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (shift_clk)
  );

  vlsu_clock_gate u_row_gate (
    .clk     (clk),
    .enable  ((advance & middle_valid & middle_has_row) | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  logic [2:0]       row_shift;
  logic [2:0][2:0]  row_rot;
  logic [2:0]       row_levels;
  logic [PAIRS-1:0] row_pairs;

  always_ff @(posedge shift_clk) begin
    older_data <= middle_data;
    middle_data <= current_data;
    middle_group <= current_group;
    middle_lines <= current_lines;
    middle_groups <= current_groups;
    row_shift <= block_shift(current_fields, current_residue);
    row_rot[0] <= rotation(current_fields, residue_step(current_fields, current_residue, 1'b0));
    row_rot[1] <= rotation(current_fields, current_residue);
    row_rot[2] <= rotation(current_fields, residue_step(current_fields, current_residue, 1'b1));
    row_levels <= shift_levels(current_fields);
    row_pairs <= pair_code(current_fields, current_ew);
  end

  // Row forming: groups k-1 to k+1 into chunk order and down to the first block boundary, interleave,
  // then chunks up into the row. A level of 1, 2 or 4 chunks either rotates each group back by its
  // bank rotation or shifts all 24 chunks down by the block shift, the rotation first for six fields.
  logic [3:0][1535:0] row_aligned;
  logic [1023:0]      interleaved;
  logic [511:0]       row_formed;

  assign row_aligned[0] = {current_data, middle_data, older_data};

  for (genvar level = 0; level < 3; level++) begin : g_align
    localparam int STEP = 1 << level;

    for (genvar group = 0; group < 3; group++) begin : g_group
      logic move;
      assign move = row_levels[level] ? row_shift[level] : row_rot[group][level];

      for (genvar chunk = 0; chunk < 8; chunk++) begin : g_chunk
        localparam int HERE = 8 * group + chunk;
        logic [63:0] moved;

        if (chunk + STEP < 8) begin : g_inside
          assign moved = row_aligned[level][64 * (HERE + STEP) +: 64];
        end else if (group < 2) begin : g_edge
          assign moved = row_levels[level] ? row_aligned[level][64 * (HERE + STEP) +: 64]
                                           : row_aligned[level][64 * (HERE + STEP - 8) +: 64];
        end else begin : g_last
          // no row byte comes from the chunks that a shift brings in here, so this group always wraps
          assign moved = row_aligned[level][64 * (HERE + STEP - 8) +: 64];
        end

        assign row_aligned[level + 1][64 * HERE +: 64] = move ? moved : row_aligned[level][64 * HERE +: 64];
      end
    end
  end

  // the row starts at least two chunks into the interleaved bytes
  assign interleaved[127:0] = 128'd0;

  for (genvar position = 16; position < 128; position++) begin : g_interleave
    localparam wiring_t WIRING = wiring(position, 1'b1);
    logic [7:0] value;

    always_comb begin
      value = 8'd0;
      for (int k = 0; k < WIRING_INPUTS; k++) begin
        if (WIRING.pairs[k] != '0) begin
          value = value | ({8{|(WIRING.pairs[k] & row_pairs)}} & row_aligned[3][8 * WIRING.source[k] +: 8]);
        end
      end
    end

    assign interleaved[8 * position +: 8] = value;
  end

  assign row_formed = 512'(chunks_up(1536'(interleaved), row_shift) >> 512);

  always_ff @(posedge row_clk) begin
    xs_row_data <= row_formed;
    xs_row_last <= middle_group == {1'b0, middle_lines};
  end

  // bank ports

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_wen[bank] = load_wen | store_beat;
      bank_ren[bank] = read_op_valid | fetch_fire;
      if (store_beat) begin
        bank_waddr[bank] = store_waddr[bank];
        bank_wdata[bank] = store_wdata[bank];
      end else begin
        bank_waddr[bank] = load_waddr;
        bank_wdata[bank] = load_wdata[64 * bank +: 64];
      end
      if (fetch_fire) begin
        bank_raddr[bank] = {fetch_half, fetch_group[4:0]};
      end else begin
        bank_raddr[bank] = {read_half, read_group[bank]};
      end
    end
  end

  assign xp_load_busy = |load_op_valid | flush_pending | xw_valid;
  assign xp_load_done = read_fire & head_end;
  assign xp_store_busy = |store_op_valid | current_valid | middle_valid | xs_row_valid;
  assign xp_store_full = &store_op_valid;

  // The older half's last groups are read within three cycles unless the row port stalls. A store
  // accepted two edges later replaces the half's fields only after the last read has used them.
  assign xp_store_freeing = store_op_written[store_alloc_half]
                          & (store_op_fetched[store_alloc_half]
                             | ((fetch_half == store_alloc_half) & (fetch_group + 6'd3 >= store_op_groups[store_alloc_half])));

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(xs_op_valid && store_op_valid[store_alloc_half]
                && !(store_written_now[store_alloc_half] && store_fetched_now[store_alloc_half])));
      assert (!(seg_start && !after_part && load_op_valid[step_half]));
      assert (!(store_beat && (src_field != write_field || src_beat != write_beat)));
      assert (!((load_wen || read_fire) && (store_beat || fetch_fire)));
      assert (!(flush_pending && line_write));
      assert (!(xs_op_valid && store_beat && write_fresh && write_half == store_alloc_half));
      assert (!(store_beat && !store_op_valid[write_half]));
    end
  end

endmodule
