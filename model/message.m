-- Receive queue message model

const
  SLOTS: 3;
  IDS: 8;
  HALF: 4;
  SPAN: 4;
  LINE_DEPTH: 2;
  ECO: false;
  DRAIN_KEEPS_HEAD: true;

type
  Id: 0..IDS-1;
  Offset: 0..IDS-1;
  SlotIndex: 0..SLOTS-1;
  SlotOrNone: -1..SLOTS-1;
  Seq: -1..SPAN;
  LineIndex: 0..LINE_DEPTH-1;
  LineCount: 0..LINE_DEPTH;

  -- The sequence number is ghost data for the checks. The queue sees only the identifier.
  Copy: record
    id: Id;
    intact: boolean;
    seq: Seq;
  end;

  Outcome: enum { ALLOCATED, OVERWRITTEN, DUPLICATE, BEYOND, BEHIND };

  Arrival: record
    busy: boolean;
    copy: Copy;
    outcome: Outcome;
    slot: SlotIndex;
  end;

  Entry: record
    valid: boolean;
    id: Id;
    good: boolean;
    expired: boolean;
    data: Copy;
  end;

  Recorded: record
    valid: boolean;
    id: Id;
    expired: boolean;
    seq: Seq;
  end;

var
  far_oldest: Seq;
  far_next: Seq;
  far_next_id: Id;
  far_newest_arrived: boolean;

  line: array [LineIndex] of Copy;
  line_count: LineCount;

  arrival: Arrival;
  table: array [SlotIndex] of Entry;
  head: Id;
  synchronized: boolean;
  head_kept: boolean;
  beyond: Recorded;
  reading: boolean;
  read_slot: SlotIndex;

  head_seq: Seq;
  last_released: Seq;

-- Measure offsets from the head

function offset(id: Id): Offset;
begin
  return (id + IDS - head) % IDS;
end;

function in_window(id: Id): boolean;
begin
  return offset(id) < SLOTS;
end;

function releasable(): boolean;
begin
  return exists s: SlotIndex do table[s].valid & table[s].good & table[s].id = head end;
end;

function any_good(): boolean;
begin
  return exists s: SlotIndex do table[s].valid & table[s].good end;
end;

function any_expired(): boolean;
begin
  return exists s: SlotIndex do table[s].valid & table[s].good & table[s].expired end;
end;

function draining(): boolean;
begin
  return beyond.valid & beyond.expired;
end;

function id_of(seq: Seq): Id;
begin
  return (far_next_id + IDS * 2 - (far_next - seq)) % IDS;
end;

-- Update the table

procedure free_slot(s: SlotIndex);
begin
  undefine table[s];
  table[s].valid := false;
end;

procedure drop_record();
begin
  undefine beyond;
  beyond.valid := false;
end;

procedure advance_head();
begin
  head := (head + 1) % IDS;
  head_seq := head_seq + 1;
  if beyond.valid & in_window(beyond.id) then
    drop_record();
  endif;
end;

-- The rules do not change when every identifier is turned by the same step, or when every
-- sequence number is moved by the same amount. The state is therefore stored with the far
-- end's next identifier at 0 and the oldest sequence number in use at 0, and the traces show
-- identifiers turned that way.
procedure normalize();
var
  low: Seq;
  turn: Id;
begin
  -- Find the oldest sequence number in use
  low := far_oldest;
  for i: LineIndex do
    if i < line_count & line[i].intact & line[i].seq < low then
      low := line[i].seq;
    endif;
  endfor;
  if arrival.busy & arrival.copy.intact & arrival.copy.seq < low then
    low := arrival.copy.seq;
  endif;
  for s: SlotIndex do
    if table[s].valid & table[s].data.intact & table[s].data.seq < low then
      low := table[s].data.seq;
    endif;
  endfor;
  if beyond.valid & beyond.seq < low then
    low := beyond.seq;
  endif;
  if synchronized & head_seq < low then
    low := head_seq;
  endif;

  -- Turn the identifiers
  turn := far_next_id;
  if turn != 0 then
    far_next_id := 0;
    head := (head + IDS - turn) % IDS;
    for i: LineIndex do
      if i < line_count then
        line[i].id := (line[i].id + IDS - turn) % IDS;
      endif;
    endfor;
    if arrival.busy then
      arrival.copy.id := (arrival.copy.id + IDS - turn) % IDS;
    endif;
    for s: SlotIndex do
      if table[s].valid then
        table[s].id := (table[s].id + IDS - turn) % IDS;
        table[s].data.id := (table[s].data.id + IDS - turn) % IDS;
      endif;
    endfor;
    if beyond.valid then
      beyond.id := (beyond.id + IDS - turn) % IDS;
    endif;
  endif;

  -- Move the sequence numbers
  if low > 0 then
    far_oldest := far_oldest - low;
    far_next := far_next - low;
    for i: LineIndex do
      if i < line_count & line[i].intact then
        line[i].seq := line[i].seq - low;
      endif;
    endfor;
    if arrival.busy & arrival.copy.intact then
      arrival.copy.seq := arrival.copy.seq - low;
    endif;
    for s: SlotIndex do
      if table[s].valid & table[s].data.intact then
        table[s].data.seq := table[s].data.seq - low;
      endif;
    endfor;
    if beyond.valid then
      beyond.seq := beyond.seq - low;
    endif;
    if synchronized then
      head_seq := head_seq - low;
    endif;
    if last_released - low < -1 then
      last_released := -1;
    else
      last_released := last_released - low;
    endif;
  endif;
end;

-- Move copies along the line

procedure push_copy(id: Id; seq: Seq);
begin
  line[line_count].id := id;
  line[line_count].intact := true;
  line[line_count].seq := seq;
  line_count := line_count + 1;
end;

procedure pop_copy();
begin
  for i: LineIndex do
    if i + 1 < line_count then
      line[i] := line[i + 1];
    endif;
  endfor;
  line_count := line_count - 1;
  undefine line[line_count];
end;

-- Search the header of an arriving copy
procedure search(copy: Copy);
var
  hit: SlotOrNone;
  free: SlotOrNone;
begin
  arrival.busy := true;
  arrival.copy := copy;

  -- Drop an identifier behind the head that a drain left
  if !synchronized & head_kept & offset(copy.id) >= HALF then
    arrival.outcome := BEHIND;
    return;
  endif;

  -- Take slot 0 while unsynchronized
  if !synchronized then
    if table[0].valid then
      error "slot 0 busy at an unsynchronized search";
    endif;
    table[0].valid := true;
    table[0].id := copy.id;
    table[0].good := false;
    table[0].expired := false;
    table[0].data := copy;
    arrival.outcome := ALLOCATED;
    arrival.slot := 0;
    return;
  endif;

  -- Look for the identifier in every valid slot
  hit := -1;
  for s: SlotIndex do
    if table[s].valid & table[s].id = copy.id then
      if hit != -1 then
        error "identifier held by two slots";
      endif;
      hit := s;
    endif;
  endfor;

  -- Drop, overwrite or allocate
  if hit != -1 then
    if table[hit].good then
      arrival.outcome := DUPLICATE;
    else
      table[hit].expired := false;
      table[hit].data := copy;
      arrival.outcome := OVERWRITTEN;
      arrival.slot := hit;
    endif;
  elsif in_window(copy.id) then
    free := -1;
    for s: SlotIndex do
      if free = -1 & !table[s].valid then
        free := s;
      endif;
    endfor;
    if free = -1 then
      error "no free slot for an identifier in the window";
    endif;
    table[free].valid := true;
    table[free].id := copy.id;
    table[free].good := false;
    table[free].expired := false;
    table[free].data := copy;
    arrival.outcome := ALLOCATED;
    arrival.slot := free;
  elsif offset(copy.id) < HALF then
    arrival.outcome := BEYOND;
  else
    arrival.outcome := BEHIND;
  endif;
end;

-- Apply the verdict of the arriving copy
procedure verdict();
var
  s: SlotIndex;
  good: boolean;
begin
  good := arrival.copy.intact;

  -- Act on a slot that the copy still holds
  if arrival.outcome = ALLOCATED | arrival.outcome = OVERWRITTEN then
    s := arrival.slot;
    if table[s].valid then
      if table[s].id != arrival.copy.id then
        error "verdict for a slot that holds another identifier";
      endif;
      if synchronized & !in_window(table[s].id) then
        free_slot(s);
      elsif good then
        table[s].good := true;
        if !synchronized then
          if s != 0 then
            error "unsynchronized verdict outside slot 0";
          endif;
          head := table[s].id;
          head_seq := arrival.copy.seq;
          synchronized := true;
          head_kept := false;
        endif;
      elsif !synchronized then
        free_slot(s);
      endif;
    endif;

  -- Record a good DTU dropped beyond the window
  elsif arrival.outcome = BEYOND then
    if good & synchronized & !beyond.valid then
      beyond.valid := true;
      beyond.id := arrival.copy.id;
      beyond.expired := false;
      beyond.seq := arrival.copy.seq;
      if in_window(beyond.id) then
        drop_record();
      endif;
    endif;
  endif;

  undefine arrival;
  arrival.busy := false;
end;

startstate "reset"
begin
  far_oldest := 0;
  far_next := 0;
  far_next_id := 6;
  far_newest_arrived := false;
  for i: LineIndex do
    undefine line[i];
  endfor;
  line_count := 0;
  undefine arrival;
  arrival.busy := false;
  for s: SlotIndex do
    free_slot(s);
  endfor;
  head := 0;
  synchronized := false;
  head_kept := false;
  drop_record();
  reading := false;
  undefine read_slot;
  undefine head_seq;
  last_released := -1;
end;

-- Far end

-- The far end stays within SPAN sequence numbers of the oldest DTU in use, so that no
-- identifier is read as behind the head when it is ahead.
rule "far end sends a new DTU"
  line_count < LINE_DEPTH &
  far_next < SPAN
==>
begin
  push_copy(far_next_id, far_next);
  far_next := far_next + 1;
  far_next_id := (far_next_id + 1) % IDS;
  far_newest_arrived := false;
  normalize();
end;

ruleset k: 0..SPAN-1 do
  rule "far end retransmits a DTU"
    line_count < LINE_DEPTH &
    far_oldest + k < far_next
  ==>
  begin
    push_copy(id_of(far_oldest + k), far_oldest + k);
    normalize();
  end;
end;

-- The newest DTU is kept until one copy of it has arrived intact. The real far end goes on
-- sending past the window instead, which the model cannot hold.
rule "far end gives up its oldest DTU"
  far_oldest < far_next &
  (far_oldest + 1 < far_next | far_newest_arrived)
==>
begin
  far_oldest := far_oldest + 1;
  normalize();
end;

-- Line

rule "line drops a copy"
  line_count > 0
==>
begin
  pop_copy();
  normalize();
end;

-- Receiver

-- A new header cannot arrive before the verdict of the DTU ahead of it, so arrivals wait
rule "copy arrives"
  line_count > 0 &
  !arrival.busy
==>
var
  copy: Copy;
begin
  copy := line[0];
  pop_copy();
  if copy.intact & copy.seq = far_next - 1 then
    far_newest_arrived := true;
  endif;
  search(copy);
  normalize();
end;

-- A corrupted copy fails its CRC, and its header may read as any identifier
ruleset id: Id do
  rule "corrupted copy arrives"
    line_count > 0 &
    !arrival.busy
  ==>
  var
    copy: Copy;
  begin
    pop_copy();
    copy.id := id;
    copy.intact := false;
    search(copy);
    normalize();
  end;
end;

rule "verdict"
  arrival.busy
==>
begin
  verdict();
  normalize();
end;

-- A slot's stamp is no earlier than the first transmission of its DTU, and both ends use the
-- same bound, so a slot expires only after the far end has given its DTU up. Copies already
-- on the line can still arrive.
ruleset s: SlotIndex do
  rule "slot expires"
    table[s].valid &
    table[s].good &
    !table[s].expired &
    table[s].data.intact &
    table[s].data.seq < far_oldest
  ==>
  begin
    table[s].expired := true;
  end;
end;

rule "record expires"
  beyond.valid &
  !beyond.expired &
  beyond.seq < far_oldest
==>
begin
  beyond.expired := true;
end;

ruleset s: SlotIndex do
  rule "release starts"
    synchronized &
    !reading &
    table[s].valid &
    table[s].good &
    table[s].id = head
  ==>
  begin
    reading := true;
    read_slot := s;
  end;
end;

-- The last buffer read waits for as long as the bridge stalls
rule "release ends"
  reading
==>
var
  data: Copy;
begin
  if !table[read_slot].valid | !table[read_slot].good | table[read_slot].id != head then
    error "slot under release changed";
  endif;
  data := table[read_slot].data;
  assert data.intact "bad copy released";
  assert data.seq = head_seq "wrong DTU released for the head identifier";
  assert data.seq > last_released "DTU released out of order";
  last_released := data.seq;
  free_slot(read_slot);
  reading := false;
  undefine read_slot;
  advance_head();
  normalize();
end;

rule "head skipped"
  synchronized &
  !reading &
  !releasable() &
  (any_expired() | (draining() & any_good())) &
  !(ECO & arrival.busy & arrival.copy.id = head)
==>
begin
  if ECO then
    assert !(arrival.busy & arrival.copy.intact & arrival.copy.seq = head_seq) "head skipped while a copy of it arrives";
  endif;

  -- Free the head's slot and move on
  for s: SlotIndex do
    if table[s].valid & table[s].id = head then
      free_slot(s);
    endif;
  endfor;
  advance_head();
  normalize();
end;

rule "drain ends"
  synchronized &
  draining() &
  !any_good()
==>
begin
  for s: SlotIndex do
    free_slot(s);
  endfor;
  drop_record();
  synchronized := false;
  head_kept := DRAIN_KEEPS_HEAD;
  undefine head_seq;
  normalize();
end;

-- Properties

invariant "a slot holds one identifier"
  forall a: SlotIndex do
    forall b: SlotIndex do
      a < b & table[a].valid & table[b].valid -> table[a].id != table[b].id
    end
  end;

invariant "valid slots lie in the window"
  synchronized ->
    forall s: SlotIndex do
      table[s].valid -> in_window(table[s].id)
    end;

invariant "only slot 0 is used while unsynchronized"
  !synchronized ->
    forall s: SlotIndex do
      s != 0 -> !table[s].valid
    end;

invariant "good slots hold intact copies of their identifier"
  forall s: SlotIndex do
    table[s].valid & table[s].good ->
      table[s].data.intact & id_of(table[s].data.seq) = table[s].id
  end;

invariant "head is not ahead of the far end"
  synchronized -> head_seq <= far_next;

invariant "copies on the line lie within half the identifiers of the head"
  synchronized ->
    forall i: LineIndex do
      i < line_count -> line[i].seq + HALF >= head_seq & line[i].seq < head_seq + HALF
    end;

liveness "head catches up with the far end"
  synchronized & head_seq = far_next;
