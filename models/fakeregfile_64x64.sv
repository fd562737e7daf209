module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic [63:0] new_word;
  logic [63:0] corrupted;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (wmask_in[bit_index]) begin
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
        end
      end
    end
  end

  // The macro does not define a read of the row that is written at the same edge. The model returns a
  // word unlike both the old and the new row, so that a design relying on either fails in two-state
  // simulation as well.
  always_comb begin
    new_word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    corrupted = ~new_word;
    if (corrupted == memory[waddr_in]) begin
      corrupted[0] = ~corrupted[0];
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= corrupted;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
