module vlsu_tb_bank_probe (
  input logic       wclk,
  input logic       wen_in,
  input logic [5:0] waddr_in,
  input logic       ren_in,
  input logic [5:0] raddr_in
);

  timeunit 1ns;
  timeprecision 1ps;

  initial vlsu_tb_pkg::bank_probe_bound = 1;

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ren_in === 1'b1 && waddr_in === raddr_in) vlsu_tb_pkg::bank_same_row++;
  end

endmodule

bind fakeregfile_64x64 vlsu_tb_bank_probe u_bank_probe (
  .wclk(wclk),
  .wen_in(wen_in),
  .waddr_in(waddr_in),
  .ren_in(ren_in),
  .raddr_in(raddr_in)
);
