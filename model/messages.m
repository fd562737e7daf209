-- channels between the unit and the L1 data cache, with core reset

const
  REQ_CREDITS: 2;
  RSP_CREDITS: 2;
  LOAD_TAGS: 2;
  LINES: 2;
  VALUES: 3;

type
  credit_t: 0..REQ_CREDITS;
  rsp_credit_t: 0..RSP_CREDITS;
  tag_t: 0..LOAD_TAGS-1;
  line_t: 0..LINES-1;
  value_t: 0..VALUES-1;

  -- stale marks a message launched before the last assertion of rst_n
  request_t: record
    write: boolean;
    line: line_t;
    tag: tag_t;
    data: value_t;
    stale: boolean;
  end;

  response_t: record
    tag: tag_t;
    data: value_t;
    stale: boolean;
  end;

  -- a request held by the cache; a load holds its data once read
  held_t: record
    write: boolean;
    line: line_t;
    tag: tag_t;
    data: value_t;
    read: boolean;
  end;

  outstanding_t: record
    tag: tag_t;
    line: line_t;
    expect: value_t;
  end;

var
  -- unit
  unit_reset: boolean;
  unit_credits: credit_t;
  outstanding: array[0..LOAD_TAGS-1] of outstanding_t;
  outstanding_count: 0..LOAD_TAGS;
  response_buffer: array[0..RSP_CREDITS-1] of tag_t;
  response_count: 0..RSP_CREDITS;
  expected_line: array[line_t] of value_t;

  -- request channel
  request_wire: array[0..REQ_CREDITS-1] of request_t;
  request_wire_count: 0..REQ_CREDITS;
  request_credit_wire: 0..REQ_CREDITS;
  request_credit_wire_stale: 0..REQ_CREDITS;

  -- cache
  cache_reset: boolean;
  cache_held: array[0..REQ_CREDITS-1] of held_t;
  cache_held_count: 0..REQ_CREDITS;
  cache_credits: rsp_credit_t;
  memory: array[line_t] of value_t;

  -- response channel
  response_wire: array[0..RSP_CREDITS-1] of response_t;
  response_wire_count: 0..RSP_CREDITS;
  response_credit_wire: 0..RSP_CREDITS;
  response_credit_wire_stale: 0..RSP_CREDITS;

function tag_in_use(tag: tag_t): boolean;
begin
  for i := 0 to LOAD_TAGS-1 do
    if i < outstanding_count & outstanding[i].tag = tag then
      return true;
    end;
  end;
  for i := 0 to RSP_CREDITS-1 do
    if i < response_count & response_buffer[i] = tag then
      return true;
    end;
  end;
  return false;
end;

procedure pop_request_wire();
begin
  for i := 0 to REQ_CREDITS-2 do
    if i + 1 < request_wire_count then
      request_wire[i] := request_wire[i+1];
    end;
  end;
  request_wire_count := request_wire_count - 1;
  undefine request_wire[request_wire_count];
end;

procedure pop_response_wire();
begin
  for i := 0 to RSP_CREDITS-2 do
    if i + 1 < response_wire_count then
      response_wire[i] := response_wire[i+1];
    end;
  end;
  response_wire_count := response_wire_count - 1;
  undefine response_wire[response_wire_count];
end;

procedure remove_held(index: 0..REQ_CREDITS-1);
begin
  for i := 0 to REQ_CREDITS-2 do
    if i >= index & i + 1 < cache_held_count then
      cache_held[i] := cache_held[i+1];
    end;
  end;
  cache_held_count := cache_held_count - 1;
  undefine cache_held[cache_held_count];
end;

procedure reset_unit();
begin
  unit_credits := REQ_CREDITS;
  undefine outstanding;
  outstanding_count := 0;
  undefine response_buffer;
  response_count := 0;
end;

procedure reset_cache();
begin
  undefine cache_held;
  cache_held_count := 0;
  cache_credits := RSP_CREDITS;
end;

startstate
begin
  unit_reset := false;
  reset_unit();
  for l: line_t do
    expected_line[l] := 0;
    memory[l] := 0;
  end;
  undefine request_wire;
  request_wire_count := 0;
  request_credit_wire := 0;
  request_credit_wire_stale := 0;
  cache_reset := false;
  reset_cache();
  undefine response_wire;
  response_wire_count := 0;
  response_credit_wire := 0;
  response_credit_wire_stale := 0;
end;

-- unit sends

ruleset line: line_t; tag: tag_t do
  rule "unit sends load line"
    !unit_reset & unit_credits > 0 & outstanding_count < LOAD_TAGS & !tag_in_use(tag)
  ==>
  begin
    unit_credits := unit_credits - 1;
    request_wire[request_wire_count].write := false;
    request_wire[request_wire_count].line := line;
    request_wire[request_wire_count].tag := tag;
    request_wire[request_wire_count].data := 0;
    request_wire[request_wire_count].stale := false;
    request_wire_count := request_wire_count + 1;
    outstanding[outstanding_count].tag := tag;
    outstanding[outstanding_count].line := line;
    outstanding[outstanding_count].expect := expected_line[line];
    outstanding_count := outstanding_count + 1;
  end;
end;

ruleset line: line_t; data: 1..VALUES-1 do
  rule "unit sends store line"
    !unit_reset & unit_credits > 0
  ==>
  begin
    unit_credits := unit_credits - 1;
    request_wire[request_wire_count].write := true;
    request_wire[request_wire_count].line := line;
    request_wire[request_wire_count].tag := 0;
    request_wire[request_wire_count].data := data;
    request_wire[request_wire_count].stale := false;
    request_wire_count := request_wire_count + 1;
    expected_line[line] := data;
  end;
end;

-- cache takes a request

rule "cache receives request"
  request_wire_count > 0
==>
var
  request: request_t;
begin
  request := request_wire[0];
  pop_request_wire();
  if cache_reset then
    assert request.stale "request sent to a cache in reset";
  else
    assert !request.stale "request from before the reset reached the cache";
    assert cache_held_count < REQ_CREDITS "request credit overdrawn";
    cache_held[cache_held_count].write := request.write;
    cache_held[cache_held_count].line := request.line;
    cache_held[cache_held_count].tag := request.tag;
    cache_held[cache_held_count].data := request.data;
    cache_held[cache_held_count].read := false;
    cache_held_count := cache_held_count + 1;
  end;
end;

-- cache works on one line in request order, on different lines in any order

ruleset index: 0..REQ_CREDITS-1 do
  rule "cache processes request"
    !cache_reset & index < cache_held_count & !cache_held[index].read
    & forall older: 0..REQ_CREDITS-1 do
        older < index -> (cache_held[older].line != cache_held[index].line | cache_held[older].read)
      end
  ==>
  begin
    if cache_held[index].write then
      memory[cache_held[index].line] := cache_held[index].data;
      remove_held(index);
      request_credit_wire := request_credit_wire + 1;
    else
      cache_held[index].data := memory[cache_held[index].line];
      cache_held[index].read := true;
    end;
  end;
end;

-- responses leave in request order, oldest load first

ruleset index: 0..REQ_CREDITS-1 do
  rule "cache sends response"
    !cache_reset & cache_credits > 0 & index < cache_held_count
    & !cache_held[index].write & cache_held[index].read
    & forall older: 0..REQ_CREDITS-1 do
        older < index -> cache_held[older].write
      end
  ==>
  begin
    cache_credits := cache_credits - 1;
    response_wire[response_wire_count].tag := cache_held[index].tag;
    response_wire[response_wire_count].data := cache_held[index].data;
    response_wire[response_wire_count].stale := false;
    response_wire_count := response_wire_count + 1;
    remove_held(index);
    request_credit_wire := request_credit_wire + 1;
  end;
end;

rule "unit receives request credit"
  request_credit_wire + request_credit_wire_stale > 0
==>
begin
  if request_credit_wire_stale > 0 then
    request_credit_wire_stale := request_credit_wire_stale - 1;
    assert unit_reset "request credit from before the reset reached the unit";
  else
    request_credit_wire := request_credit_wire - 1;
    assert !unit_reset "request credit returned to a unit in reset";
    assert unit_credits < REQ_CREDITS "request credit returned twice";
    unit_credits := unit_credits + 1;
  end;
end;

-- unit takes a response

rule "unit receives response"
  response_wire_count > 0
==>
var
  response: response_t;
begin
  response := response_wire[0];
  pop_response_wire();
  if unit_reset then
    assert response.stale "response sent to a unit in reset";
  else
    assert !response.stale "response from before the reset reached the unit";
    assert outstanding_count > 0 "response with no load outstanding";
    assert response.tag = outstanding[0].tag "response tag out of order";
    assert response.data = outstanding[0].expect "load line missed an older store";
    assert response_count < RSP_CREDITS "response credit overdrawn";
    response_buffer[response_count] := response.tag;
    response_count := response_count + 1;
    for i := 0 to LOAD_TAGS-2 do
      if i + 1 < outstanding_count then
        outstanding[i] := outstanding[i+1];
      end;
    end;
    outstanding_count := outstanding_count - 1;
    undefine outstanding[outstanding_count];
  end;
end;

rule "unit frees response and returns credit"
  !unit_reset & response_count > 0
==>
begin
  for i := 0 to RSP_CREDITS-2 do
    if i + 1 < response_count then
      response_buffer[i] := response_buffer[i+1];
    end;
  end;
  response_count := response_count - 1;
  undefine response_buffer[response_count];
  response_credit_wire := response_credit_wire + 1;
end;

rule "cache receives response credit"
  response_credit_wire + response_credit_wire_stale > 0
==>
begin
  if response_credit_wire_stale > 0 then
    response_credit_wire_stale := response_credit_wire_stale - 1;
    assert cache_reset "response credit from before the reset reached the cache";
  else
    response_credit_wire := response_credit_wire - 1;
    assert !cache_reset "response credit returned to a cache in reset";
    assert cache_credits < RSP_CREDITS "response credit returned twice";
    cache_credits := cache_credits + 1;
  end;
end;

-- core reset

-- rst_n reaches both sides at once and marks every message in flight stale.
-- The cache keeps the lines that it has written.
rule "rst_n falls"
  !unit_reset & !cache_reset
==>
begin
  unit_reset := true;
  cache_reset := true;
  reset_unit();
  reset_cache();
  for l: line_t do
    expected_line[l] := memory[l];
  end;
  for i := 0 to REQ_CREDITS-1 do
    if i < request_wire_count then
      request_wire[i].stale := true;
    end;
  end;
  for i := 0 to RSP_CREDITS-1 do
    if i < response_wire_count then
      response_wire[i].stale := true;
    end;
  end;
  request_credit_wire_stale := request_credit_wire;
  request_credit_wire := 0;
  response_credit_wire_stale := response_credit_wire;
  response_credit_wire := 0;
end;

-- A side leaves reset only once every message launched toward it before
-- rst_n fell has arrived. The cache leaves reset no later than the unit.
rule "cache leaves reset"
  cache_reset & request_wire_count = 0 & response_credit_wire_stale = 0
==>
begin
  cache_reset := false;
end;

rule "unit leaves reset"
  unit_reset & !cache_reset & response_wire_count = 0 & request_credit_wire_stale = 0
==>
begin
  unit_reset := false;
end;

-- properties

invariant "request credits conserved"
  (!unit_reset & !cache_reset)
  -> unit_credits + request_wire_count + cache_held_count + request_credit_wire = REQ_CREDITS;

invariant "response credits conserved"
  (!unit_reset & !cache_reset)
  -> cache_credits + response_wire_count + response_count + response_credit_wire = RSP_CREDITS;

liveness "every load answered"
  outstanding_count = 0 & !unit_reset;

liveness "every credit home"
  unit_credits = REQ_CREDITS & cache_credits = RSP_CREDITS & !unit_reset & !cache_reset;
