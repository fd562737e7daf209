module vlsu_wb #(
  parameter int DEPTH = 4
) (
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

  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [4:0]   vreg;
    logic [1:0]   beat;
    logic [511:0] data;
    logic [63:0]  be;
  } beat_t;

  // edge 4: load beat stage

  logic  stage_valid;
  beat_t stage;
  logic  stage_clk;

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
    stage <= {lw_reg, lw_beat, lw_data, lw_be};
  end

  // load beats waiting behind transposer beats

  beat_t                   waiting [DEPTH];
  logic [POINTER_BITS-1:0] wait_head;
  logic [POINTER_BITS-1:0] wait_tail;
  logic [POINTER_BITS:0]   wait_count;
  logic                    waiting_any;
  logic                    push;
  logic                    pop;

  assign waiting_any = wait_count != '0;
  assign push = stage_valid & (xw_valid | waiting_any);
  assign pop = ~xw_valid & waiting_any;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wait_head <= '0;
      wait_tail <= '0;
      wait_count <= '0;
    end else begin
      if (push) begin
        wait_tail <= wait_tail + 1'b1;
      end
      if (pop) begin
        wait_head <= wait_head + 1'b1;
      end
      wait_count <= wait_count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_wait
    logic  entry_clk;
    beat_t entry;

    vlsu_clock_gate u_gate (
      .clk     (clk),
      .enable  ((push && wait_tail == POINTER_BITS'(i)) || !core_rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= stage;
    end

    assign waiting[i] = entry;
  end

  // The transposer holds its beat reads while the queue is nearly full. Its hold reaches xw_valid one
  // edge later, so one more beat can still arrive, which the last entry takes.
  assign xw_hold = wait_count >= (POINTER_BITS + 1)'(DEPTH - 1);

  // edge 5: write-port register

  logic  valid_q;
  beat_t out_beat;
  logic  payload_clk;
  logic  any_beat;

  assign any_beat = xw_valid | waiting_any | stage_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= any_beat;
    end
  end

  vlsu_clock_gate u_payload_gate (
    .clk     (clk),
    .enable  (any_beat | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (xw_valid) begin
      out_beat <= {xw_reg, xw_beat, xw_data, xw_be};
    end else if (waiting_any) begin
      out_beat <= waiting[wait_head];
    end else begin
      out_beat <= stage;
    end
  end

  // the port closes as soon as the synchronized reset asserts
  assign rf_wr_valid = valid_q & core_rst_n;
  assign rf_wr_reg = out_beat.vreg;
  assign rf_wr_beat = out_beat.beat;
  assign rf_wr_data = out_beat.data;
  assign rf_wr_be = out_beat.be;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(push && !pop && wait_count == (POINTER_BITS + 1)'(DEPTH)));
    end
  end

endmodule
