module vlsu_ahb (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hresetn_early,

  // bus
  input  logic             ahb_hsel,
  input  logic [7:0]       ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hresp,

  // crossing to and from the core
  output logic             hclk_active,
  output logic             ctrl_req,
  output logic [2:0]       ctrl_data,
  input  logic             ctrl_ack,
  input  logic             ctrl_reload,
  output logic             count_req,
  input  logic             count_ack,
  input  logic [5:0][31:0] count_data,
  input  logic             clk_active
);

  localparam logic [31:0] ID_VALUE = 32'h564C5355;
  localparam logic [2:0] CTRL_DEFAULT = 3'b111;

  // word addresses
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_COUNT_FIRST = 6'h04;
  localparam logic [5:0] ADDR_COUNT_LAST = 6'h09;

  // far-side handshake signals
  // these synchronizers have no reset so that they keep following the core
  // side while the bus side is in reset.
  logic ctrl_ack_sync;
  logic ctrl_reload_sync;
  logic count_ack_sync;
  logic clk_active_sync;

  vlsu_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({ctrl_ack, ctrl_reload, count_ack, clk_active}),
    .q     ({ctrl_ack_sync, ctrl_reload_sync, count_ack_sync, clk_active_sync})
  );

  // the handshake registers are cleared only while both domains are in
  // reset. A reset of one side alone never cuts a request or acknowledge
  // short, so a late edge cannot be taken for a new one.
  logic handshake_rst_n;

  assign handshake_rst_n = hresetn || clk_active_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hclk_active <= 1'b0;
    end else begin
      hclk_active <= 1'b1;
    end
  end

  assign ahb_hresp = 1'b0;

  // bits that no register needs
  logic unused_bus_bits;

  assign unused_bus_bits = ^{ahb_htrans[0], ahb_hsize[2], ahb_hwdata[31:3]};

  logic transfer;
  logic transfer_low_lane;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;

  // byte lane 0 holds every writable bit
  always_comb begin
    case (ahb_hsize[1:0])
      2'd0: transfer_low_lane = ahb_haddr[1:0] == 2'd0;
      2'd1: transfer_low_lane = !ahb_haddr[1];
      default: transfer_low_lane = 1'b1;
    endcase
  end

  // address phase
  // no reset, so that a transfer in the first cycle after hresetn rises is
  // taken while the synchronizer still holds the rest of this side. Masters
  // drive IDLE in reset.
  logic       addr_valid;
  logic       addr_early;
  logic       addr_waiting;
  logic       addr_write;
  logic [5:0] addr_word;
  logic       addr_low_lane;

  always_ff @(posedge hclk) begin
    addr_valid <= transfer;
    addr_early <= transfer && !hresetn;
    addr_waiting <= (addr_early || addr_waiting) && hresetn_early && !hresetn;
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      addr_write <= ahb_hwrite;
      addr_word <= ahb_haddr[7:2];
      addr_low_lane <= transfer_low_lane;
    end
  end

  // transfers
  // hreadyout is high in reset, as AHB-Lite asks of a slave, except for a
  // transfer taken before the release, whose data phase waits for it.
  // hresetn_early falls at once with hresetn, so a transfer in its data phase
  // when hresetn falls is dropped and its flags are ignored from then on.
  assign ahb_hreadyout = hresetn || !(hresetn_early && (addr_early || addr_waiting));

  // data phase
  // addr_waiting carries a transfer taken before the release over the
  // stalled edges until the release.
  logic data_valid;
  logic write_valid;

  assign data_valid = hresetn && (addr_valid || addr_waiting);
  assign write_valid = data_valid && addr_write;

  // control register
  logic [2:0] ctrl;
  logic [2:0] ctrl_next;
  logic       ctrl_write;

  assign ctrl_write = write_valid && addr_word == ADDR_CTRL && addr_low_lane;
  assign ctrl_next = ctrl_write ? ahb_hwdata[2:0] : ctrl;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl <= CTRL_DEFAULT;
    end else begin
      ctrl <= ctrl_next;
    end
  end

  // control handshake
  // a reset sets the pending flag so that the defaults go to the core after
  // release. A core reset raises ctrl_reload until the core has a fresh copy.
  // No handshake starts while the core is seen in reset, because the core
  // would only acknowledge it.
  logic ctrl_pending;
  logic ctrl_pending_next;
  logic ctrl_start;
  logic ctrl_busy_next;

  assign ctrl_start = hresetn && clk_active_sync && !ctrl_req && !ctrl_ack_sync && (ctrl_pending || ctrl_reload_sync);
  assign ctrl_pending_next = ctrl_write || (ctrl_pending && !ctrl_start);
  assign ctrl_busy_next = ctrl_pending || ctrl_write || ctrl_reload_sync || ctrl_req || ctrl_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_pending <= 1'b1;
    end else begin
      ctrl_pending <= ctrl_pending_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (!handshake_rst_n) begin
      ctrl_req <= 1'b0;
    end else if (ctrl_start) begin
      ctrl_req <= 1'b1;
    end else if (ctrl_ack_sync) begin
      ctrl_req <= 1'b0;
    end
  end

  // held while the request is up
  always_ff @(posedge hclk) begin
    if (ctrl_start) begin
      ctrl_data <= ctrl;
    end
  end

  // counter sampling
  logic             count_start;
  logic             count_capture;
  logic             count_fresh;
  logic             count_valid;
  logic [5:0][31:0] count_copy;

  assign count_start = hresetn && !count_req && !count_ack_sync;
  assign count_capture = count_req && count_ack_sync;

  always_ff @(posedge hclk) begin
    if (!handshake_rst_n) begin
      count_req <= 1'b0;
    end else if (count_start) begin
      count_req <= 1'b1;
    end else if (count_capture) begin
      count_req <= 1'b0;
    end
  end

  // a sample requested before a bus reset can still complete after it. It
  // refreshes the copy but does not make it readable.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      count_fresh <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      if (count_start) begin
        count_fresh <= 1'b1;
      end
      if (count_capture && count_fresh) begin
        count_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (count_capture) begin
      count_copy <= count_data;
    end
  end

  // read data
  // read data are registered in the address phase. CTRL and STATUS take the
  // values after a write whose data phase ends at the same edge.
  logic [31:0] read_value;
  logic [2:0]  count_index;

  assign count_index = 3'(ahb_haddr[7:2] - ADDR_COUNT_FIRST);

  always_comb begin
    read_value = '0;
    if (ahb_haddr[7:2] == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (ahb_haddr[7:2] == ADDR_CTRL) begin
      read_value[2:0] = ctrl_next;
    end
    if (ahb_haddr[7:2] == ADDR_STATUS) begin
      read_value[0] = ctrl_busy_next;
    end
    if (ahb_haddr[7:2] >= ADDR_COUNT_FIRST && ahb_haddr[7:2] <= ADDR_COUNT_LAST && count_valid) begin
      read_value = count_copy[count_index];
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
