module vlsu_regfile_model
  import vlsu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rf_rd_valid,
  input  logic [4:0]   rf_rd_reg,
  input  logic [1:0]   rf_rd_beat,
  output logic [511:0] rf_rd_data,
  input  logic         rf_wr_valid,
  input  logic [4:0]   rf_wr_reg,
  input  logic [1:0]   rf_wr_beat,
  input  logic [511:0] rf_wr_data,
  input  logic [63:0]  rf_wr_be
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [511:0] regs [32][4];
  logic [511:0] stage;
  vlsu_rng rng;
  int seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed * 64 + 11);
    for (int register = 0; register < 32; register++) begin
      for (int beat = 0; beat < BEATS; beat++) regs[register][beat] = rng.wide();
    end
    stage = '0;
    rf_rd_data = '0;
  end

  // the answer carries the value of the request cycle, before that cycle's write
  always @(posedge clk) begin
    if (rf_rd_valid === 1'b1) stage <= regs[rf_rd_reg][rf_rd_beat];
    else stage <= rng.wide();
    rf_rd_data <= stage;
    if (rf_wr_valid === 1'b1) begin
      for (int k = 0; k < 64; k++) begin
        if (rf_wr_be[k]) regs[rf_wr_reg][rf_wr_beat][k*8 +: 8] <= rf_wr_data[k*8 +: 8];
      end
    end
  end

endmodule
