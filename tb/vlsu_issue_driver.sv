module vlsu_issue_driver
  import vlsu_tb_pkg::*;
  import vlsu_ref_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        issue_valid,
  input  logic        issue_ready,
  output logic        issue_store,
  output logic [1:0]  issue_kind,
  output logic [1:0]  issue_ew,
  output logic [2:0]  issue_nf,
  output logic [8:0]  issue_vl,
  output logic [4:0]  issue_vd,
  output logic [4:0]  issue_vs,
  output logic [47:0] issue_base,
  output logic [47:0] issue_stride,
  output logic [47:0] issue_lo,
  output logic [47:0] issue_hi
);

  timeunit 1ns;
  timeprecision 1ps;

  vlsu_ref_model model;
  vlsu_rng rng;
  int seed;
  vlsu_op waiting [$];
  vlsu_op current;
  longint offered_cycle;
  int accepted_count;
  int reset_epoch;
  bit reset_seen;
  bit offered;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed * 64 + 13);
    accepted_count = 0;
    reset_epoch = 0;
    offered_cycle = 0;
    current = null;
    offered = 0;
    reset_seen = 0;
    issue_valid = 1'b0;
    issue_store = 1'b0;
    issue_kind = '0;
    issue_ew = '0;
    issue_nf = '0;
    issue_vl = '0;
    issue_vd = '0;
    issue_vs = '0;
    issue_base = '0;
    issue_stride = '0;
    issue_lo = '0;
    issue_hi = '0;
  end

  function bit idle();
    return current == null && waiting.size() == 0;
  endfunction

  // a source with a load write still to come holds the operation back, as issue would
  function bit sources_busy(vlsu_op op);
    if (op.store) begin
      for (int field = 0; field < op.field_count(); field++) if (model.register_busy(op.vd + field)) return 1;
    end
    if (op.kind == KIND_INDEXED && model.register_busy(op.vs)) return 1;
    return 0;
  endfunction

  // a dependent operation goes on the wake count alone, as issue does, and not on the writes seen so far. Its
  // first source beat is requested in the cycle after the promised write.
  function bit may_offer(vlsu_op op);
    longint promise;
    if (op.wake_source == null) return !sources_busy(op);
    if (!op.wake_source.wake_seen) return 0;
    promise = op.wake_source.wake_cycle + model.wake_promise(op.wake_source);
    return cycle_count + 2 >= promise + 1;
  endfunction

  // vector issue is reset with the core, which withdraws every operation not yet transferred
  always @(negedge rst_n) begin
    reset_epoch++;
    reset_seen = 1;
  end

  always @(posedge clk) begin
    if (reset_seen) begin
      reset_seen = 0;
      if (current != null) current.dropped = 1;
      foreach (waiting[n]) waiting[n].dropped = 1;
      current = null;
      offered = 0;
      waiting.delete();
    end
    if (current != null && issue_valid === 1'b1 && issue_ready === 1'b1 && rst_n === 1'b1) begin
      model.accept(current, cycle_count + 1);
      accepted_count++;
      current = null;
      offered = 0;
    end
    if (current == null && waiting.size() > 0) begin
      if (may_offer(waiting[0])) current = waiting.pop_front();
    end
    // nested, so that no member of a null handle is evaluated
    if (current == null) begin
      offered = 0;
      // fields carry noise while nothing is offered
      issue_valid <= 1'b0;
      issue_store <= rng.next();
      issue_kind <= rng.next();
      issue_ew <= rng.next();
      issue_nf <= rng.next();
      issue_vl <= rng.next();
      issue_vd <= rng.next();
      issue_vs <= rng.next();
      issue_base <= {rng.next(), rng.next()};
      issue_stride <= {rng.next(), rng.next()};
      issue_lo <= {rng.next(), rng.next()};
      issue_hi <= {rng.next(), rng.next()};
    end else if (current.accept_cycle < 0 && !offered) begin
      offered = 1;
      model.exact_range(current);
      if (current.widen > 0) begin
        if (current.lo >= current.widen) current.lo -= current.widen;
        if (current.hi <= ADDRESS_MASK - current.widen) current.hi += current.widen;
      end
      offered_cycle = cycle_count + 1;
      issue_valid <= 1'b1;
      issue_store <= current.store;
      issue_kind <= current.kind;
      issue_ew <= current.ew;
      issue_nf <= (current.kind == KIND_SEGMENT) ? current.nf : 3'(rng.next());
      issue_vl <= current.vl;
      issue_vd <= current.vd;
      issue_vs <= (current.kind == KIND_INDEXED) ? current.vs : 5'(rng.next());
      issue_base <= current.base;
      issue_stride <= (current.kind == KIND_STRIDED) ? current.stride : 48'({rng.next(), rng.next()});
      issue_lo <= current.lo;
      issue_hi <= current.hi;
    end
  end

endmodule
