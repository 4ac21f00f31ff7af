-- In-flight protocol, message level

const
  SLICES: 2;
  LINES: 2;
  WAYS: 2;

  -- protection, switched off by one counterexample run
  ERRORED_READ_SENDS_BACK: true;

type
  slice_t: 0..SLICES-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  beat_t: 0..1;
  count_t: 0..2;

  -- error pattern of one burst, chosen when memory takes the AR
  fault_t: enum {F_NONE, F_BEAT0, F_BEAT1};

  -- slice tracker entry of one line
  track_state_t: enum {T_IDLE, T_ASKED, T_RETRY, T_WAIT};
  track_t: record
    state: track_state_t;
    index: way_t;
    beats: count_t;
    errored: boolean;
  end;

  slice_state_t: record
    track: array [line_t] of track_t;
    up: array [count_t] of line_t;
    up_count: count_t;
  end;

  -- in-flight entry, flops and register file tag together
  entry_state_t: enum {E_FREE, E_OUT, E_HELD};
  replay_t: enum {R_NONE, R_QUEUED, R_BEAT1};
  entry_t: record
    state: entry_state_t;
    tag: line_t;
    match: boolean;
    mask: array [slice_t] of boolean;
    beats: count_t;
    errored: boolean;
    replay: array [slice_t] of replay_t;
  end;

  -- staging word: the data and, for the checks, whether its read erred
  staged_t: record
    data: line_t;
    read_erred: boolean;
  end;

  burst_t: record
    active: boolean;
    line: line_t;
    next: beat_t;
    fault: fault_t;
  end;

var
  slices: array [slice_t] of slice_state_t;
  entries: array [way_t] of entry_t;
  staging: array [way_t] of array [beat_t] of staged_t;
  bursts: array [way_t] of burst_t;

-- Request queue

procedure send_request(s: slice_t; l: line_t);
begin
  assert slices[s].up_count < 2 "request queue overflow";
  slices[s].up[slices[s].up_count] := l;
  slices[s].up_count := slices[s].up_count + 1;
  slices[s].track[l].state := T_ASKED;
end;

procedure pop_up(s: slice_t);
begin
  if slices[s].up_count = 2 then
    slices[s].up[0] := slices[s].up[1];
  end;
  undefine slices[s].up[slices[s].up_count - 1];
  slices[s].up_count := slices[s].up_count - 1;
end;

-- Slice takes a grant for its oldest request

procedure take_grant(s: slice_t; retry: boolean; w: way_t);
var l: line_t;
begin
  if slices[s].up_count = 0 then
    error "grant with no request";
  end;
  l := slices[s].up[0];
  pop_up(s);
  if slices[s].track[l].state != T_ASKED then
    error "grant for a line not asked";
  end;
  if retry then
    slices[s].track[l].state := T_RETRY;
  else
    for k: line_t do
      if slices[s].track[k].state = T_WAIT then
        assert slices[s].track[k].index != w "index granted twice";
      end;
    end;
    slices[s].track[l].state := T_WAIT;
    slices[s].track[l].index := w;
    slices[s].track[l].beats := 0;
    slices[s].track[l].errored := false;
  end;
end;

-- Slice takes a multicast beat

procedure take_beat(s: slice_t; w: way_t; b: beat_t; errored: boolean);
var l: line_t;
    found: boolean;
begin
  found := false;
  for k: line_t do
    if slices[s].track[k].state = T_WAIT & slices[s].track[k].index = w then
      assert !found "two lines wait on one index";
      found := true;
      l := k;
    end;
  end;
  if !found then
    error "beat for no waiting line";
  end;

  -- check order, data and error
  assert b = slices[s].track[l].beats "beats of a line out of order";
  assert staging[w][b].data = l "beat carries another line's data";
  slices[s].track[l].errored := slices[s].track[l].errored | errored;
  if b = 1 then
    assert slices[s].track[l].errored = staging[w][b].read_erred
      "error flag differs from the read";
    undefine slices[s].track[l];
    slices[s].track[l].state := T_IDLE;
  else
    slices[s].track[l].beats := 1;
  end;
end;

-- Entry helpers

function replay_pending(w: way_t): boolean;
begin
  return entries[w].state != E_FREE
       & exists s: slice_t do entries[w].replay[s] != R_NONE end;
end;

procedure free_entry(w: way_t);
begin
  undefine entries[w];
  entries[w].state := E_FREE;
  undefine staging[w];
end;

-- An entry that no longer matches is freed once nothing is owed from it.
procedure settle(w: way_t);
begin
  if entries[w].state = E_HELD & !entries[w].match & !replay_pending(w) then
    free_entry(w);
  end;
end;

function victim_ok(w: way_t): boolean;
begin
  return entries[w].state = E_FREE
       | (entries[w].state = E_HELD & !replay_pending(w));
end;

function hit_way(l: line_t): way_t;
begin
  for w: way_t do
    if entries[w].state != E_FREE & entries[w].match & entries[w].tag = l then
      return w;
    end;
  end;
  error "no hit";
end;

function hits(l: line_t): boolean;
begin
  return exists w: way_t do
    entries[w].state != E_FREE & entries[w].match & entries[w].tag = l
  end;
end;

-- An erred read of the line that still owes a beat sends the request back.
function blocked(l: line_t): boolean;
begin
  return ERRORED_READ_SENDS_BACK
       & exists w: way_t do
           entries[w].state = E_OUT & entries[w].errored & entries[w].tag = l
         end;
end;

-- Start and reset

startstate "reset"
begin
  undefine slices;
  for s: slice_t do
    for l: line_t do
      slices[s].track[l].state := T_IDLE;
    end;
    slices[s].up_count := 0;
  end;
  for w: way_t do
    free_entry(w);
    undefine bursts[w];
    bursts[w].active := false;
  end;
end;

-- Slice asks for a line

ruleset s: slice_t; l: line_t do
  rule "slice asks"
    slices[s].track[l].state = T_IDLE
  ==>
  begin
    send_request(s, l);
  end;

  rule "slice reissues after retry"
    slices[s].track[l].state = T_RETRY
  ==>
  begin
    send_request(s, l);
  end;
end;

-- Lookup, atomic at this level

ruleset s: slice_t; v: way_t do
  rule "lookup"
    slices[s].up_count > 0
    & ((hits(slices[s].up[0]) | blocked(slices[s].up[0]))
         ? v = 0
         : (victim_ok(v) | (v = 0 & !(exists u: way_t do victim_ok(u) end))))
  ==>
  var l: line_t;
      w: way_t;
  begin
    l := slices[s].up[0];

    if hits(l) then
      -- join or queue a replay
      w := hit_way(l);
      if entries[w].state = E_OUT & entries[w].beats = 0 then
        entries[w].mask[s] := true;
      else
        assert entries[w].replay[s] = R_NONE "second replay for one slice";
        entries[w].replay[s] := R_QUEUED;
      end;
      take_grant(s, false, w);

    elsif !blocked(l) & victim_ok(v) then
      -- allocate the chosen way and issue the read
      assert !bursts[v].active "ARID reused while outstanding";
      undefine entries[v];
      entries[v].state := E_OUT;
      entries[v].tag := l;
      entries[v].match := true;
      for t: slice_t do
        entries[v].mask[t] := (t = s);
        entries[v].replay[t] := R_NONE;
      end;
      entries[v].beats := 0;
      entries[v].errored := false;
      undefine staging[v];
      for u: way_t do
        assert !(bursts[u].active & bursts[u].line = l)
          "second read of a line while one is outstanding";
      end;
      bursts[v].active := true;
      bursts[v].line := l;
      bursts[v].next := 0;
      take_grant(s, false, v);

    else
      -- both ways busy, or an erred read still owes a beat
      take_grant(s, true, 0);
    end;
  end;
end;

-- Memory returns the next beat of any burst

-- The error pattern is chosen with the first beat, to avoid a state for it.
ruleset w: way_t; f: fault_t do
  rule "R beat"
    bursts[w].active & (bursts[w].next = 0 | f = F_NONE)
  ==>
  var b: beat_t;
      resp_error: boolean;
  begin
    b := bursts[w].next;
    if b = 0 then
      bursts[w].fault := f;
    end;
    resp_error := (bursts[w].fault = F_BEAT0 & b = 0)
                | (bursts[w].fault = F_BEAT1 & b = 1);
    if entries[w].state != E_OUT | entries[w].beats != b then
      error "R beat that the entry does not expect";
    end;

    -- record the beat and stop matching on an error
    if resp_error then
      entries[w].errored := true;
      entries[w].match := false;
    end;
    staging[w][b].data := bursts[w].line;
    staging[w][b].read_erred := (bursts[w].fault != F_NONE);

    -- multicast to every slice in the mask
    for s: slice_t do
      if entries[w].mask[s] then
        take_beat(s, w, b, entries[w].errored);
      end;
    end;
    entries[w].beats := b + 1;

    -- end of burst
    if b = 1 then
      undefine bursts[w];
      bursts[w].active := false;
      entries[w].state := E_HELD;
      settle(w);
    else
      bursts[w].next := 1;
    end;
  end;
end;

-- Replay from staging in an idle multicast cycle

ruleset w: way_t; s: slice_t do
  rule "replay beat"
    entries[w].state = E_HELD & entries[w].replay[s] != R_NONE
  ==>
  begin
    if entries[w].replay[s] = R_QUEUED then
      take_beat(s, w, 0, entries[w].errored);
      entries[w].replay[s] := R_BEAT1;
    else
      take_beat(s, w, 1, entries[w].errored);
      entries[w].replay[s] := R_NONE;
      settle(w);
    end;
  end;
end;

-- Retained entry ages out

ruleset w: way_t do
  rule "retained entry expires"
    entries[w].state = E_HELD & entries[w].match
  ==>
  begin
    entries[w].match := false;
    settle(w);
  end;
end;

-- Top datapath sleeps once no slice has anything outstanding

rule "top sleeps"
  (forall s: slice_t do forall l: line_t do
     slices[s].track[l].state = T_IDLE end end)
  & (forall w: way_t do !bursts[w].active end)
  & (exists w: way_t do entries[w].state = E_HELD & entries[w].match end)
==>
begin
  for w: way_t do
    if entries[w].state = E_HELD then
      entries[w].match := false;
      settle(w);
    end;
  end;
end;

-- Ownership

invariant "one matching way per line"
  forall u: way_t do forall v: way_t do
    (u != v & entries[u].state != E_FREE & entries[v].state != E_FREE
     & entries[u].match & entries[v].match) -> entries[u].tag != entries[v].tag
  end end;

invariant "outstanding way has its burst"
  forall w: way_t do
    (entries[w].state = E_OUT) = bursts[w].active
  end;

-- A waiting line is owed its next beat by a read it joined or by a replay.
invariant "waiting line is owed its beats"
  forall s: slice_t do forall l: line_t do
    slices[s].track[l].state = T_WAIT
    -> (entries[slices[s].track[l].index].state = E_OUT
        & entries[slices[s].track[l].index].mask[s]
        & entries[slices[s].track[l].index].beats = slices[s].track[l].beats)
     | (entries[slices[s].track[l].index].state != E_FREE
        & entries[slices[s].track[l].index].replay[s]
          = (slices[s].track[l].beats = 0 ? R_QUEUED : R_BEAT1))
  end end;

-- Progress

liveness "every request answered"
  forall s: slice_t do forall l: line_t do
    slices[s].track[l].state = T_IDLE
  end end;

-- Reached cases

cover "join" exists w: way_t do
  entries[w].state = E_OUT & entries[w].mask[0] & entries[w].mask[1] end;
cover "replay queued" exists w: way_t do exists s: slice_t do
  entries[w].state != E_FREE & entries[w].replay[s] != R_NONE end end;
cover "retry" exists s: slice_t do exists l: line_t do
  slices[s].track[l].state = T_RETRY end end;
cover "replay of an errored entry" exists w: way_t do exists s: slice_t do
  entries[w].state != E_FREE & entries[w].replay[s] != R_NONE
  & entries[w].errored end end;
cover "replay of an expired entry" exists w: way_t do exists s: slice_t do
  entries[w].state != E_FREE & entries[w].replay[s] != R_NONE
  & !entries[w].errored & !entries[w].match end end;
cover "returns out of order" bursts[0].active & bursts[1].active
  & bursts[0].next = 0 & bursts[1].next = 1;
cover "send-back while an erred read owes a beat"
  exists s: slice_t do slices[s].up_count > 0 & blocked(slices[s].up[0]) end;
