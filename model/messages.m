-- Top and partition messages

const
  PARTS : 2;
  CMD_CREDITS : 2;
  RESULT_CREDITS : 2;
  OUT_DEPTH : 2;
  LOOKUPS : 3;
  REGS : 2;
  PLACES : LOOKUPS + REGS;

  -- Rule set under check. 0 is the design as specified. Each other value
  -- puts back one rule that the model refuted, and must fail:
  -- 1 the core goes on once the pass is dispatched, not at the broadcast,
  -- 2 a read is acknowledged while an insert waits for its broadcast,
  -- 3 a partition with no command in the broadcast cycle gets no marker slot.
  FAULT : 0;

type
  part_t : 0..PARTS-1;
  reg_t : 0..REGS;
  reg_index_t : 0..REGS-1;
  tag_t : 0..PLACES-1;
  place_count_t : 0..PLACES;

  reg_kind_t : enum { INS_GO, INS_GO_INVALID, POLICY_WRITE, FLOW_CLEAR_WRITE, READ };
  slot_kind_t : enum { CMD_LOOKUP, CMD_PASS, CMD_FLOW_CLEAR, CMD_POLICY, CMD_MARK };
  insert_state_t : enum { NO_INSERT, PASS_WAITING, PASS_SENT, HASHED };

  slot_t : record
    kind : slot_kind_t;
    tag : tag_t;
    marked : boolean;
  end;

  result_t : record
    kind : slot_kind_t;
    tag : tag_t;
    inserts : reg_t;
    policies : reg_t;
  end;

  cmd_queue_t : record
    count : 0..CMD_CREDITS;
    entry : array [0..CMD_CREDITS-1] of slot_t;
  end;

  out_queue_t : record
    count : 0..OUT_DEPTH;
    entry : array [0..OUT_DEPTH-1] of result_t;
  end;

  window_t : record
    count : 0..RESULT_CREDITS;
    entry : array [0..RESULT_CREDITS-1] of result_t;
  end;

var
  -- register port and core
  taken : reg_t;
  reg_kind : array [reg_index_t] of reg_kind_t;
  executed : reg_t;
  acked : reg_t;
  insert_state : insert_state_t;
  insert_reg : reg_index_t;
  pulses_due : 0..PARTS;

  -- dispatch and retire
  lookups : 0..LOOKUPS;
  places : place_count_t;
  retired : place_count_t;
  flows_retired : reg_t;
  floor : reg_t;
  least : array [tag_t] of reg_t;
  most : array [tag_t] of reg_t;
  cmd_credit : array [part_t] of 0..CMD_CREDITS;
  window : array [part_t] of window_t;

  -- wires in flight
  cmd_queue : array [part_t] of cmd_queue_t;
  cmd_credit_return : array [part_t] of 0..CMD_CREDITS;
  up_link : array [part_t] of window_t;
  res_credit_return : array [part_t] of 0..RESULT_CREDITS;
  pulse : array [part_t] of boolean;
  mark_next : array [part_t] of boolean;

  -- partitions
  held : array [part_t] of boolean;
  engine_busy : array [part_t] of boolean;
  applied : array [part_t] of reg_t;
  policies : array [part_t] of reg_t;
  out_queue : array [part_t] of out_queue_t;
  res_credit : array [part_t] of 0..RESULT_CREDITS;

-- queue helpers
procedure push_slot(p : part_t; kind : slot_kind_t; tag : tag_t; marked : boolean);
var slot : slot_t;
begin
  slot.marked := marked;
  if mark_next[p] then
    slot.marked := true;
    mark_next[p] := false;
  end;
  assert cmd_queue[p].count < CMD_CREDITS "command queue overflow";
  assert cmd_credit[p] > 0 "command sent without a credit";
  slot.kind := kind;
  if kind = CMD_LOOKUP | kind = CMD_PASS | kind = CMD_FLOW_CLEAR then
    slot.tag := tag;
  else
    undefine slot.tag;
  end;
  cmd_queue[p].entry[cmd_queue[p].count] := slot;
  cmd_queue[p].count := cmd_queue[p].count + 1;
  cmd_credit[p] := cmd_credit[p] - 1;
end;

procedure pop_slot(var queue : cmd_queue_t);
begin
  for i := 1 to CMD_CREDITS - 1 do
    if i < queue.count then
      queue.entry[i - 1] := queue.entry[i];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure push_result(var queue : window_t; result : result_t);
begin
  assert queue.count < RESULT_CREDITS "result arrives at a full queue";
  queue.entry[queue.count] := result;
  queue.count := queue.count + 1;
end;

procedure pop_result(var queue : window_t);
begin
  for i := 1 to RESULT_CREDITS - 1 do
    if i < queue.count then
      queue.entry[i - 1] := queue.entry[i];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

-- Send one candidate place to partition k mod PARTS
procedure dispatch_place(kind : slot_kind_t; marked : boolean);
begin
  push_slot(places % PARTS, kind, places, marked);
  least[places] := acked;
  most[places] := taken;
  places := places + 1;
end;

function all_credits() : boolean;
begin
  return forall p : part_t do cmd_credit[p] > 0 end;
end;

-- Register commands that change what a lookup sees, counted over a prefix
function counted(n : reg_t; kind : reg_kind_t) : reg_t;
var c : reg_t;
begin
  c := 0;
  for i : reg_index_t do
    if i < n & reg_kind[i] = kind then
      c := c + 1;
    end;
  end;
  return c;
end;

-- The earliest place in the order of register commands at which a lookup
-- could stand, given what it saw, or REGS + 1 if there is none
function earliest_place(inserts : reg_t; policies_seen : reg_t; flows : reg_t;
                        low : reg_t; high : reg_t) : 0..REGS + 1;
begin
  for n : reg_t do
    if n >= low & n <= high & n <= taken
       & counted(n, INS_GO) = inserts
       & counted(n, POLICY_WRITE) = policies_seen
       & counted(n, FLOW_CLEAR_WRITE) = flows then
      return n;
    end;
  end;
  return REGS + 1;
end;

startstate "reset"
begin
  taken := 0;
  undefine reg_kind;
  executed := 0;
  acked := 0;
  insert_state := NO_INSERT;
  undefine insert_reg;
  pulses_due := 0;
  lookups := 0;
  places := 0;
  retired := 0;
  flows_retired := 0;
  floor := 0;
  undefine least;
  undefine most;
  for p : part_t do
    cmd_credit[p] := CMD_CREDITS;
    window[p].count := 0;
    undefine window[p].entry;
    cmd_queue[p].count := 0;
    undefine cmd_queue[p].entry;
    cmd_credit_return[p] := 0;
    up_link[p].count := 0;
    undefine up_link[p].entry;
    res_credit_return[p] := 0;
    pulse[p] := false;
    mark_next[p] := false;
    held[p] := false;
    engine_busy[p] := false;
    applied[p] := 0;
    policies[p] := 0;
    out_queue[p].count := 0;
    undefine out_queue[p].entry;
    res_credit[p] := RESULT_CREDITS;
  end;
end;

-- Take a register command at the port
ruleset kind : reg_kind_t do
  rule "port takes register command"
    taken < REGS
  ==>
  begin
    reg_kind[taken] := kind;
    taken := taken + 1;
  end;
end;

-- The core executes the next register command once no insert is in flight
function core_free() : boolean;
begin
  if FAULT = 1 & reg_kind[executed] != INS_GO & reg_kind[executed] != INS_GO_INVALID then
    return insert_state != PASS_WAITING;
  end;
  return insert_state = NO_INSERT;
end;

rule "core executes insert"
  executed < taken & core_free()
  & (reg_kind[executed] = INS_GO | reg_kind[executed] = INS_GO_INVALID)
==>
begin
  insert_state := PASS_WAITING;
  insert_reg := executed;
  executed := executed + 1;
end;

rule "core executes policy write"
  executed < taken & core_free() & reg_kind[executed] = POLICY_WRITE & all_credits()
==>
begin
  if executed > 0 & reg_kind[executed - 1] = INS_GO then
    cover "policy write right after an insert" true;
  end;
  for p : part_t do
    push_slot(p, CMD_POLICY, 0, false);
  end;
  executed := executed + 1;
end;

rule "core executes flow clear"
  executed < taken & core_free() & reg_kind[executed] = FLOW_CLEAR_WRITE
  & cmd_credit[places % PARTS] > 0
==>
begin
  if executed > 0 & reg_kind[executed - 1] = INS_GO then
    cover "flow clear right after an insert" true;
  end;
  dispatch_place(CMD_FLOW_CLEAR, false);
  executed := executed + 1;
end;

rule "core acknowledges read"
  executed < taken & reg_kind[executed] = READ
  & (core_free() | FAULT = 2 & insert_state != PASS_WAITING)
==>
begin
  executed := executed + 1;
  acked := executed;
end;

-- Dispatch an extractor candidate
rule "dispatch lookup"
  lookups < LOOKUPS & cmd_credit[places % PARTS] > 0
==>
begin
  dispatch_place(CMD_LOOKUP, false);
  lookups := lookups + 1;
end;

-- Dispatch the hash pass in a free candidate place
rule "dispatch pass"
  insert_state = PASS_WAITING & cmd_credit[places % PARTS] > 0
==>
begin
  if executed < taken then
    cover "register command held behind an insert" true;
  end;
  dispatch_place(CMD_PASS, false);
  insert_state := PASS_SENT;
end;

-- Broadcast the hashed entry once every engine is idle. The lookups sent in
-- that cycle are marked, and every partition without one gets a marker slot.
ruleset group : 0..PARTS do
  rule "broadcast"
    insert_state = HASHED & pulses_due = 0 & all_credits()
    & lookups + group <= LOOKUPS
  ==>
  var given : array [part_t] of boolean;
  begin
    for p : part_t do
      assert !held[p] "second held entry";
      given[p] := false;
    end;
    for i := 1 to PARTS do
      if i <= group then
        given[places % PARTS] := true;
        dispatch_place(CMD_LOOKUP, true);
        lookups := lookups + 1;
      end;
    end;
    for p : part_t do
      if !given[p] then
        cover "partition with no lookup in the broadcast cycle" true;
        if FAULT = 3 then
          mark_next[p] := true;
        else
          push_slot(p, CMD_MARK, 0, true);
        end;
      end;
      held[p] := true;
    end;
    pulses_due := PARTS;
    insert_state := NO_INSERT;
  end;
end;

ruleset p : part_t do

  -- Take a slot off the queue head into issue
  rule "partition issues"
    cmd_queue[p].count > 0
    & (cmd_queue[p].entry[0].kind = CMD_POLICY | cmd_queue[p].entry[0].kind = CMD_MARK
       | out_queue[p].count < OUT_DEPTH)
  ==>
  var slot : slot_t;
      result : result_t;
  begin
    slot := cmd_queue[p].entry[0];
    pop_slot(cmd_queue[p]);
    assert cmd_credit_return[p] < CMD_CREDITS "command credit return overflow";
    cmd_credit_return[p] := cmd_credit_return[p] + 1;

    -- start the held entry at its mark
    if slot.marked then
      assert held[p] "mark without a held entry";
      assert !engine_busy[p] "mark reaches a busy engine";
      held[p] := false;
      engine_busy[p] := true;
      applied[p] := applied[p] + 1;
    end;

    -- cover both sides of the broadcast, with the partitions apart
    if slot.kind = CMD_LOOKUP then
      if held[p] & exists q : part_t do q != p & applied[q] > applied[p] end then
        cover "lookup before its mark after another partition's mark" true;
      end;
      if exists q : part_t do q != p & held[q] end then
        cover "lookup after its mark before another partition's mark" true;
      end;
    end;

    switch slot.kind
      case CMD_POLICY:
        policies[p] := policies[p] + 1;
      case CMD_MARK:
      else
        result.kind := slot.kind;
        result.tag := slot.tag;
        result.inserts := applied[p];
        result.policies := policies[p];
        out_queue[p].entry[out_queue[p].count] := result;
        out_queue[p].count := out_queue[p].count + 1;
    end;
  end;

  -- Finish the insert and pulse its outcome
  rule "engine finishes"
    engine_busy[p] & !pulse[p]
  ==>
  begin
    engine_busy[p] := false;
    pulse[p] := true;
  end;

  rule "top counts outcome pulse"
    pulse[p]
  ==>
  begin
    assert pulses_due > 0 "outcome pulse without a broadcast";
    pulses_due := pulses_due - 1;
    pulse[p] := false;
  end;

  -- Send a result against a result credit
  rule "partition sends result"
    out_queue[p].count > 0 & res_credit[p] > 0
  ==>
  begin
    push_result(up_link[p], out_queue[p].entry[0]);
    for i := 1 to OUT_DEPTH - 1 do
      if i < out_queue[p].count then
        out_queue[p].entry[i - 1] := out_queue[p].entry[i];
      end;
    end;
    out_queue[p].count := out_queue[p].count - 1;
    undefine out_queue[p].entry[out_queue[p].count];
    res_credit[p] := res_credit[p] - 1;
  end;

  -- Count a command credit at the top
  rule "top takes command credit"
    cmd_credit_return[p] > 0
  ==>
  begin
    assert cmd_credit[p] < CMD_CREDITS "command credit above its start";
    cmd_credit[p] := cmd_credit[p] + 1;
    cmd_credit_return[p] := cmd_credit_return[p] - 1;
  end;

  -- Enter a result into the window
  rule "window takes result"
    up_link[p].count > 0
  ==>
  begin
    push_result(window[p], up_link[p].entry[0]);
    pop_result(up_link[p]);
  end;

  -- Retire the next place in dispatch order and check what it saw
  rule "top retires"
    retired < places & retired % PARTS = p & window[p].count > 0
  ==>
  var result : result_t;
      low : reg_t;
      place : 0..REGS + 1;
  begin
    result := window[p].entry[0];
    assert result.tag = retired "result retired out of order";
    switch result.kind
      case CMD_LOOKUP:
        low := floor;
        if least[retired] > low then
          low := least[retired];
        end;
        place := earliest_place(result.inserts, result.policies, flows_retired,
                                low, most[retired]);
        assert place <= REGS "lookup saw register commands out of their order";
        floor := place;
      case CMD_PASS:
        assert insert_state = PASS_SENT "pass result without a pass";
        assert result.policies = counted(insert_reg, POLICY_WRITE) "pass normalized under another policy";
        if reg_kind[insert_reg] = INS_GO then
          insert_state := HASHED;
        else
          cover "insert refused for an invalid field" true;
          insert_state := NO_INSERT;
        end;
        undefine insert_reg;
      case CMD_FLOW_CLEAR:
        flows_retired := flows_retired + 1;
    end;
    pop_result(window[p]);
    undefine least[retired];
    undefine most[retired];
    retired := retired + 1;
    assert res_credit_return[p] < RESULT_CREDITS "result credit return overflow";
    res_credit_return[p] := res_credit_return[p] + 1;
  end;

  -- Count a result credit in the partition
  rule "partition takes result credit"
    res_credit_return[p] > 0
  ==>
  begin
    assert res_credit[p] < RESULT_CREDITS "result credit above its start";
    res_credit[p] := res_credit[p] + 1;
    res_credit_return[p] := res_credit_return[p] - 1;
  end;

end;

-- Credits in use match what is held
invariant "command credits conserved"
  forall p : part_t do
    cmd_credit[p] + cmd_queue[p].count + cmd_credit_return[p] = CMD_CREDITS
  end;

invariant "result credits conserved"
  forall p : part_t do
    res_credit[p] + up_link[p].count + window[p].count + res_credit_return[p]
      = RESULT_CREDITS
  end;

invariant "held entry only with an idle engine"
  forall p : part_t do !held[p] | !engine_busy[p] end;

-- Every state can drain
liveness "all delivered"
  executed = taken & insert_state = NO_INSERT & pulses_due = 0
  & retired = places
  & forall p : part_t do
      cmd_credit[p] = CMD_CREDITS & res_credit[p] = RESULT_CREDITS
      & !held[p] & !engine_busy[p] & !pulse[p]
    end;
