// Internal names that the probe reads, relative to vlsu. The RTL that holds a third segment load's first
// line in the response buffer defines VLSU_SEGMENT_LINE_HOLD here and gives its own names below.
`ifdef VLSU_SEGMENT_LINE_HOLD
`define VLSU_PROBE_REQUEST_HOLD 1'b0
`define VLSU_PROBE_LINE_HOLD u_load.seg_first_hold
`define VLSU_PROBE_SPACING_BOUND (u_agen.seg_space_count == 5'd16)
`else
`define VLSU_PROBE_REQUEST_HOLD (u_agen.outgoing_valid && u_agen.outgoing.op_first && u_agen.seg_half_wait)
`define VLSU_PROBE_LINE_HOLD 1'b0
`define VLSU_PROBE_SPACING_BOUND 1'b0
`endif

module vlsu_tb_hold_probe (
  input logic clk,
  input logic rst_n,
  input logic request_hold,
  input logic line_hold,
  input logic spacing_bound
);

  timeunit 1ns;
  timeprecision 1ps;

  bit bound_before = 0;

  initial begin
    vlsu_tb_pkg::hold_probe_bound = 1;
`ifdef VLSU_SEGMENT_LINE_HOLD
    vlsu_tb_pkg::hold_probe_lines = 1;
`endif
  end

  // cycles of each hold, and each time the spacing reaches its bound
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (request_hold === 1'b1) vlsu_tb_pkg::segment_request_hold_cycles++;
      if (line_hold === 1'b1) vlsu_tb_pkg::segment_hold_cycles++;
      if (spacing_bound === 1'b1 && !bound_before) vlsu_tb_pkg::segment_spacing_bound_cases++;
    end
    bound_before = rst_n === 1'b1 && spacing_bound === 1'b1;
  end

endmodule

bind vlsu vlsu_tb_hold_probe u_hold_probe (
  .clk(clk),
  .rst_n(rst_n),
  .request_hold(`VLSU_PROBE_REQUEST_HOLD),
  .line_hold(`VLSU_PROBE_LINE_HOLD),
  .spacing_bound(`VLSU_PROBE_SPACING_BOUND)
);
