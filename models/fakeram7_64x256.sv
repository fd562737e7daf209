module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  logic [255:0] corrupted;

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // The output during a write is not defined for the macro. The model gives a word unlike both the old
  // and the new row, so that a design which takes read data after a write fails in two-state simulation too.
  always_comb begin
    corrupted = ~wd_in;
    if (corrupted == memory[addr_in]) begin
      corrupted[0] = ~corrupted[0];
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        rd_out <= corrupted;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
