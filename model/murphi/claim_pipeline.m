-- ============================================================================
-- claim_pipeline.m: claim pipeline, cycles 13 to 17
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and run selection
-- ----------------------------------------------------------------------------

const
  TRACKS        : 2;
  DETECTIONS    : 5;
  ENTRIES       : 2;
  FIFO_DEPTH    : 2;
  OUTPUT_DEPTH  : 6;
  MAX_D2        : 2;
  KEPT          : 2;

  -- Earlier claims whose decisions are forwarded into the compare. The
  -- negative run sets 2, which is the fault of review case R2.
  FORWARD_DEPTH : 3;

  -- 0: every kept list of four detections, distances 0 and 1 only.
  -- 2: the R2 sequence. 3: the R3 sequence with five detections.
  SCENARIO      : 0;

  -- 1: a holder whose entry is released at the edge of its displacement
  -- leaves. The negative run sets 0, which gave the release counterexample.
  LOOKUP_MASK   : 1;

  -- 1: the retry of a displaced holder beyond the limit frees its entry at
  -- issue. The negative run sets 0 and keeps the entry in flight.
  LIMIT_FREES   : 1;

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
  fifo_fill_t : 0..FIFO_DEPTH;
  fifo_slot_t : 0..FIFO_DEPTH-1;
  out_fill_t  : 0..OUTPUT_DEPTH;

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

  -- Claim in cycles 13 to 15, with the table word read at cycle 14.
  -- forced: the retry of a displaced holder beyond the limit, which loses
  claim_t : record
    valid          : boolean;
    forced         : boolean;
    detection      : detection_t;
    track          : track_t;
    d2             : d2_t;
    has_entry      : boolean;
    entry          : entry_t;
    read_valid     : boolean;
    read_detection : detection_t;
    read_d2        : d2_t;
    collided       : boolean;
  end;

  -- Decision of cycle 16, written to the table at cycle 17
  decision_t : record
    valid         : boolean;
    write         : boolean;
    track         : track_t;
    detection     : detection_t;
    d2            : d2_t;
    record_valid  : boolean;
    record_number : detection_t;
  end;

  -- Table write already done, kept for forwarding
  written_t : record
    valid     : boolean;
    track     : track_t;
    detection : detection_t;
    d2        : d2_t;
  end;

  holder_t : record
    valid     : boolean;
    detection : detection_t;
    d2        : d2_t;
  end;

  entry_state_t : enum { FREE, FLIGHT, HOLDING, WAITING };

  -- displaced: set when a displacement makes the entry wait, defined only
  -- while it waits
  entry_record_t : record
    state     : entry_state_t;
    detection : detection_t;
    next      : position_t;
    displaced : boolean;
  end;

  status_t : enum { ABSENT, QUEUED, CLAIMING, HELD, RETRYING, LEAVING, LEFT };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  arrived    : number_t;
  list       : array [detection_t] of list_t;
  fifo_fill  : fifo_fill_t;
  fifo       : array [fifo_slot_t] of detection_t;
  issue      : claim_t;
  read       : claim_t;
  capture    : claim_t;
  decision   : decision_t;
  written    : array [1..2] of written_t;
  table      : array [track_t] of holder_t;
  entry      : array [entry_t] of entry_record_t;
  age        : array [entry_t] of entry_t;
  out_fill   : out_fill_t;
  releases   : number_t;
  limited    : number_t;
  status     : array [detection_t] of status_t;
  best       : array [track_t] of holder_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function ranks_before(x : detection_t; x_d2 : d2_t;
                      h : detection_t; h_d2 : d2_t) : boolean;
begin
  return x_d2 < h_d2 | (x_d2 = h_d2 & x < h);
end;

function arrivals() : number_t;
begin
  if SCENARIO = 3 then
    return 5;
  end;
  return 4;
end;

-- Kept lists allowed in each run
function scripted(d : detection_t; n : count_t; t0 : track_t; t1 : track_t;
                  e0 : d2_t; e1 : d2_t) : boolean;
begin
  if SCENARIO = 0 then
    return e0 <= 1 & e1 <= 1;
  elsif SCENARIO = 2 then
    if d = 0 then
      return n = 1 & t0 = 0 & e0 = 2;
    elsif d = 3 then
      return n = 1 & t0 = 0 & e0 = 1;
    end;
  elsif SCENARIO = 3 then
    if d = 0 then
      return n = 2 & t0 = 0 & e0 = 0 & t1 = 1 & e1 = 2;
    elsif d = 1 then
      return n = 2 & t0 = 0 & e0 = 1 & t1 = 1 & e1 = 1;
    else
      return n = 2 & t0 = 0 & e0 = 2 & t1 = 1 & e1 = 2;
    end;
  end;
  return true;
end;

procedure clear_claim(var claim : claim_t);
begin
  undefine claim;
  claim.valid := false;
end;

procedure free_entry(e : entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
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

function entry_in(state : entry_state_t) : boolean;
begin
  return exists e : entry_t do entry[e].state = state end;
end;

function claims_in_flight() : 0..4;
var count : 0..4;
begin
  count := 0;
  if issue.valid then count := count + 1; end;
  if read.valid then count := count + 1; end;
  if capture.valid then count := count + 1; end;
  if decision.valid then count := count + 1; end;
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

-- Table as it will be once the pending cycle-17 write has landed
function current(t : track_t) : holder_t;
var h : holder_t;
begin
  h := table[t];
  if decision.valid & decision.write then
    if decision.track = t then
      h.valid := true;
      h.detection := decision.detection;
      h.d2 := decision.d2;
    end;
  end;
  return h;
end;

function holds_distance(t : track_t) : boolean;
var h : holder_t;
begin
  h := current(t);
  if !h.valid then
    return true;
  end;
  return distance_of(h.detection, t) = h.d2;
end;

function holder_is_best(t : track_t) : boolean;
var h : holder_t;
begin
  h := current(t);
  if h.valid != best[t].valid then
    return false;
  end;
  if !h.valid then
    return true;
  end;
  return h.detection = best[t].detection;
end;

function held_tracks(d : detection_t) : 0..TRACKS;
var count : 0..TRACKS;
    h : holder_t;
begin
  count := 0;
  for t : track_t do
    h := current(t);
    if h.valid then
      if h.detection = d then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function claims_of(d : detection_t) : 0..3;
var count : 0..3;
begin
  count := 0;
  if issue.valid then if issue.detection = d then count := count + 1; end; end;
  if read.valid then if read.detection = d then count := count + 1; end; end;
  if capture.valid then if capture.detection = d then count := count + 1; end; end;
  return count;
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
      if d < arrived then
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

procedure reset_block();
begin
  arrived := 0;
  undefine list;
  fifo_fill := 0;
  undefine fifo;
  clear_claim(issue);
  clear_claim(read);
  clear_claim(capture);
  undefine decision;
  decision.valid := false;
  for w : 1..2 do
    undefine written[w];
    written[w].valid := false;
  end;
  for t : track_t do
    undefine table[t];
    table[t].valid := false;
    undefine best[t];
    best[t].valid := false;
  end;
  for e : entry_t do
    free_entry(e);
    age[e] := e;
  end;
  out_fill := 0;
  releases := 0;
  limited := 0;
  for d : detection_t do
    status[d] := ABSENT;
  end;
end;

startstate "reset"
begin
  reset_block();
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- arrive: the ranking presents a detection with the kept list (n, t, e, w)
-- drain: the output FIFO passes one record on
-- Only a next candidate meets the limit, so the first one's bit stays
-- undefined. A distance of 0 is within half of any gate.
ruleset arrive : boolean; n : count_t; t0 : track_t; t1 : track_t;
        e0 : d2_t; e1 : d2_t; w1 : boolean; drain : boolean do
  rule "clock"
    (arrive -> arrived < arrivals() & fifo_fill < FIFO_DEPTH
               & scripted(arrived, n, t0, t1, e0, e1))
    & ((!arrive | n < 1) -> t0 = 0 & e0 = 0)
    & ((!arrive | n < 2) -> t1 = 0 & e1 = 0)
    & (e1 = 0 -> w1)
    & (!arrive -> n = 0)
    & (n = 2 -> t0 != t1 & e0 <= e1)
    & (drain -> out_fill > 0)
  ==>
  var
    next_issue    : claim_t;
    next_read     : claim_t;
    next_decision : decision_t;
    holder        : holder_t;
    room          : boolean;
    win           : boolean;
    head          : detection_t;
    head_present  : boolean;
    head_from_fifo: boolean;
    head_taken    : boolean;
    new_issued    : boolean;
    side_record   : boolean;
    side_number   : detection_t;
    released      : boolean;
    release_entry : entry_t;
    chosen        : entry_t;
    found         : boolean;
    claim_target  : entry_t;
    claim_state   : entry_state_t;
    claim_update  : boolean;
    holder_entry  : entry_t;
    holder_update : boolean;
    retry_entry   : entry_t;
    retry_issued  : boolean;
    d             : detection_t;
    p             : position_t;
  begin
    -- New detection at the ranking output
    if arrive then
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
      status[d] := QUEUED;
    end;

    -- Output room, from register values
    room := OUTPUT_DEPTH - out_fill >= claims_in_flight() + 2;

    -- Compare and forward (cycle 16)
    undefine next_decision;
    next_decision.valid := false;
    claim_update := false;
    holder_update := false;
    undefine holder;
    if capture.valid & capture.forced then
      if status[capture.detection] != CLAIMING then
        error "compare: claim of a detection that is not claiming";
      end;
      win := false;
      next_decision.valid := true;
      next_decision.write := false;
      next_decision.track := capture.track;
      next_decision.detection := capture.detection;
      next_decision.d2 := capture.d2;
      next_decision.record_valid := true;
      next_decision.record_number := capture.detection;
      status[capture.detection] := LEAVING;
      limited := limited + 1;
    elsif capture.valid then
      holder.valid := false;
      found := false;
      if FORWARD_DEPTH >= 1 & decision.valid then
        if decision.write & decision.track = capture.track then
          holder.valid := true;
          holder.detection := decision.detection;
          holder.d2 := decision.d2;
          found := true;
        end;
      end;
      if FORWARD_DEPTH >= 2 & !found & written[1].valid then
        if written[1].track = capture.track then
          holder.valid := true;
          holder.detection := written[1].detection;
          holder.d2 := written[1].d2;
          found := true;
        end;
      end;
      if FORWARD_DEPTH >= 3 & !found & written[2].valid then
        if written[2].track = capture.track then
          holder.valid := true;
          holder.detection := written[2].detection;
          holder.d2 := written[2].d2;
          found := true;
        end;
      end;
      if !found then
        if capture.collided then
          error "compare used a word read at the edge of its own write";
        end;
        holder.valid := capture.read_valid;
        if capture.read_valid then
          holder.detection := capture.read_detection;
          holder.d2 := capture.read_d2;
        end;
      end;

      win := !holder.valid;
      if !win then
        win := ranks_before(capture.detection, capture.d2, holder.detection, holder.d2);
      end;

      if status[capture.detection] != CLAIMING then
        error "compare: claim of a detection that is not claiming";
      end;
      if !best[capture.track].valid then
        best[capture.track].valid := true;
        best[capture.track].detection := capture.detection;
        best[capture.track].d2 := capture.d2;
      elsif ranks_before(capture.detection, capture.d2,
                         best[capture.track].detection, best[capture.track].d2) then
        best[capture.track].detection := capture.detection;
        best[capture.track].d2 := capture.d2;
      end;

      next_decision.valid := true;
      next_decision.write := win;
      next_decision.track := capture.track;
      next_decision.detection := capture.detection;
      next_decision.d2 := capture.d2;
      next_decision.record_valid := false;

      if capture.has_entry then
        if entry[capture.entry].state != FLIGHT
           | entry[capture.entry].detection != capture.detection then
          error "compare: own entry is not in flight";
        end;
        claim_update := true;
        claim_target := capture.entry;
        if win then
          claim_state := HOLDING;
          status[capture.detection] := HELD;
        else
          claim_state := WAITING;
          status[capture.detection] := RETRYING;
        end;
      elsif win then
        status[capture.detection] := HELD;
      else
        status[capture.detection] := LEAVING;
        next_decision.record_valid := true;
        next_decision.record_number := capture.detection;
      end;

      if win & holder.valid then
        if status[holder.detection] != HELD then
          error "compare: displaced detection holds no track";
        end;
        for k : entry_t do
          if entry[k].state != FREE then
            if entry[k].detection = holder.detection then
              if entry[k].state != HOLDING then
                error "compare: displaced detection has an entry that is not holding";
              end;
              holder_update := true;
              holder_entry := k;
            end;
          end;
        end;
      end;
    end;

    -- Issue (cycle 13): new detection first, else a retry
    head_present := fifo_fill > 0 | arrive;
    head_from_fifo := fifo_fill > 0;
    if head_from_fifo then
      head := fifo[0];
    elsif arrive then
      head := arrived - 1;
    end;
    head_taken := false;
    new_issued := false;
    side_record := false;
    released := false;
    retry_issued := false;
    clear_claim(next_issue);

    if head_present then
      if list[head].count = 0 then
        if room then
          side_record := true;
          side_number := head;
          head_taken := true;
        end;
      elsif room & (list[head].count < 2 | entry_in(FREE) | entry_in(HOLDING)) then
        head_taken := true;
        new_issued := true;
        next_issue.valid := true;
        next_issue.forced := false;
        next_issue.detection := head;
        next_issue.track := list[head].candidate[0].track;
        next_issue.d2 := list[head].candidate[0].d2;
        next_issue.has_entry := list[head].count >= 2;
        status[head] := CLAIMING;
        if list[head].count >= 2 then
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
              released := true;
              release_entry := age[i];
            end;
          end;
          next_issue.entry := chosen;
        end;
      end;
    end;

    if !new_issued & room & entry_in(WAITING) then
      found := false;
      for e : entry_t do
        if !found & entry[e].state = WAITING then
          retry_entry := e;
          found := true;
        end;
      end;
      retry_issued := true;
      d := entry[retry_entry].detection;
      p := entry[retry_entry].next;
      next_issue.valid := true;
      next_issue.forced := entry[retry_entry].displaced & !list[d].candidate[p].within;
      next_issue.detection := d;
      next_issue.track := list[d].candidate[p].track;
      next_issue.d2 := list[d].candidate[p].d2;
      next_issue.has_entry := p + 1 < list[d].count & !next_issue.forced;
      if next_issue.has_entry then
        next_issue.entry := retry_entry;
      end;
      if status[d] != RETRYING then
        error "issue: retry of a detection that is not waiting";
      end;
      status[d] := CLAIMING;
    end;

    -- Entry updates; a release at issue takes the entry from a holder that
    -- is displaced at the same edge, and that holder then leaves.
    if LOOKUP_MASK = 1 & holder_update & released then
      if holder_entry = release_entry then
        holder_update := false;
      end;
    end;
    if claim_update then
      entry[claim_target].state := claim_state;
      if claim_state = WAITING then
        entry[claim_target].displaced := false;
      end;
    end;
    if capture.valid & !capture.forced then
      if win & holder.valid then
        if holder_update then
          entry[holder_entry].state := WAITING;
          entry[holder_entry].displaced := true;
          status[holder.detection] := RETRYING;
        else
          status[holder.detection] := LEAVING;
          next_decision.record_valid := true;
          next_decision.record_number := holder.detection;
        end;
      end;
    end;
    if new_issued & next_issue.has_entry then
      if released then
        releases := releases + 1;
      end;
      entry[next_issue.entry].state := FLIGHT;
      entry[next_issue.entry].detection := next_issue.detection;
      entry[next_issue.entry].next := 1;
      touch(next_issue.entry);
    end;
    if retry_issued then
      if next_issue.has_entry then
        entry[retry_entry].next := p + 1;
        entry[retry_entry].state := FLIGHT;
        undefine entry[retry_entry].displaced;
      elsif next_issue.forced & LIMIT_FREES = 0 then
        entry[retry_entry].state := FLIGHT;
        undefine entry[retry_entry].displaced;
      else
        free_entry(retry_entry);
      end;
    end;

    -- Issue FIFO
    if head_taken & head_from_fifo then
      for i : fifo_slot_t do
        if i + 1 < fifo_fill then
          fifo[i] := fifo[i + 1];
        end;
      end;
      fifo_fill := fifo_fill - 1;
      undefine fifo[fifo_fill];
    end;
    if arrive & (head_from_fifo | !head_taken) then
      fifo[fifo_fill] := arrived - 1;
      fifo_fill := fifo_fill + 1;
    end;

    -- Table read (cycle 14) sees every write that landed before this edge
    clear_claim(next_read);
    if issue.valid then
      next_read := issue;
      next_read.read_valid := table[issue.track].valid;
      if table[issue.track].valid then
        next_read.read_detection := table[issue.track].detection;
        next_read.read_d2 := table[issue.track].d2;
      end;
      next_read.collided := false;
      if decision.valid then
        if decision.write & decision.track = issue.track then
          next_read.collided := true;
        end;
      end;
    end;

    -- Table write (cycle 17) and forwarding history
    written[2] := written[1];
    undefine written[1];
    written[1].valid := false;
    if decision.valid then
      if decision.write then
        table[decision.track].valid := true;
        table[decision.track].detection := decision.detection;
        table[decision.track].d2 := decision.d2;
        written[1].valid := true;
        written[1].track := decision.track;
        written[1].detection := decision.detection;
        written[1].d2 := decision.d2;
      end;
    end;

    -- Output FIFO
    if decision.valid then
      if decision.record_valid then
        if status[decision.record_number] != LEAVING then
          error "output: record of a detection that is not leaving";
        end;
        status[decision.record_number] := LEFT;
        out_fill := out_fill + 1;
      end;
    end;
    if side_record then
      status[side_number] := LEFT;
      if out_fill = OUTPUT_DEPTH then
        error "output FIFO overflow";
      end;
      out_fill := out_fill + 1;
    end;
    if drain then
      out_fill := out_fill - 1;
    end;

    -- Register update
    capture := read;
    read := next_read;
    issue := next_issue;
    decision := next_decision;
  end;
end;

-- ----------------------------------------------------------------------------
-- Drain and readout
-- ----------------------------------------------------------------------------

-- Holding entries are not waited for. Readout sends an association for each
-- valid table entry, clears the queue and starts the next frame.
rule "readout"
  arrived = arrivals() & fifo_fill = 0
  & !issue.valid & !read.valid & !capture.valid & !decision.valid
  & forall e : entry_t do entry[e].state != WAITING & entry[e].state != FLIGHT end
==>
begin
  for d : detection_t do
    if d < arrived then
      assert (status[d] = HELD & held_tracks(d) = 1)
             | (status[d] = LEFT & held_tracks(d) = 0)
        "every detection leaves exactly once";
    end;
  end;
  assert releases > 0 | limited > 0 | matches_stable()
    "associations are the stable matching";
  assert limited <= limit_candidates()
    "leaves at the limit only by detections with a next candidate beyond it";
  reset_block();
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "one track a detection"
  forall d : detection_t do held_tracks(d) <= 1 end;

invariant "one claim a detection"
  forall d : detection_t do claims_of(d) <= 1 end;

invariant "table holds the holder's distance and number"
  forall t : track_t do holds_distance(t) end;

invariant "holder ranks first among the claims on its track"
  forall t : track_t do holder_is_best(t) end;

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

invariant "output records never exceed the FIFO"
  out_fill <= OUTPUT_DEPTH;
