module vlsu_wb (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         lw_valid,
  input  logic [4:0]   lw_reg,
  input  logic [1:0]   lw_beat,
  input  logic [511:0] lw_data,
  input  logic [63:0]  lw_be,

  input  logic         xw_valid,
  input  logic [4:0]   xw_reg,
  input  logic [1:0]   xw_beat,
  input  logic [511:0] xw_data,
  input  logic [63:0]  xw_be,
  output logic         xw_hold,

  output logic         rf_wr_valid,
  output logic [4:0]   rf_wr_reg,
  output logic [1:0]   rf_wr_beat,
  output logic [511:0] rf_wr_data,
  output logic [63:0]  rf_wr_be,

  input  logic         scan_en
);

  // edge 4: load beat stage

  logic         stage_valid;
  logic [4:0]   stage_reg;
  logic [1:0]   stage_beat;
  logic [511:0] stage_data;
  logic [63:0]  stage_be;
  logic         stage_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= lw_valid;
    end
  end

  vlsu_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (lw_valid | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_reg <= lw_reg;
    stage_beat <= lw_beat;
    stage_data <= lw_data;
    stage_be <= lw_be;
  end

  // A load beat reaches the write-port register two edges after lw_valid, and so would a transposer
  // read of this cycle. The transposer holds its read instead, and its beat waits in the banks,
  // because the load path has nowhere to keep a beat.
  assign xw_hold = lw_valid;

  // edge 5: write-port register

  logic valid_q;
  logic payload_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= stage_valid | xw_valid;
    end
  end

  vlsu_clock_gate u_payload_gate (
    .clk     (clk),
    .enable  (stage_valid | xw_valid | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (stage_valid) begin
      rf_wr_reg <= stage_reg;
      rf_wr_beat <= stage_beat;
      rf_wr_data <= stage_data;
      rf_wr_be <= stage_be;
    end else begin
      rf_wr_reg <= xw_reg;
      rf_wr_beat <= xw_beat;
      rf_wr_data <= xw_data;
      rf_wr_be <= xw_be;
    end
  end

  // the port closes as soon as the synchronized reset asserts
  assign rf_wr_valid = valid_q & core_rst_n;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(stage_valid && xw_valid));
    end
  end

endmodule
