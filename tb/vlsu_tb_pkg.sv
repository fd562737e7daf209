package vlsu_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // sizes and counts of the interface
  localparam int BEATS = 4;
  localparam int QUEUE_ENTRIES = 16;
  localparam int SDB_ROWS = 128;
  localparam int REQ_CREDITS = 8;
  localparam int RSP_CREDITS = 4;
  localparam int LOAD_LATENCY = 6;
  localparam int WAKE_TO_WRITE = 5;
  localparam int CREDIT_RETURN_CYCLES = 2;

  // access kinds
  localparam logic [1:0] KIND_UNIT = 2'd0;
  localparam logic [1:0] KIND_STRIDED = 2'd1;
  localparam logic [1:0] KIND_INDEXED = 2'd2;
  localparam logic [1:0] KIND_SEGMENT = 2'd3;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_LOAD_OPS = 8'h10;
  localparam logic [7:0] ADDR_STORE_OPS = 8'h14;
  localparam logic [7:0] ADDR_LOAD_LINES = 8'h18;
  localparam logic [7:0] ADDR_STORE_LINES = 8'h1C;
  localparam logic [7:0] ADDR_FORWARDS = 8'h20;
  localparam logic [7:0] ADDR_FULL_CYCLES = 8'h24;
  localparam logic [31:0] ID_VALUE = 32'h564C5355;
  localparam logic [2:0] CTRL_DEFAULT = 3'b111;
  localparam int CTRL_FORWARD_EN = 0;
  localparam int CTRL_COALESCE_EN = 1;
  localparam int CTRL_COUNT_EN = 2;

  localparam logic [47:0] ADDRESS_MASK = 48'hFFFF_FFFF_FFFF;

  int error_count = 0;
  // edges at which a transposer bank reads the row that it writes, counted only where vlsu_bank_probe.sv is compiled in
  int bank_same_row = 0;
  bit bank_probe_bound = 0;
  // segment-load holds of the unit, counted only where vlsu_hold_probe.sv is compiled in, and the line hold
  // only where the probe names it
  bit hold_probe_bound = 0;
  bit hold_probe_lines = 0;
  int segment_hold_cycles = 0;
  int segment_spacing_bound_cases = 0;
  // cycles are counted at every rising edge of clk, and a reader at an edge sees the cycle that it closes
  longint cycle_count = 0;
  int error_limit = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $error("BENCH FAIL %s", message);
    end
  endfunction

  // xorshift generator, the same sequence in every simulator
  class vlsu_rng;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next64());
    endfunction

    function bit [63:0] next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned next();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [511:0] wide();
      bit [511:0] value;
      for (int word = 0; word < 8; word++) value[word*64 +: 64] = next64();
      return value;
    endfunction
  endclass

  // backing memory, 64-byte lines, unwritten lines hold a hash of their address
  class vlsu_memory;
    bit [511:0] lines [bit [41:0]];

    static function bit [511:0] initial_line(bit [41:0] line);
      bit [511:0] value;
      bit [63:0] mix;
      for (int word = 0; word < 8; word++) begin
        mix = {line, word[2:0]} * 64'hD6E8_FEB8_6659_FD93 + 64'h9E37_79B9_7F4A_7C15;
        mix ^= mix >> 32;
        mix *= 64'hD6E8_FEB8_6659_FD93;
        mix ^= mix >> 29;
        value[word*64 +: 64] = mix;
      end
      return value;
    endfunction

    function bit [511:0] read_line(bit [41:0] line);
      if (lines.exists(line)) return lines[line];
      return initial_line(line);
    endfunction

    function void write_line(bit [41:0] line, bit [511:0] data, bit [63:0] mask);
      bit [511:0] value;
      value = read_line(line);
      for (int k = 0; k < 64; k++) begin
        if (mask[k]) value[k*8 +: 8] = data[k*8 +: 8];
      end
      lines[line] = value;
    endfunction

    function bit [7:0] read_byte(bit [47:0] address);
      bit [511:0] value;
      value = read_line(address[47:6]);
      return value[address[5:0]*8 +: 8];
    endfunction

    function void write_byte(bit [47:0] address, bit [7:0] data);
      bit [511:0] value;
      value = read_line(address[47:6]);
      value[address[5:0]*8 +: 8] = data;
      lines[address[47:6]] = value;
    endfunction

    function void copy_from(vlsu_memory other);
      lines.delete();
      foreach (other.lines[line]) lines[line] = other.lines[line];
    endfunction
  endclass

  // one operation, as offered at the issue port, with the bench's bookkeeping
  class vlsu_op;
    bit store;
    bit [1:0] kind;
    bit [1:0] ew;
    bit [2:0] nf;
    bit [8:0] vl;
    bit [4:0] vd;
    bit [4:0] vs;
    bit [47:0] base;
    bit [47:0] stride;
    bit [47:0] lo;
    bit [47:0] hi;

    int serial;
    string tag;
    int widen;
    bit dropped;
    longint accept_cycle;
    int registers;
    int source_beats;

    // load expectation, one slot per field register and beat
    bit [511:0] expected_data [32];
    bit [63:0] expected_enable [32];
    bit written [32];
    longint last_response [32];
    int pending_writes;
    longint write_cycles [$];
    bit [63:0] line_need [bit [41:0]];
    bit [31:0] line_slots [bit [41:0]];
    bit [63:0] line_asked [bit [41:0]];
    bit wake_seen;
    longint wake_cycle;
    bit wake_late_reported;
    longint first_request_cycle;
    longint last_request_cycle;

    // line requests that the request channel must carry for this load, in order
    bit [41:0] plan_lines [$];
    bit [63:0] plan_masks [$];
    bit plan_lost;
    int requests_seen;
    int responses_seen;
    longint last_credit_cycle;
    longint own_credit_cycle;
    bit wake_overdue_reported;
    longint backlog_cycle;

    // a load on whose wake alone issue sends this operation
    vlsu_op wake_source;

    // store expectation
    bit [7:0] final_byte [bit [47:0]];
    bit [255:0] allowed [bit [47:0]];
    bit [7:0] last_byte [bit [47:0]];
    int final_count;
    longint first_line_cycle;
    longint last_line_cycle;
    int lines_sent;

    function new();
      accept_cycle = -1;
      first_request_cycle = -1;
      last_request_cycle = -1;
      first_line_cycle = -1;
      last_line_cycle = -1;
      wake_cycle = -1;
      last_credit_cycle = -1;
      own_credit_cycle = -1;
      backlog_cycle = -1;
      for (int slot = 0; slot < 32; slot++) last_response[slot] = -1;
    endfunction

    function int width();
      return 1 << ew;
    endfunction

    function int field_count();
      return (kind == KIND_SEGMENT) ? int'(nf) + 1 : 1;
    endfunction

    function string describe();
      string kinds [4] = '{"unit", "strided", "indexed", "segment"};
      return $sformatf("%s#%0d %s %s ew%0d nf%0d vl%0d v%0d base %h", tag, serial, store ? "store" : "load",
                       kinds[kind], 8 << ew, field_count(), vl, vd, base);
    endfunction
  endclass

endpackage
