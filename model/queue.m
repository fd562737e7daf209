-- load-store queue pipeline, one rule firing per clock cycle

const
  FORWARD_EN: true;
  ENTRIES: 2;
  LOADS: 1;
  BYTES: 3;
  LINE_BYTES: 2;
  LINES: 2;
  VALUES: 3;

type
  entry_t: 0..ENTRIES-1;
  byte_t: 0..BYTES-1;
  line_t: 0..LINES-1;
  value_t: 0..VALUES-1;
  bytes_t: array[byte_t] of boolean;

  -- data is what a store writes to the watched byte, and expect the
  -- issue-order value of the watched byte for a load that reads it
  op_t: record
    store: boolean;
    unit: boolean;
    bytes: bytes_t;
    lo: byte_t;
    hi: byte_t;
    data: value_t;
    expect: value_t;
  end;

  store_t: record
    valid: boolean;
    unit: boolean;
    bytes: bytes_t;
    lo: byte_t;
    hi: byte_t;
    data: value_t;
    rows: boolean;
    buffer: value_t;
    sent: array[line_t] of boolean;
    loads_ahead: 0..LOADS;
    references: 0..LOADS;
  end;

  load_t: record
    bytes: bytes_t;
    expect: value_t;
    forward: boolean;
    forward_entry: entry_t;
    formed: array[line_t] of boolean;
    sent: array[line_t] of boolean;
  end;

  state_t: record
    closing: boolean;
    issue_valid: boolean;
    issue: op_t;
    queue: array[entry_t] of store_t;
    head: entry_t;
    count: 0..ENTRIES;
    loads: array[0..LOADS-1] of load_t;
    load_count: 0..LOADS;
    watched: byte_t;
    memory: value_t;
    program: value_t;
    next_data: value_t;
  end;

var
  s: state_t;

function line_of(b: byte_t): line_t;
begin
  return b / LINE_BYTES;
end;

function in_line(bytes: bytes_t; l: line_t): boolean;
begin
  return exists b: byte_t do bytes[b] & line_of(b) = l end;
end;

function contiguous(mask: 1..7): boolean;
var
  m: 0..15;
begin
  m := mask;
  while (m & 1) = 0 do
    m := m >> 1;
  end;
  return (m & (m + 1)) = 0;
end;

function lowest(bytes: bytes_t): byte_t;
begin
  for b: byte_t do
    if bytes[b] then
      return b;
    end;
  end;
  error "empty byte set";
end;

function highest(bytes: bytes_t): byte_t;
var
  h: byte_t;
begin
  h := 0;
  for b: byte_t do
    if bytes[b] then
      h := b;
    end;
  end;
  return h;
end;

function slot(age: 0..ENTRIES-1): entry_t;
begin
  return (s.head + age) % ENTRIES;
end;

function forwarding_loads(e: entry_t): 0..LOADS;
var
  n: 0..LOADS;
begin
  n := 0;
  for i := 0 to LOADS-1 do
    if i < s.load_count & s.loads[i].forward & s.loads[i].forward_entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_entry(e: entry_t);
begin
  undefine s.queue[e];
  s.queue[e].valid := false;
end;

procedure pop_load();
begin
  for i := 0 to LOADS-1 do
    if i + 1 < s.load_count then
      s.loads[i] := s.loads[i+1];
    end;
  end;
  s.load_count := s.load_count - 1;
  undefine s.loads[s.load_count];
end;

-- Values are kept for one watched byte only. Every byte is handled alike and
-- each start state watches another one, so all bytes are checked.
ruleset watched: byte_t do
  startstate
  begin
    undefine s;
    s.closing := false;
    s.watched := watched;
    s.issue_valid := false;
    for e: entry_t do
      s.queue[e].valid := false;
    end;
    s.head := 0;
    s.count := 0;
    s.load_count := 0;
    s.memory := 0;
    s.program := 0;
    s.next_data := 1;
  end;
end;

-- one cycle: offer is 0 for none, 1 for a load, 2 for a store; port is a free
-- request credit, rows a store's data rows arriving in the store data buffer,
-- spacing the address generator holding back its next request. Stores that
-- write the watched byte write 1 and 2 in turn.

ruleset offer: 0..2; unit: boolean; mask: 1..7;
        port: boolean; rows: boolean; spacing: boolean do
  rule "cycle"
    (offer = 0 -> (!unit & mask = 1))
    & (offer = 1 -> !unit)
    & (offer = 2 & unit -> contiguous(mask))
    & (offer != 0 -> (!s.issue_valid | s.issue.store | s.load_count < LOADS))
    & (port -> (s.count > 0 | s.load_count > 0))
    & (rows -> exists e: entry_t do s.queue[e].valid & !s.queue[e].rows end)
    & (spacing -> s.load_count > 0)
    & (s.closing -> (offer = 0 & !spacing & port = (s.count > 0 | s.load_count > 0)
                     & rows = exists e: entry_t do s.queue[e].valid & !s.queue[e].rows end))
  ==>
  var
    old: state_t;
    bytes: bytes_t;
    overlaps: 0..ENTRIES;
    other_overlap: boolean;
    youngest: entry_t;
    dispatch: boolean;
    dispatch_forward: boolean;
    ir_leaves: boolean;
    accept: boolean;
    line: line_t;
    has_line: boolean;
    load_request: boolean;
    load_done: boolean;
    forwarded: boolean;
    e: entry_t;
    h: entry_t;
    store_line: line_t;
    store_ready: boolean;
    tail: entry_t;
    oldest_without_rows: entry_t;
    b: byte_t;
  begin
    old := s;
    for b: byte_t do
      bytes[b] := ((mask >> b) & 1) = 1;
    end;

    -- range check of the load in the issue register
    dispatch := false;
    dispatch_forward := false;
    if old.issue_valid & !old.issue.store then
      overlaps := 0;
      other_overlap := false;
      for age := 0 to ENTRIES-1 do
        e := (old.head + age) % ENTRIES;
        if age < old.count then
          if old.queue[e].lo <= old.issue.hi & old.issue.lo <= old.queue[e].hi then
            overlaps := overlaps + 1;
            youngest := e;
            if !old.queue[e].unit then
              other_overlap := true;
            end;
          end;
        end;
      end;
      if old.load_count < LOADS then
        if overlaps = 0 then
          dispatch := true;
        elsif overlaps = 1 & !other_overlap & FORWARD_EN then
          dispatch := true;
          dispatch_forward := true;
        end;
      end;
    end;

    -- oldest dispatched load: forward slot or next line request
    load_request := false;
    load_done := false;
    if old.load_count > 0 & !spacing then
      has_line := false;
      for l: line_t do
        if !has_line & in_line(old.loads[0].bytes, l) & !old.loads[0].sent[l] then
          line := l;
          has_line := true;
        end;
      end;
      assert has_line "dispatched load with no line left";
      forwarded := false;
      if old.loads[0].forward then
        e := old.loads[0].forward_entry;
        assert old.queue[e].valid "forwarding entry freed";
        forwarded := in_line(old.queue[e].bytes, line);
      end;
      if forwarded & !old.loads[0].formed[line] then
        if old.queue[e].rows then
          b := old.watched;
          if old.queue[e].bytes[b] & old.loads[0].bytes[b] & line_of(b) = line then
            assert old.queue[e].buffer = old.loads[0].expect "forwarded byte differs from issue order";
          end;
          s.loads[0].formed[line] := true;
        end;
      else
        load_request := true;
      end;
    end;

    -- request port: a load line ahead of a store line
    if port & load_request then
      b := old.watched;
      if old.loads[0].bytes[b] & line_of(b) = line & !(forwarded & old.queue[e].bytes[b]) then
        assert old.memory = old.loads[0].expect "cache byte differs from issue order";
      end;
      s.loads[0].sent[line] := true;
      load_done := forall l: line_t do
        in_line(old.loads[0].bytes, l) -> s.loads[0].sent[l]
      end;
    end;

    h := old.head;
    store_ready := false;
    if old.count > 0 & old.queue[h].rows & old.queue[h].loads_ahead = 0 then
      for l: line_t do
        if !store_ready & !old.queue[h].sent[l] then
          store_line := l;
          store_ready := true;
        end;
      end;
    end;
    if port & !load_request & store_ready then
      b := old.watched;
      if old.queue[h].bytes[b] & line_of(b) = store_line then
        s.memory := old.queue[h].buffer;
      end;
      s.queue[h].sent[store_line] := true;
    end;

    -- load completion
    if load_done then
      if old.loads[0].forward then
        e := old.loads[0].forward_entry;
        s.queue[e].references := s.queue[e].references - 1;
      end;
      for age := 0 to ENTRIES-1 do
        e := (old.head + age) % ENTRIES;
        if age < old.count & s.queue[e].loads_ahead > 0 then
          s.queue[e].loads_ahead := s.queue[e].loads_ahead - 1;
        end;
      end;
      pop_load();
    end;

    -- free the oldest store once its lines are sent and no load forwards from
    -- it; a load that dispatches with a forward from it at this edge counts
    if old.count > 0 & old.queue[h].references = 0
       & !(dispatch_forward & youngest = h)
       & forall l: line_t do s.queue[h].sent[l] end then
      free_entry(h);
      s.head := (h + 1) % ENTRIES;
      s.count := s.count - 1;
    end;

    -- load dispatch
    if dispatch then
      s.loads[s.load_count].bytes := old.issue.bytes;
      if old.issue.bytes[old.watched] then
        s.loads[s.load_count].expect := old.issue.expect;
      end;
      s.loads[s.load_count].forward := dispatch_forward;
      for l: line_t do
        s.loads[s.load_count].formed[l] := false;
        s.loads[s.load_count].sent[l] := false;
      end;
      if dispatch_forward then
        s.loads[s.load_count].forward_entry := youngest;
        s.queue[youngest].references := s.queue[youngest].references + 1;
      end;
      s.load_count := s.load_count + 1;
    end;

    -- store enters the queue
    if old.issue_valid & old.issue.store then
      assert s.count < ENTRIES "store accepted with no free entry";
      tail := (s.head + s.count) % ENTRIES;
      s.queue[tail].valid := true;
      s.queue[tail].unit := old.issue.unit;
      s.queue[tail].bytes := old.issue.bytes;
      s.queue[tail].lo := old.issue.lo;
      s.queue[tail].hi := old.issue.hi;
      if old.issue.bytes[old.watched] then
        s.queue[tail].data := old.issue.data;
      end;
      s.queue[tail].rows := false;
      for l: line_t do
        s.queue[tail].sent[l] := !in_line(old.issue.bytes, l);
      end;
      s.queue[tail].loads_ahead := s.load_count;
      s.queue[tail].references := 0;
      s.count := s.count + 1;
    end;

    -- store data rows, oldest store first
    if rows then
      for age := ENTRIES-1 to 0 by -1 do
        e := (old.head + age) % ENTRIES;
        if age < old.count & !old.queue[e].rows then
          oldest_without_rows := e;
        end;
      end;
      if !isundefined(oldest_without_rows) then
        s.queue[oldest_without_rows].rows := true;
        if !isundefined(old.queue[oldest_without_rows].data) then
          s.queue[oldest_without_rows].buffer := old.queue[oldest_without_rows].data;
        end;
      end;
    end;

    -- issue port
    ir_leaves := old.issue_valid & (old.issue.store | dispatch);
    accept := false;
    if offer != 0 & (!old.issue_valid | ir_leaves) then
      if offer = 2 then
        accept := old.count + (old.issue_valid & old.issue.store ? 1 : 0) < ENTRIES;
      else
        accept := true;
      end;
    end;
    if accept then
      undefine s.issue;
      s.issue_valid := true;
      s.issue.store := offer = 2;
      s.issue.unit := unit;
      s.issue.bytes := bytes;
      s.issue.lo := lowest(bytes);
      s.issue.hi := highest(bytes);
      if bytes[old.watched] then
        if offer = 2 then
          s.issue.data := old.next_data;
          s.program := old.next_data;
          s.next_data := 3 - old.next_data;
        else
          s.issue.expect := old.program;
        end;
      end;
    elsif ir_leaves then
      s.issue_valid := false;
      undefine s.issue;
    end;
  end;
end;

-- properties

-- with references counted, an entry that is freed and taken again while a
-- load still forwards from it fails one of these two
invariant "forwarding entry held"
  forall i: 0..LOADS-1 do
    (i < s.load_count & s.loads[i].forward) -> s.queue[s.loads[i].forward_entry].valid
  end;

invariant "references counted"
  forall e: entry_t do
    s.queue[e].valid -> s.queue[e].references = forwarding_loads(e)
  end;

invariant "stores reach memory in issue order"
  (s.count = 0 & !(s.issue_valid & s.issue.store)) -> s.memory = s.program;

-- Issue may stop at any cycle, after which the cache grants every request and
-- rows arrive at once. Every change from then on is progress, so a state that
-- cannot drain stops changing, and the checker reports it as a deadlock.
rule "issue stops"
  !s.closing
==>
begin
  s.closing := true;
end;

rule "issue resumes"
  s.closing & s.count = 0 & s.load_count = 0 & !s.issue_valid
==>
begin
  s.closing := false;
end;
