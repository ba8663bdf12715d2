const
  ENTRIES     : 2;         -- per table
  TAGS        : 5;
  SECTORS     : 3;         -- the last sector completes a page
  CHAIN_LIMIT : 3;         -- moves before the entry in hand is evicted

  -- Cycles from the flush's arrival to the end of the walk: the rest of a
  -- chain, one read of both tables per index and the read cycle.
  WALK_BOUND  : CHAIN_LIMIT + ENTRIES + 1;
  FLUSH_HOLD  : WALK_BOUND;

  -- RULES UNDER TEST
  -- Each switch is true in the specification. The model run sets each one
  -- false in turn and expects the check that it names to fail.
  BYPASS_WRITES_IN_FLIGHT   : true;  -- probe sees the latest write
  WITHHOLD_CREDIT_IN_CHAIN  : true;  -- no credit while a chain runs
  INVALIDATE_ON_LAST_SECTOR : true;  -- every page is in the directory exactly once

type
  Table  : 0..1;
  Index  : 0..ENTRIES-1;
  Tag    : 0..TAGS-1;
  Sector : 0..SECTORS-1;
  Mask   : array [Sector] of boolean;

  Entry : record
    valid : boolean;
    tag   : Tag;
    mask  : Mask;                          -- sectors present
  end;

  Write : record
    valid : boolean;
    index : Index;
    data  : Entry;
  end;

  OpKind : enum { NONE, PROBE, MOVE, WALK, EVICT };

  Op : record
    kind   : OpKind;
    tag    : Tag;                          -- PROBE, EVICT
    sector : Sector;                       -- PROBE
    table  : Table;                        -- MOVE
    index  : Index;                        -- MOVE, WALK
  end;

  Input : enum { QUIET, DESCRIPTOR, FLUSH, EVICTION };

var
  -- MACROS
  memory     : array [Table] of array [Index] of Entry;
  read_data  : array [Table] of Entry;     -- macro output, old word on a same-address write
  last_write : array [Table] of Write;     -- write issued in the previous cycle

  -- PIPELINE
  stage       : Op;                        -- op whose read data arrives this cycle
  chain       : boolean;
  hand        : Entry;
  moves       : 0..CHAIN_LIMIT;
  credit      : boolean;                   -- router may send a descriptor
  credit_used : boolean;                   -- a descriptor took the credit
  flush_wait  : boolean;                   -- flush arrived, chain still running
  walking     : boolean;
  walk_index  : Index;
  walk_cycles : 1..WALK_BOUND;
  hold        : 0..FLUSH_HOLD;             -- router hold after a flush

  -- REFERENCE
  live : array [Tag] of boolean;           -- page in the directory or in hand
  mask : array [Tag] of Mask;


-- HASHES
-- Tags 0 to 2 share both places, tag 3 shares table 1 with them and table 0
-- with tag 4. Chains of three moves then end both in an empty place and at
-- the limit.

function Hash(table : Table; tag : Tag) : Index;
begin
  if table = 0 then
    if tag < 3 then return 0; else return 1; endif;
  else
    if tag < 4 then return 0; else return 1; endif;
  endif;
end;


-- FUNCTIONS

function Full(m : Mask) : boolean;
begin
  return forall sector : Sector do m[sector] end;
end;

function Count(tag : Tag) : 0..3;
var n : 0..3;
begin
  n := 0;
  for table : Table do
    for index : Index do
      if memory[table][index].valid then
        if memory[table][index].tag = tag then n := n + 1; endif;
      endif;
    end;
  end;
  if chain then
    if hand.tag = tag then n := n + 1; endif;
  endif;
  return n;
end;

function Reads(op : Op; table : Table) : boolean;
begin
  return op.kind = PROBE | op.kind = WALK | op.kind = EVICT | (op.kind = MOVE & op.table = table);
end;

function Address(op : Op; table : Table) : Index;
begin
  switch op.kind
    case PROBE, EVICT: return Hash(table, op.tag);
    else return op.index;
  endswitch;
end;

procedure Queue(tag : Tag; m : Mask);
begin
  assert live[tag] "page queued twice";
  assert m = mask[tag] "queued page lost a sector";
  live[tag] := false;
  undefine mask[tag];
end;

procedure ClearOp(var op : Op);
begin
  undefine op;
  op.kind := NONE;
end;


-- ONE CYCLE
-- The op in stage resolves on the macro output with the bypass, decides the
-- writes and the next address, and the macros act at the clock edge.

procedure Cycle(input : Input; tag : Tag; sector : Sector);
var data   : array [Table] of Entry;
    writes : array [Table] of Write;
    issue  : Op;
    hit    : boolean;
    place  : Table;
    m      : Mask;
begin
  for table : Table do
    undefine writes[table];
    writes[table].valid := false;
    undefine data[table];
  end;
  ClearOp(issue);

  if flush_wait | walking then
    assert walk_cycles < WALK_BOUND "flush walk longer than its bound";
    walk_cycles := walk_cycles + 1;
  endif;

  -- RESOLVE
  for table : Table do
    if Reads(stage, table) then
      data[table] := read_data[table];
      if BYPASS_WRITES_IN_FLIGHT & last_write[table].valid then
        if last_write[table].index = Address(stage, table) then
          data[table] := last_write[table].data;
        endif;
      endif;
      assert data[table] = memory[table][Address(stage, table)]
        "probe does not see the latest write";
    endif;
  end;

  switch stage.kind
  case PROBE, EVICT:
    hit := false;
    for table : Table do
      if data[table].valid then
        if data[table].tag = stage.tag then
          assert !hit "tag in both tables";
          hit := true;
          place := table;
        endif;
      endif;
    end;

    if stage.kind = EVICT then
      if hit then
        Queue(stage.tag, data[place].mask);
        writes[place].valid := true;
        writes[place].index := Hash(place, stage.tag);
        undefine writes[place].data;
        writes[place].data.valid := false;
      else
        assert !live[stage.tag] "eviction probe misses a page that is in the directory";
      endif;

    elsif hit then
      assert live[stage.tag] "probe hits a page that was queued";
      m := data[place].mask;
      if !m[stage.sector] then
        m[stage.sector] := true;
        mask[stage.tag] := m;
        writes[place].valid := true;
        writes[place].index := Hash(place, stage.tag);
        if Full(m) & INVALIDATE_ON_LAST_SECTOR then
          Queue(stage.tag, m);
          undefine writes[place].data;
          writes[place].data.valid := false;
        elsif Full(m) then
          Queue(stage.tag, m);
          writes[place].data := data[place];
          writes[place].data.mask := m;
        else
          writes[place].data := data[place];
          writes[place].data.mask := m;
        endif;
      endif;

    else
      assert !live[stage.tag] "probe misses a page that is in the directory";
      live[stage.tag] := true;
      for s : Sector do mask[stage.tag][s] := s = stage.sector; end;
      if !data[0].valid then
        place := 0;
      elsif !data[1].valid then
        place := 1;
      else
        place := 0;
        chain := true;
        moves := 0;
        hand := data[0];
        issue.kind := MOVE;
        issue.table := 1;
        issue.index := Hash(1, hand.tag);
      endif;
      writes[place].valid := true;
      writes[place].index := Hash(place, stage.tag);
      writes[place].data.valid := true;
      writes[place].data.tag := stage.tag;
      writes[place].data.mask := mask[stage.tag];
    endif;

  case MOVE:
    writes[stage.table].valid := true;
    writes[stage.table].index := stage.index;
    writes[stage.table].data := hand;
    moves := moves + 1;
    if !data[stage.table].valid then
      chain := false;
      undefine hand;
      undefine moves;
    else
      hand := data[stage.table];
      if moves = CHAIN_LIMIT then
        Queue(hand.tag, hand.mask);
        chain := false;
        undefine hand;
        undefine moves;
      else
        issue.kind := MOVE;
        issue.table := 1 - stage.table;
        issue.index := Hash(1 - stage.table, hand.tag);
      endif;
    endif;

  case WALK:
    for table : Table do
      if data[table].valid then
        Queue(data[table].tag, data[table].mask);
        writes[table].valid := true;
        writes[table].index := stage.index;
        undefine writes[table].data;
        writes[table].data.valid := false;
      endif;
    end;
    if stage.index = ENTRIES - 1 then
      assert forall t : Tag do !live[t] end "flush walk leaves a page behind";
      walking := false;
      undefine walk_index;
      undefine walk_cycles;
    endif;
  else
  endswitch;

  -- INPUT
  -- One packet per cycle on the descriptor path.
  if input = DESCRIPTOR then
    assert credit "descriptor without a credit";
    assert !chain & issue.kind != MOVE "descriptor during a displacement chain";
    assert !walking & !flush_wait "descriptor during a flush walk";
    credit := false;
    credit_used := true;
    issue.kind := PROBE;
    issue.tag := tag;
    issue.sector := sector;
  elsif input = FLUSH then
    assert !walking & !flush_wait "flush during a flush walk";
    flush_wait := true;
    walk_cycles := 1;
    hold := FLUSH_HOLD;
  endif;

  -- WALK
  if flush_wait & issue.kind = NONE & !walking then
    flush_wait := false;
    walking := true;
    walk_index := 0;
  endif;
  if walking & issue.kind = NONE then
    if !isundefined(walk_index) then
      issue.kind := WALK;
      issue.index := walk_index;
      if walk_index = ENTRIES - 1 then
        undefine walk_index;
      else
        walk_index := walk_index + 1;
      endif;
    endif;
  endif;

  -- EVICTION
  -- The allocator's choice rests on what it knew at the start of the cycle.
  if input = EVICTION & issue.kind = NONE then
    issue.kind := EVICT;
    issue.tag := tag;
  endif;

  -- CREDIT
  if credit_used & issue.kind != PROBE & (!chain | !WITHHOLD_CREDIT_IN_CHAIN) then
    credit_used := false;
    credit := true;
  endif;

  -- CLOCK EDGE
  for table : Table do
    if Reads(issue, table) then
      read_data[table] := memory[table][Address(issue, table)];
    else
      undefine read_data[table];
    endif;
    if writes[table].valid then
      memory[table][writes[table].index] := writes[table].data;
    endif;
  end;
  last_write := writes;
  stage := issue;

  if hold > 0 then hold := hold - 1; endif;
  if !flush_wait & !walking then
    undefine walk_cycles;
  endif;
end;


-- START STATE
-- The reset clear has written zeros into every entry.

startstate "reset cleared"
begin
  for table : Table do
    for index : Index do
      undefine memory[table][index];
      memory[table][index].valid := false;
    end;
    undefine read_data[table];
    undefine last_write[table];
    last_write[table].valid := false;
  end;
  ClearOp(stage);
  chain := false;
  undefine hand;
  undefine moves;
  credit := true;
  credit_used := false;
  flush_wait := false;
  walking := false;
  undefine walk_index;
  undefine walk_cycles;
  hold := 0;
  for tag : Tag do
    live[tag] := false;
    undefine mask[tag];
  end;
end;


-- CYCLES

rule "cycle"
  true
==>
begin
  Cycle(QUIET, 0, 0);
end;

ruleset tag : Tag; sector : Sector do
  rule "cycle with a descriptor"
    credit & hold = 0
  ==>
  begin
    Cycle(DESCRIPTOR, tag, sector);
  end;
end;

rule "cycle with a flush"
  hold = 0
==>
begin
  Cycle(FLUSH, 0, 0);
end;

ruleset tag : Tag do
  rule "cycle with an eviction probe"
    live[tag]
  ==>
  begin
    Cycle(EVICTION, tag, 0);
  end;
end;


-- PROPERTIES

invariant "every page is in the directory or in hand exactly once, or queued"
  forall tag : Tag do
    (live[tag] & Count(tag) = 1) | (!live[tag] & Count(tag) = 0)
  end;

invariant "every entry is at its hash"
  forall table : Table do forall index : Index do
    memory[table][index].valid -> Hash(table, memory[table][index].tag) = index
  end end;

invariant "every entry holds its page's sectors"
  forall table : Table do forall index : Index do
    memory[table][index].valid
      -> (live[memory[table][index].tag] & memory[table][index].mask = mask[memory[table][index].tag])
  end end;

invariant "no credit while a chain runs"
  credit -> !chain;

cover "chain evicts at the limit"
  chain & moves = CHAIN_LIMIT - 1 & stage.kind = MOVE & memory[stage.table][stage.index].valid;

cover "chain of the limit's length ends in an empty place"
  chain & moves = CHAIN_LIMIT - 1 & stage.kind = MOVE & !memory[stage.table][stage.index].valid;

cover "probe reads the place the previous cycle wrote"
  stage.kind = PROBE
  & exists table : Table do
      last_write[table].valid & last_write[table].index = Hash(table, stage.tag)
    end;

cover "eviction probe of a page queued the cycle before"
  stage.kind = EVICT & !live[stage.tag];

cover "flush arrives during a chain"
  flush_wait & chain;

cover "walk takes its bound"
  walking & stage.kind = WALK & stage.index = ENTRIES - 1 & walk_cycles = WALK_BOUND - 1;

cover "all places full"
  forall table : Table do forall index : Index do memory[table][index].valid end end;
