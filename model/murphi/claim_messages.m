-- ============================================================================
-- claim_messages.m: claim table and retry queue messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  TRACKS     : 2;
  DETECTIONS : 4;
  ENTRIES    : 2;
  MAX_D2     : 1;
  KEPT       : 2;
  CHANNEL    : 8;

  -- Responses from the table reach the queue in claim order. The negative
  -- run sets this to 0 to show that the order is needed.
  ORDERED    : 1;

  -- 1: the retry of a displaced holder whose next candidate is beyond the
  -- limit is forced to lose. 0: revision 0, every candidate is within.
  REVISION   : 1;

  -- The negative run sets this to 0, so that a displaced holder leaves when
  -- its next candidate is within the limit and retries when it is not.
  LIMIT_RULE : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  track_t     : 0..TRACKS-1;
  detection_t : 0..DETECTIONS-1;
  number_t    : 0..DETECTIONS;
  d2_t        : 0..MAX_D2;
  entry_t     : 0..ENTRIES-1;
  count_t     : 0..KEPT;
  position_t  : 0..KEPT-1;
  fill_t      : 0..CHANNEL;
  slot_t      : 0..CHANNEL-1;

  -- within: the distance meets the retry limit of revision 1
  candidate_t : record
    track  : track_t;
    d2     : d2_t;
    within : boolean;
  end;

  list_t : record
    count     : count_t;
    candidate : array [position_t] of candidate_t;
  end;

  -- FORCED: the retry of a displaced holder beyond the limit
  kind_t : enum { CLAIM, RETRY, FORCED, WIN, LOSE, DISPLACE, LEAVE };

  message_t : record
    kind      : kind_t;
    detection : detection_t;
    track     : track_t;
    d2        : d2_t;
  end;

  channel_t : record
    fill : fill_t;
    slot : array [slot_t] of message_t;
  end;

  holder_t : record
    valid     : boolean;
    detection : detection_t;
    d2        : d2_t;
  end;

  entry_state_t : enum { FREE, FLIGHT, HOLDING, WAITING };

  -- displaced: a waiting entry whose detection was displaced, defined
  -- only while the entry waits
  entry_record_t : record
    state     : entry_state_t;
    detection : detection_t;
    next      : position_t;
    displaced : boolean;
  end;

  phase_t  : enum { RUN, DONE };
  status_t : enum { ABSENT, CLAIMING, HELD, RETRYING, LEAVING, LEFT };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  phase     : phase_t;
  arrived   : number_t;
  list      : array [detection_t] of list_t;
  status    : array [detection_t] of status_t;
  to_table  : channel_t;
  to_queue  : channel_t;
  to_output : channel_t;
  table     : array [track_t] of holder_t;
  best      : array [track_t] of holder_t;
  entry     : array [entry_t] of entry_record_t;
  age       : array [entry_t] of entry_t;
  releases  : number_t;
  limited   : number_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function ranks_before(x : detection_t; x_d2 : d2_t;
                      h : detection_t; h_d2 : d2_t) : boolean;
begin
  return x_d2 < h_d2 | (x_d2 = h_d2 & x < h);
end;

procedure send(var channel : channel_t; kind : kind_t; detection : detection_t;
               track : track_t; d2 : d2_t);
begin
  if channel.fill = CHANNEL then
    error "channel overflow";
  end;
  channel.slot[channel.fill].kind      := kind;
  channel.slot[channel.fill].detection := detection;
  channel.slot[channel.fill].track     := track;
  channel.slot[channel.fill].d2        := d2;
  channel.fill := channel.fill + 1;
end;

procedure remove(var channel : channel_t; index : slot_t);
begin
  for i : slot_t do
    if i >= index & i + 1 < channel.fill then
      channel.slot[i] := channel.slot[i + 1];
    end;
  end;
  channel.fill := channel.fill - 1;
  undefine channel.slot[channel.fill];
end;

procedure touch(e : entry_t);
var position : entry_t;
begin
  for i : entry_t do
    if age[i] = e then
      position := i;
    end;
  end;
  for i : entry_t do
    if i >= position & i < ENTRIES - 1 then
      age[i] := age[i + 1];
    end;
  end;
  age[ENTRIES - 1] := e;
end;

function entry_available() : boolean;
begin
  return exists e : entry_t do
    entry[e].state = FREE | entry[e].state = HOLDING
  end;
end;

-- A free entry first, else the oldest holding one, whose detection keeps its
-- claim but can no longer retry.
procedure reserve_entry(d : detection_t);
var chosen : entry_t;
    found  : boolean;
begin
  found := false;
  for e : entry_t do
    if !found & entry[e].state = FREE then
      chosen := e;
      found := true;
    end;
  end;
  for i : entry_t do
    if !found & entry[age[i]].state = HOLDING then
      chosen := age[i];
      found := true;
      releases := releases + 1;
    end;
  end;
  if !found then
    error "no entry to reserve";
  end;
  entry[chosen].state     := FLIGHT;
  entry[chosen].detection := d;
  entry[chosen].next      := 1;
  touch(chosen);
end;

procedure free_entry(e : entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].detection;
  undefine entry[e].next;
  undefine entry[e].displaced;
end;

function held_tracks(d : detection_t) : 0..TRACKS;
var count : 0..TRACKS;
begin
  count := 0;
  for t : track_t do
    if table[t].valid then
      if table[t].detection = d then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function claims_open(d : detection_t) : 0..CHANNEL;
var count : 0..CHANNEL;
begin
  count := 0;
  for i : slot_t do
    if i < to_table.fill then
      if to_table.slot[i].detection = d then
        count := count + 1;
      end;
    end;
    if i < to_queue.fill then
      if to_queue.slot[i].detection = d
         & (to_queue.slot[i].kind = WIN | to_queue.slot[i].kind = LOSE) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function distance_of(d : detection_t; t : track_t) : number_t;
var result : number_t;
begin
  result := DETECTIONS;
  for p : position_t do
    if p < list[d].count then
      if list[d].candidate[p].track = t then
        result := list[d].candidate[p].d2;
      end;
    end;
  end;
  return result;
end;

-- Detections that left and kept a next candidate beyond the limit
function limit_candidates() : number_t;
var count : number_t;
begin
  count := 0;
  for d : detection_t do
    if d < arrived then
      if status[d] = LEFT & list[d].count = KEPT then
        if !list[d].candidate[KEPT - 1].within then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

-- Detection-proposing deferred acceptance over the kept lists
function matches_stable() : boolean;
var proposal : array [detection_t] of count_t;
    engaged  : array [detection_t] of boolean;
    held     : array [track_t] of holder_t;
    progress : boolean;
    c        : candidate_t;
    same     : boolean;
begin
  for d : detection_t do
    proposal[d] := 0;
    engaged[d] := false;
  end;
  for t : track_t do
    held[t].valid := false;
  end;
  progress := true;
  while progress do
    progress := false;
    for d : detection_t do
      if !engaged[d] & proposal[d] < list[d].count then
        c := list[d].candidate[proposal[d]];
        proposal[d] := proposal[d] + 1;
        progress := true;
        if !held[c.track].valid then
          held[c.track].valid := true;
          held[c.track].detection := d;
          held[c.track].d2 := c.d2;
          engaged[d] := true;
        elsif ranks_before(d, c.d2, held[c.track].detection, held[c.track].d2) then
          engaged[held[c.track].detection] := false;
          held[c.track].detection := d;
          held[c.track].d2 := c.d2;
          engaged[d] := true;
        end;
      end;
    end;
  end;
  same := true;
  for t : track_t do
    if held[t].valid != table[t].valid then
      same := false;
    elsif held[t].valid then
      if held[t].detection != table[t].detection then
        same := false;
      end;
    end;
  end;
  return same;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  phase := RUN;
  arrived := 0;
  releases := 0;
  limited := 0;
  for d : detection_t do
    undefine list[d];
    status[d] := ABSENT;
  end;
  to_table.fill := 0;
  to_queue.fill := 0;
  to_output.fill := 0;
  undefine to_table.slot;
  undefine to_queue.slot;
  undefine to_output.slot;
  for t : track_t do
    table[t].valid := false;
    undefine table[t].detection;
    undefine table[t].d2;
    best[t].valid := false;
    undefine best[t].detection;
    undefine best[t].d2;
  end;
  for e : entry_t do
    free_entry(e);
    age[e] := e;
  end;
end;

-- ----------------------------------------------------------------------------
-- New detection: unassociated at once, or a claim on its first candidate
-- ----------------------------------------------------------------------------

-- Only a next candidate meets the limit, so the first one's bit stays
-- undefined. A distance of 0 is within half of any gate.
ruleset n : count_t; t0 : track_t; t1 : track_t; e0 : d2_t; e1 : d2_t; w1 : boolean do
  rule "detection arrives"
    phase = RUN & arrived < DETECTIONS
    & (n < 1 -> t0 = 0 & e0 = 0)
    & (n < 2 -> t1 = 0 & e1 = 0)
    & ((e1 = 0 | REVISION = 0) -> w1)
    & (n = 2 -> t0 != t1 & e0 <= e1 & entry_available())
  ==>
  var d : detection_t;
  begin
    d := arrived;
    arrived := arrived + 1;
    list[d].count := n;
    if n >= 1 then
      list[d].candidate[0].track := t0;
      list[d].candidate[0].d2 := e0;
    end;
    if n = 2 then
      list[d].candidate[1].track := t1;
      list[d].candidate[1].d2 := e1;
      list[d].candidate[1].within := w1;
    end;
    if n = 0 then
      status[d] := LEAVING;
      send(to_output, LEAVE, d, 0, 0);
    else
      status[d] := CLAIMING;
      if n = 2 then
        reserve_entry(d);
      end;
      send(to_table, CLAIM, d, t0, e0);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Claim table: read, compare and write in one step
-- ----------------------------------------------------------------------------

rule "table takes a claim"
  to_table.fill > 0
==>
var m : message_t;
    win : boolean;
    displaced : detection_t;
begin
  m := to_table.slot[0];
  remove(to_table, 0);
  if m.kind != CLAIM & m.kind != RETRY & m.kind != FORCED then
    error "table: unexpected message";
  end;
  if status[m.detection] != CLAIMING then
    error "table: claim from a detection that is not claiming";
  end;

  -- a forced retry loses without a look at the table
  if m.kind = FORCED then
    limited := limited + 1;
    send(to_queue, LOSE, m.detection, m.track, m.d2);
  else
    if !best[m.track].valid then
      best[m.track].valid := true;
      best[m.track].detection := m.detection;
      best[m.track].d2 := m.d2;
    elsif ranks_before(m.detection, m.d2, best[m.track].detection, best[m.track].d2) then
      best[m.track].detection := m.detection;
      best[m.track].d2 := m.d2;
    end;

    win := !table[m.track].valid;
    if !win then
      win := ranks_before(m.detection, m.d2, table[m.track].detection, table[m.track].d2);
    end;

    if win then
      if table[m.track].valid then
        displaced := table[m.track].detection;
      end;
      send(to_queue, WIN, m.detection, m.track, m.d2);
      if table[m.track].valid then
        send(to_queue, DISPLACE, displaced, m.track, table[m.track].d2);
      end;
      table[m.track].valid := true;
      table[m.track].detection := m.detection;
      table[m.track].d2 := m.d2;
    else
      send(to_queue, LOSE, m.detection, m.track, m.d2);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Retry queue: outcome of a claim, or a displaced holder
-- ----------------------------------------------------------------------------

ruleset i : slot_t do
  rule "queue takes a response"
    i < to_queue.fill & (ORDERED = 0 | i = 0)
  ==>
  var m : message_t;
      d : detection_t;
      e : entry_t;
      found : boolean;
  begin
    m := to_queue.slot[i];
    remove(to_queue, i);
    d := m.detection;
    found := false;
    for k : entry_t do
      if entry[k].state != FREE then
        if entry[k].detection = d then
          e := k;
          found := true;
        end;
      end;
    end;

    switch m.kind
    case WIN:
      if status[d] != CLAIMING then
        error "queue: win for a detection that is not claiming";
      end;
      status[d] := HELD;
      if found then
        if entry[e].state != FLIGHT then
          error "queue: win for an entry that is not in flight";
        end;
        entry[e].state := HOLDING;
      end;
    case LOSE:
      if status[d] != CLAIMING then
        error "queue: loss for a detection that is not claiming";
      end;
      if found then
        if entry[e].state != FLIGHT then
          error "queue: loss for an entry that is not in flight";
        end;
        entry[e].state := WAITING;
        entry[e].displaced := false;
        status[d] := RETRYING;
      else
        status[d] := LEAVING;
        send(to_output, LEAVE, d, 0, 0);
      end;
    case DISPLACE:
      if status[d] != HELD then
        error "queue: displacement of a detection that holds no track";
      end;
      if found then
        if entry[e].state != HOLDING then
          error "queue: displacement of an entry that is not holding";
        end;
        entry[e].state := WAITING;
        entry[e].displaced := REVISION = 1;
        status[d] := RETRYING;
      else
        status[d] := LEAVING;
        send(to_output, LEAVE, d, 0, 0);
      end;
    else
      error "queue: unexpected message";
    end;
  end;
end;

ruleset e : entry_t do
  rule "waiting entry retries"
    entry[e].state = WAITING
  ==>
  var d : detection_t;
      p : position_t;
  begin
    d := entry[e].detection;
    p := entry[e].next;
    status[d] := CLAIMING;
    if entry[e].displaced
       & list[d].candidate[p].within != (LIMIT_RULE = 1) then
      free_entry(e);
      send(to_table, FORCED, d, list[d].candidate[p].track, list[d].candidate[p].d2);
    else
      if p + 1 = list[d].count then
        free_entry(e);
      else
        entry[e].next := p + 1;
        entry[e].state := FLIGHT;
        undefine entry[e].displaced;
      end;
      send(to_table, RETRY, d, list[d].candidate[p].track, list[d].candidate[p].d2);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Output: unassociated records
-- ----------------------------------------------------------------------------

rule "output takes a record"
  to_output.fill > 0
==>
var m : message_t;
begin
  m := to_output.slot[0];
  remove(to_output, 0);
  if m.kind != LEAVE then
    error "output: unexpected message";
  end;
  if status[m.detection] != LEAVING then
    error "output: record of a detection that is not leaving";
  end;
  status[m.detection] := LEFT;
end;

-- ----------------------------------------------------------------------------
-- Drain and readout
-- ----------------------------------------------------------------------------

-- Holding entries are not waited for. Readout sends one association for each
-- valid table entry and clears the queue.
rule "readout"
  phase = RUN & arrived = DETECTIONS
  & to_table.fill = 0 & to_queue.fill = 0 & to_output.fill = 0
  & forall e : entry_t do entry[e].state != WAITING & entry[e].state != FLIGHT end
==>
begin
  for d : detection_t do
    assert (status[d] = HELD & held_tracks(d) = 1)
           | (status[d] = LEFT & held_tracks(d) = 0)
      "every detection leaves exactly once";
  end;
  assert releases > 0 | limited > 0 | matches_stable()
    "associations are the stable matching";
  assert limited <= limit_candidates()
    "leaves at the limit only by detections with a next candidate beyond it";
  phase := DONE;
end;

rule "frame done"
  phase = DONE
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "one track a detection"
  forall d : detection_t do held_tracks(d) <= 1 end;

invariant "one claim a detection"
  forall d : detection_t do claims_open(d) <= 1 end;

invariant "table holds the holder's distance and number"
  forall t : track_t do
    table[t].valid -> distance_of(table[t].detection, t) = table[t].d2
  end;

invariant "holder ranks first among the claims on its track"
  forall t : track_t do
    table[t].valid = best[t].valid
    & (table[t].valid -> table[t].detection = best[t].detection)
  end;

invariant "an entry keeps a candidate and belongs to one detection"
  forall e : entry_t do
    entry[e].state != FREE ->
      (entry[e].next < list[entry[e].detection].count
       & forall k : entry_t do
           (k != e & entry[k].state != FREE) -> entry[k].detection != entry[e].detection
         end)
  end;

invariant "an entry follows its detection"
  forall e : entry_t do
    (entry[e].state = FLIGHT -> status[entry[e].detection] = CLAIMING)
    & (entry[e].state = HOLDING -> status[entry[e].detection] = HELD)
    & (entry[e].state = WAITING -> status[entry[e].detection] = RETRYING)
  end;

invariant "a leaving detection holds no track"
  forall d : detection_t do
    (status[d] = LEAVING | status[d] = LEFT) -> held_tracks(d) = 0
  end;
