module vlsu_cache_model
  import vlsu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_ready,
  input  logic         dc_req_valid,
  output logic         dc_req_credit,
  input  logic         dc_req_write,
  input  logic [41:0]  dc_req_addr,
  input  logic [5:0]   dc_req_id,
  input  logic [511:0] dc_req_data,
  input  logic [63:0]  dc_req_mask,
  output logic         dc_rsp_valid,
  input  logic         dc_rsp_credit,
  output logic [5:0]   dc_rsp_id,
  output logic [511:0] dc_rsp_data,
  output logic [63:0]  dc_rsp_mask,
  output logic [41:0]  rsp_line
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    longint due;
    bit [5:0] id;
    bit [41:0] line;
    bit [511:0] data;
    bit [63:0] mask;
  } response_t;

  vlsu_memory memory;
  vlsu_rng rng;
  int seed;

  // settings, changed by the tests
  int latency_min;
  int latency_max;
  int credit_delay_min;
  int credit_delay_max;
  int gap_percent;
  bit hold_credits;
  bit hold_responses;
  longint release_at;
  bit late_release;
  bit released;

  // directed latency of single lines, which overrides the range above for every load request to them
  int line_latency [bit [41:0]];

  longint cycle;
  response_t responses [$];
  longint credit_due [$];
  int credits_owed;
  int rsp_credits;

  initial begin
    memory = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed * 64 + 7);
    latency_min = 4;
    latency_max = 4;
    credit_delay_min = 0;
    credit_delay_max = 0;
    gap_percent = 0;
    hold_credits = 0;
    hold_responses = 0;
    release_at = -1;
    late_release = 0;
    released = 1;
    cycle = 0;
    credits_owed = 0;
    rsp_credits = RSP_CREDITS;
    dc_req_credit = 1'b0;
    dc_rsp_valid = 1'b0;
    dc_rsp_id = '0;
    dc_rsp_data = '0;
    dc_rsp_mask = '0;
    rsp_line = '0;
  end

  function void set_line_latency(bit [41:0] line, int latency);
    line_latency[line] = latency;
  endfunction

  function void clear_line_latency();
    line_latency.delete();
  endfunction

  function bit busy();
    return responses.size() > 0 || credit_due.size() > 0 || credits_owed > 0;
  endfunction

  always @(posedge clk) begin
    response_t response;
    bit [511:0] line_data;
    bit [511:0] junk;
    int count;

    // with late_release set, the cache leaves reset only at the edge at which issue_ready first rises
    if (!rst_n) released = 0;
    else if (!late_release || issue_ready === 1'b1) released = 1;

    if (!released) begin
      if (rst_n && dc_req_valid === 1'b1) fail($sformatf("dc_req in cycle %0d while the cache is in reset", cycle));
      responses.delete();
      credit_due.delete();
      credits_owed = 0;
      rsp_credits = RSP_CREDITS;
      dc_req_credit <= 1'b0;
      dc_rsp_valid <= 1'b0;
    end else begin
      // credits back from the unit
      if (dc_rsp_credit === 1'b1) begin
        rsp_credits++;
        if (rsp_credits > RSP_CREDITS) fail($sformatf("dc_rsp_credit in cycle %0d returns more than %0d credits", cycle, RSP_CREDITS));
      end

      // requests in arrival order, which keeps the order of every line
      if (dc_req_valid === 1'b1) begin
        credit_due.push_back(cycle + 1 + rng.range(credit_delay_min, credit_delay_max));
        if (dc_req_write) begin
          memory.write_line(dc_req_addr, dc_req_data, dc_req_mask);
        end else begin
          line_data = memory.read_line(dc_req_addr);
          junk = rng.wide();
          for (int k = 0; k < 64; k++) begin
            if (!dc_req_mask[k]) line_data[k*8 +: 8] = junk[k*8 +: 8];
          end
          if (line_latency.exists(dc_req_addr)) response.due = cycle + line_latency[dc_req_addr];
          else response.due = cycle + rng.range(latency_min, latency_max);
          response.id = dc_req_id;
          response.line = dc_req_addr;
          response.data = line_data;
          response.mask = dc_req_mask;
          responses.push_back(response);
        end
      end

      // request credits
      count = 0;
      foreach (credit_due[n]) if (credit_due[n] <= cycle + 1) count++;
      for (int n = credit_due.size() - 1; n >= 0; n--) if (credit_due[n] <= cycle + 1) credit_due.delete(n);
      credits_owed += count;
      if (credits_owed > 0 && (!hold_credits || release_at == cycle + 1)) begin
        dc_req_credit <= 1'b1;
        credits_owed--;
      end else begin
        dc_req_credit <= 1'b0;
      end

      // responses in request order
      if (responses.size() > 0 && responses[0].due <= cycle + 1 && rsp_credits > 0 && !hold_responses && !rng.chance(gap_percent)) begin
        response = responses.pop_front();
        rsp_credits--;
        dc_rsp_valid <= 1'b1;
        dc_rsp_id <= response.id;
        dc_rsp_data <= response.data;
        dc_rsp_mask <= response.mask;
        rsp_line <= response.line;
      end else begin
        dc_rsp_valid <= 1'b0;
        dc_rsp_id <= rng.next();
        dc_rsp_data <= rng.wide();
        dc_rsp_mask <= {rng.next(), rng.next()};
      end
    end
    cycle++;
  end

endmodule
