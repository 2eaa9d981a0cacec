-- Partition pipeline and displacement engine

const
  BANKS : 3;
  ROWS : 2;
  SLOTS : 1;
  STASH : 1;
  KEYS : 5;
  RECS : 2;
  MAX_KICKS : 2;
  STARVE_LIMIT : 2;

  -- Rule set under check. 0 is the partition as specified. Each other value
  -- puts back one rule that the model refuted, and must fail:
  -- 1 the held entry is carried from the edge that loads the marked slot,
  -- 2 no hold of the marked slot on a full stash,
  -- 3 lookups compare the write buffers like the stash and keep the bank row,
  -- 4 a step waits for a write-back outside the starvation count,
  -- 5 up_idle ignores the write buffers, and a clear leaves them.
  FAULT : 0;

type
  bank_t : 0..BANKS-1;
  row_t : 0..ROWS-1;
  slot_t : 0..SLOTS-1;
  stash_t : 0..STASH-1;
  key_t : 1..KEYS;
  rec_t : 0..RECS-1;

  entry_t : record
    valid : boolean;
    key : key_t;
    rec : rec_t;
  end;

  bucket_t : array [slot_t] of entry_t;
  table_t : array [bank_t] of array [row_t] of bucket_t;
  stash_array_t : array [stash_t] of entry_t;

  place_t : record
    bank : bank_t;
    row : row_t;
  end;

  buffer_t : record
    valid : boolean;
    row : row_t;
    data : bucket_t;
  end;

  match_t : record
    hit : boolean;
    rec : rec_t;
  end;

  slot_kind_t : enum { LOOKUP, MARKER };

  issue_t : record
    valid : boolean;
    kind : slot_kind_t;
    key : key_t;
    marked : boolean;
    insert_key : key_t;
    insert_rec : rec_t;
    hold : boolean;
  end;

  stage_t : record
    valid : boolean;
    key : key_t;
    expect : match_t;
    bank1 : match_t;
    bank2 : match_t;
  end;

  engine_state_t : enum { IDLE, READ_FIRST, READ_SECOND, DECIDE_FIRST, DECIDE_KICK };

  outcome_t : enum { NONE, STORED, REFUSED };

var
  -- table
  table : table_t;
  buffer : array [bank_t] of buffer_t;
  stash : stash_array_t;

  -- specification copy, updated at the insert's mark
  spec_table : table_t;
  spec_stash : stash_array_t;
  spec_outcome : outcome_t;

  -- pipeline
  issue : issue_t;
  bank_stage : stage_t;

  -- displacement engine
  engine : engine_state_t;
  carried : entry_t;
  bucket_x : place_t;
  kicks : 0..MAX_KICKS;
  denials : 0..STARVE_LIMIT;
  waiting : 0..STARVE_LIMIT;

-- key hashing: buckets A (0,0), B (1,0), C (2,0) and D (0,1)
function place(b : bank_t; r : row_t) : place_t;
var p : place_t;
begin
  p.bank := b;
  p.row := r;
  return p;
end;

function bucket1(k : key_t) : place_t;
begin
  switch k
    case 1, 3: return place(0, 0);
    case 2: return place(1, 0);
  else
    return place(2, 0);
  end;
end;

function bucket2(k : key_t) : place_t;
begin
  switch k
    case 1, 3, 4: return place(1, 0);
    case 2: return place(0, 0);
  else
    return place(0, 1);
  end;
end;

function other_bucket(k : key_t; p : place_t) : place_t;
begin
  if p = bucket1(k) then
    return bucket2(k);
  end;
  assert p = bucket2(k) "entry outside its buckets";
  return bucket1(k);
end;

function victim_slot(k : key_t) : slot_t;
begin
  return k % SLOTS;
end;

-- table searches
function find_in_bucket(bucket : bucket_t; k : key_t) : match_t;
var m : match_t;
begin
  m.hit := false;
  undefine m.rec;
  for s : slot_t do
    if bucket[s].valid & bucket[s].key = k then
      assert !m.hit "key stored twice in a bucket";
      m.hit := true;
      m.rec := bucket[s].rec;
    end;
  end;
  return m;
end;

function find_in_stash(st : stash_array_t; k : key_t) : match_t;
var m : match_t;
begin
  m.hit := false;
  undefine m.rec;
  for s : stash_t do
    if st[s].valid & st[s].key = k then
      assert !m.hit "key stored twice in the stash";
      m.hit := true;
      m.rec := st[s].rec;
    end;
  end;
  return m;
end;

function has_free(bucket : bucket_t) : boolean;
begin
  return exists s : slot_t do !bucket[s].valid end;
end;

function lowest_free(bucket : bucket_t) : slot_t;
begin
  for s : slot_t do
    if !bucket[s].valid then
      return s;
    end;
  end;
  error "no free slot";
end;

function stash_full(st : stash_array_t) : boolean;
begin
  return forall s : stash_t do st[s].valid end;
end;

function stash_free(st : stash_array_t) : stash_t;
begin
  for s : stash_t do
    if !st[s].valid then
      return s;
    end;
  end;
  error "stash full";
end;

-- A bucket as the engine and lookups must see it: the buffered row wins
function current(p : place_t) : bucket_t;
begin
  if buffer[p.bank].valid & buffer[p.bank].row = p.row then
    return buffer[p.bank].data;
  end;
  return table[p.bank][p.row];
end;

function buffered(p : place_t) : boolean;
begin
  return buffer[p.bank].valid & buffer[p.bank].row = p.row;
end;

function lookup_spec(k : key_t) : match_t;
var m : match_t;
    x : place_t;
begin
  x := bucket1(k);
  m := find_in_bucket(spec_table[x.bank][x.row], k);
  if !m.hit then
    x := bucket2(k);
    m := find_in_bucket(spec_table[x.bank][x.row], k);
  end;
  if !m.hit then
    m := find_in_stash(spec_stash, k);
  end;
  return m;
end;

-- Run the specified insert algorithm on the specification copy
procedure insert_spec(k : key_t; r : rec_t);
var c : entry_t;
    v : entry_t;
    x : place_t;
    s : slot_t;
    n : 0..MAX_KICKS;
    done : boolean;
begin
  -- replace in place
  for i : slot_t do
    x := bucket1(k);
    if spec_table[x.bank][x.row][i].valid & spec_table[x.bank][x.row][i].key = k then
      spec_table[x.bank][x.row][i].rec := r;
      spec_outcome := STORED;
      return;
    end;
    x := bucket2(k);
    if spec_table[x.bank][x.row][i].valid & spec_table[x.bank][x.row][i].key = k then
      spec_table[x.bank][x.row][i].rec := r;
      spec_outcome := STORED;
      return;
    end;
  end;
  for i : stash_t do
    if spec_stash[i].valid & spec_stash[i].key = k then
      spec_stash[i].rec := r;
      spec_outcome := STORED;
      return;
    end;
  end;

  -- free slot in either bucket
  c.valid := true;
  c.key := k;
  c.rec := r;
  x := bucket1(k);
  if has_free(spec_table[x.bank][x.row]) then
    spec_table[x.bank][x.row][lowest_free(spec_table[x.bank][x.row])] := c;
    spec_outcome := STORED;
    return;
  end;
  x := bucket2(k);
  if has_free(spec_table[x.bank][x.row]) then
    spec_table[x.bank][x.row][lowest_free(spec_table[x.bank][x.row])] := c;
    spec_outcome := STORED;
    return;
  end;

  -- refuse on a full stash
  if stash_full(spec_stash) then
    spec_outcome := REFUSED;
    return;
  end;

  -- kick until a free slot or the kick limit
  x := bucket1(k);
  n := 0;
  done := false;
  while !done do
    s := victim_slot(c.key);
    v := spec_table[x.bank][x.row][s];
    spec_table[x.bank][x.row][s] := c;
    c := v;
    n := n + 1;
    x := other_bucket(c.key, x);
    if has_free(spec_table[x.bank][x.row]) then
      spec_table[x.bank][x.row][lowest_free(spec_table[x.bank][x.row])] := c;
      done := true;
    elsif n = MAX_KICKS then
      spec_stash[stash_free(spec_stash)] := c;
      done := true;
    end;
  end;
  spec_outcome := STORED;
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.rec;
end;

procedure clear_issue(var slot : issue_t);
begin
  slot.valid := false;
  undefine slot.kind;
  undefine slot.key;
  slot.marked := false;
  undefine slot.insert_key;
  undefine slot.insert_rec;
  slot.hold := false;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.key;
  undefine stage.expect;
  undefine stage.bank1;
  undefine stage.bank2;
end;

-- Take the held entry as the carried entry
procedure start_insert(k : key_t; r : rec_t);
begin
  assert engine = IDLE "mark reaches a busy engine";
  carried.valid := true;
  carried.key := k;
  carried.rec := r;
  engine := READ_FIRST;
end;

startstate "reset"
begin
  for b : bank_t do
    for r : row_t do
      for s : slot_t do
        clear_entry(table[b][r][s]);
      end;
    end;
    buffer[b].valid := false;
    undefine buffer[b].row;
    undefine buffer[b].data;
  end;
  for s : stash_t do
    clear_entry(stash[s]);
  end;
  spec_table := table;
  spec_stash := stash;
  spec_outcome := NONE;
  clear_issue(issue);
  clear_stage(bank_stage);
  engine := IDLE;
  clear_entry(carried);
  undefine bucket_x;
  undefine kicks;
  denials := 0;
  waiting := 0;
end;

-- The marked slot starts the insert at the edge that ends its first cycle
-- in issue, whether or not it leaves issue then.
function starts_now() : boolean;
begin
  return FAULT != 1 & issue.valid & issue.marked;
end;

function holds_for_decision() : boolean;
begin
  return FAULT != 2 & starts_now() & stash_full(stash);
end;

function issue_moves() : boolean;
begin
  if !issue.valid then
    return true;
  end;
  return denials != STARVE_LIMIT & !issue.hold & !holds_for_decision();
end;

-- One clock edge, with the next slot into issue picked by the rule
procedure clock(next : issue_t);
var
  forced : boolean;
  moves : boolean;
  lookup_go : boolean;
  lookup_bank1 : bank_t;
  lookup_bank2 : bank_t;
  need_read : boolean;
  read_place : place_t;
  need_write : boolean;
  write_place : place_t;
  write_data : bucket_t;
  need_back : boolean;
  blocked : boolean;
  granted : boolean;
  taken : boolean;
  b1 : place_t;
  b2 : place_t;
  row1 : bucket_t;
  row2 : bucket_t;
  row_x : bucket_t;
  hit1 : match_t;
  hit2 : match_t;
  hit_stash : match_t;
  side : match_t;
  result : match_t;
  m : match_t;
  s : slot_t;
  k : key_t;
  new_engine : engine_state_t;
  new_carried : entry_t;
  new_table : table_t;
  new_buffer : array [bank_t] of buffer_t;
  new_stash : stash_array_t;
  new_bucket_x : place_t;
  new_kicks : 0..MAX_KICKS;
  refused : boolean;
  new_bank_stage : stage_t;
begin
  forced := denials = STARVE_LIMIT;
  moves := issue_moves();
  lookup_go := issue.valid & issue.kind = LOOKUP & moves;
  if lookup_go then
    b1 := bucket1(issue.key);
    b2 := bucket2(issue.key);
    lookup_bank1 := b1.bank;
    lookup_bank2 := b2.bank;
  end;

  -- Pick the engine step: at most one bank read and one buffered row write
  need_read := false;
  need_write := false;
  refused := false;
  new_engine := engine;
  new_carried := carried;
  new_table := table;
  new_buffer := buffer;
  new_stash := stash;
  undefine new_bucket_x;
  undefine new_kicks;
  if engine = DECIDE_KICK then
    new_bucket_x := bucket_x;
    new_kicks := kicks;
  end;
  if engine != IDLE then
    k := carried.key;
    b1 := bucket1(k);
    b2 := bucket2(k);
  end;
  switch engine
    case IDLE:
    case READ_FIRST:
      need_read := !buffered(b1);
      read_place := b1;
      new_engine := READ_SECOND;
    case READ_SECOND:
      need_read := !buffered(b2);
      read_place := b2;
      new_engine := DECIDE_FIRST;
    case DECIDE_FIRST:
      row1 := current(b1);
      row2 := current(b2);
      hit1 := find_in_bucket(row1, k);
      hit2 := find_in_bucket(row2, k);
      hit_stash := find_in_stash(stash, k);
      new_engine := IDLE;
      clear_entry(new_carried);
      if hit1.hit | hit2.hit then
        need_write := true;
        if hit1.hit then
          write_place := b1;
          write_data := row1;
        else
          write_place := b2;
          write_data := row2;
        end;
        for i : slot_t do
          if write_data[i].valid & write_data[i].key = k then
            write_data[i].rec := carried.rec;
          end;
        end;
      elsif hit_stash.hit then
        for i : stash_t do
          if stash[i].valid & stash[i].key = k then
            new_stash[i].rec := carried.rec;
          end;
        end;
      elsif has_free(row1) then
        need_write := true;
        write_place := b1;
        write_data := row1;
        write_data[lowest_free(row1)] := carried;
      elsif has_free(row2) then
        need_write := true;
        write_place := b2;
        write_data := row2;
        write_data[lowest_free(row2)] := carried;
      elsif stash_full(stash) then
        refused := true;
      else
        s := victim_slot(k);
        need_write := true;
        write_place := b1;
        write_data := row1;
        write_data[s] := carried;
        new_carried := row1[s];
        new_kicks := 1;
        new_bucket_x := other_bucket(row1[s].key, b1);
        read_place := new_bucket_x;
        need_read := !buffered(read_place);
        new_engine := DECIDE_KICK;
      end;
    case DECIDE_KICK:
      row_x := current(bucket_x);
      new_engine := IDLE;
      clear_entry(new_carried);
      if has_free(row_x) then
        need_write := true;
        write_place := bucket_x;
        write_data := row_x;
        write_data[lowest_free(row_x)] := carried;
      elsif kicks = MAX_KICKS then
        new_stash[stash_free(stash)] := carried;
      else
        s := victim_slot(k);
        need_write := true;
        write_place := bucket_x;
        write_data := row_x;
        write_data[s] := carried;
        new_carried := row_x[s];
        new_kicks := kicks + 1;
        new_bucket_x := other_bucket(row_x[s].key, bucket_x);
        read_place := new_bucket_x;
        need_read := !buffered(read_place);
        new_engine := DECIDE_KICK;
      end;
  end;

  -- A row bound for a buffer that holds another row writes that one back
  need_back := need_write & buffer[write_place.bank].valid
               & buffer[write_place.bank].row != write_place.row;

  -- Grant banks, lookups first
  blocked := false;
  if lookup_go & need_read & (read_place.bank = lookup_bank1 | read_place.bank = lookup_bank2) then
    blocked := true;
  end;
  if FAULT != 4 & lookup_go & need_back
     & (write_place.bank = lookup_bank1 | write_place.bank = lookup_bank2) then
    blocked := true;
  end;
  granted := engine != IDLE & !blocked;
  taken := granted & !(FAULT = 4 & need_back);

  -- Count denied cycles until the step is taken
  if engine != IDLE & !granted then
    assert !forced "engine denied after the starvation limit";
    denials := denials + 1;
  elsif taken then
    if forced & (need_read | need_back) then
      cover "step forced after the starvation limit" true;
    end;
    denials := 0;
  end;

  -- Compare a lookup in its bank cycle against the buffers, the stash and
  -- the carried entry as they stand after its read edge
  if bank_stage.valid then
    k := bank_stage.key;
    b1 := bucket1(k);
    b2 := bucket2(k);
    if buffered(b1) & buffer[b1.bank].data != table[b1.bank][b1.row]
       | buffered(b2) & buffer[b2.bank].data != table[b2.bank][b2.row] then
      cover "lookup of a row held in the write buffer" true;
    end;
    side := find_in_stash(stash, k);
    if FAULT = 3 & !side.hit then
      for b : bank_t do
        if buffer[b].valid then
          m := find_in_bucket(buffer[b].data, k);
          if m.hit then
            side := m;
          end;
        end;
      end;
    end;
    if carried.valid & carried.key = k then
      side.hit := true;
      side.rec := carried.rec;
      cover "lookup hits the carried entry" true;
    end;
    hit1 := bank_stage.bank1;
    hit2 := bank_stage.bank2;
    if FAULT != 3 then
      if buffered(b1) then
        hit1 := find_in_bucket(buffer[b1.bank].data, k);
      end;
      if buffered(b2) then
        hit2 := find_in_bucket(buffer[b2.bank].data, k);
      end;
    end;
    if side.hit then
      result := side;
    elsif hit1.hit then
      result := hit1;
    else
      result := hit2;
    end;
    assert result.hit = bank_stage.expect.hit "lookup hit differs from the specification";
    if result.hit then
      assert result.rec = bank_stage.expect.rec "lookup record differs from the specification";
    end;
  end;

  -- Apply the insert to the copy at its mark
  if starts_now() then
    insert_spec(issue.insert_key, issue.insert_rec);
  end;

  -- Read both buckets of a lookup
  clear_stage(new_bank_stage);
  if lookup_go then
    k := issue.key;
    b1 := bucket1(k);
    b2 := bucket2(k);
    assert !(granted & need_read & (read_place.bank = lookup_bank1 | read_place.bank = lookup_bank2)) "engine reads a bank a lookup reads";
    new_bank_stage.valid := true;
    new_bank_stage.key := k;
    new_bank_stage.expect := lookup_spec(k);
    new_bank_stage.bank1 := find_in_bucket(table[b1.bank][b1.row], k);
    new_bank_stage.bank2 := find_in_bucket(table[b2.bank][b2.row], k);
    if issue.marked then
      cover "marked lookup issued" true;
    end;
  end;
  if issue.valid & issue.kind = MARKER & moves then
    cover "marker slot issued" true;
  end;
  bank_stage := new_bank_stage;

  -- Run the engine step
  if taken then
    if refused then
      assert spec_outcome = REFUSED "engine refused an insert that the specification stores";
      cover "insert refused on a full stash" true;
    end;
    if need_write then
      if need_back then
        assert !(lookup_go & (write_place.bank = lookup_bank1 | write_place.bank = lookup_bank2)) "write-back to a bank a lookup reads";
        new_table[write_place.bank][buffer[write_place.bank].row] := buffer[write_place.bank].data;
        cover "step writes the buffer back" true;
      end;
      new_buffer[write_place.bank].valid := true;
      new_buffer[write_place.bank].row := write_place.row;
      new_buffer[write_place.bank].data := write_data;
    end;
    if engine = DECIDE_KICK & new_engine = IDLE & !need_write then
      cover "carried entry stashed at the kick limit" true;
    end;
    engine := new_engine;
    carried := new_carried;
    if engine = DECIDE_KICK then
      bucket_x := new_bucket_x;
      kicks := new_kicks;
    end;
    if engine = IDLE then
      undefine bucket_x;
      undefine kicks;
      spec_outcome := NONE;
      if issue.hold then
        cover "marked slot held for the first decision" true;
      end;
      issue.hold := false;
    end;
  end;

  -- Write a buffered row back when neither a lookup nor the engine uses its bank
  for b : bank_t do
    if buffer[b].valid
       & !(lookup_go & (b = lookup_bank1 | b = lookup_bank2))
       & !(taken & need_read & read_place.bank = b)
       & !(taken & need_write & write_place.bank = b) then
      new_table[b][buffer[b].row] := buffer[b].data;
      new_buffer[b].valid := false;
      undefine new_buffer[b].row;
      undefine new_buffer[b].data;
    end;
  end;
  table := new_table;
  buffer := new_buffer;
  stash := new_stash;

  -- Check that the engine keeps moving
  if engine = IDLE | taken then
    waiting := 0;
  else
    assert waiting < STARVE_LIMIT "engine makes no progress";
    waiting := waiting + 1;
  end;
  assert engine != IDLE | denials = 0 "idle engine holds denials";

  -- Start the insert at the mark
  if starts_now() then
    start_insert(issue.insert_key, issue.insert_rec);
    issue.marked := false;
    undefine issue.insert_key;
    undefine issue.insert_rec;
    if FAULT != 2 & stash_full(stash) then
      issue.hold := true;
    end;
  end;

  -- Load the next slot into issue
  if moves then
    issue := next;
    if FAULT = 1 & issue.marked then
      insert_spec(issue.insert_key, issue.insert_rec);
      start_insert(issue.insert_key, issue.insert_rec);
      issue.marked := false;
      undefine issue.insert_key;
      undefine issue.insert_rec;
      if stash_full(stash) then
        issue.hold := true;
      end;
    end;
  end;
end;

-- A mark comes only once every engine is idle and the last insert is done
function mark_allowed() : boolean;
begin
  return engine = IDLE & !issue.marked & !issue.hold;
end;

rule "bubble"
  true
==>
var next : issue_t;
begin
  clear_issue(next);
  clock(next);
end;

ruleset k : key_t do
  rule "lookup"
    issue_moves()
  ==>
  var next : issue_t;
  begin
    clear_issue(next);
    next.valid := true;
    next.kind := LOOKUP;
    next.key := k;
    clock(next);
  end;
end;

-- A marked lookup of another key acts as that lookup followed by a marker
-- slot, so only a lookup of the inserted key is marked
ruleset insert_key : key_t; insert_rec : rec_t do
  rule "marker slot"
    issue_moves() & mark_allowed()
  ==>
  var next : issue_t;
  begin
    clear_issue(next);
    next.valid := true;
    next.kind := MARKER;
    next.marked := true;
    next.insert_key := insert_key;
    next.insert_rec := insert_rec;
    clock(next);
  end;

  rule "marked lookup"
    issue_moves() & mark_allowed()
  ==>
  var next : issue_t;
  begin
    clear_issue(next);
    next.valid := true;
    next.kind := LOOKUP;
    next.key := insert_key;
    next.marked := true;
    next.insert_key := insert_key;
    next.insert_rec := insert_rec;
    clock(next);
  end;
end;

-- A table clear starts only while up_idle is high
function partition_idle() : boolean;
begin
  return engine = IDLE & !issue.valid & !bank_stage.valid
         & (FAULT = 5 | forall b : bank_t do !buffer[b].valid end);
end;

rule "table clear"
  partition_idle()
==>
begin
  for b : bank_t do
    for r : row_t do
      for s : slot_t do
        clear_entry(table[b][r][s]);
      end;
    end;
  end;
  for s : stash_t do
    clear_entry(stash[s]);
  end;
  spec_table := table;
  spec_stash := stash;
  cover "table cleared" true;
end;

function table_matches_spec() : boolean;
var row : bucket_t;
begin
  if stash != spec_stash then
    return false;
  end;
  for b : bank_t do
    for r : row_t do
      row := current(place(b, r));
      if row != spec_table[b][r] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- The table matches the specification whenever the engine is idle, so every
-- replica holds the same table whatever its lookups
invariant "idle table matches the specification"
  engine != IDLE | table_matches_spec();

invariant "buffer row in use"
  forall b : bank_t do
    !buffer[b].valid | exists s : slot_t do buffer[b].data[s].valid end
  end;
