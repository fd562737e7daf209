module vlsu_sdb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // register beats from the queue, never refused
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

  logic [1:0]   skid_bank;
  logic [1:0]   bw_bank;
  logic [1:0]   xs_bank;
  logic [1:0]   dr_bank;
  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic [5:0]   bank_addr [2];
  logic [511:0] bank_wdata [2];
  logic [511:0] macro_rdata [2];
  logic [1:0]   read_q;
  logic         bw_direct;
  logic         bw_skid;

  // skid for one register beat
  logic         skid_valid;
  logic [6:0]   skid_row;
  logic [511:0] skid_data;

  // arbitration per bank
  // A register beat that meets a drain read or a transposer row on its bank
  // waits one cycle in the skid, which then writes ahead of everything. Beats
  // and drain reads both alternate banks, so the beats behind it fall in step
  // one cycle late and the drain keeps its one row per cycle.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      skid_bank[b] = skid_valid && (skid_row[0] == b[0]);
    end
    xs_row_ready = xs_row_valid && !skid_bank[xs_row_addr[0]];
    for (int b = 0; b < 2; b++) begin
      xs_bank[b] = xs_row_ready && (xs_row_addr[0] == b[0]);
    end
    dr_ready = (dr_valid != 2'b00) && !(|(dr_valid & (skid_bank | xs_bank)));
    for (int b = 0; b < 2; b++) begin
      dr_bank[b] = dr_ready && dr_valid[b];
    end
    bw_direct = bw_valid && !(skid_bank[bw_row[0]] || xs_bank[bw_row[0]] || dr_bank[bw_row[0]]);
    bw_skid = bw_valid && !bw_direct;
    for (int b = 0; b < 2; b++) begin
      bw_bank[b] = bw_direct && (bw_row[0] == b[0]);
      bank_write[b] = skid_bank[b] || bw_bank[b] || xs_bank[b];
      bank_read[b] = dr_bank[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_addr[b] = ({6{skid_bank[b]}} & skid_row[6:1])
                   | ({6{bw_bank[b]}} & bw_row[6:1])
                   | ({6{xs_bank[b]}} & xs_row_addr[6:1])
                   | ({6{dr_bank[b]}} & dr_addr[b]);
      bank_wdata[b] = ({512{skid_bank[b]}} & skid_data)
                    | ({512{bw_bank[b]}} & bw_data)
                    | ({512{!skid_bank[b] && !bw_bank[b]}} & xs_row_data);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= bw_skid;
    end
  end

  logic skid_gclk;

  vlsu_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (bw_skid || !rst_n),
    .test_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_row <= bw_row;
    skid_data <= bw_data;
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
