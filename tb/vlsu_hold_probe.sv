// Internal names that the probe reads, relative to vlsu. The RTL holds a third segment load's first line in
// the response buffer, so VLSU_SEGMENT_LINE_HOLD is defined and both signals have a name. A half timer holds
// its largest value, 18 at a read tail of 14, only in the cycle after it is loaded, so each stretch of the
// spacing bound is one such load.
`define VLSU_SEGMENT_LINE_HOLD
`define VLSU_PROBE_LINE_HOLD u_load.half_wait
`define VLSU_PROBE_SPACING_BOUND (u_agen.half_timer[0] == 5'd18 || u_agen.half_timer[1] == 5'd18)

module vlsu_tb_hold_probe (
  input logic clk,
  input logic rst_n,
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

  // cycles of the hold, and each time a half timer reaches its bound
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (line_hold === 1'b1) vlsu_tb_pkg::segment_hold_cycles++;
      if (spacing_bound === 1'b1 && !bound_before) vlsu_tb_pkg::segment_spacing_bound_cases++;
    end
    bound_before = rst_n === 1'b1 && spacing_bound === 1'b1;
  end

endmodule

bind vlsu vlsu_tb_hold_probe u_hold_probe (
  .clk(clk),
  .rst_n(rst_n),
  .line_hold(`VLSU_PROBE_LINE_HOLD),
  .spacing_bound(`VLSU_PROBE_SPACING_BOUND)
);
