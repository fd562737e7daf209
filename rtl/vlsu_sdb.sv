module vlsu_sdb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // register beats from the queue, fixed latency
  input  logic         bw_valid,
  input  logic [6:0]   bw_row,
  input  logic [511:0] bw_data,

  // segment store rows from the transposer
  input  logic         xs_row_valid,
  output logic         xs_row_ready,
  input  logic [6:0]   xs_row_addr,
  input  logic [511:0] xs_row_data,

  // drain reads, one row of each bank at most
  input  logic [1:0]   dr_valid,
  input  logic [5:0]   dr_addr [2],
  output logic         dr_ready,

  // bank read data, valid in the second cycle after the grant
  output logic [511:0] rd_data [2]
);

  logic [1:0]   bw_bank;
  logic [1:0]   xs_bank;
  logic [1:0]   dr_bank;
  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic [5:0]   bank_addr [2];
  logic [511:0] bank_wdata [2];
  logic [511:0] macro_rdata [2];
  logic [1:0]   read_q;

  // arbitration per bank
  // Register beats cannot wait, so they win; a drain read that loses is retried
  // on the next cycle, which puts the two row streams on opposite banks.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bw_bank[b] = bw_valid && (bw_row[0] == b[0]);
      xs_bank[b] = xs_row_valid && (xs_row_addr[0] == b[0]) && !bw_bank[b];
    end
    xs_row_ready = xs_row_valid && !(bw_valid && (bw_row[0] == xs_row_addr[0]));
    dr_ready = (dr_valid != 2'b00) && !(|(dr_valid & (bw_bank | xs_bank)));
    for (int b = 0; b < 2; b++) begin
      dr_bank[b] = dr_ready && dr_valid[b];
      bank_write[b] = bw_bank[b] || xs_bank[b];
      bank_read[b] = dr_bank[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_addr[b] = ({6{bw_bank[b]}} & bw_row[6:1])
                   | ({6{xs_bank[b]}} & xs_row_addr[6:1])
                   | ({6{dr_bank[b]}} & dr_addr[b]);
      bank_wdata[b] = ({512{bw_bank[b]}} & bw_data) | ({512{!bw_bank[b]}} & xs_row_data);
    end
  end

  // two macros per bank, low and high halves of the row
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      vlsu_sram_sdb u_sram (
        .clk   (clk),
        .ce    (bank_write[b] || bank_read[b]),
        .we    (bank_write[b]),
        .addr  (bank_addr[b]),
        .wdata (bank_wdata[b][256*h +: 256]),
        .rdata (macro_rdata[b][256*h +: 256])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 2'b00;
    end else begin
      read_q <= bank_read;
    end
  end

  // read data registered beside the macros
  for (genvar b = 0; b < 2; b++) begin : g_out
    logic         gclk;
    logic [511:0] data_q;

    vlsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (read_q[b] || !rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= macro_rdata[b];
    end

    assign rd_data[b] = data_q;
  end

endmodule
