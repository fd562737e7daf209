module vlsu_csr (
  input  logic             clk,
  input  logic             core_rst_n,

  // crossing to and from the bus side
  input  logic             hclk_active,
  input  logic             ctrl_req,
  input  logic [2:0]       ctrl_data,
  output logic             ctrl_ack,
  output logic             ctrl_reload,
  input  logic             count_req,
  output logic             count_ack,
  output logic [5:0][31:0] count_data,
  output logic             clk_active,
  output logic             ctrl_ready,

  // events
  input  logic             ev_load_op,
  input  logic             ev_store_op,
  input  logic             ev_load_line,
  input  logic             ev_store_line,
  input  logic             ev_forward,
  input  logic             ev_full,

  // control
  output logic             ctrl_forward_en,
  output logic             ctrl_coalesce_en,
  output logic             ctrl_count_en
);

  localparam logic [2:0] CTRL_DEFAULT = 3'b111;
  localparam int RELOAD_LIMIT = 64;

  // far-side handshake signals
  // these synchronizers have no reset so that they keep following the bus
  // side while the core is in reset.
  logic ctrl_req_sync;
  logic count_req_sync;
  logic hclk_active_sync;

  vlsu_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({ctrl_req, count_req, hclk_active}),
    .q     ({ctrl_req_sync, count_req_sync, hclk_active_sync})
  );

  // the handshake registers are cleared only while both domains are in
  // reset, so that a reset of one side never cuts an acknowledge short.
  logic handshake_rst_n;

  assign handshake_rst_n = core_rst_n || hclk_active_sync;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clk_active <= 1'b0;
    end else begin
      clk_active <= 1'b1;
    end
  end

  // control copy
  // a request that was already up when the core left reset may have been
  // started before a write that CTRL holds at the release. It is acknowledged
  // but not loaded, and ctrl_reload stays high, so the bus side sends CTRL
  // again. A request is loaded only once the request has been seen low from
  // the second edge after the release on.
  logic [2:0] ctrl;
  logic       ctrl_take;
  logic       ctrl_load;
  logic       ctrl_current;

  assign ctrl_take = core_rst_n && ctrl_req_sync && !ctrl_ack;
  assign ctrl_load = ctrl_take && ctrl_current;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctrl_current <= 1'b0;
    end else if (clk_active && !ctrl_req_sync) begin
      ctrl_current <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      ctrl_ack <= 1'b0;
    end else if (ctrl_take) begin
      ctrl_ack <= 1'b1;
    end else if (!ctrl_req_sync) begin
      ctrl_ack <= 1'b0;
    end
  end

  // ctrl_data is stable while the request is up
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctrl <= CTRL_DEFAULT;
      ctrl_reload <= 1'b1;
    end else if (ctrl_load) begin
      ctrl <= ctrl_data;
      ctrl_reload <= 1'b0;
    end
  end

  // issue waits for the copy
  // after a core reset the queue stays closed until the bus side has sent
  // CTRL again in a handshake started after the release. It opens on the
  // defaults at once while the bus side is in reset, and after RELOAD_LIMIT
  // cycles if hclk has stopped, so that a core reset never waits on the bus
  // side. A late copy is still loaded.
  logic [5:0] reload_wait;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctrl_ready <= 1'b0;
      reload_wait <= '0;
    end else if (!ctrl_ready) begin
      ctrl_ready <= ctrl_load || !hclk_active_sync || reload_wait == 6'(RELOAD_LIMIT - 1);
      reload_wait <= reload_wait + 6'd1;
    end
  end

  assign ctrl_forward_en = ctrl[0];
  assign ctrl_coalesce_en = ctrl[1];
  assign ctrl_count_en = ctrl[2];

  // event counters
  logic [5:0]       events;
  logic [5:0][31:0] counters;

  assign events = {ev_full, ev_forward, ev_store_line, ev_load_line, ev_store_op, ev_load_op};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      counters <= '0;
    end else if (ctrl_count_en) begin
      for (int index = 0; index < 6; index++) begin
        if (events[index]) begin
          counters[index] <= counters[index] + 32'd1;
        end
      end
    end
  end

  // counter sampling
  logic count_load;

  assign count_load = core_rst_n && count_req_sync && !count_ack;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      count_ack <= 1'b0;
    end else if (count_load) begin
      count_ack <= 1'b1;
    end else if (!count_req_sync) begin
      count_ack <= 1'b0;
    end
  end

  // held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (count_load) begin
      count_data <= counters;
    end
  end

endmodule
