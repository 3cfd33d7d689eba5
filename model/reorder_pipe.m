-- Reorder manager pipeline model, one rule firing per clk_core cycle

const
  NSLOTS: 3;
  NO_REQUEST: 0;
  NEW_DTU: 1;
  LOST_AND_NEW: 2;
  TWO_LOST_AND_NEW: 3;
  RETRANSMIT: 4;
  SIDS: 16;
  WINDOW: 6;
  LOW_SIDS: 8;
  FIRST_BASE: 14;
  RETRAIN_BASE: 8;
  DTUS: 5;
  SENDS: 3;
  DTUS_AFTER_RETRAIN: 2;
  RETRANSMITS: 1;
  RELOCKS: 1;
  READERS: 2;
  DONE_DEPTH: 2;
  DISCARD_MAX: 7;

type
  Slot: 0..NSLOTS-1;
  Count: 0..NSLOTS;
  Sid: 0..SIDS-1;
  LowSid: 0..LOW_SIDS-1;
  Index: 0..DTUS-1;
  Epoch: 0..1;
  LockCount: 0..3;
  SlotState: enum {FREE, RECEIVING, HELD, RELEASING};
  DelinState: enum {IDLE, WAITING, STREAMING, HUNTING};
  Request: 0..RETRANSMIT+DTUS-1;
  Ending: enum {NO_END, END_GOOD, END_BAD};

  SlotEntry: record
    state: SlotState;
    stale: boolean;
    expired: boolean;
    sid_low: LowSid;
    -- observer fields
    sid: Sid;
    epoch: Epoch;
    index: Index;
  end;

  Dtu: record
    sid: Sid;
    epoch: Epoch;
    index: Index;
  end;

  Done: record
    slot: Slot;
    good: boolean;
  end;

var
  -- wf_reorder registers
  slots: array [Slot] of SlotEntry;
  next_sid: Sid;
  started: boolean;
  pending_disc: boolean;
  rsp_valid: boolean;
  rsp_accept: boolean;
  rsp_window: boolean;
  rsp_slot: Slot;
  rel_valid: boolean;
  rel_slot: Slot;
  held_count: Count;
  other_count: Count;
  discard_pending: 0..DISCARD_MAX;
  in_use: array [LowSid] of boolean;
  spare: 0..1;

  -- sender and wf_delin
  epoch: Epoch;
  sent: 0..DTUS;
  sends: 0..SENDS;
  retransmits: 0..RETRANSMITS;
  relocks: 0..RELOCKS;
  delin: DelinState;
  current: Dtu;
  current_slot: Slot;

  -- wf_rbuf completions
  done_count: 0..DONE_DEPTH;
  done_queue: array [0..DONE_DEPTH-1] of Done;

  -- wf_ptmtc
  reading: 0..READERS;
  read_slots: array [0..READERS-1] of Slot;

  -- observer
  locks: LockCount;
  last_valid: boolean;
  last_epoch: Epoch;
  last_index: Index;
  last_lock: LockCount;
  gap_closed: 0..2;

function base(e: Epoch): Sid;
begin
  if e = 0 then
    return FIRST_BASE;
  else
    return RETRAIN_BASE;
  end;
end;

function dtus_of(e: Epoch): 0..DTUS;
begin
  if e = 0 then
    return DTUS;
  else
    return DTUS_AFTER_RETRAIN;
  end;
end;

function live(i: Slot): boolean;
begin
  return slots[i].state = HELD | slots[i].state = RECEIVING & !slots[i].stale;
end;

function count_state(s: SlotState): Count;
var n: Count;
begin
  n := 0;
  for i: Slot do
    if slots[i].state = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return delin = IDLE & done_count = 0 & reading = 0 & !rsp_valid & !rel_valid & discard_pending = 0
    & (forall i: Slot do slots[i].state = FREE end);
end;

procedure clear_slot(i: Slot);
begin
  slots[i].state := FREE;
  undefine slots[i].stale;
  undefine slots[i].expired;
  undefine slots[i].sid_low;
  undefine slots[i].sid;
  undefine slots[i].epoch;
  undefine slots[i].index;
end;

-- One clk_core cycle of wf_reorder with the inputs of that cycle
procedure cycle(req_valid: boolean; req: Dtu; lock: boolean;
                done_valid: boolean; done_slot: Slot; done_good: boolean;
                rel_take: boolean; free_valid: boolean; free_slot: Slot);
var candidate: boolean;
var found: boolean;
var alloc: Slot;
var first: boolean;
var distance: Sid;
var in_window: boolean;
var recent: boolean;
var match: boolean;
var duplicate: boolean;
var outside: boolean;
var accept: boolean;
var next_busy: boolean;
var any_expired: boolean;
var full: boolean;
var skip: boolean;
var nearest: 0..LOW_SIDS;
var ahead: LowSid;
var jump: 1..LOW_SIDS-1;
var stop: boolean;
var marked: boolean;
var hit_any: boolean;
var hit_slot: Slot;
var to_held: boolean;
var discard_add: 0..NSLOTS+1;
var n_valid: boolean;
begin
  -- judge the request
  found := false;
  for i: Slot do
    candidate := slots[i].state = FREE;
    if candidate & !found then
      found := true;
      alloc := i;
    end;
  end;
  first := !started | lock;
  n_valid := started;
  match := false;
  if req_valid then
    if n_valid then
      distance := (req.sid + SIDS - next_sid) % SIDS;
      in_window := distance < WINDOW;
      recent := distance >= SIDS - WINDOW;
    else
      in_window := true;
      recent := false;
    end;
    match := in_use[req.sid % LOW_SIDS];
    duplicate := !first & (match & in_window | recent);
    outside := !first & !in_window & !recent;
    accept := !duplicate & !outside & found;
  else
    duplicate := false;
    outside := false;
    accept := false;
  end;

  -- the answer must be the rule's answer with full SIDs
  if req_valid & !first then
    assert duplicate = ((exists i: Slot do live(i) & slots[i].sid = req.sid end) | recent)
      "the low SID bits gave another duplicate answer than the full SIDs";
    assert outside = (!duplicate & !in_window) "the window answer differs from the rule";
  end;

  -- decide a skip
  next_busy := false;
  any_expired := false;
  full := true;
  for i: Slot do
    if n_valid & live(i) & slots[i].sid_low = next_sid % LOW_SIDS then
      next_busy := true;
    end;
    if slots[i].state = HELD & slots[i].expired then
      any_expired := true;
    end;
    if slots[i].state = FREE then
      full := false;
    end;
  end;
  if req_valid & n_valid then
    if req.sid = next_sid then
      next_busy := true;
    end;
  end;
  if held_count > 0 & held_count + other_count + spare >= NSLOTS then
    full := true;
  end;
  skip := started & !lock & !next_busy & (any_expired | full);

  -- the marks in use are those of the held and receiving slots
  for j: LowSid do
    marked := false;
    for i: Slot do
      if live(i) & slots[i].sid_low = j then
        marked := true;
      end;
    end;
    assert in_use[j] = marked "the marks in use differ from the held and receiving slots";
  end;

  -- a skip passes the whole run of missing SIDs: next_sid moves to the first position after its own, in
  -- the low bits, that is marked in use or requested in this cycle (in the window or not), or by one
  -- if there is none
  nearest := LOW_SIDS;
  if started then
    for a: 1..LOW_SIDS-1 do
      stop := in_use[(next_sid + a) % LOW_SIDS];
      if req_valid then
        if req.sid % LOW_SIDS = (next_sid + a) % LOW_SIDS then
          stop := true;
        end;
      end;
      if stop & nearest = LOW_SIDS then
        nearest := a;
      end;
    end;
  end;
  if nearest = LOW_SIDS then
    jump := 1;
  else
    jump := nearest;
  end;

  -- look up the slot of next_sid
  hit_any := false;
  for i: Slot do
    if started & slots[i].state = HELD & slots[i].sid_low = next_sid % LOW_SIDS then
      assert !hit_any "two held slots match next_sid";
      hit_any := true;
      hit_slot := i;
    end;
  end;

  -- check what the neighbours send against the slot states
  if done_valid then
    assert slots[done_slot].state = RECEIVING "completion for a slot that is not receiving";
  end;
  if free_valid then
    assert slots[free_slot].state = RELEASING "free of a slot that is not releasing";
  end;
  if rel_take then
    assert rel_valid & slots[rel_slot].state = HELD "take of a slot that is not held";
    assert slots[rel_slot].sid = next_sid "release of a slot other than next_sid";
  end;
  if skip then
    for i: Slot do
      assert !(live(i) & (slots[i].sid + SIDS - next_sid) % SIDS < jump) "a held or receiving SID was skipped";
    end;
    if req_valid & accept & !first then
      assert (req.sid + SIDS - next_sid) % SIDS >= jump "a skip passed the SID requested in its cycle";
    end;
  end;

  -- reach the collisions that the rules settle
  cover "a request in the cycle of a lock" req_valid & lock;
  cover "a take in the cycle of a lock" rel_take & lock;
  cover "a completion in the cycle of a lock" done_valid & lock;
  cover "a request for next_sid while a skip is due" req_valid & n_valid & req.sid = next_sid
    & !lock & (any_expired | full);
  cover "a skip forced by a full table" skip & full & !any_expired;
  cover "a skip passes two SIDs" skip & jump = 2;
  cover "a skip stops at the SID requested in its cycle" skip & req_valid & n_valid & in_window
    & (req.sid + SIDS - next_sid) % SIDS = jump;
  cover "a full table held off by a DTU being received" started & !lock & full & next_busy & !hit_any;
  cover "a stale slot completes good" done_valid & done_good & slots[done_slot].stale;
  cover "a request matches a releasing SID in its low bits only" req_valid & (exists i: Slot do
    slots[i].state = RELEASING & slots[i].sid_low = req.sid % LOW_SIDS & slots[i].sid != req.sid end);
  cover "a late copy answered as already released" req_valid & n_valid & recent & !lock;

  -- count completions and discards
  to_held := done_valid & done_good & !slots[done_slot].stale & !lock;
  if done_valid & slots[done_slot].state = RECEIVING & done_good & !slots[done_slot].stale & !lock then
    assert (slots[done_slot].sid + SIDS - next_sid) % SIDS < WINDOW "a skip passed a DTU being received";
  end;
  discard_add := 0;
  if lock then
    discard_add := held_count - (rel_take ? 1 : 0);
  end;
  if done_valid & done_good & !to_held then
    discard_add := discard_add + 1;
  end;
  assert discard_pending - (discard_pending != 0 ? 1 : 0) + discard_add <= DISCARD_MAX "discard count overflow";
  discard_pending := discard_pending - (discard_pending != 0 ? 1 : 0) + discard_add;
  -- update the marks in use
  if lock then
    for j: LowSid do
      in_use[j] := false;
    end;
  end;
  if rel_take then
    in_use[next_sid % LOW_SIDS] := false;
  end;
  if done_valid & !to_held & !slots[done_slot].stale then
    in_use[slots[done_slot].sid_low] := false;
  end;
  if accept then
    in_use[req.sid % LOW_SIDS] := true;
  end;
  if lock then
    held_count := 0;
  else
    held_count := held_count + (to_held ? 1 : 0) - (rel_take ? 1 : 0);
  end;
  other_count := other_count + (accept ? 1 : 0) - (done_valid ? 1 : 0) + (rel_take ? 1 : 0)
    - (free_valid ? 1 : 0);

  -- update the slots
  for i: Slot do
    if accept & alloc = i then
      slots[i].state := RECEIVING;
      slots[i].stale := false;
      undefine slots[i].expired;
      slots[i].sid_low := req.sid % LOW_SIDS;
      slots[i].sid := req.sid;
      slots[i].epoch := req.epoch;
      slots[i].index := req.index;
    elsif rel_take & rel_slot = i then
      slots[i].state := RELEASING;
      undefine slots[i].expired;
    elsif lock & slots[i].state = HELD then
      clear_slot(i);
    elsif done_valid & done_slot = i then
      if to_held then
        slots[i].state := HELD;
        slots[i].expired := false;
        undefine slots[i].stale;
      else
        clear_slot(i);
      end;
    elsif free_valid & free_slot = i then
      clear_slot(i);
    elsif lock & slots[i].state = RECEIVING then
      slots[i].stale := true;
    end;
  end;

  -- advance next_sid
  if accept & first then
    next_sid := req.sid;
  elsif rel_take then
    next_sid := (next_sid + 1) % SIDS;
  elsif skip then
    next_sid := (next_sid + jump) % SIDS;
  end;
  started := accept | started & !lock;
  if !started then
    undefine next_sid;
  end;
  pending_disc := skip | lock | pending_disc & !rel_take;

  -- register the answer and the release offer
  rsp_valid := req_valid;
  rsp_accept := accept;
  rsp_window := outside;
  if accept then
    rsp_slot := alloc;
  else
    undefine rsp_slot;
  end;
  rel_valid := hit_any & !rel_take & !lock;
  if rel_valid then
    rel_slot := hit_slot;
  else
    undefine rel_slot;
  end;
end;

-- Release: check order and the discontinuity mark against the DTUs themselves
procedure observe_release(i: Slot);
begin
  if last_valid & last_lock = locks & last_epoch = slots[i].epoch then
    assert slots[i].index > last_index "release out of order";
    assert pending_disc = (slots[i].index != last_index + 1)
      "the discontinuity mark does not match a gap in the released DTUs";
  end;
  last_valid := true;
  last_epoch := slots[i].epoch;
  last_index := slots[i].index;
  last_lock := locks;
end;

-- start with no spare slot or with one, as small DTUs keep at a full-table skip
ruleset spare_slots: 0..1 do
startstate
begin
  spare := spare_slots;
  for i: Slot do
    clear_slot(i);
  end;
  undefine next_sid;
  started := false;
  pending_disc := false;
  rsp_valid := false;
  rsp_accept := false;
  rsp_window := false;
  undefine rsp_slot;
  rel_valid := false;
  undefine rel_slot;
  held_count := 0;
  other_count := 0;
  discard_pending := 0;
  for j: LowSid do
    in_use[j] := false;
  end;
  epoch := 0;
  sent := 0;
  sends := SENDS;
  retransmits := RETRANSMITS;
  relocks := RELOCKS;
  delin := IDLE;
  undefine current;
  undefine current_slot;
  done_count := 0;
  undefine done_queue;
  reading := 0;
  undefine read_slots;
  locks := 0;
  last_valid := false;
  undefine last_epoch;
  undefine last_index;
  last_lock := 0;
  gap_closed := 0;
end;
end;

-- A request is none, the next new DTU, a new DTU after one or two lost ones, or a retransmission
ruleset request: Request; ending: Ending; lock: boolean; deliver: boolean;
        take: boolean; release_free: boolean do
  rule "clock"
    -- a request needs an idle delineator, or one that ends its DTU in this cycle
    (request = NO_REQUEST | delin = IDLE & ending = NO_END | delin = HUNTING & lock
       | delin = STREAMING & ending != NO_END & done_count < DONE_DEPTH)
    & (request != NEW_DTU | sent < dtus_of(epoch) & sends > 0)
    & (request != LOST_AND_NEW | sent + 1 < dtus_of(epoch) & sends > 0)
    & (request != TWO_LOST_AND_NEW | sent + 2 < dtus_of(epoch) & sends > 0)
    & (request < RETRANSMIT | request - RETRANSMIT < sent & retransmits > 0)
    & (ending = NO_END | delin = STREAMING & done_count < DONE_DEPTH)
    & (!lock | delin = HUNTING)
    & (!deliver | done_count > 0)
    & (!take | rel_valid & reading < READERS)
    & (!release_free | reading > 0)
  ==>
  var d: Dtu;
  var done_slot: Slot;
  var done_good: boolean;
  var free_slot: Slot;
  var taken: Slot;
  var closes_gap: boolean;
  begin
    -- take the answer to the request of the last cycle
    if delin = WAITING then
      assert rsp_valid "no answer one cycle after a request";
      if rsp_accept then
        delin := STREAMING;
        current_slot := rsp_slot;
      else
        delin := IDLE;
        undefine current;
      end;
    else
      assert !rsp_valid "an answer without a request";
    end;

    -- form the request
    if request != NO_REQUEST then
      d.epoch := epoch;
      if request >= RETRANSMIT then
        d.index := request - RETRANSMIT;
        retransmits := retransmits - 1;
      else
        d.index := sent + request - NEW_DTU;
        sent := sent + request - NEW_DTU + 1;
        sends := sends - 1;
      end;
      d.sid := (base(epoch) + d.index) % SIDS;
    else
      undefine d;
    end;

    -- read the neighbours' pulses of this cycle
    if deliver then
      done_slot := done_queue[0].slot;
      done_good := done_queue[0].good;
      for k: 0..DONE_DEPTH-2 do
        if k + 1 < done_count then
          done_queue[k] := done_queue[k+1];
        else
          undefine done_queue[k];
        end;
      end;
      undefine done_queue[DONE_DEPTH-1];
      done_count := done_count - 1;
    else
      undefine done_slot;
      done_good := false;
    end;
    if release_free then
      free_slot := read_slots[0];
      for k: 0..READERS-2 do
        if k + 1 < reading then
          read_slots[k] := read_slots[k+1];
        else
          undefine read_slots[k];
        end;
      end;
      undefine read_slots[READERS-1];
      reading := reading - 1;
    else
      undefine free_slot;
    end;
    if take then
      taken := rel_slot;
      read_slots[reading] := rel_slot;
      reading := reading + 1;
      observe_release(rel_slot);
    end;

    -- the delineator ends its DTU
    if ending != NO_END then
      done_queue[done_count].slot := current_slot;
      done_queue[done_count].good := ending = END_GOOD;
      done_count := done_count + 1;
      delin := IDLE;
      undefine current;
      undefine current_slot;
    end;
    if lock then
      locks := locks + 1;
      delin := IDLE;
    end;

    -- latency from the completion of the DTU at next_sid to its offer
    closes_gap := deliver & done_good & started & !lock & slots[done_slot].sid = next_sid
      & !slots[done_slot].stale;
    if gap_closed > 0 & (rel_valid | lock) then
      gap_closed := 0;
    elsif gap_closed = 2 then
      error "a DTU that closes a gap was not offered within 2 cycles";
    elsif gap_closed > 0 then
      gap_closed := gap_closed + 1;
    end;

    cycle(request != NO_REQUEST, d, lock, deliver, done_slot, done_good, take,
          release_free, free_slot);

    if closes_gap then
      gap_closed := 1;
    end;
    if request != NO_REQUEST then
      delin := WAITING;
      current := d;
    end;
  end;
end;

-- The expiry flag is a register, so its setting by the tick compare can be placed between cycles
ruleset i: Slot do
  rule "a held DTU waits past the maximum delay"
    slots[i].state = HELD & !slots[i].expired
  ==>
  begin
    slots[i].expired := true;
  end;
end;

rule "retrain"
  epoch = 0 & delin = IDLE
==>
begin
  epoch := 1;
  sent := 0;
  sends := SENDS;
  delin := HUNTING;
end;

rule "lose delineation"
  relocks > 0 & (delin = IDLE | delin = STREAMING & done_count < DONE_DEPTH)
==>
begin
  if delin = STREAMING then
    done_queue[done_count].slot := current_slot;
    done_queue[done_count].good := false;
    done_count := done_count + 1;
    undefine current;
    undefine current_slot;
  end;
  relocks := relocks - 1;
  delin := HUNTING;
end;

-- Properties -----------------------------------------------------------------

invariant "the occupancy counts match the table"
  held_count = count_state(HELD)
  & other_count = count_state(RECEIVING) + count_state(RELEASING);

invariant "a slot given to the delineator is receiving"
  delin = STREAMING -> slots[current_slot].state = RECEIVING & !slots[current_slot].stale;

invariant "a slot waiting for completion is receiving"
  forall k: 0..DONE_DEPTH-1 do
    k < done_count -> slots[done_queue[k].slot].state = RECEIVING
  end;

invariant "a slot being read is releasing"
  forall k: 0..READERS-1 do
    k < reading -> slots[read_slots[k]].state = RELEASING
  end;

invariant "no slot has two owners"
  forall i: Slot do
    (delin = STREAMING & current_slot = i ? 1 : 0)
    + (done_count > 0 & done_queue[0].slot = i ? 1 : 0)
    + (done_count > 1 & done_queue[1].slot = i ? 1 : 0)
    + (reading > 0 & read_slots[0] = i ? 1 : 0)
    + (reading > 1 & read_slots[1] = i ? 1 : 0)
    + (slots[i].state = HELD ? 1 : 0) <= 1
  end;

invariant "every slot in use has an owner"
  forall i: Slot do
    slots[i].state = FREE | slots[i].state = HELD
    | (delin = STREAMING & current_slot = i)
    | (delin = WAITING & rsp_valid & rsp_accept & rsp_slot = i)
    | (exists k: 0..DONE_DEPTH-1 do k < done_count & done_queue[k].slot = i end)
    | (exists k: 0..READERS-1 do k < reading & read_slots[k] = i end)
  end;

invariant "a held or receiving DTU lies in the window"
  forall i: Slot do
    live(i) -> started & (slots[i].sid + SIDS - next_sid) % SIDS < WINDOW
  end;

invariant "the release offer is the held slot of next_sid"
  rel_valid -> started & slots[rel_slot].state = HELD & slots[rel_slot].sid = next_sid;

liveness "the line can always drain"
  quiet();
