const
  PARTITIONS   : 2;
  SLOTS        : 2;        -- one slot row in partition 0
  OTHER_SLOTS  : 1;        -- slots in every other partition
  PAGES        : 3;        -- page n belongs to partition n % PARTITIONS
  SECTORS      : 2;
  BEATS        : 2;        -- first and last beat of a sector
  REQUESTS     : 1;        -- drain request counter limit
  FIFO_ENTRIES : 2;        -- egress FIFO entries, one per credit in flight
  BUFFER_BEATS : 2;        -- read-ahead buffer

  -- RULES UNDER TEST
  -- Each switch is true in the specification. The model run sets each one
  -- false in turn and expects the check that it names to fail.
  ROUTER_HOLDS_AFTER_FLUSH  : true;   -- packet reaches a partition during its walk
  FILL_COUNT_FOLLOWS_STREAM : true;   -- beat into a slot that already counts full
  ARBITER_WAITS_FOR_TAIL    : true;   -- pages of two partitions meet
  OVERWRITE_IN_PLACE        : true;   -- every slot has exactly one owner
  EVICT_WHEN_FULL           : true;   -- deadlock

  ABSENT : SLOTS;

type
  Partition   : 0..PARTITIONS-1;
  Slot        : 0..SLOTS-1;
  SlotPointer : 0..SLOTS;
  Page        : 0..PAGES-1;
  Sector      : 0..SECTORS-1;
  Beat        : 0..BEATS-1;
  PageLength  : 1..SECTORS;
  ReadyIndex  : 0..SLOTS+BUFFER_BEATS-1;
  PageCount   : 0..SLOTS+BUFFER_BEATS;

  SlotState : enum { FREE, RESERVED, WRITTEN, QUEUED };

  SlotRecord : record
    state    : SlotState;
    count    : 0..BEATS;
    pending  : boolean;
    inflight : 0..2;                       -- probed sectors with beats to come
    fresh    : array [Beat] of boolean;    -- beat from the last probe of the slot
  end;

  Entry : record
    valid   : boolean;
    pointer : array [Sector] of SlotPointer;
  end;

  Write : record
    slot  : Slot;
    fresh : boolean;                       -- still the last probe of its slot
  end;

  Descriptor : record
    valid  : boolean;
    page   : Page;
    sector : Sector;
  end;

  BufferBeat : record
    first : boolean;
    last  : boolean;
  end;

  PartitionRecord : record
    slot         : array [Slot] of SlotRecord;
    directory    : array [Page] of Entry;
    credit       : boolean;
    reserved     : Slot;
    descriptor   : Descriptor;
    writes       : array [0..1] of Write;
    write_count  : 0..2;
    writing      : boolean;                -- a started sector holds the row
    walking      : boolean;
    walk_page    : Page;
    queue        : array [0..SLOTS-1] of array [Sector] of SlotPointer;
    queue_count  : 0..SLOTS;
    read_started : boolean;
    read_sector  : Sector;
    read_beat    : Beat;
    buffer       : array [0..BUFFER_BEATS-1] of BufferBeat;
    buffer_count : 0..BUFFER_BEATS;
    kept         : 0..FIFO_ENTRIES;        -- credits waiting for a beat
  end;

  RouterState : enum { IDLE, WAIT_CREDIT, WAIT_PROBE, HOLD };

  Credit : record
    partition : Partition;
    first     : boolean;
    last      : boolean;
  end;

var
  -- ROUTER
  router_state   : RouterState;
  router_page    : Page;
  router_sector  : Sector;
  last_owed      : boolean;               -- last beat of the previous sector
  last_partition : Partition;

  -- PARTITIONS
  partitions : array [Partition] of PartitionRecord;

  -- DRAIN ARBITER
  requests     : 0..REQUESTS;
  ready        : array [Partition] of array [ReadyIndex] of PageLength;
  ready_count  : array [Partition] of PageCount;
  current      : Partition;
  credits_left : 0..SECTORS*BEATS;
  first_credit : boolean;
  untailed     : array [Partition] of PageCount;
  early_tails  : array [Partition] of PageCount;

  -- credits in issue order whose beat has not yet reached the merged bus
  order       : array [0..FIFO_ENTRIES-1] of Credit;
  order_count : 0..FIFO_ENTRIES;


-- FUNCTIONS

function PartitionOf(page : Page) : Partition;
begin
  return page % PARTITIONS;
end;

function SlotUsed(p : Partition; s : Slot) : boolean;
begin
  return p = 0 | s < OTHER_SLOTS;
end;

function SlotFull(p : Partition; s : Slot) : boolean;
begin
  return partitions[p].slot[s].count = BEATS & !partitions[p].slot[s].pending;
end;

function PresentCount(pointer : array [Sector] of SlotPointer) : PageLength;
var n : 0..SECTORS;
begin
  n := 0;
  for sector : Sector do
    if pointer[sector] != ABSENT then n := n + 1; endif;
  end;
  return n;
end;

function FirstPresent(pointer : array [Sector] of SlotPointer) : Sector;
begin
  for sector : Sector do
    if pointer[sector] != ABSENT then return sector; endif;
  end;
  error "queued page without a sector";
  return 0;
end;

function NextPresent(pointer : array [Sector] of SlotPointer; after : Sector) : SlotPointer;
begin
  for sector : Sector do
    if sector > after & pointer[sector] != ABSENT then return sector; endif;
  end;
  return ABSENT;
end;

function Drainable(p : Partition) : boolean;
begin
  for sector : Sector do
    if partitions[p].queue[0][sector] != ABSENT then
      if !SlotFull(p, partitions[p].queue[0][sector]) then return false; endif;
    endif;
  end;
  return true;
end;

function ReadCanGo(p : Partition) : boolean;
begin
  if partitions[p].queue_count = 0 | partitions[p].buffer_count = BUFFER_BEATS then
    return false;
  endif;
  if !partitions[p].read_started & !Drainable(p) then
    return false;
  endif;
  return true;
end;

-- With one slot row per partition a started sector holds the row of every slot.
function ReadWaitsOnRow(p : Partition) : boolean;
begin
  return ReadCanGo(p) & partitions[p].writing;
end;

function HasFreeSlot(p : Partition) : boolean;
begin
  return exists s : Slot do
    SlotUsed(p, s)
    & (partitions[p].slot[s].state = FREE | partitions[p].slot[s].state = RESERVED)
  end;
end;

function Drained() : boolean;
begin
  if router_state != IDLE | last_owed then return false; endif;
  if credits_left != 0 | order_count != 0 then return false; endif;
  for p : Partition do
    if partitions[p].descriptor.valid | partitions[p].write_count != 0 then return false; endif;
    if partitions[p].walking | partitions[p].queue_count != 0 then return false; endif;
    if partitions[p].buffer_count != 0 | partitions[p].kept != 0 then return false; endif;
    if ready_count[p] != 0 then return false; endif;
    if untailed[p] != 0 | early_tails[p] != 0 then return false; endif;
  end;
  return true;
end;

function DirectoryEmpty() : boolean;
begin
  return forall p : Partition do forall page : Page do
    !partitions[p].directory[page].valid
  end end;
end;

function OwnedOnce(p : Partition; s : Slot) : boolean;
var reservation : 0..1;
    directory   : 0..PAGES*SECTORS;
    queue       : 0..SLOTS*SECTORS;
begin
  reservation := 0;
  if partitions[p].credit then
    if partitions[p].reserved = s then reservation := 1; endif;
  endif;
  directory := 0;
  for page : Page do
    if partitions[p].directory[page].valid then
      for sector : Sector do
        if partitions[p].directory[page].pointer[sector] = s then directory := directory + 1; endif;
      end;
    endif;
  end;
  queue := 0;
  for index : 0..SLOTS-1 do
    if index < partitions[p].queue_count then
      for sector : Sector do
        if partitions[p].queue[index][sector] = s then queue := queue + 1; endif;
      end;
    endif;
  end;
  switch partitions[p].slot[s].state
    case FREE:     return reservation = 0 & directory = 0 & queue = 0;
    case RESERVED: return reservation = 1 & directory = 0 & queue = 0;
    case WRITTEN:  return reservation = 0 & directory = 1 & queue = 0;
    case QUEUED:   return reservation = 0 & directory = 0 & queue = 1;
  endswitch;
end;


-- STATE CHANGES

procedure FreeSlot(p : Partition; s : Slot);
begin
  alias slot : partitions[p].slot[s] do
    assert slot.state = QUEUED "slot freed that is not queued";
    slot.state := FREE;
    slot.count := 0;
    slot.pending := false;
    undefine slot.fresh;
  end;
end;

procedure QueuePage(p : Partition; page : Page);
begin
  alias partition : partitions[p] do
  alias entry : partition.directory[page] do
    assert entry.valid "queued page is not in the directory";
    partition.queue[partition.queue_count] := entry.pointer;
    for sector : Sector do
      if entry.pointer[sector] != ABSENT then
        assert partition.slot[entry.pointer[sector]].state = WRITTEN "queued slot not owned by its page";
        partition.slot[entry.pointer[sector]].state := QUEUED;
      endif;
    end;
    partition.queue_count := partition.queue_count + 1;
    undefine entry;
    entry.valid := false;
  end;
  end;
end;

-- Beats of one sector arrive in order behind its probe.
procedure TakeBeat(p : Partition; beat : Beat);
var s : Slot;
begin
  alias partition : partitions[p] do
    assert partition.write_count > 0 "ingress beat without a probed descriptor";
    s := partition.writes[0].slot;
    alias slot : partition.slot[s] do
      assert slot.state = WRITTEN | (slot.state = QUEUED & slot.inflight > 0)
        "slot written while queued or draining";
      slot.fresh[beat] := partition.writes[0].fresh;
      if beat = 0 then
        assert slot.inflight = 1 "first beat finds two sectors probed into its slot";
        if FILL_COUNT_FOLLOWS_STREAM then
          slot.pending := false;
          slot.count := 1;
        else
          assert slot.count < BEATS "beat into a slot that already counts full";
          slot.count := slot.count + 1;
        endif;
        partition.writing := true;
      else
        assert slot.count < BEATS "beat into a slot that already counts full";
        slot.count := slot.count + 1;
        slot.inflight := slot.inflight - 1;
        partition.writing := false;
        if partition.write_count = 2 then
          partition.writes[0] := partition.writes[1];
        endif;
        partition.write_count := partition.write_count - 1;
        undefine partition.writes[partition.write_count];
      endif;
    end;
  end;
end;

-- A beat on the merged bus must answer the oldest outstanding credit.
procedure Emit(p : Partition);
begin
  alias partition : partitions[p] do
    assert order_count > 0 "beat on the merged bus without a credit";
    assert order[0].partition = p "pages of two partitions meet on the merged bus";
    assert partition.buffer[0].first = order[0].first "page start differs from the arbiter's count";
    assert partition.buffer[0].last = order[0].last "page end differs from the arbiter's count";
    for index : 0..FIFO_ENTRIES-1 do
      if index + 1 < order_count then order[index] := order[index + 1]; endif;
    end;
    order_count := order_count - 1;
    undefine order[order_count];
    for index : 0..BUFFER_BEATS-1 do
      if index + 1 < partition.buffer_count then
        partition.buffer[index] := partition.buffer[index + 1];
      endif;
    end;
    partition.buffer_count := partition.buffer_count - 1;
    undefine partition.buffer[partition.buffer_count];
  end;
end;


procedure TailReport(p : Partition);
begin
  if untailed[p] > 0 then
    untailed[p] := untailed[p] - 1;
  else
    early_tails[p] := early_tails[p] + 1;
  endif;
end;

-- A partition gives its credit and serves kept credits within a cycle, far
-- faster than the next descriptor or page. They are settled after every step.
procedure Settle();
begin
  for p : Partition do
    alias partition : partitions[p] do
      while partition.kept > 0 & partition.buffer_count > 0 do
        partition.kept := partition.kept - 1;
        Emit(p);
      end;
      if !partition.credit & !ReadWaitsOnRow(p) then
        for s : Slot do
          if !partition.credit & SlotUsed(p, s) & partition.slot[s].state = FREE then
            partition.slot[s].state := RESERVED;
            partition.reserved := s;
            partition.credit := true;
          endif;
        end;
      endif;
    end;
  end;
end;


-- START STATE

startstate "reset"
begin
  router_state := IDLE;
  undefine router_page;
  undefine router_sector;
  last_owed := false;
  undefine last_partition;

  for p : Partition do
    alias partition : partitions[p] do
      for s : Slot do
        partition.slot[s].state := FREE;
        partition.slot[s].count := 0;
        partition.slot[s].pending := false;
        partition.slot[s].inflight := 0;
        undefine partition.slot[s].fresh;
      end;
      for page : Page do
        undefine partition.directory[page];
        partition.directory[page].valid := false;
      end;
      partition.credit := false;
      undefine partition.reserved;
      undefine partition.descriptor;
      partition.descriptor.valid := false;
      undefine partition.writes;
      partition.write_count := 0;
      partition.writing := false;
      partition.walking := false;
      undefine partition.walk_page;
      undefine partition.queue;
      partition.queue_count := 0;
      partition.read_started := false;
      undefine partition.read_sector;
      undefine partition.read_beat;
      undefine partition.buffer;
      partition.buffer_count := 0;
      partition.kept := 0;
    end;
    undefine ready[p];
    ready_count[p] := 0;
    untailed[p] := 0;
    early_tails[p] := 0;
  end;

  requests := 0;
  current := 0;
  credits_left := 0;
  first_credit := false;
  undefine order;
  order_count := 0;
  Settle();
end;


-- HOST AND BACK END

ruleset page : Page; sector : Sector do
  rule "host sends a sector"
    router_state = IDLE
  ==>
  begin
    router_state := WAIT_CREDIT;
    router_page := page;
    router_sector := sector;
  end;
end;

-- The flush rides the descriptor path and can reach the partitions before the
-- last beats of the sector in front of it.
rule "host sends a flush"
  router_state = IDLE
==>
begin
  for p : Partition do
    assert !partitions[p].walking "flush reached a partition during its walk";
    partitions[p].walking := true;
    partitions[p].walk_page := 0;
  end;
  if ROUTER_HOLDS_AFTER_FLUSH then
    router_state := HOLD;
  endif;
end;

rule "back end sends a drain request"
  requests < REQUESTS
==>
begin
  requests := requests + 1;
end;


-- ROUTER

-- The next descriptor can go out while the last beat of the previous sector
-- is still on its way, because the descriptor runs D cycles ahead.
rule "router sends descriptor"
  router_state = WAIT_CREDIT
  & partitions[PartitionOf(router_page)].credit
  & !partitions[PartitionOf(router_page)].descriptor.valid
==>
begin
  alias descriptor : partitions[PartitionOf(router_page)].descriptor do
    descriptor.valid := true;
    descriptor.page := router_page;
    descriptor.sector := router_sector;
  end;
  router_state := WAIT_PROBE;
end;

rule "router delivers last beat"
  last_owed
==>
begin
  TakeBeat(last_partition, BEATS - 1);
  last_owed := false;
  undefine last_partition;
  Settle();
end;

-- D covers the probe. The first beat always finds its slot resolved.
rule "router delivers first beat"
  router_state = WAIT_PROBE
  & !partitions[PartitionOf(router_page)].descriptor.valid
  & !last_owed
==>
begin
  TakeBeat(PartitionOf(router_page), 0);
  last_owed := true;
  last_partition := PartitionOf(router_page);
  router_state := IDLE;
  undefine router_page;
  undefine router_sector;
  Settle();
end;

rule "router hold ends"
  router_state = HOLD & forall p : Partition do !partitions[p].walking end
==>
begin
  router_state := IDLE;
end;


-- PARTITION INGRESS

-- A miss may end in a displacement chain that evicts any partial page of the
-- partition, the new one included. The victim ranges over the pages.
ruleset p : Partition; victim : 0..PAGES do
  rule "partition probes descriptor"
    partitions[p].descriptor.valid
    & (victim = PAGES
       | (!partitions[p].directory[partitions[p].descriptor.page].valid
          & PartitionOf(victim) = p
          & (victim = partitions[p].descriptor.page | partitions[p].directory[victim].valid)))
  ==>
  var r : Slot;
      s : Slot;
      present : 0..SECTORS;
  begin
    alias partition : partitions[p] do
    alias descriptor : partition.descriptor do
    alias entry : partition.directory[descriptor.page] do
      assert !partition.walking "descriptor reached a partition during its flush walk";
      assert partition.credit "descriptor without a credit";
      r := partition.reserved;

      if entry.valid & entry.pointer[descriptor.sector] != ABSENT & OVERWRITE_IN_PLACE then
        -- overwrite in place, the reserved slot waits for the next credit
        s := entry.pointer[descriptor.sector];
        assert partition.slot[s].state = WRITTEN "overwrite of a slot that its page does not own";
        partition.slot[r].state := FREE;
      else
        s := r;
        partition.slot[s].state := WRITTEN;
        if !entry.valid then
          entry.valid := true;
          for sector : Sector do entry.pointer[sector] := ABSENT; end;
        endif;
        entry.pointer[descriptor.sector] := s;
      endif;

      -- beats still to come from an earlier probe of this slot are stale
      for index : 0..1 do
        if index < partition.write_count then
          if partition.writes[index].slot = s then
            partition.writes[index].fresh := false;
          endif;
        endif;
      end;
      for beat : Beat do
        if !isundefined(partition.slot[s].fresh[beat]) then
          partition.slot[s].fresh[beat] := false;
        endif;
      end;
      if FILL_COUNT_FOLLOWS_STREAM then
        partition.slot[s].pending := true;
      else
        partition.slot[s].count := 0;
      endif;
      partition.slot[s].inflight := partition.slot[s].inflight + 1;
      partition.writes[partition.write_count].slot := s;
      partition.writes[partition.write_count].fresh := true;
      partition.write_count := partition.write_count + 1;

      present := 0;
      for sector : Sector do
        if entry.pointer[sector] != ABSENT then present := present + 1; endif;
      end;
      if present = SECTORS then
        QueuePage(p, descriptor.page);
      elsif victim != PAGES then
        QueuePage(p, victim);
      endif;

      partition.credit := false;
      undefine partition.reserved;
      undefine descriptor;
      descriptor.valid := false;
    end;
    end;
    end;
    Settle();
  end;
end;


-- PARTITION EVICTION AND FLUSH

ruleset p : Partition; page : Page do
  rule "partition evicts a partial page"
    EVICT_WHEN_FULL
    & !HasFreeSlot(p)
    & partitions[p].queue_count = 0
    & partitions[p].directory[page].valid
  ==>
  begin
    QueuePage(p, page);
    Settle();
  end;
end;

ruleset p : Partition do
  rule "partition walks one entry"
    partitions[p].walking
  ==>
  begin
    alias partition : partitions[p] do
      if partition.directory[partition.walk_page].valid then
        QueuePage(p, partition.walk_page);
      endif;
      if partition.walk_page = PAGES - 1 then
        partition.walking := false;
        undefine partition.walk_page;
      else
        partition.walk_page := partition.walk_page + 1;
      endif;
    end;
    Settle();
  end;
end;


-- PARTITION DRAIN

ruleset p : Partition do
  rule "partition reads a beat"
    ReadCanGo(p) & !partitions[p].writing
  ==>
  var sector : Sector;
      s      : Slot;
      beat   : Beat;
      next   : SlotPointer;
      first  : boolean;
  begin
    alias partition : partitions[p] do
    alias page : partition.queue[0] do
      first := !partition.read_started;
      if first then
        partition.read_sector := FirstPresent(page);
        partition.read_beat := 0;
        partition.read_started := true;
        ready[p][ready_count[p]] := PresentCount(page);
        ready_count[p] := ready_count[p] + 1;
      endif;
      sector := partition.read_sector;
      beat := partition.read_beat;
      s := page[sector];

      assert partition.slot[s].state = QUEUED "read of a slot that is not queued";
      assert SlotFull(p, s) & partition.slot[s].inflight = 0 "read of a slot with a write still to come";
      assert partition.slot[s].fresh[beat] "drained data is not the last write before the page was queued";

      next := NextPresent(page, sector);
      partition.buffer[partition.buffer_count].first := first;
      partition.buffer[partition.buffer_count].last := beat = BEATS - 1 & next = ABSENT;
      partition.buffer_count := partition.buffer_count + 1;

      if beat != BEATS - 1 then
        partition.read_beat := beat + 1;
      else
        FreeSlot(p, s);
        page[sector] := ABSENT;
        if next != ABSENT then
          partition.read_sector := next;
          partition.read_beat := 0;
        else
          for index : 0..SLOTS-1 do
            if index + 1 < partition.queue_count then
              partition.queue[index] := partition.queue[index + 1];
            endif;
          end;
          partition.queue_count := partition.queue_count - 1;
          undefine partition.queue[partition.queue_count];
          partition.read_started := false;
          undefine partition.read_sector;
          undefine partition.read_beat;
          TailReport(p);
        endif;
      endif;
    end;
    end;
    Settle();
  end;
end;


-- DRAIN ARBITER

ruleset q : Partition do
  rule "arbiter grants a page"
    credits_left = 0
    & requests > 0
    & ready_count[q] > 0
    & (q = current | untailed[current] = 0 | !ARBITER_WAITS_FOR_TAIL)
  ==>
  begin
    requests := requests - 1;
    credits_left := ready[q][0] * BEATS;
    first_credit := true;
    for index : ReadyIndex do
      if index + 1 < ready_count[q] then ready[q][index] := ready[q][index + 1]; endif;
    end;
    ready_count[q] := ready_count[q] - 1;
    undefine ready[q][ready_count[q]];
    current := q;
    if early_tails[q] > 0 then
      early_tails[q] := early_tails[q] - 1;
    else
      untailed[q] := untailed[q] + 1;
    endif;
  end;
end;

-- A credit reaches its partition at the fixed latency. If a beat is buffered
-- and no earlier credit waits, the beat leaves on time.
rule "arbiter sends a beat credit"
  credits_left > 0 & order_count < FIFO_ENTRIES
==>
begin
  order[order_count].partition := current;
  order[order_count].first := first_credit;
  order[order_count].last := credits_left = 1;
  order_count := order_count + 1;
  credits_left := credits_left - 1;
  first_credit := false;
  alias partition : partitions[current] do
    if partition.kept = 0 & partition.buffer_count > 0 then
      Emit(current);
    else
      partition.kept := partition.kept + 1;
    endif;
  end;
  Settle();
end;


-- PROPERTIES

invariant "every slot has exactly one owner"
  forall p : Partition do forall s : Slot do OwnedOnce(p, s) end end;

invariant "a credit holds a reserved slot"
  forall p : Partition do
    partitions[p].credit -> partitions[p].slot[partitions[p].reserved].state = RESERVED
  end;

invariant "a partition with no free slot can queue a page"
  forall p : Partition do
    (!HasFreeSlot(p) & partitions[p].queue_count = 0)
      -> exists page : Page do partitions[p].directory[page].valid end
  end;

liveness "every page drains"
  Drained() & DirectoryEmpty();

cover "overwrite probed while the earlier sector is still arriving"
  exists p : Partition do exists s : Slot do
    partitions[p].slot[s].pending & partitions[p].slot[s].count = 1
  end end;

cover "page queued before the data of its last sector"
  exists p : Partition do
    partitions[p].queue_count > 0 & partitions[p].write_count > 0
  end;

cover "read waits on its row"
  exists p : Partition do ReadWaitsOnRow(p) end;

cover "credit kept for a missing beat"
  exists p : Partition do partitions[p].kept > 0 end;

cover "both partitions have ready pages"
  forall p : Partition do ready_count[p] > 0 end;

cover "partition full with nothing queued"
  exists p : Partition do !HasFreeSlot(p) & partitions[p].queue_count = 0 end;

cover "flush walk with a sector still arriving"
  exists p : Partition do partitions[p].walking & partitions[p].write_count > 0 end;
