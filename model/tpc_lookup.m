-- In-flight lookup pipeline, cycle by cycle

const
  SLICES: 2;
  LINES: 2;
  WAYS: 2;

  -- protections, each switched off by one counterexample run
  BYPASS_HELD: true;
  BYPASS_FORWARD: true;
  BYPASS_REPLACES_TAG: true;
  VICTIM_SKIPS_REPLAYS: true;
  JOIN_CHECKS_R_REGISTER: true;
  ERROR_WAITS_FOR_REPLAYS: true;
  ERRORED_READ_SENDS_BACK: true;

type
  slice_t: 0..SLICES-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  beat_t: 0..1;
  count_t: 0..2;

  fault_t: enum {F_NONE, F_BEAT0, F_BEAT1};

  -- slice side
  track_state_t: enum {T_IDLE, T_ASKED, T_RETRY, T_WAIT};
  track_t: record
    state: track_state_t;
    index: way_t;
    beats: count_t;
    errored: boolean;
  end;

  tracker_t: array [line_t] of track_t;

  port_t: record
    valid: boolean;
    line: line_t;
  end;

  -- lookup stages; stage 2 keeps the row compare, not the row
  stage_t: record
    valid: boolean;
    slice: slice_t;
    line: line_t;
    hit: array [way_t] of boolean;
  end;

  held_t: record
    valid: boolean;
    way: way_t;
    line: line_t;
  end;

  -- The line of a grant is for the checks only; the slice pairs grants with
  -- its requests by order.
  grant_t: record
    valid: boolean;
    retry: boolean;
    index: way_t;
    line: line_t;
  end;

  -- per-entry flops
  entry_state_t: enum {E_FREE, E_OUT, E_HELD};
  replay_t: enum {R_NONE, R_QUEUED, R_BEAT1};
  entry_t: record
    state: entry_state_t;
    match: boolean;
    mask: array [slice_t] of boolean;
    beats: count_t;
    errored: boolean;
    replay: array [slice_t] of replay_t;
  end;

  -- Data is the line that memory read it from; whether that read erred on
  -- either beat is kept beside it for the checks.
  staged_t: record
    data: line_t;
    read_erred: boolean;
  end;

  -- AXI side
  burst_phase_t: enum {B_IDLE, B_ADDRESS, B_ACCEPTED, B_DATA};
  burst_t: record
    phase: burst_phase_t;
    line: line_t;
    next: beat_t;
    fault: fault_t;
  end;

  r_register_t: record
    valid: boolean;
    way: way_t;
    beat: beat_t;
    resp_error: boolean;
    data: line_t;
    read_erred: boolean;
  end;

  multicast_t: record
    valid: boolean;
    replay: boolean;
    mask: array [slice_t] of boolean;
    index: way_t;
    beat: beat_t;
    errored: boolean;
    data: line_t;
    read_erred: boolean;
  end;

  machine_t: record
    track: array [slice_t] of tracker_t;
    port: array [slice_t] of port_t;
    stage1: stage_t;
    stage2: stage_t;
    stage3: stage_t;
    held: held_t;
    grant: array [slice_t] of grant_t;
    tags: array [way_t] of line_t;
    entries: array [way_t] of entry_t;
    staging: array [way_t] of array [beat_t] of staged_t;
    bursts: array [way_t] of burst_t;
    r_register: r_register_t;
    multicast: multicast_t;
  end;

var
  machine: machine_t;

-- Entry conditions, on the current state

function replay_pending(w: way_t): boolean;
begin
  return machine.entries[w].state != E_FREE
       & exists s: slice_t do machine.entries[w].replay[s] != R_NONE end;
end;

function victim_ok(w: way_t): boolean;
begin
  return machine.entries[w].state = E_FREE
       | (machine.entries[w].state = E_HELD
          & (!VICTIM_SKIPS_REPLAYS | !replay_pending(w)));
end;

function matching(w: way_t): boolean;
begin
  return machine.entries[w].state != E_FREE & machine.entries[w].match;
end;

function stage3_hits(): boolean;
begin
  return machine.stage3.valid
       & exists w: way_t do machine.stage3.hit[w] & matching(w) end;
end;

-- A tag that still sits in an erred way that owes a beat sends the request
-- back, so that a line never has two reads at once.
function stage3_blocked(): boolean;
begin
  return ERRORED_READ_SENDS_BACK & machine.stage3.valid
       & exists w: way_t do
           machine.stage3.hit[w] & machine.entries[w].state = E_OUT
           & machine.entries[w].errored
         end;
end;

function stage3_allocates(): boolean;
begin
  return machine.stage3.valid & !stage3_hits() & !stage3_blocked()
       & exists w: way_t do victim_ok(w) end;
end;

-- A replay goes out where no returned beat takes the multicast register next
-- cycle and no returned beat is written to staging this cycle.
function replay_slot(): boolean;
begin
  return !machine.r_register.valid
       & !(machine.multicast.valid & !machine.multicast.replay);
end;

function replay_ready(w: way_t; s: slice_t): boolean;
begin
  return machine.entries[w].state = E_HELD
       & machine.entries[w].replay[s] != R_NONE;
end;

-- Legal internal choices of one cycle, one value for a choice that does not
-- apply

function choices_ok(pick: slice_t; victim: way_t; replay_way: way_t;
                    replay_slice: slice_t): boolean;
var ok: boolean;
begin
  -- arbiter
  if exists s: slice_t do machine.port[s].valid end then
    ok := machine.port[pick].valid;
  else
    ok := pick = 0;
  end;

  -- victim
  if stage3_allocates() then
    ok := ok & victim_ok(victim);
  else
    ok := ok & victim = 0;
  end;

  -- replay
  if replay_slot()
     & exists w: way_t do exists s: slice_t do replay_ready(w, s) end end then
    ok := ok & replay_ready(replay_way, replay_slice);
  else
    ok := ok & replay_way = 0 & replay_slice = 0;
  end;

  return ok;
end;

-- Free an entry that no longer matches and owes nothing

procedure settle(w: way_t);
begin
  if machine.entries[w].state = E_HELD
     & ((!ERROR_WAITS_FOR_REPLAYS & machine.entries[w].errored)
        | (!machine.entries[w].match & !replay_pending(w))) then
    undefine machine.entries[w];
    machine.entries[w].state := E_FREE;
    undefine machine.tags[w];
    undefine machine.staging[w];
  end;
end;

-- Slice takes a beat from the multicast register

procedure take_beat(var track: tracker_t; beat: multicast_t);
var l: line_t;
    found: boolean;
begin
  found := false;
  for k: line_t do
    if track[k].state = T_WAIT & track[k].index = beat.index then
      assert !found "two lines wait on one index";
      found := true;
      l := k;
    end;
  end;
  if !found then
    error "beat for no waiting line";
  end;

  -- check order, data and error
  assert beat.beat = track[l].beats "beats of a line out of order";
  assert beat.data = l "beat carries another line's data";
  track[l].errored := track[l].errored | beat.errored;
  if beat.beat = 1 then
    assert track[l].errored = beat.read_erred "error flag differs from the read";
    undefine track[l];
    track[l].state := T_IDLE;
  else
    track[l].beats := 1;
  end;
end;

-- Slice takes a grant

procedure take_grant(var track: tracker_t; grant: grant_t);
begin
  if track[grant.line].state != T_ASKED then
    error "grant for a line not asked";
  end;
  if grant.retry then
    track[grant.line].state := T_RETRY;
  else
    for k: line_t do
      if track[k].state = T_WAIT then
        assert track[k].index != grant.index "index granted twice";
      end;
    end;
    track[grant.line].state := T_WAIT;
    track[grant.line].index := grant.index;
    track[grant.line].beats := 0;
    track[grant.line].errored := false;
  end;
end;

-- One clock edge. Every register takes its next value from the state before
-- the edge, so all reads go to the copy.

procedure cycle(pick: slice_t; victim: way_t; replay_way: way_t;
                replay_slice: slice_t);
var before: machine_t;
    hits: boolean;
    allocates: boolean;
    replays: boolean;
    hit_way: way_t;
    tag: line_t;
    forwarded: boolean;
    w: way_t;
    b: beat_t;
begin
  hits := stage3_hits();
  allocates := stage3_allocates();
  replays := replay_slot() & replay_ready(replay_way, replay_slice);
  if hits then
    for v: way_t do
      if machine.stage3.hit[v] & matching(v) then
        assert isundefined(hit_way) "line matches in two ways";
        hit_way := v;
      end;
    end;
  end;
  before := machine;

  -- slices take the multicast beat, then the grant
  if before.multicast.valid then
    for s: slice_t do
      if before.multicast.mask[s] then
        take_beat(machine.track[s], before.multicast);
      end;
    end;
  end;
  for s: slice_t do
    if before.grant[s].valid then
      take_grant(machine.track[s], before.grant[s]);
    end;
  end;

  -- staging write of a returned beat
  if before.multicast.valid & !before.multicast.replay then
    alias beat: before.multicast do
      machine.staging[beat.index][beat.beat].data := beat.data;
      machine.staging[beat.index][beat.beat].read_erred := beat.read_erred;
    end;
  end;

  -- arbiter
  undefine machine.stage1;
  machine.stage1.valid := false;
  if before.port[pick].valid then
    machine.stage1.valid := true;
    machine.stage1.slice := pick;
    machine.stage1.line := before.port[pick].line;
    undefine machine.port[pick];
    machine.port[pick].valid := false;
  end;

  -- stage 1: read the set; a write at the same edge is not seen
  undefine machine.stage2;
  machine.stage2.valid := false;
  if before.stage1.valid then
    machine.stage2 := before.stage1;
    for v: way_t do
      machine.stage2.hit[v] := !isundefined(before.tags[v])
                               & before.tags[v] = before.stage1.line;
    end;
  end;

  -- stage 3: join, queue a replay, allocate or send back
  for s: slice_t do
    undefine machine.grant[s];
    machine.grant[s].valid := false;
  end;
  undefine machine.held;
  machine.held.valid := false;
  if before.stage3.valid then
    alias s3: before.stage3 do
      machine.grant[s3.slice].valid := true;
      machine.grant[s3.slice].line := s3.line;
      machine.grant[s3.slice].retry := !hits & !allocates;
      if hits then
        machine.grant[s3.slice].index := hit_way;
        if before.entries[hit_way].state = E_OUT
           & before.entries[hit_way].beats = 0
           & !(JOIN_CHECKS_R_REGISTER & before.r_register.valid
               & before.r_register.way = hit_way) then
          machine.entries[hit_way].mask[s3.slice] := true;
        else
          assert before.entries[hit_way].replay[s3.slice] = R_NONE
            "second replay for one slice";
          machine.entries[hit_way].replay[s3.slice] := R_QUEUED;
        end;
      elsif allocates then
        assert before.bursts[victim].phase = B_IDLE
          "ARID reused while outstanding";
        for v: way_t do
          assert before.bursts[v].phase = B_IDLE
                 | before.bursts[v].line != s3.line
            "second read of a line while one is outstanding";
        end;
        machine.grant[s3.slice].index := victim;
        machine.tags[victim] := s3.line;
        machine.held.valid := true;
        machine.held.way := victim;
        machine.held.line := s3.line;
        machine.bursts[victim].phase := B_ADDRESS;
        machine.bursts[victim].line := s3.line;
        machine.bursts[victim].next := 0;
      end;
    end;
  end;

  -- stage 2: compare both ways, with the two allocations the row missed
  undefine machine.stage3;
  machine.stage3.valid := false;
  if before.stage2.valid then
    machine.stage3 := before.stage2;
    for v: way_t do
      forwarded := false;
      if BYPASS_FORWARD & allocates & victim = v then
        forwarded := true;
        tag := before.stage3.line;
      elsif BYPASS_HELD & before.held.valid & before.held.way = v then
        forwarded := true;
        tag := before.held.line;
      end;
      if forwarded & BYPASS_REPLACES_TAG then
        machine.stage3.hit[v] := (tag = before.stage2.line);
      elsif forwarded then
        machine.stage3.hit[v] := before.stage2.hit[v] | (tag = before.stage2.line);
      end;
    end;
  end;

  -- R register to the multicast register; a replay takes a free slot
  undefine machine.multicast;
  machine.multicast.valid := false;
  if before.r_register.valid then
    w := before.r_register.way;
    b := before.r_register.beat;
    if before.entries[w].state != E_OUT | before.entries[w].beats != b then
      error "R beat that the entry does not expect";
    end;
    machine.multicast.valid := true;
    machine.multicast.replay := false;
    machine.multicast.mask := before.entries[w].mask;
    machine.multicast.index := w;
    machine.multicast.beat := b;
    machine.multicast.errored := before.entries[w].errored
                                 | before.r_register.resp_error;
    machine.multicast.data := before.r_register.data;
    machine.multicast.read_erred := before.r_register.read_erred;
    if before.r_register.resp_error then
      machine.entries[w].errored := true;
      machine.entries[w].match := false;
    end;
    machine.entries[w].beats := b + 1;
    if b = 1 then
      machine.entries[w].state := E_HELD;
    end;
  elsif replays then
    w := replay_way;
    if before.entries[w].replay[replay_slice] = R_QUEUED then
      b := 0;
      machine.entries[w].replay[replay_slice] := R_BEAT1;
    else
      b := 1;
      machine.entries[w].replay[replay_slice] := R_NONE;
    end;
    machine.multicast.valid := true;
    machine.multicast.replay := true;
    for s: slice_t do
      machine.multicast.mask[s] := (s = replay_slice);
    end;
    machine.multicast.index := w;
    machine.multicast.beat := b;
    machine.multicast.errored := before.entries[w].errored;
    machine.multicast.data := before.staging[w][b].data;
    machine.multicast.read_erred := before.staging[w][b].read_erred;
  end;

  -- free what owes nothing, then let an allocation take its way
  for v: way_t do
    settle(v);
  end;
  if allocates then
    undefine machine.entries[victim];
    machine.entries[victim].state := E_OUT;
    machine.entries[victim].match := true;
    for s: slice_t do
      machine.entries[victim].mask[s] := (s = before.stage3.slice);
      machine.entries[victim].replay[s] := R_NONE;
    end;
    machine.entries[victim].beats := 0;
    machine.entries[victim].errored := false;
    machine.tags[victim] := before.stage3.line;
    undefine machine.staging[victim];
  end;

  -- memory takes the AR, and can hand over beat 0 at the edge after next;
  -- the R register empties unless memory drives a beat
  for v: way_t do
    if before.bursts[v].phase = B_ADDRESS then
      machine.bursts[v].phase := B_ACCEPTED;
    elsif before.bursts[v].phase = B_ACCEPTED then
      machine.bursts[v].phase := B_DATA;
    end;
  end;
  undefine machine.r_register;
  machine.r_register.valid := false;
end;

-- Reset

startstate "reset"
begin
  undefine machine;
  for s: slice_t do
    for l: line_t do
      machine.track[s][l].state := T_IDLE;
    end;
    machine.port[s].valid := false;
    machine.grant[s].valid := false;
  end;
  machine.stage1.valid := false;
  machine.stage2.valid := false;
  machine.stage3.valid := false;
  machine.held.valid := false;
  for w: way_t do
    machine.entries[w].state := E_FREE;
    machine.bursts[w].phase := B_IDLE;
  end;
  machine.r_register.valid := false;
  machine.multicast.valid := false;
end;

-- Inputs between two edges. Each can happen at most once before the next
-- edge. A beat put in the R register here was taken at the edge before.

ruleset s: slice_t; l: line_t do
  rule "slice raises a request"
    !machine.port[s].valid
    & (machine.track[s][l].state = T_IDLE | machine.track[s][l].state = T_RETRY)
  ==>
  begin
    machine.port[s].valid := true;
    machine.port[s].line := l;
    machine.track[s][l].state := T_ASKED;
  end;
end;

-- The error pattern is chosen with the first beat, to avoid a state for it.
ruleset w: way_t; f: fault_t do
  rule "memory drives a beat"
    !machine.r_register.valid & machine.bursts[w].phase = B_DATA
    & (machine.bursts[w].next = 0 | f = F_NONE)
  ==>
  var b: beat_t;
  begin
    b := machine.bursts[w].next;
    if b = 0 then
      machine.bursts[w].fault := f;
    end;
    machine.r_register.valid := true;
    machine.r_register.way := w;
    machine.r_register.beat := b;
    machine.r_register.resp_error :=
      (machine.bursts[w].fault = F_BEAT0 & b = 0)
      | (machine.bursts[w].fault = F_BEAT1 & b = 1);
    machine.r_register.data := machine.bursts[w].line;
    machine.r_register.read_erred := (machine.bursts[w].fault != F_NONE);
    if b = 1 then
      undefine machine.bursts[w];
      machine.bursts[w].phase := B_IDLE;
    else
      machine.bursts[w].next := 1;
    end;
  end;
end;

ruleset w: way_t do
  rule "retained entry expires"
    machine.entries[w].state = E_HELD & machine.entries[w].match
  ==>
  begin
    machine.entries[w].match := false;
    settle(w);
  end;
end;

-- Clock

ruleset pick: slice_t; victim: way_t; replay_way: way_t;
        replay_slice: slice_t do
  rule "clock edge"
    choices_ok(pick, victim, replay_way, replay_slice)
  ==>
  begin
    cycle(pick, victim, replay_way, replay_slice);
  end;
end;

-- Ownership

invariant "one matching way per line"
  forall u: way_t do forall v: way_t do
    (u != v & matching(u) & matching(v))
    -> machine.tags[u] != machine.tags[v]
  end end;

-- A waiting line is owed its next beat by the multicast register, by a read
-- that it joined or by a replay.
function owed(s: slice_t; l: line_t): boolean;
var k: count_t;
    w: way_t;
begin
  k := machine.track[s][l].beats;
  w := machine.track[s][l].index;
  if machine.multicast.valid & machine.multicast.mask[s]
     & machine.multicast.index = w then
    return machine.multicast.beat = k;
  end;
  return (machine.entries[w].state = E_OUT & machine.entries[w].mask[s]
          & machine.entries[w].beats = k)
       | (machine.entries[w].state != E_FREE
          & machine.entries[w].replay[s] = (k = 0 ? R_QUEUED : R_BEAT1));
end;

invariant "waiting line is owed its beats"
  forall s: slice_t do forall l: line_t do
    machine.track[s][l].state = T_WAIT -> owed(s, l)
  end end;

-- Progress

liveness "every request answered"
  forall s: slice_t do forall l: line_t do
    machine.track[s][l].state = T_IDLE
  end end;

-- Reached cases

cover "requests one cycle apart"
  machine.stage2.valid & machine.stage3.valid
  & machine.stage2.line = machine.stage3.line
  & machine.stage2.slice != machine.stage3.slice;
cover "requests two cycles apart"
  machine.stage1.valid & machine.stage3.valid
  & machine.stage1.line = machine.stage3.line
  & machine.stage1.slice != machine.stage3.slice;
cover "join"
  exists w: way_t do machine.entries[w].state = E_OUT
    & machine.entries[w].mask[0] & machine.entries[w].mask[1] end;
cover "lookup meets beat 0 in the R register"
  machine.stage3.valid & machine.r_register.valid & machine.r_register.beat = 0
  & machine.stage3.hit[machine.r_register.way]
  & machine.entries[machine.r_register.way].beats = 0;
cover "replay of an errored entry"
  exists w: way_t do exists s: slice_t do
    machine.entries[w].state = E_HELD & machine.entries[w].errored
    & machine.entries[w].replay[s] != R_NONE end end;
cover "retry"
  exists s: slice_t do machine.grant[s].valid & machine.grant[s].retry end;
cover "send-back while an erred read owes a beat"
  stage3_blocked() & !stage3_hits();
cover "replay interrupted by a returned beat"
  machine.multicast.valid & !machine.multicast.replay
  & exists w: way_t do exists s: slice_t do
      machine.entries[w].state != E_FREE
      & machine.entries[w].replay[s] = R_BEAT1 end end;
