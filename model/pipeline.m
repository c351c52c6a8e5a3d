-- Receive queue table pipeline model

const
  SLOTS: 3;
  IDS: 8;
  HALF: 4;
  ECO: false;
  DRAIN_KEEPS_HEAD: true;

type
  Id: 0..IDS-1;
  Offset: 0..IDS-1;
  SlotIndex: 0..SLOTS-1;
  SlotOrNone: -1..SLOTS-1;
  Header: -1..IDS-1;
  VerdictInput: enum { NO_VERDICT, BAD, GOOD };

  Outcome: enum { ALLOCATED, OVERWRITTEN, DUPLICATE, BEYOND, BEHIND };

  -- A DTU between its search cycle and its verdict cycle
  Pending: record
    busy: boolean;
    id: Id;
    outcome: Outcome;
    slot: SlotIndex;
  end;

  Entry: record
    valid: boolean;
    id: Id;
    good: boolean;
    expired: boolean;
  end;

  Recorded: record
    valid: boolean;
    id: Id;
    expired: boolean;
  end;

var
  table: array [SlotIndex] of Entry;
  head: Id;
  synchronized: boolean;
  head_kept: boolean;
  beyond: Recorded;
  pending: Pending;
  reading: boolean;
  read_slot: SlotIndex;
  scan: SlotIndex;
  advanced: boolean;

-- Measure offsets from a head

function offset(id: Id; base: Id): Offset;
begin
  return (id + IDS - base) % IDS;
end;

function in_window(id: Id; base: Id): boolean;
begin
  return offset(id, base) < SLOTS;
end;

function holder(id: Id): SlotOrNone;
var
  found: SlotOrNone;
begin
  found := -1;
  for s: SlotIndex do
    if table[s].valid & table[s].id = id then
      found := s;
    endif;
  endfor;
  return found;
end;

function releasable(id: Id): SlotOrNone;
var
  s: SlotOrNone;
begin
  s := holder(id);
  if s != -1 then
    if table[s].good then
      return s;
    endif;
  endif;
  return -1;
end;

function any_good(): boolean;
begin
  return exists s: SlotIndex do table[s].valid & table[s].good end;
end;

function any_expired(): boolean;
begin
  return exists s: SlotIndex do table[s].valid & table[s].good & table[s].expired end;
end;

-- Update the table

procedure free_slot(s: SlotIndex);
begin
  undefine table[s];
  table[s].valid := false;
end;

-- The rules do not change when every identifier is turned by the same step, so the state is
-- stored with the head at 0, and the traces show identifiers turned that way.
procedure normalize();
var
  turn: Id;
begin
  turn := head;
  if turn != 0 then
    head := 0;
    for s: SlotIndex do
      if table[s].valid then
        table[s].id := (table[s].id + IDS - turn) % IDS;
      endif;
    endfor;
    if beyond.valid then
      beyond.id := (beyond.id + IDS - turn) % IDS;
    endif;
    if pending.busy then
      pending.id := (pending.id + IDS - turn) % IDS;
    endif;
  endif;
end;

startstate "reset"
begin
  for s: SlotIndex do
    free_slot(s);
  endfor;
  head := 0;
  synchronized := false;
  head_kept := false;
  undefine beyond;
  beyond.valid := false;
  undefine pending;
  pending.busy := false;
  reading := false;
  undefine read_slot;
  scan := 0;
  advanced := false;
end;

-- Every decision of a cycle reads the registers as they stood at the start of the cycle, and
-- every write lands at its end. The inputs are the header search, the verdict, the last buffer
-- read of the DTU under release, and whether the scanned slot's bound or the record's bound
-- has passed. The bounds pass at any time, which covers every stamp and delay bound.
ruleset header: Header;
        verdict: VerdictInput;
        last_read: boolean;
        bound_passed: boolean;
        record_bound_passed: boolean do
  rule "cycle"
    (header = -1 | !pending.busy) &
    (verdict = NO_VERDICT | pending.busy) &
    (!last_read | reading) &
    (!bound_passed | (table[scan].valid & !table[scan].expired)) &
    (!record_bound_passed | (beyond.valid & !beyond.expired))
  ==>
  var
    old: array [SlotIndex] of Entry;
    old_head: Id;
    old_synchronized: boolean;
    hit: SlotOrNone;
    free: SlotOrNone;
    next: SlotOrNone;
    retire: boolean;
    skip: boolean;
    drain_end: boolean;
    hold: boolean;
    new_head: Id;
    retired: SlotOrNone;
    searched: SlotOrNone;
    lost: boolean;
    s: SlotIndex;
  begin
    old := table;
    old_head := head;
    old_synchronized := synchronized;
    advanced := false;

    -- Retire at the last buffer read
    retire := last_read;
    retired := -1;
    if retire then
      retired := read_slot;
      if !old[read_slot].valid | !old[read_slot].good | old[read_slot].id != old_head then
        error "slot under release changed before its last read";
      endif;
    endif;

    -- Decide a skip or the end of a drain
    drain_end := synchronized & beyond.valid & beyond.expired & !any_good();

    -- Hold the skip while an arriving copy of the head waits for its verdict (rtxq_eco)
    hold := ECO & ((header != -1 & header = old_head) | (pending.busy & pending.id = old_head));
    skip := synchronized &
            !drain_end &
            !reading &
            releasable(old_head) = -1 &
            (any_expired() | (beyond.valid & beyond.expired)) &
            !hold;

    if retire | skip then
      new_head := (old_head + 1) % IDS;
    else
      new_head := old_head;
    endif;

    -- Free the retired or skipped slot
    if retire then
      free_slot(read_slot);
    endif;
    if skip then
      for k: SlotIndex do
        if old[k].valid & old[k].id = old_head then
          free_slot(k);
        endif;
      endfor;
    endif;

    -- Start the next release
    if retire then
      next := releasable(new_head);
    elsif !reading & !skip then
      next := releasable(old_head);
    else
      next := -1;
    endif;
    if retire & next = -1 then
      reading := false;
      undefine read_slot;
    elsif next != -1 then
      reading := true;
      read_slot := next;
    endif;

    -- Search the header against the table at the start of the cycle
    searched := -1;
    if header != -1 then
      pending.busy := true;
      pending.id := header;
      if !old_synchronized & head_kept & offset(header, old_head) >= HALF then
        pending.outcome := BEHIND;
      elsif !old_synchronized then
        if old[0].valid then
          error "slot 0 busy at an unsynchronized search";
        endif;
        searched := 0;
        pending.outcome := ALLOCATED;
      else
        hit := -1;
        for k: SlotIndex do
          if old[k].valid & old[k].id = header then
            if hit != -1 then
              error "identifier held by two slots";
            endif;
            hit := k;
          endif;
        endfor;
        if hit != -1 then
          if old[hit].good then
            pending.outcome := DUPLICATE;
          else
            searched := hit;
            pending.outcome := OVERWRITTEN;
          endif;
        elsif in_window(header, old_head) then
          free := -1;
          for k: SlotIndex do
            if free = -1 & !old[k].valid then
              free := k;
            endif;
          endfor;
          if free = -1 then
            error "no free slot for an identifier in the window";
          endif;
          searched := free;
          pending.outcome := ALLOCATED;
        elsif offset(header, old_head) < HALF then
          pending.outcome := BEYOND;
        else
          pending.outcome := BEHIND;
        endif;
      endif;
      -- Write the slot, over a retire or skip of it in this cycle
      if searched != -1 then
        table[searched].valid := true;
        table[searched].id := header;
        table[searched].good := false;
        table[searched].expired := false;
        pending.slot := searched;
      else
        undefine pending.slot;
      endif;
    endif;

    -- Apply the verdict in its order of precedence
    if verdict != NO_VERDICT then
      if pending.outcome = ALLOCATED | pending.outcome = OVERWRITTEN then
        s := pending.slot;
        lost := !old[s].valid | retired = s | (skip & old[s].id = old_head);
        if !lost & old[s].id != pending.id then
          error "verdict for a slot that holds another identifier";
        endif;
        if !lost then
          if old_synchronized & !in_window(old[s].id, new_head) then
            free_slot(s);
          elsif verdict = GOOD then
            table[s].good := true;
            if !old_synchronized then
              if s != 0 then
                error "unsynchronized verdict outside slot 0";
              endif;
              new_head := old[s].id;
              synchronized := true;
              head_kept := false;
              advanced := true;
            endif;
          elsif !old_synchronized then
            free_slot(s);
          endif;
        endif;
      elsif pending.outcome = BEYOND then
        if verdict = GOOD & old_synchronized & !beyond.valid then
          beyond.valid := true;
          beyond.id := pending.id;
          beyond.expired := false;
        endif;
      endif;
      undefine pending;
      pending.busy := false;
    endif;

    -- Scan one slot for expiry, unless it is freed or overwritten in this cycle
    if bound_passed & table[scan].valid & searched != scan then
      table[scan].expired := true;
    endif;
    if record_bound_passed then
      beyond.expired := true;
    endif;

    -- Drop the record once it lies in the window
    head := new_head;
    if beyond.valid then
      if in_window(beyond.id, head) then
        undefine beyond;
        beyond.valid := false;
      endif;
    endif;

    -- Clear the table at the end of a drain, over every other write of the cycle
    if drain_end then
      for k: SlotIndex do
        free_slot(k);
      endfor;
      undefine beyond;
      beyond.valid := false;
      synchronized := false;
      head_kept := DRAIN_KEEPS_HEAD;
    endif;

    -- Count progress and move the scan
    if retire | skip then
      advanced := true;
    endif;
    scan := (scan + 1) % SLOTS;
    normalize();
  end;
end;

-- Properties

invariant "a slot holds one identifier"
  forall a: SlotIndex do
    forall b: SlotIndex do
      a < b & table[a].valid & table[b].valid -> table[a].id != table[b].id
    end
  end;

invariant "valid slots lie in the window, apart from a pending DTU's own slot"
  synchronized ->
    forall s: SlotIndex do
      table[s].valid & !in_window(table[s].id, head) ->
        pending.busy & (pending.outcome = ALLOCATED | pending.outcome = OVERWRITTEN) & pending.slot = s
    end;

invariant "only slot 0 is used while unsynchronized"
  !synchronized ->
    forall s: SlotIndex do
      s != 0 -> !table[s].valid
    end;

invariant "the record lies beyond the window"
  beyond.valid ->
    synchronized & offset(beyond.id, head) >= SLOTS & offset(beyond.id, head) < HALF;

invariant "the slot under release holds the head and is good"
  reading ->
    table[read_slot].valid & table[read_slot].good & table[read_slot].id = head;

liveness "head advances"
  advanced;
