module vlsu_drain
  import vlsu_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ctrl_coalesce_en,

  // oldest store from the queue
  input  logic         st_valid,
  input  logic [1:0]   st_kind,
  input  logic [1:0]   st_ew,
  input  logic [2:0]   st_nf,
  input  logic [8:0]   st_vl,
  input  logic [47:0]  st_base,
  input  logic [47:0]  st_stride,
  input  logic [6:0]   st_row,
  input  logic [3:0]   st_entry,
  output logic         st_take,
  output logic         st_done,
  output logic [3:0]   st_done_entry,

  // store data buffer reads, one row of each bank at most
  output logic [1:0]   dr_valid,
  output logic [5:0]   dr_addr [2],
  input  logic         dr_ready,
  input  logic [511:0] rd_data [2],

  // load line requests
  input  logic         lreq_valid,
  output logic         lreq_ready,
  input  logic [41:0]  lreq_addr,
  input  logic [63:0]  lreq_mask,
  input  logic [5:0]   lreq_id,

  // forward line former
  input  logic         fwd_valid,
  output logic         fwd_ready,
  input  logic [41:0]  fwd_line,
  input  logic [1:0]   fwd_slot,
  input  logic [3:0]   fwd_entry,
  input  logic [QUEUE_ENTRIES-1:0] rows_ready,
  input  logic [47:0]  fwd_base,
  input  logic [8:0]   fwd_vl,
  input  logic [1:0]   fwd_ew,
  input  logic [6:0]   fwd_row,
  output logic         fwd_wr_valid,
  output logic [1:0]   fwd_wr_slot,
  output logic [511:0] fwd_wr_data,
  output logic [63:0]  fwd_wr_mask,

  // cache request channel
  output logic         dc_req_valid,
  input  logic         dc_req_credit,
  output logic         dc_req_write,
  output logic [41:0]  dc_req_addr,
  output logic [5:0]   dc_req_id,
  output logic [511:0] dc_req_data,
  output logic [63:0]  dc_req_mask,

  // events
  output logic         ev_load_line,
  output logic         ev_store_line
);

  // bytes t' >= bound
  function automatic logic [63:0] bytes_from(input logic [5:0] bound);
    logic [63:0] result;
    for (int t = 0; t < 64; t++) begin
      result[t] = t >= int'(bound);
    end
    return result;
  endfunction

  // rotate a row left by a byte count, one stage per amount bit
  function automatic logic [511:0] rotate_bytes(input logic [511:0] row, input logic [5:0] amount);
    logic [511:0] result;
    result = row;
    for (int s = 0; s < 6; s++) begin
      if (amount[s]) begin
        result = (result << (8 << s)) | (result >> (512 - (8 << s)));
      end
    end
    return result;
  endfunction

  // element of width w at an aligned byte position
  function automatic logic [63:0] element_at(input logic [511:0] row, input logic [5:0] position);
    logic [63:0] result;
    result = row[64*position[5:3] +: 64];
    for (int s = 0; s < 3; s++) begin
      if (position[s]) begin
        result = result >> (8 << s);
      end
    end
    return result;
  endfunction

  // 8 bytes placed at a line offset, wrapping past byte 63
  function automatic logic [511:0] place_bytes(input logic [63:0] value, input logic [5:0] offset);
    logic [127:0] shifted;
    logic [511:0] result;
    logic [2:0]   high_slot;
    shifted = {64'd0, value};
    for (int s = 0; s < 3; s++) begin
      if (offset[s]) begin
        shifted = shifted << (8 << s);
      end
    end
    high_slot = offset[5:3] + 3'd1;
    for (int q = 0; q < 8; q++) begin
      result[64*q +: 64] = ({64{offset[5:3] == q[2:0]}} & shifted[63:0]) | ({64{high_slot == q[2:0]}} & shifted[127:64]);
    end
    return result;
  endfunction

  // the same placement for a byte mask
  function automatic logic [63:0] place_mask(input logic [7:0] value, input logic [5:0] offset);
    logic [15:0] shifted;
    logic [63:0] result;
    logic [2:0]  high_slot;
    shifted = {8'd0, value} << offset[2:0];
    high_slot = offset[5:3] + 3'd1;
    for (int q = 0; q < 8; q++) begin
      result[8*q +: 8] = ({8{offset[5:3] == q[2:0]}} & shifted[7:0]) | ({8{high_slot == q[2:0]}} & shifted[15:8]);
    end
    return result;
  endfunction

  function automatic logic [7:0] width_mask(input logic [1:0] ew);
    return 8'((16'd1 << (4'd1 << ew)) - 16'd1);
  endfunction

  // slots in flight from the buffer read to P3
  typedef struct packed {
    logic        line;
    logic        forward;
    logic        fetch;
    logic        has_row;
    logic        bank;
    logic        empty;
    logic        last;
    logic [3:0]  entry;
    logic [1:0]  slot;
    logic [41:0] addr;
    logic [5:0]  offset;
    logic [5:0]  split;
    logic [5:0]  low;
    logic [5:0]  high;
  } slot_t;

  slot_t       slot_launch;
  slot_t       p1_q;
  slot_t       p2_q;
  logic        launch;

  logic        p3_valid;
  logic        p3_forward;
  logic        p3_has_row;
  logic        p3_last;
  logic [3:0]  p3_entry;
  logic [1:0]  p3_slot;
  logic [41:0] p3_addr;
  logic [2:0]  p3_fine;
  logic [5:0]  p3_merge;
  logic [63:0] p3_mask;
  logic [511:0] p3_data;
  logic [511:0] previous_row;

  // credits
  logic [3:0]  credits;
  logic        credit_in_q;
  logic [1:0]  reserved;
  logic        room;
  logic        store_port;
  logic        load_port;

  assign store_port = p3_valid && !p3_forward;
  assign reserved = 2'({1'b0, p1_q.line} + {1'b0, p2_q.line} + {1'b0, store_port});
  assign room = credits > {2'b00, reserved};
  assign load_port = lreq_valid && !store_port && room;
  assign lreq_ready = load_port;

  // Load requests win the port over store lines, because the order rules already
  // hold back every load that could see a store line out of order. A store line
  // is launched only with a credit reserved for it and never stalls in flight.
  logic        line_room;

  assign line_room = room && !lreq_valid;

  // next store, taken ahead of the current one
  logic        next_valid;
  logic [1:0]  next_kind;
  logic [1:0]  next_ew;
  logic [2:0]  next_nf;
  logic [8:0]  next_vl;
  logic [47:0] next_base;
  logic [47:0] next_stride;
  logic [6:0]  next_row;
  logic [3:0]  next_entry;
  logic        start;

  assign st_take = st_valid && !next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (st_take) begin
      next_valid <= 1'b1;
    end else if (start) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (st_take) begin
      next_kind <= st_kind;
      next_ew <= st_ew;
      next_nf <= st_nf;
      next_vl <= st_vl;
      next_base <= st_base;
      next_stride <= st_stride;
      next_row <= st_row;
      next_entry <= st_entry;
    end
  end

  // line counts of a unit-stride or segment store
  logic [3:0]  next_fields;
  logic [11:0] next_elements;
  logic [12:0] next_length;
  logic [12:0] next_end;
  logic [5:0]  next_rows;
  logic        next_scatter;

  assign next_fields = (next_kind == KIND_SEGMENT) ? ({1'b0, next_nf} + 4'd1) : 4'd1;
  assign next_elements = next_vl * next_fields;
  assign next_length = {1'b0, next_elements} << next_ew;
  assign next_end = {7'd0, next_base[5:0]} + next_length - 13'd1;
  assign next_rows = 6'((next_length + 13'd63) >> 6);
  assign next_scatter = (next_kind == KIND_STRIDED) || (next_kind == KIND_INDEXED);

  // current store
  logic        active;
  logic        scatter;
  logic        finish;
  logic [3:0]  entry;
  logic [6:0]  row_base;
  logic [5:0]  offset;
  logic [5:0]  end_offset;
  logic [5:0]  line_count;
  logic [5:0]  row_count;
  logic [5:0]  slot;
  logic [41:0] line_addr;

  assign start = next_valid && (!active || finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  // forward line requests
  logic        forward_want;
  logic [1:0]  forward_need;
  logic [5:0]  forward_addr [2];
  slot_t       forward_launch;

  // strided and indexed stores, filled through the scatter lanes
  typedef enum logic [2:0] {
    SCATTER_FETCH,
    SCATTER_WAIT,
    SCATTER_LANES,
    SCATTER_GROUP
  } scatter_state_t;

  scatter_state_t scatter_state;
  logic        indexed;
  logic [1:0]  element_ew;
  logic [8:0]  element_count;
  logic [47:0] element_base;
  logic [47:0] stride_multiple [LANES+1];
  logic [8:0]  element_index;
  logic [47:0] element_addr;
  logic        split;
  logic [1:0]  data_row;
  logic [6:0]  data_row_addr;
  logic [5:0]  index_row_addr;
  logic        data_bank;
  logic        scatter_hold;
  logic        group_launch;
  logic        group_last;
  logic [9:0]  index_next;
  logic [1:0]  row_next;
  logic [47:0] addr_next;
  logic        split_next;

  // The rows of a scatter store stay in the buffer's output registers from the
  // fetch to the last group, so no other read may be launched in between.
  assign scatter_hold = active && scatter && (scatter_state != SCATTER_FETCH);
  assign data_row_addr = row_base + (indexed ? {4'd0, data_row, 1'b0} : {5'd0, data_row});
  assign index_row_addr = 6'((data_row_addr + 7'd1) >> 1);

  // one slot launched per cycle, forwards first
  logic        unit_want;
  logic        fetch_want;
  logic        slot_row;
  logic        slot_last;
  logic [6:0]  unit_row;

  assign slot_row = slot < row_count;
  assign slot_last = slot == (line_count - 6'd1);
  assign unit_row = row_base + {1'b0, slot};
  assign fetch_want = !forward_want && active && scatter && (scatter_state == SCATTER_FETCH);
  assign unit_want = !forward_want && active && !scatter && line_room;

  always_comb begin
    slot_launch = '0;
    dr_valid = 2'b00;
    dr_addr[0] = unit_row[6:1];
    dr_addr[1] = unit_row[6:1];
    if (forward_want) begin
      slot_launch = forward_launch;
      dr_valid = forward_need;
      dr_addr = forward_addr;
    end else if (fetch_want) begin
      slot_launch.fetch = 1'b1;
      dr_valid[data_row_addr[0]] = 1'b1;
      dr_valid[!data_row_addr[0]] = indexed;
      dr_addr[data_row_addr[0]] = data_row_addr[6:1];
      dr_addr[!data_row_addr[0]] = index_row_addr;
    end else if (unit_want) begin
      slot_launch.line = 1'b1;
      slot_launch.has_row = slot_row;
      slot_launch.bank = unit_row[0];
      slot_launch.last = slot_last;
      slot_launch.entry = entry;
      slot_launch.addr = line_addr;
      slot_launch.offset = offset;
      slot_launch.low = (slot == 6'd0) ? offset : 6'd0;
      slot_launch.high = slot_last ? end_offset : 6'd63;
      dr_valid[unit_row[0]] = slot_row;
    end
  end

  assign launch = (forward_want || fetch_want || unit_want) && ((dr_valid == 2'b00) || dr_ready);

  assign finish = (launch && unit_want && slot_last) || (group_launch && group_last);

  always_ff @(posedge clk) begin
    if (start) begin
      scatter <= next_scatter;
      entry <= next_entry;
      row_base <= next_row;
      offset <= next_base[5:0];
      end_offset <= next_end[5:0];
      line_count <= 6'(next_end[12:6]) + 6'd1;
      row_count <= next_rows;
      slot <= 6'd0;
      line_addr <= next_base[47:6];
      indexed <= next_kind == KIND_INDEXED;
      element_ew <= next_ew;
      element_count <= next_vl;
      element_base <= next_base;
      for (int l = 0; l <= LANES; l++) begin
        stride_multiple[l] <= 48'(l) * next_stride;
      end
    end else if (launch && unit_want) begin
      slot <= slot + 6'd1;
      line_addr <= line_addr + 42'd1;
    end
  end

  // scatter sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scatter_state <= SCATTER_FETCH;
    end else if (start) begin
      scatter_state <= SCATTER_FETCH;
    end else if (active && scatter) begin
      case (scatter_state)
        SCATTER_FETCH: begin
          if (launch && fetch_want) begin
            scatter_state <= SCATTER_WAIT;
          end
        end
        SCATTER_WAIT: begin
          if (!p1_q.fetch && !p2_q.fetch) begin
            scatter_state <= SCATTER_LANES;
          end
        end
        SCATTER_LANES: begin
          scatter_state <= SCATTER_GROUP;
        end
        default: begin
          if (group_launch) begin
            scatter_state <= (row_next != data_row) ? SCATTER_FETCH : SCATTER_LANES;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element_index <= 9'd0;
      element_addr <= next_base;
      split <= 1'b0;
      data_row <= 2'd0;
    end else if (group_launch) begin
      element_index <= index_next[8:0];
      element_addr <= addr_next;
      split <= split_next;
      data_row <= row_next;
    end
    if (launch && fetch_want) begin
      data_bank <= data_row_addr[0];
    end
  end

  // lane addresses, one cycle ahead of the group
  // Elements are picked from both banks and the bank is chosen last, which keeps
  // data_bank off the select lines of the 512-bit rows.
  logic [LANES-1:0] lane_valid;
  logic [47:0] lane_addr [LANES];
  logic [47:0] lane_after;
  logic [LANES-1:0] lane_valid_next;
  logic [47:0] lane_addr_next [LANES];
  logic [7:0]  element_mask;
  logic [5:0]  lane_position [LANES];

  assign element_mask = width_mask(element_ew);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [9:0]  number;
      logic [12:0] byte_index;
      logic [63:0] index_value;
      logic [47:0] addend;
      number = {1'b0, element_index} + 10'(l);
      byte_index = {3'd0, number} << element_ew;
      lane_position[l] = byte_index[5:0];
      index_value = data_bank ? element_at(rd_data[0], byte_index[5:0]) : element_at(rd_data[1], byte_index[5:0]);
      for (int k = 0; k < 8; k++) begin
        index_value[8*k +: 8] = index_value[8*k +: 8] & {8{element_mask[k]}};
      end
      addend = indexed ? index_value[47:0] : stride_multiple[l];
      lane_valid_next[l] = (number < {1'b0, element_count}) && (byte_index[7:6] == data_row) && (byte_index[12:8] == 5'd0);
      lane_addr_next[l] = (indexed ? element_base : element_addr) + addend;
    end
  end

  always_ff @(posedge clk) begin
    if (scatter_state == SCATTER_LANES) begin
      lane_valid <= lane_valid_next;
      lane_addr <= lane_addr_next;
      lane_after <= element_addr + stride_multiple[LANES];
    end
  end

  // group of consecutive elements in one line
  logic [LANES-1:0] in_group;
  logic [LANES-1:0] straddle;
  logic [63:0] lane_mask [LANES];
  logic [511:0] lane_line [LANES];
  logic [63:0] group_mask;
  logic [511:0] group_data;
  logic [41:0] group_line;
  logic [3:0]  group_count;
  logic        part_low;
  logic        part_high;
  logic        chain;
  logic [5:0]  width_bytes_less;

  assign width_bytes_less = 6'(7'd64 - (7'd1 << element_ew));

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      straddle[l] = (element_ew != 2'd0) && (lane_addr[l][5:0] > width_bytes_less);
    end
    part_low = straddle[0] && !split;
    part_high = split;
    chain = lane_valid[0];
    in_group[0] = chain;
    for (int l = 1; l < LANES; l++) begin
      chain = chain && lane_valid[l] && ctrl_coalesce_en && !straddle[0] && !split && !straddle[l] && (lane_addr[l][47:6] == lane_addr[0][47:6]);
      in_group[l] = chain;
    end
    group_count = 4'd0;
    for (int l = 0; l < LANES; l++) begin
      group_count = group_count + {3'd0, in_group[l]};
    end
    if (part_low) begin
      group_count = 4'd0;
    end
    group_line = part_high ? (lane_addr[0][47:6] + 42'd1) : lane_addr[0][47:6];
  end

  // element data straight from the held data row
  always_comb begin
    logic [63:0] covered;
    for (int l = 0; l < LANES; l++) begin
      lane_line[l] = place_bytes(data_bank ? element_at(rd_data[1], lane_position[l]) : element_at(rd_data[0], lane_position[l]), lane_addr[l][5:0]);
      lane_mask[l] = place_mask(element_mask, lane_addr[l][5:0]) & {64{in_group[l]}};
    end
    if (part_low) begin
      lane_mask[0] = lane_mask[0] & bytes_from(lane_addr[0][5:0]);
    end
    if (part_high) begin
      lane_mask[0] = lane_mask[0] & ~bytes_from(lane_addr[0][5:0]);
    end

    // higher element wins a common byte
    covered = '0;
    group_data = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      for (int t = 0; t < 64; t++) begin
        if (lane_mask[l][t] && !covered[t]) begin
          group_data[8*t +: 8] = lane_line[l][8*t +: 8];
        end
      end
      covered = covered | lane_mask[l];
    end
    group_mask = covered;
  end

  // advance past the group
  always_comb begin
    index_next = {1'b0, element_index} + {6'd0, group_count};
    addr_next = lane_after;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (group_count == 4'(l)) begin
        addr_next = lane_addr[l];
      end
    end
    row_next = 2'(({3'd0, index_next} << element_ew) >> 6);
    split_next = part_low;
    group_last = !part_low && (index_next >= {1'b0, element_count});
  end

  // P3 takes a group only when no slot moves into it from P2
  assign group_launch = active && scatter && (scatter_state == SCATTER_GROUP) && line_room && !p2_q.line && !p2_q.forward;

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_q <= '0;
      p2_q <= '0;
    end else begin
      p1_q <= launch ? slot_launch : '0;
      p2_q <= p1_q;
    end
  end

  // P2: row select, coarse rotation and byte mask
  // A forward line takes the bytes above the rotation point from the row before.
  logic [63:0] p2_upper;
  logic [511:0] p2_row;
  logic [511:0] p2_coarse;
  logic [63:0] p2_mask;
  logic        p3_load;
  logic        p3_gclk;

  assign p2_upper = (p2_q.split == 6'd0) ? '1 : ~bytes_from(6'd0 - p2_q.split);

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      p2_row[8*p +: 8] = p2_upper[p] ? rd_data[p2_q.bank][8*p +: 8] : rd_data[!p2_q.bank][8*p +: 8];
    end
  end

  assign p2_coarse = rotate_bytes(p2_row, {p2_q.offset[5:3], 3'b000});
  assign p2_mask = p2_q.empty ? '0 : (bytes_from(p2_q.low) & ~(bytes_from(p2_q.high) << 1));
  assign p3_load = p2_q.line || p2_q.forward || group_launch;

  vlsu_clock_gate u_p3_gate (
    .clk     (clk),
    .enable  (p3_load || !rst_n),
    .test_en (scan_en),
    .gclk    (p3_gclk)
  );

  always_ff @(posedge p3_gclk) begin
    if (p2_q.line || p2_q.forward) begin
      p3_data <= p2_coarse;
      p3_mask <= p2_mask;
      p3_fine <= p2_q.offset[2:0];
      p3_merge <= p2_q.forward ? 6'd0 : p2_q.offset;
      p3_forward <= p2_q.forward;
      p3_has_row <= p2_q.has_row;
      p3_last <= p2_q.last;
      p3_entry <= p2_q.entry;
      p3_slot <= p2_q.slot;
      p3_addr <= p2_q.addr;
    end else begin
      p3_data <= group_data;
      p3_mask <= group_mask;
      p3_fine <= 3'd0;
      p3_merge <= 6'd0;
      p3_forward <= 1'b0;
      p3_has_row <= 1'b0;
      p3_last <= group_last;
      p3_entry <= entry;
      p3_slot <= 2'd0;
      p3_addr <= group_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p3_load;
    end
  end

  // P3: fine rotation, and the previous row's bytes below the base offset
  logic [511:0] p3_rotated;
  logic [63:0] p3_current;
  logic [511:0] p3_line;
  logic        previous_gclk;

  assign p3_rotated = rotate_bytes(p3_data, {3'b000, p3_fine});
  assign p3_current = bytes_from(p3_merge);

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      p3_line[8*t +: 8] = p3_current[t] ? p3_rotated[8*t +: 8] : previous_row[8*t +: 8];
    end
  end

  vlsu_clock_gate u_previous_gate (
    .clk     (clk),
    .enable  ((p3_valid && p3_has_row) || !rst_n),
    .test_en (scan_en),
    .gclk    (previous_gclk)
  );

  always_ff @(posedge previous_gclk) begin
    previous_row <= p3_rotated;
  end

  // forward lines go to the load unit's buffer, which registers them
  assign fwd_wr_valid = p3_valid && p3_forward;
  assign fwd_wr_slot = p3_slot;
  assign fwd_wr_data = p3_line;
  assign fwd_wr_mask = p3_mask;

  // request port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_req_valid <= 1'b0;
      credits <= 4'(REQ_CREDITS);
      credit_in_q <= 1'b0;
      st_done <= 1'b0;
      ev_load_line <= 1'b0;
      ev_store_line <= 1'b0;
    end else begin
      dc_req_valid <= store_port || load_port;
      credit_in_q <= dc_req_credit;
      credits <= credits - {3'd0, store_port || load_port} + {3'd0, credit_in_q};
      st_done <= store_port && p3_last;
      ev_load_line <= load_port;
      ev_store_line <= store_port;
    end
  end

  always_ff @(posedge clk) begin
    if (store_port || load_port) begin
      dc_req_write <= store_port;
      dc_req_addr <= store_port ? p3_addr : lreq_addr;
      dc_req_id <= store_port ? 6'd0 : lreq_id;
      dc_req_mask <= store_port ? p3_mask : lreq_mask;
      for (int t = 0; t < 64; t++) begin
        dc_req_data[8*t +: 8] <= p3_line[8*t +: 8] & {8{store_port && p3_mask[t]}};
      end
    end
    if (store_port) begin
      st_done_entry <= p3_entry;
    end
  end

  // forward requests
  typedef enum logic [1:0] {
    FORWARD_IDLE,
    FORWARD_RANGE,
    FORWARD_LAUNCH
  } forward_state_t;

  forward_state_t forward_state;
  logic [41:0] forward_line;
  logic [1:0]  forward_slot;
  logic [47:0] forward_base;
  logic [8:0]  forward_vl;
  logic [1:0]  forward_ew;
  logic [6:0]  forward_row;
  logic [3:0]  forward_entry;
  logic        forward_rows_q;

  // A load can dispatch before its store's last rows are written, so the line
  // waits here for them. The flag is taken a cycle late to keep the entry
  // select off the launch path, which is safe because it only rises.
  always_ff @(posedge clk) begin
    forward_rows_q <= rows_ready[forward_entry];
  end

  assign fwd_ready = forward_state == FORWARD_IDLE;
  assign forward_want = (forward_state == FORWARD_LAUNCH) && !scatter_hold && forward_rows_q;

  always_ff @(posedge clk) begin
    if (fwd_valid && fwd_ready) begin
      forward_line <= fwd_line;
      forward_slot <= fwd_slot;
      forward_base <= fwd_base;
      forward_vl <= fwd_vl;
      forward_ew <= fwd_ew;
      forward_row <= fwd_row;
      forward_entry <= fwd_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_state <= FORWARD_IDLE;
    end else begin
      case (forward_state)
        FORWARD_IDLE: begin
          if (fwd_valid) begin
            forward_state <= FORWARD_RANGE;
          end
        end
        FORWARD_RANGE: begin
          forward_state <= FORWARD_LAUNCH;
        end
        default: begin
          if (launch && forward_want) begin
            forward_state <= FORWARD_IDLE;
          end
        end
      endcase
    end
  end

  // which rows of the store hold bytes of the requested line
  logic [8:0]  forward_length;
  logic [9:0]  forward_end;
  logic [3:0]  forward_lines;
  logic [3:0]  forward_rows;
  logic [41:0] forward_distance;
  logic [5:0]  forward_index;
  logic        forward_hit;
  logic        forward_need_current;
  logic        forward_need_previous;
  logic [6:0]  forward_current_row;
  logic [5:0]  forward_previous_addr;

  always_comb begin
    forward_length = 9'({3'd0, forward_vl} << forward_ew);
    forward_end = {4'd0, forward_base[5:0]} + {1'b0, forward_length} - 10'd1;
    forward_lines = 4'(forward_end[9:6]) + 4'd1;
    forward_rows = 4'(({1'b0, forward_length} + 10'd63) >> 6);
    forward_distance = forward_line - forward_base[47:6];
    forward_index = forward_distance[5:0];
    forward_hit = (forward_distance[41:6] == '0) && (forward_index < {2'd0, forward_lines});
    forward_need_current = forward_hit && (forward_index < {2'd0, forward_rows});
    forward_need_previous = forward_hit && (forward_index != 6'd0) && (forward_index <= {2'd0, forward_rows});
    forward_current_row = forward_row + {1'b0, forward_index};
    forward_previous_addr = 6'((forward_current_row - 7'd1) >> 1);
  end

  always_ff @(posedge clk) begin
    if (forward_state == FORWARD_RANGE) begin
      forward_launch <= '0;
      forward_launch.forward <= 1'b1;
      forward_launch.bank <= forward_current_row[0];
      forward_launch.empty <= !forward_hit;
      forward_launch.slot <= forward_slot;
      forward_launch.offset <= forward_base[5:0];
      forward_launch.split <= forward_base[5:0];
      forward_launch.low <= (forward_index == 6'd0) ? forward_base[5:0] : 6'd0;
      forward_launch.high <= (forward_index == 6'(forward_lines - 4'd1)) ? forward_end[5:0] : 6'd63;
      forward_need[forward_current_row[0]] <= forward_need_current;
      forward_need[!forward_current_row[0]] <= forward_need_previous;
      forward_addr[forward_current_row[0]] <= forward_current_row[6:1];
      forward_addr[!forward_current_row[0]] <= forward_previous_addr;
    end
  end

endmodule
