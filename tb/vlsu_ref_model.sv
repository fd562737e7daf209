package vlsu_ref_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import vlsu_tb_pkg::*;

  typedef struct {
    longint cycle;
    int vreg;
    int beat;
  } read_expect_t;

  typedef struct {
    longint cycle;
    bit write;
    bit [41:0] line;
    bit [63:0] mask;
  } request_record_t;

  // operations in issue order in, expected register writes and cache traffic out
  class vlsu_ref_model;
    vlsu_memory memory;
    bit [511:0] rf [32][4];

    vlsu_op loads [$];
    vlsu_op stores [$];
    read_expect_t reads [$];
    request_record_t requests [$];
    longint ready_low_from;
    longint ready_low_until;
    int serial;

    // control as the core holds it
    bit forward_en;
    bit coalesce_en;
    bit count_en;

    // events since the counter baseline
    int unsigned load_ops;
    int unsigned store_ops;
    int unsigned load_lines;
    int unsigned store_lines;

    // set while the cache answers at a varying latency, so that beats may wait behind other operations
    bit bursty;

    // load requests in the order of the loads, and the sent ones whose responses are due
    int lanes;
    bit plan_known;
    vlsu_op planned [$];
    vlsu_op request_owner [$];
    bit [41:0] request_line [$];
    bit request_last [$];
    longint write_history [$];

    // figures
    int max_latency;
    int max_tail;
    int beats_measured;
    int max_wake_hold;

    function new();
      memory = new();
      forward_en = 1;
      coalesce_en = 1;
      count_en = 1;
      max_latency = -1;
      max_tail = -1;
      max_wake_hold = -1;
      ready_low_from = -1;
      ready_low_until = -2;
      lanes = 2;
      plan_known = 1;
    endfunction

    // element addresses
    function bit [63:0] element_value(int vreg, int element, int width);
      bit [63:0] value;
      int first;
      value = 0;
      first = element * width;
      for (int k = 0; k < width; k++) begin
        value[k*8 +: 8] = rf[vreg][(first + k) >> 6][((first + k) & 63)*8 +: 8];
      end
      return value;
    endfunction

    function bit [47:0] element_address(vlsu_op op, int element, int field);
      bit [47:0] width;
      bit [47:0] index;
      bit [47:0] records;
      width = op.width();
      index = element;
      case (op.kind)
        KIND_UNIT: return op.base + index * width;
        KIND_STRIDED: return op.base + index * op.stride;
        KIND_INDEXED: return op.base + element_value(op.vs, element, op.width());
        default: begin
          records = op.field_count();
          return op.base + (index * records + field) * width;
        end
      endcase
    endfunction

    // exact byte bounds of an operation, from the current architectural state
    function void exact_range(vlsu_op op);
      bit [47:0] low;
      bit [47:0] high;
      bit [47:0] address;
      low = ADDRESS_MASK;
      high = 0;
      for (int field = 0; field < op.field_count(); field++) begin
        for (int element = 0; element < op.vl; element++) begin
          for (int k = 0; k < op.width(); k++) begin
            address = element_address(op, element, field) + k;
            if (address < low) low = address;
            if (address > high) high = address;
          end
        end
      end
      op.lo = low;
      op.hi = high;
    endfunction

    function bit register_busy(int vreg);
      foreach (loads[n]) begin
        for (int slot = 0; slot < 32; slot++) begin
          if (loads[n].expected_enable[slot] != 0 && !loads[n].written[slot] && loads[n].vd + slot / 4 == vreg) return 1;
        end
      end
      return 0;
    endfunction

    function bit register_read_pending(int vreg);
      foreach (reads[n]) if (reads[n].vreg == vreg) return 1;
      return 0;
    endfunction

    // an operation transferred at edge transfer_edge
    function void accept(vlsu_op op, longint transfer_edge);
      int beats;
      op.serial = serial++;
      op.accept_cycle = transfer_edge;
      op.registers = op.field_count();
      beats = 0;
      if (op.store) begin
        for (int field = 0; field < op.registers; field++) begin
          for (int beat = 0; beat < BEATS; beat++) begin
            reads.push_back('{transfer_edge + beats, op.vd + field, beat});
            beats++;
          end
        end
      end
      if (op.kind == KIND_INDEXED) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          reads.push_back('{transfer_edge + beats, op.vs, beat});
          beats++;
        end
      end
      op.source_beats = beats;
      if (beats > 0) begin
        ready_low_from = transfer_edge;
        ready_low_until = transfer_edge + beats - 2;
      end
      if (op.store) accept_store(op);
      else accept_load(op);
      if (count_en) begin
        if (op.store) store_ops++;
        else load_ops++;
      end
    endfunction

    function void accept_load(vlsu_op op);
      bit [47:0] element_base;
      bit [47:0] address;
      bit [41:0] line;
      int position;
      int slot;
      for (int field = 0; field < op.registers; field++) begin
        for (int element = 0; element < op.vl; element++) begin
          element_base = element_address(op, element, field);
          for (int k = 0; k < op.width(); k++) begin
            address = element_base + k;
            position = element * op.width() + k;
            slot = field * BEATS + position / 64;
            op.expected_data[slot][(position % 64)*8 +: 8] = memory.read_byte(address);
            op.expected_enable[slot][position % 64] = 1'b1;
            line = address[47:6];
            if (!op.line_need.exists(line)) begin
              op.line_need[line] = 0;
              op.line_slots[line] = 0;
            end
            op.line_need[line][address[5:0]] = 1'b1;
            op.line_slots[line][slot] = 1'b1;
          end
        end
      end
      op.pending_writes = 0;
      for (slot = 0; slot < 32; slot++) begin
        if (op.expected_enable[slot] != 0) begin
          op.pending_writes++;
          for (int k = 0; k < 64; k++) begin
            if (op.expected_enable[slot][k]) rf[op.vd + slot / 4][slot % 4][k*8 +: 8] = op.expected_data[slot][k*8 +: 8];
          end
        end
      end
      loads.push_back(op);
      plan_requests(op);
    endfunction

    // The requests of a load follow from its shape (vlsu_agen). A load that forwards from a store still asks for
    // every byte that it needs.
    function void plan_requests(vlsu_op op);
      op.plan_lines.delete();
      op.plan_masks.delete();
      op.requests_seen = 0;
      op.plan_lost = !plan_known;
      if (op.kind == KIND_UNIT || op.kind == KIND_SEGMENT) plan_run(op);
      else plan_elements(op);
      planned.push_back(op);
    endfunction

    function void plan_push(vlsu_op op, bit [41:0] line, bit [63:0] mask);
      op.plan_lines.push_back(line);
      op.plan_masks.push_back(mask);
    endfunction

    // one contiguous run; a short last beat that ends in the line of the beat before it splits that line at o
    function void plan_run(vlsu_op op);
      int bytes;
      int offset;
      int lines;
      int last_beat;
      bit twice;
      bit [63:0] mask;
      bit [63:0] below;
      bytes = op.vl * op.field_count() * op.width();
      offset = op.base[5:0];
      lines = (offset + bytes - 1) / 64 + 1;
      last_beat = (bytes - 1) / 64;
      twice = offset != 0 && last_beat >= 1 && bytes % 64 != 0 && offset + bytes <= 64 * (last_beat + 1);
      below = (64'd1 << offset) - 1;
      for (int k = 0; k < lines; k++) begin
        mask = '1;
        if (k == 0) mask &= ~below;
        if (k == lines - 1) mask &= '1 >> (63 - (offset + bytes - 1) % 64);
        if (twice && k == lines - 1) begin
          plan_push(op, op.base[47:6] + 42'(k), mask & below);
          plan_push(op, op.base[47:6] + 42'(k), mask & ~below);
        end else begin
          plan_push(op, op.base[47:6] + 42'(k), mask);
        end
      end
    endfunction

    // bytes of an element in its first line, or in the next line with rest set
    function bit [63:0] element_mask(bit [47:0] address, int width, bit rest);
      bit [63:0] mask;
      mask = 0;
      for (int k = 0; k < width; k++) begin
        if ((int'(address[5:0]) + k >= 64) == rest) mask[(int'(address[5:0]) + k) % 64] = 1'b1;
      end
      return mask;
    endfunction

    // Windows of LANES elements from the first element of each register beat. A request takes the first element
    // not yet requested and, with coalescing, every later element of the window in its line, up to an element that
    // crosses into the next line. That element's remaining bytes go alone in the next request.
    function void plan_elements(vlsu_op op);
      int width;
      int per_beat;
      int first;
      int window_end;
      int crossing;
      bit [47:0] address [8];
      bit taken [8];
      bit [41:0] line;
      bit [63:0] mask;
      width = op.width();
      per_beat = 64 / width;
      first = 0;
      while (first < op.vl) begin
        window_end = first + lanes;
        if (window_end > first - first % per_beat + per_beat) window_end = first - first % per_beat + per_beat;
        if (window_end > op.vl) window_end = op.vl;
        for (int element = first; element < window_end; element++) begin
          address[element - first] = element_address(op, element, 0);
          taken[element - first] = 0;
        end
        for (int head = first; head < window_end; head++) begin
          if (taken[head - first]) continue;
          line = address[head - first][47:6];
          mask = element_mask(address[head - first], width, 0);
          taken[head - first] = 1;
          crossing = (int'(address[head - first][5:0]) + width > 64) ? head : -1;
          if (coalesce_en && crossing < 0) begin
            for (int other = head + 1; other < window_end; other++) begin
              if (!taken[other - first] && address[other - first][47:6] == line) begin
                mask |= element_mask(address[other - first], width, 0);
                taken[other - first] = 1;
                if (int'(address[other - first][5:0]) + width > 64) begin
                  crossing = other;
                  break;
                end
              end
            end
          end
          plan_push(op, line, mask);
          if (crossing >= 0) plan_push(op, line + 42'd1, element_mask(address[crossing - first], width, 1));
        end
        first = window_end;
      end
    endfunction

    function bit plan_fits(vlsu_op op, int index, bit [41:0] line, bit [63:0] mask);
      if (index >= op.plan_lines.size() || op.plan_lines[index] != line) return 0;
      return mask == op.plan_masks[index];
    endfunction

    function string plan_text(vlsu_op op, int index);
      if (index >= op.plan_lines.size()) return $sformatf("none after its %0d requests", op.plan_lines.size());
      return $sformatf("line %h mask %h", op.plan_lines[index], op.plan_masks[index]);
    endfunction

    // Loads send their requests one load after the other. After a miss the load keeps the requests until one
    // fits the first request of the next load.
    function void match_request(longint cycle, bit [41:0] line, bit [63:0] mask);
      vlsu_op op;
      bit last;
      if (planned.size() == 0) begin
        fail($sformatf("load line %h in cycle %0d, after every load has sent its requests", line, cycle));
        request_owner.push_back(null);
        request_line.push_back(line);
        request_last.push_back(0);
        return;
      end
      op = planned[0];
      if (op.plan_lost && planned.size() > 1 && plan_fits(planned[1], 0, line, mask)) begin
        void'(planned.pop_front());
        op = planned[0];
      end
      if (!op.plan_lost && !plan_fits(op, op.requests_seen, line, mask)) begin
        fail($sformatf("load line %h mask %h in cycle %0d is request %0d of %s, which should be %s", line, mask, cycle,
                       op.requests_seen, op.describe(), plan_text(op, op.requests_seen)));
        op.plan_lost = 1;
      end
      op.requests_seen++;
      last = !op.plan_lost && op.requests_seen == op.plan_lines.size();
      if (last) void'(planned.pop_front());
      request_owner.push_back(op);
      request_line.push_back(line);
      request_last.push_back(last);
    endfunction

    function void accept_store(vlsu_op op);
      bit [47:0] element_base;
      bit [47:0] address;
      bit [7:0] value;
      int position;
      // higher elements are applied later, so the higher index wins
      for (int element = 0; element < op.vl; element++) begin
        for (int field = 0; field < op.registers; field++) begin
          element_base = element_address(op, element, field);
          for (int k = 0; k < op.width(); k++) begin
            address = element_base + k;
            position = element * op.width() + k;
            value = rf[op.vd + field][position / 64][(position % 64)*8 +: 8];
            memory.write_byte(address, value);
            op.final_byte[address] = value;
            if (!op.allowed.exists(address)) op.allowed[address] = 0;
            op.allowed[address][value] = 1'b1;
          end
        end
      end
      op.final_count = 0;
      stores.push_back(op);
    endfunction

    // register-file read port, cycle by cycle
    function void on_rf_read(longint cycle, bit valid, int vreg, int beat);
      while (reads.size() > 0 && reads[0].cycle < cycle) begin
        fail($sformatf("rf_rd v%0d beat %0d due in cycle %0d was not requested", reads[0].vreg, reads[0].beat, reads[0].cycle));
        void'(reads.pop_front());
      end
      if (reads.size() > 0 && reads[0].cycle == cycle) begin
        if (!valid || vreg != reads[0].vreg || beat != reads[0].beat) begin
          fail($sformatf("rf_rd in cycle %0d: expected v%0d beat %0d, seen valid %0d v%0d beat %0d", cycle,
                         reads[0].vreg, reads[0].beat, valid, vreg, beat));
        end
        void'(reads.pop_front());
      end else if (valid) begin
        fail($sformatf("rf_rd v%0d beat %0d in cycle %0d with no source beat due", vreg, beat, cycle));
      end
    endfunction

    // register-file write port
    function void on_rf_write(longint cycle, int vreg, int beat, bit [511:0] data, bit [63:0] enable);
      vlsu_op op;
      int field;
      int slot;
      int queued;
      longint response_edge;
      int latency;
      op = null;
      foreach (loads[n]) begin
        field = vreg - loads[n].vd;
        if (field >= 0 && field < loads[n].registers) begin
          slot = field * BEATS + beat;
          if (loads[n].expected_enable[slot] != 0 && !loads[n].written[slot]) begin
            op = loads[n];
            break;
          end
        end
      end
      if (op == null) begin
        fail($sformatf("rf_wr v%0d beat %0d in cycle %0d belongs to no load", vreg, beat, cycle));
        return;
      end
      if (enable !== op.expected_enable[slot]) begin
        fail($sformatf("rf_wr v%0d beat %0d in cycle %0d for %s: byte enable %h, expected %h", vreg, beat, cycle,
                       op.describe(), enable, op.expected_enable[slot]));
      end
      for (int k = 0; k < 64; k++) begin
        if (op.expected_enable[slot][k] && data[k*8 +: 8] !== op.expected_data[slot][k*8 +: 8]) begin
          fail($sformatf("rf_wr v%0d beat %0d in cycle %0d for %s: byte %0d is %h, expected %h", vreg, beat, cycle,
                         op.describe(), k, data[k*8 +: 8], op.expected_data[slot][k*8 +: 8]));
          break;
        end
      end

      // write order
      if (op.kind == KIND_SEGMENT) begin
        for (int earlier = 0; earlier < field; earlier++) begin
          if (op.expected_enable[earlier * BEATS + beat] != 0 && !op.written[earlier * BEATS + beat]) begin
            fail($sformatf("rf_wr v%0d beat %0d in cycle %0d for %s comes before field %0d", vreg, beat, cycle, op.describe(), earlier));
            break;
          end
        end
      end else begin
        for (int earlier = 0; earlier < beat; earlier++) begin
          if (op.expected_enable[earlier] != 0 && !op.written[earlier]) begin
            fail($sformatf("rf_wr v%0d beat %0d in cycle %0d for %s comes before beat %0d", vreg, beat, cycle, op.describe(), earlier));
            break;
          end
        end
      end

      // latency and wake bounds
      if (op.last_response[slot] >= 0) begin
        response_edge = op.last_response[slot] + 1;
        queued = 0;
        if (bursty) begin
          foreach (write_history[n]) if (write_history[n] > response_edge && write_history[n] < cycle) queued++;
        end else if (op.kind == KIND_SEGMENT) begin
          foreach (op.write_cycles[n]) if (op.write_cycles[n] > response_edge && op.write_cycles[n] < cycle) queued++;
        end
        latency = int'(cycle - response_edge) - queued;
        beats_measured++;
        if (latency > max_latency) max_latency = latency;
        if (latency > LOAD_LATENCY) begin
          fail($sformatf("rf_wr v%0d beat %0d in cycle %0d for %s: %0d edges after its last response (edge %0d), %0d queued",
                         vreg, beat, cycle, op.describe(), int'(cycle - response_edge), response_edge, queued));
        end
        if (op.pending_writes == 1 && int'(cycle - response_edge) > max_tail) max_tail = int'(cycle - response_edge);
      end
      if (op.wake_seen && cycle > op.wake_cycle + wake_promise(op)) begin
        fail($sformatf("rf_wr v%0d beat %0d in cycle %0d for %s: wake was in cycle %0d, which promised the write by cycle %0d", vreg, beat, cycle,
                       op.describe(), op.wake_cycle, op.wake_cycle + wake_promise(op)));
        op.wake_late_reported = 1;
      end

      op.written[slot] = 1;
      op.write_cycles.push_back(cycle);
      write_history.push_back(cycle);
      if (write_history.size() > 64) void'(write_history.pop_front());
      op.pending_writes--;
      retire_loads();
    endfunction

    function void retire_loads();
      for (int n = loads.size() - 1; n >= 0; n--) begin
        if (loads[n].pending_writes == 0 && loads[n].wake_seen) loads.delete(n);
      end
    endfunction

    // a response counts for every beat that needs its line. The mask is not used, because a forwarded line may carry none of the bytes that it completes.
    function void on_response(longint cycle, bit [41:0] line, bit [63:0] mask);
      if (request_owner.size() > 0) begin
        if (request_line[0] != line) fail($sformatf("response of line %h enters at edge %0d, but the oldest load request is line %h", line, cycle + 1, request_line[0]));
        else if (request_last[0]) request_owner[0].last_credit_cycle = cycle + 1;
        if (request_owner[0] != null) begin
          request_owner[0].responses_seen++;
          request_owner[0].own_credit_cycle = cycle + 1;
        end
        void'(request_owner.pop_front());
        void'(request_line.pop_front());
        void'(request_last.pop_front());
      end
      foreach (loads[n]) begin
        if (loads[n].line_slots.exists(line)) begin
          for (int slot = 0; slot < 32; slot++) begin
            if (loads[n].line_slots[line][slot] && !loads[n].written[slot]) begin
              loads[n].last_response[slot] = cycle;
            end
          end
        end
      end
    endfunction

    // one cycle more than the schedule needs covers the transposer's read, which comes before the write
    localparam int WAKE_HOLD_LIMIT = 2;

    // Every wake belongs to the oldest load without one, and comes once that load has all its responses, in the
    // credit cycle of the last one. Only a segment load in bursts may wake later (see wake_deadlines).
    function void on_wake(longint cycle, int vreg);
      vlsu_op op;
      longint credit;
      op = null;
      foreach (loads[n]) begin
        if (!loads[n].wake_seen) begin
          op = loads[n];
          break;
        end
      end
      if (op == null) begin
        fail($sformatf("wake for v%0d in cycle %0d matches no load", vreg, cycle));
        return;
      end
      if (op.vd != vreg) begin
        fail($sformatf("wake for v%0d in cycle %0d, while the oldest load without a wake is %s", vreg, cycle, op.describe()));
        return;
      end
      op.wake_seen = 1;
      op.wake_cycle = cycle;
      credit = last_credit(op);
      if (credit < 0) begin
        fail($sformatf("wake for %s in cycle %0d, before its last response (%0d of its responses in)", op.describe(), cycle, op.responses_seen));
      end else if (cycle < credit) begin
        fail($sformatf("wake for %s in cycle %0d, before the credit of its last response in cycle %0d", op.describe(), cycle, credit));
      end else if (cycle > credit && !(bursty && op.kind == KIND_SEGMENT)) begin
        if (!op.wake_overdue_reported)
          fail($sformatf("wake for %s in cycle %0d, the credit of its last response in cycle %0d", op.describe(), cycle, credit));
      end else if (cycle > credit && op.backlog_cycle >= 0) begin
        if (cycle - op.backlog_cycle > max_wake_hold) max_wake_hold = int'(cycle - op.backlog_cycle);
        if (cycle > op.backlog_cycle + WAKE_HOLD_LIMIT && !op.wake_overdue_reported)
          fail($sformatf("wake for %s in cycle %0d, held back since cycle %0d with a backlog that its window covers", op.describe(), cycle, op.backlog_cycle));
      end
      retire_loads();
    endfunction

    // The credit cycle of a load's last response, or -1 while a response is still due. Without a plan it is taken
    // from the beats, each of which needs a response.
    function longint last_credit(vlsu_op op);
      longint latest;
      if (!op.plan_lost) return op.responses_seen == op.plan_lines.size() ? op.own_credit_cycle : -1;
      latest = -1;
      for (int slot = 0; slot < 32; slot++) begin
        if (op.expected_enable[slot] != 0) begin
          if (op.last_response[slot] < 0) return -1;
          if (op.last_response[slot] + 1 > latest) latest = op.last_response[slot] + 1;
        end
      end
      return latest;
    endfunction

    // A delayed segment wake goes out in the cycle after the one in which the beats still owed to the load and to
    // older segment loads, with the load beats whose lines have entered, fit its window with one slot to spare, if
    // every older load has its wake.
    function void wake_deadlines(longint cycle);
      int backlog;
      int committed;
      longint credit;
      committed = 0;
      foreach (loads[n]) begin
        if (loads[n].kind == KIND_SEGMENT) continue;
        for (int slot = 0; slot < 32; slot++)
          if (loads[n].expected_enable[slot] != 0 && !loads[n].written[slot] && loads[n].last_response[slot] >= 0) committed++;
      end
      backlog = 0;
      foreach (loads[n]) begin
        if (loads[n].kind == KIND_SEGMENT) backlog += loads[n].pending_writes;
        if (loads[n].wake_seen) continue;
        credit = last_credit(loads[n]);
        if (credit >= 0 && cycle >= credit && !loads[n].wake_overdue_reported) begin
          if (!(bursty && loads[n].kind == KIND_SEGMENT)) begin
            if (cycle > credit) begin
              fail($sformatf("no wake for %s in cycle %0d, the credit cycle of its last response", loads[n].describe(), credit));
              loads[n].wake_overdue_reported = 1;
            end
          end else begin
            if (loads[n].backlog_cycle < 0 && backlog + committed <= 2 * loads[n].field_count() + 3) loads[n].backlog_cycle = cycle;
            if (loads[n].backlog_cycle >= 0 && cycle > loads[n].backlog_cycle + WAKE_HOLD_LIMIT) begin
              fail($sformatf("no wake for %s by cycle %0d: its last credit was in cycle %0d, and since cycle %0d its window holds the beats still owed",
                             loads[n].describe(), cycle, credit, loads[n].backlog_cycle));
              loads[n].wake_overdue_reported = 1;
            end
          end
        end
        break;
      end
    endfunction

    // cycles from the wake to the last write. Issue reads the register on this count whatever the cache latency,
    // so the bound holds in bursts as well.
    function int wake_promise(vlsu_op op);
      int promise;
      promise = WAKE_TO_WRITE;
      if (op.kind == KIND_SEGMENT) promise += 2 * op.field_count() - 1;
      return promise;
    endfunction

    // deadlines that pass without an event
    function void tick(longint cycle);
      wake_deadlines(cycle);
      foreach (loads[n]) begin
        if (loads[n].wake_seen && !loads[n].wake_late_reported) begin
          for (int slot = 0; slot < 32; slot++) begin
            if (loads[n].expected_enable[slot] != 0 && !loads[n].written[slot] && cycle > loads[n].wake_cycle + wake_promise(loads[n])) begin
              fail($sformatf("%s: v%0d beat %0d not written %0d cycles after its wake in cycle %0d", loads[n].describe(),
                             loads[n].vd + slot / 4, slot % 4, wake_promise(loads[n]), loads[n].wake_cycle));
              loads[n].wake_late_reported = 1;
              break;
            end
          end
        end
      end
    endfunction

    // request channel
    function void on_request(longint cycle, bit write, bit [41:0] line, bit [5:0] id, bit [511:0] data, bit [63:0] mask);
      request_record_t record;
      record.cycle = cycle;
      record.write = write;
      record.line = line;
      record.mask = mask;
      requests.push_back(record);
      if (requests.size() > 4096) void'(requests.pop_front());
      if (write) begin
        if (id != 0) fail($sformatf("store line %h in cycle %0d has id %0d", line, cycle, id));
        on_store_line(cycle, line, data, mask);
        if (count_en) store_lines++;
      end else begin
        on_load_line(cycle, line, data, mask);
        match_request(cycle, line, mask);
        if (count_en) load_lines++;
      end
    endfunction

    function void on_load_line(longint cycle, bit [41:0] line, bit [511:0] data, bit [63:0] mask);
      bit [63:0] needed;
      bit found;
      int owners;
      int owner;
      needed = 0;
      found = 0;
      owners = 0;
      owner = 0;
      if (data != 0) fail($sformatf("load line %h in cycle %0d carries data", line, cycle));
      foreach (loads[n]) begin
        if (loads[n].line_need.exists(line)) begin
          found = 1;
          owners++;
          owner = n;
          needed |= loads[n].line_need[line];
          if ((loads[n].line_need[line] & mask) != 0 || mask == 0) begin
            if (loads[n].first_request_cycle < 0) loads[n].first_request_cycle = cycle;
            loads[n].last_request_cycle = cycle;
          end
        end
      end
      if (!found) fail($sformatf("load line %h in cycle %0d is needed by no load in flight", line, cycle));
      else if ((mask & ~needed) != 0) fail($sformatf("load line %h in cycle %0d asks for bytes %h that no load needs", line, cycle, mask & ~needed));

      // a contiguous load asks for each byte once, also where it requests its last line twice
      if (owners == 1 && (loads[owner].kind == KIND_UNIT || loads[owner].kind == KIND_SEGMENT)) begin
        if (!loads[owner].line_asked.exists(line)) loads[owner].line_asked[line] = 0;
        if ((loads[owner].line_asked[line] & mask) != 0)
          fail($sformatf("load line %h in cycle %0d asks again for bytes %h of %s", line, cycle, loads[owner].line_asked[line] & mask, loads[owner].describe()));
        loads[owner].line_asked[line] |= mask;
      end
    endfunction

    function bit store_fits(vlsu_op op, bit [41:0] line, bit [511:0] data, bit [63:0] mask);
      bit [47:0] address;
      for (int k = 0; k < 64; k++) begin
        if (mask[k]) begin
          address = {line, k[5:0]};
          if (!op.allowed.exists(address)) return 0;
          if (!op.allowed[address][data[k*8 +: 8]]) return 0;
        end
      end
      return 1;
    endfunction

    function string misfit(vlsu_op op, bit [41:0] line, bit [511:0] data, bit [63:0] mask);
      bit [47:0] address;
      for (int k = 0; k < 64; k++) begin
        if (mask[k]) begin
          address = {line, k[5:0]};
          if (!op.allowed.exists(address)) return $sformatf(", byte %0d is outside %s", k, op.describe());
          if (!op.allowed[address][data[k*8 +: 8]]) return $sformatf(", byte %0d is %h where %s writes %h", k, data[k*8 +: 8], op.describe(), op.final_byte[address]);
        end
      end
      return "";
    endfunction

    function string first_missing(vlsu_op op);
      foreach (op.final_byte[address]) begin
        if (!op.last_byte.exists(address)) return $sformatf(", byte %h never written", address);
        if (op.last_byte[address] != op.final_byte[address]) return $sformatf(", byte %h is %h, final %h", address, op.last_byte[address], op.final_byte[address]);
      end
      return "";
    endfunction

    function bit store_complete(vlsu_op op);
      return op.final_count == op.final_byte.num();
    endfunction

    function void on_store_line(longint cycle, bit [41:0] line, bit [511:0] data, bit [63:0] mask);
      vlsu_op op;
      bit [47:0] address;
      bit was_final;
      bit now_final;
      if (stores.size() == 0) begin
        fail($sformatf("store line %h in cycle %0d with no store in the queue", line, cycle));
        return;
      end
      if (store_complete(stores[0]) && stores.size() > 1 && store_fits(stores[1], line, data, mask)) begin
        void'(stores.pop_front());
      end else if (!store_fits(stores[0], line, data, mask)) begin
        fail($sformatf("store line %h mask %h in cycle %0d does not belong to the oldest store %s%s%s", line, mask, cycle,
                       stores[0].describe(), store_complete(stores[0]) ? " (complete) nor to the next" : first_missing(stores[0]),
                       misfit(stores.size() > 1 && store_complete(stores[0]) ? stores[1] : stores[0], line, data, mask)));
        return;
      end
      op = stores[0];
      for (int k = 0; k < 64; k++) begin
        if (mask[k]) begin
          address = {line, k[5:0]};
          was_final = op.last_byte.exists(address) && op.last_byte[address] == op.final_byte[address];
          now_final = data[k*8 +: 8] == op.final_byte[address];
          op.last_byte[address] = data[k*8 +: 8];
          if (now_final && !was_final) op.final_count++;
          if (was_final && !now_final) op.final_count--;
        end
      end
      if (op.first_line_cycle < 0) op.first_line_cycle = cycle;
      op.last_line_cycle = cycle;
      op.lines_sent++;
    endfunction

    function bit quiet();
      if (loads.size() > 0) return 0;
      if (reads.size() > 0) return 0;
      foreach (stores[n]) if (!store_complete(stores[n])) return 0;
      return 1;
    endfunction

    // a core reset drops every operation, and the state is what reached the cache and the register file
    function void on_reset(vlsu_memory cache_memory);
      loads.delete();
      stores.delete();
      reads.delete();
      planned.delete();
      request_owner.delete();
      request_line.delete();
      request_last.delete();
      ready_low_from = -1;
      ready_low_until = -2;
      memory.copy_from(cache_memory);
    endfunction

    function void clear_events();
      load_ops = 0;
      store_ops = 0;
      load_lines = 0;
      store_lines = 0;
    endfunction

    function void final_check(vlsu_memory cache_memory);
      int reported;
      foreach (loads[n]) begin
        fail($sformatf("%s did not finish: %0d beats unwritten, wake %0d", loads[n].describe(), loads[n].pending_writes, loads[n].wake_seen));
        break;
      end
      foreach (stores[n]) begin
        if (!store_complete(stores[n])) begin
          fail($sformatf("%s did not drain: %0d of %0d bytes final after %0d lines", stores[n].describe(), stores[n].final_count,
                         stores[n].final_byte.num(), stores[n].lines_sent));
          break;
        end
      end
      reported = 0;
      foreach (memory.lines[line]) begin
        if (cache_memory.read_line(line) != memory.lines[line] && reported == 0) begin
          fail($sformatf("memory line %h differs from the model at the end", line));
          reported++;
        end
      end
      foreach (cache_memory.lines[line]) begin
        if (memory.read_line(line) != cache_memory.lines[line] && reported == 0) begin
          fail($sformatf("memory line %h differs from the model at the end", line));
          reported++;
        end
      end
    endfunction
  endclass

endpackage
