// compiled only by the runs at other lane counts, as a second top
module bench_lanes_override;
  defparam vlsu_tb.dut.LANES = `BENCH_LANES;

  initial begin
    if (vlsu_tb.dut.LANES != vlsu_tb.LANES) $fatal(1, "testbench LANES %0d, design instance LANES %0d", vlsu_tb.LANES, vlsu_tb.dut.LANES);
  end
endmodule
