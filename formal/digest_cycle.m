-- ============================================================================
-- digest_cycle.m : digest table pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  WRAP       : 8;                      -- stamp range
  WINDOW_MAX : 2;
  Q_UNITS    : 1;
  SCRUB_AGE  : WINDOW_MAX + 2 * Q_UNITS;
  SWEEP_GAP  : WRAP - SCRUB_AGE - Q_UNITS - 1;   -- most units between visits
  BANKS      : 2;
  WAYS       : 1;
  TAGS       : 1;
  LANES      : 2;
  PORTS      : 3;
  PHASES     : 3;                      -- ts[4:0] within one stamp unit
  SCRUB_PATIENCE : 4;                  -- cycles before the scrubber stops the lanes
  SCRUBBER   : LANES;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  stamp_t   : 0..WRAP-1;
  bank_t    : 0..BANKS-1;
  way_t     : 0..WAYS-1;
  tag_t     : 0..TAGS;                 -- 0 is an invalid entry
  lane_t    : 0..LANES-1;
  port_t    : 0..PORTS-1;
  phase_t   : 0..PHASES-1;
  owner_t   : 0..SCRUBBER;
  age_t     : 0..WINDOW_MAX + 2 * Q_UNITS;
  window_t  : 0..WINDOW_MAX;
  wait_t    : 0..SCRUB_PATIENCE;
  place_t   : enum { NOWHERE, INTO_A, INTO_B };
  -- a head against the other lane's fresh head of the same stamp, if any
  relation_t : enum { ALONE, OLDER, NEWER, LOWER_PORT, HIGHER_PORT };

  entry_t : record
    tag  : tag_t;
    stamp: stamp_t;
  end;
  bucket_t : array[way_t] of entry_t;

  shadow_entry_t : record
    tag : tag_t;
    age : age_t;
  end;
  shadow_bucket_t : array[way_t] of shadow_entry_t;

  request_t : record
    valid  : boolean;
    fresh  : boolean;                  -- raised this cycle
    bank_a : bank_t;
    tag    : tag_t;
    stamp  : stamp_t;
    phase  : phase_t;                  -- kept while fresh
    port   : port_t;                   -- kept while fresh
    bad    : boolean;
  end;

  stage_t : record
    valid  : boolean;
    owner  : owner_t;
    bank_a : bank_t;
    tag    : tag_t;
    stamp  : stamp_t;
    bad    : boolean;
    data_a : bucket_t;
    data_b : bucket_t;
  end;

  result_t : record
    valid  : boolean;
    owner  : owner_t;
    bank   : bank_t;                   -- bank written, scrub bank
    write  : boolean;
    way    : way_t;
    entry  : entry_t;
    bucket : bucket_t;                 -- scrub result
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  window      : window_t;
  table       : array[bank_t] of bucket_t;
  shadow      : array[bank_t] of shadow_bucket_t;
  since_visit : array[bank_t] of 0..SWEEP_GAP;

  requests    : array[lane_t] of request_t;
  ahead       : array[lane_t] of array[lane_t] of boolean;   -- order owed, not built
  lane1_first_q : boolean;
  scrub_bank  : bank_t;
  scrub_want  : boolean;
  scrub_wait  : wait_t;

  op          : stage_t;                -- granted, bank read this cycle
  stage1      : stage_t;                -- words out of the macros
  stage2      : stage_t;                -- bucket A compared, word B muxed
  stage3      : result_t;               -- decision and write-back

-- ----------------------------------------------------------------------------
-- Age rules, stamps kept relative to the current stamp 0
-- ----------------------------------------------------------------------------
function age_of(s: stamp_t; e: stamp_t): stamp_t;
begin
  return (s + WRAP - e) % WRAP;
end;

function live(s: stamp_t; e: stamp_t): boolean;
var d: stamp_t;
begin
  d := age_of(s, e);
  return d <= window | d >= WRAP - Q_UNITS;
end;

-- not free: live, or left the window no more than Q ago
function occupied(s: stamp_t; e: stamp_t): boolean;
var d: stamp_t;
begin
  d := age_of(s, e);
  return d <= window + Q_UNITS | d >= WRAP - Q_UNITS;
end;

function offset_of(s: stamp_t): stamp_t;
begin
  return (WRAP - s) % WRAP;
end;

-- match, else insert into the emptier bucket (tie A), lowest free way,
-- else evict the oldest way of A
procedure judge(a: bucket_t; b: bucket_t; tag: tag_t; s: stamp_t; bad: boolean;
                var copy: boolean; var place: place_t; var way: way_t;
                var evicted: boolean);
var free_a: 0..WAYS; free_b: 0..WAYS; key: stamp_t; best: stamp_t;
    found: boolean;
begin
  copy := false;
  evicted := false;
  place := NOWHERE;
  undefine way;
  free_a := 0;
  free_b := 0;
  for w: way_t do
    if a[w].tag != 0 & live(s, a[w].stamp) & a[w].tag = tag then copy := true; end;
    if b[w].tag != 0 & live(s, b[w].stamp) & b[w].tag = tag then copy := true; end;
    if a[w].tag = 0 | !occupied(s, a[w].stamp) then free_a := free_a + 1; end;
    if b[w].tag = 0 | !occupied(s, b[w].stamp) then free_b := free_b + 1; end;
  end;
  if copy | bad then return; end;

  if free_a >= free_b & free_a > 0 then
    place := INTO_A;
    found := false;
    for w: way_t do
      if !found & (a[w].tag = 0 | !occupied(s, a[w].stamp)) then way := w; found := true; end;
    end;
  elsif free_b > 0 then
    place := INTO_B;
    found := false;
    for w: way_t do
      if !found & (b[w].tag = 0 | !occupied(s, b[w].stamp)) then way := w; found := true; end;
    end;
  else
    place := INTO_A;
    evicted := true;
    best := 0;
    for w: way_t do
      key := (age_of(s, a[w].stamp) + Q_UNITS) % WRAP;
      if isundefined(way) | key > best then way := w; best := key; end;
    end;
  end;
end;

-- the same rules on true ages that never wrap, with no scrubber
procedure judge_shadow(a: shadow_bucket_t; b: shadow_bucket_t; tag: tag_t;
                       o: stamp_t; bad: boolean;
                       var copy: boolean; var place: place_t; var way: way_t;
                       var evicted: boolean);
var free_a: 0..WAYS; free_b: 0..WAYS; key: 0..WRAP; best: 0..WRAP;
    found: boolean;
begin
  copy := false;
  evicted := false;
  place := NOWHERE;
  undefine way;
  free_a := 0;
  free_b := 0;
  for w: way_t do
    if a[w].tag != 0 & a[w].age <= window + o & a[w].tag = tag then copy := true; end;
    if b[w].tag != 0 & b[w].age <= window + o & b[w].tag = tag then copy := true; end;
    if a[w].tag = 0 | a[w].age > window + Q_UNITS + o then free_a := free_a + 1; end;
    if b[w].tag = 0 | b[w].age > window + Q_UNITS + o then free_b := free_b + 1; end;
  end;
  if copy | bad then return; end;

  if free_a >= free_b & free_a > 0 then
    place := INTO_A;
    found := false;
    for w: way_t do
      if !found & (a[w].tag = 0 | a[w].age > window + Q_UNITS + o) then way := w; found := true; end;
    end;
  elsif free_b > 0 then
    place := INTO_B;
    found := false;
    for w: way_t do
      if !found & (b[w].tag = 0 | b[w].age > window + Q_UNITS + o) then way := w; found := true; end;
    end;
  else
    place := INTO_A;
    evicted := true;
    best := 0;
    for w: way_t do
      key := a[w].age + Q_UNITS - o;
      if isundefined(way) | key > best then way := w; best := key; end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Arbiter helpers
-- ----------------------------------------------------------------------------
function stage_uses(valid: boolean; o: owner_t; bank: bank_t; b: bank_t): boolean;
begin
  return valid & (o != SCRUBBER | bank = b);
end;

-- A bank is held for the three cycles after its grant. Its write-back comes
-- in the fourth, when a new grant may be made, and that grant reads in the
-- fifth.
function held(b: bank_t): boolean;
begin
  return stage_uses(op.valid, op.owner, op.bank_a, b)
       | stage_uses(stage1.valid, stage1.owner, stage1.bank_a, b)
       | stage_uses(stage2.valid, stage2.owner, stage2.bank_a, b);
end;

-- Order owed between two lanes that arrive in one cycle: older stamp, older
-- time within the stamp unit, then lower port.
function owed_before(x: lane_t; y: lane_t): boolean;
begin
  if requests[x].stamp != requests[y].stamp then
    return offset_of(requests[x].stamp) > offset_of(requests[y].stamp);
  end;
  if requests[x].phase != requests[y].phase then
    return requests[x].phase < requests[y].phase;
  end;
  return requests[x].port < requests[y].port;
end;

procedure enqueue(y: lane_t);
begin
  for x: lane_t do
    if x != y & requests[x].valid then
      if requests[x].fresh then
        ahead[x][y] := owed_before(x, y);
        ahead[y][x] := owed_before(y, x);
      else
        ahead[x][y] := true;
        ahead[y][x] := false;
      end;
    end;
  end;
end;

procedure forget(y: lane_t);
begin
  undefine requests[y];
  requests[y].valid := false;
  for x: lane_t do
    undefine ahead[x][y];
    undefine ahead[y][x];
  end;
end;

-- ts[31:0] of a request, in the model's stamp range
function time_of(l: lane_t): 0..WRAP * PHASES - 1;
begin
  return requests[l].stamp * PHASES + requests[l].phase;
end;

-- lane1_earlier as built, from the wrapped timestamp difference and the ports
function lane1_earlier(): boolean;
var ts_behind: boolean;
begin
  ts_behind := (time_of(1) + WRAP * PHASES - time_of(0)) % (WRAP * PHASES)
               >= WRAP * PHASES / 2;
  return ts_behind
       | (time_of(1) = time_of(0) & requests[1].port < requests[0].port);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
ruleset w: WINDOW_MAX..WINDOW_MAX do
  startstate
  begin
    window := w;
    undefine table;
    undefine shadow;
    for b: bank_t do
      for v: way_t do
        table[b][v].tag  := 0;
        shadow[b][v].tag := 0;
      end;
      since_visit[b] := 0;
    end;
    undefine requests;
    undefine ahead;
    for l: lane_t do requests[l].valid := false; end;
    undefine lane1_first_q;
    scrub_bank  := 0;
    scrub_want  := false;
    undefine scrub_wait;
    undefine op;
    undefine stage1;
    undefine stage2;
    undefine stage3;
    op.valid     := false;
    stage1.valid := false;
    stage2.valid := false;
    stage3.valid := false;
  end;
end;

-- Phase and port decide only between two fresh heads of one stamp. Every
-- other head takes the middle phase and port, and a second head of one stamp
-- is placed on one side of them, so each order is reached once and two lanes
-- never share a port where ports are compared.
function paired(l: lane_t; o: 0..Q_UNITS): boolean;
begin
  return requests[1 - l].valid & requests[1 - l].fresh
       & requests[1 - l].stamp = (WRAP - o) % WRAP;
end;

function phase_of(r: relation_t): phase_t;
begin
  if r = OLDER then return 0; end;
  if r = NEWER then return 2; end;
  return 1;
end;

function port_of(r: relation_t): port_t;
begin
  if r = LOWER_PORT then return 0; end;
  if r = HIGHER_PORT then return 2; end;
  return 1;
end;

-- ----------------------------------------------------------------------------
-- Lane requests
-- ----------------------------------------------------------------------------
ruleset l: lane_t; a: bank_t; tag: 1..TAGS; o: 0..Q_UNITS; r: relation_t;
        bad: boolean do
  rule "lane request"
    !requests[l].valid & (l = 1 | !bad) & (r = ALONE) = !paired(l, o)
  ==>
  begin
    requests[l].valid  := true;
    requests[l].fresh  := true;
    requests[l].bank_a := a;
    requests[l].tag    := tag;
    requests[l].stamp  := (WRAP - o) % WRAP;
    requests[l].phase  := phase_of(r);
    requests[l].port   := port_of(r);
    requests[l].bad    := bad;
    enqueue(l);
  end;
end;

-- The scrub period is left free here, which covers every SCRUB_PERIOD of
-- five cycles or more. digest_arbiter runs the period as built.
rule "scrub request"
  !scrub_want
  & !(op.valid & op.owner = SCRUBBER)
  & !(stage1.valid & stage1.owner = SCRUBBER)
  & !(stage2.valid & stage2.owner = SCRUBBER)
  & !(stage3.valid & stage3.owner = SCRUBBER)
==>
begin
  scrub_want := true;
  scrub_wait := 0;
end;

-- ----------------------------------------------------------------------------
-- Stamp tick, every stored stamp moves one unit back
-- ----------------------------------------------------------------------------
procedure age_stage(var stage: stage_t);
begin
  if stage.valid then
    for v: way_t do
      if stage.data_a[v].tag != 0 then
        stage.data_a[v].stamp := (stage.data_a[v].stamp + WRAP - 1) % WRAP;
      end;
      if stage.owner != SCRUBBER & stage.data_b[v].tag != 0 then
        stage.data_b[v].stamp := (stage.data_b[v].stamp + WRAP - 1) % WRAP;
      end;
    end;
    stage.stamp := (stage.stamp + WRAP - 1) % WRAP;
  end;
end;

rule "tick"
  -- lookups reach their decision within Q of their stamp
  (forall l: lane_t do
     requests[l].valid -> offset_of(requests[l].stamp) < Q_UNITS
   end)
  & !(op.valid & op.owner != SCRUBBER & offset_of(op.stamp) >= Q_UNITS)
  & !(stage1.valid & stage1.owner != SCRUBBER & offset_of(stage1.stamp) >= Q_UNITS)
  & !(stage2.valid & stage2.owner != SCRUBBER & offset_of(stage2.stamp) >= Q_UNITS)
  -- the scrubber sweep is quick enough
  & (forall b: bank_t do since_visit[b] < SWEEP_GAP end)
==>
begin
  for b: bank_t do
    for v: way_t do
      if table[b][v].tag != 0 then
        table[b][v].stamp := (table[b][v].stamp + WRAP - 1) % WRAP;
      end;
      -- kept until it is free for every lookup that can still arrive
      if shadow[b][v].tag != 0 then
        if shadow[b][v].age >= window + 2 * Q_UNITS then
          shadow[b][v].tag := 0;
          undefine shadow[b][v].age;
        else
          shadow[b][v].age := shadow[b][v].age + 1;
        end;
      end;
    end;
    since_visit[b] := since_visit[b] + 1;
  end;

  if op.valid & op.owner != SCRUBBER then
    op.stamp := (op.stamp + WRAP - 1) % WRAP;
  end;
  age_stage(stage1);
  age_stage(stage2);
  if stage3.valid & stage3.owner = SCRUBBER then
    for v: way_t do
      if stage3.bucket[v].tag != 0 then
        stage3.bucket[v].stamp := (stage3.bucket[v].stamp + WRAP - 1) % WRAP;
      end;
    end;
  end;
  if stage3.valid & stage3.owner != SCRUBBER & stage3.write then
    stage3.entry.stamp := (stage3.entry.stamp + WRAP - 1) % WRAP;
  end;

  for l: lane_t do
    if requests[l].valid then
      requests[l].stamp := (requests[l].stamp + WRAP - 1) % WRAP;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------
rule "clock"
  true
==>
var winner: owner_t; found: boolean; next_op: stage_t; waiting0: boolean; waiting1: boolean;
    lane1_first: boolean; pick_valid: boolean; pick: lane_t; want: boolean;
    urgent: boolean; scrub_turn: boolean; after_lookup: boolean;
    grant: boolean; scrub_grant: boolean; next1: stage_t; next3: result_t;
    copy: boolean; place: place_t; way: way_t; evicted: boolean;
    shadow_copy: boolean; shadow_place: place_t; shadow_way: way_t;
    shadow_evicted: boolean; bank_b: bank_t; o: stamp_t;
begin
  -- lane order
  waiting0 := requests[0].valid & !requests[0].fresh;
  waiting1 := requests[1].valid & !requests[1].fresh;
  if waiting0 & waiting1 then
    lane1_first := lane1_first_q;
  elsif waiting0 then
    lane1_first := false;
  elsif waiting1 then
    lane1_first := true;
  elsif requests[0].valid & requests[1].valid then
    lane1_first := lane1_earlier();
  else
    lane1_first := false;
  end;
  pick_valid := requests[0].valid | requests[1].valid;
  if requests[1].valid & (!requests[0].valid | lane1_first) then pick := 1; else pick := 0; end;

  -- grant
  want         := scrub_want;
  urgent       := want & scrub_wait >= SCRUB_PATIENCE;
  scrub_turn   := urgent | !pick_valid;
  after_lookup := op.valid & op.owner != SCRUBBER;
  grant        := pick_valid & !after_lookup & !urgent & !held(0) & !held(1);
  scrub_grant  := want & scrub_turn & !after_lookup & !held(scrub_bank);
  assert !(grant & scrub_grant) "ownership: lookup and scrub granted together";
  found := grant | scrub_grant;
  if grant then winner := pick; elsif scrub_grant then winner := SCRUBBER; end;

  if grant then
    for x: lane_t do
      if x != winner & requests[x].valid then
        assert !ahead[x][winner] "order: granted past an earlier request";
      end;
    end;
  end;

  -- scrubber patience
  if scrub_grant then
    scrub_want := false;
    undefine scrub_wait;
  elsif want & !urgent then
    scrub_wait := scrub_wait + 1;
  end;

  -- grant registered, the macros read in the next cycle
  undefine next_op;
  next_op.valid := false;
  if found then
    next_op.valid := true;
    next_op.owner := winner;
    if winner = SCRUBBER then
      next_op.bank_a := scrub_bank;
      scrub_bank := 1 - scrub_bank;
    else
      next_op.bank_a := requests[winner].bank_a;
      next_op.tag    := requests[winner].tag;
      next_op.stamp  := requests[winner].stamp;
      next_op.bad    := requests[winner].bad;
      forget(winner);
    end;
  end;

  -- both buckets read, words held by the macros; the scrubber takes the
  -- current stamp as it reads
  undefine next1;
  next1.valid := false;
  if op.valid then
    if stage3.valid & stage3.write then
      assert !stage_uses(true, op.owner, op.bank_a, stage3.bank)
        "hazard: read of a bucket in its write cycle";
    end;
    next1 := op;
    next1.data_a := table[op.bank_a];
    if op.owner = SCRUBBER then
      next1.stamp := 0;
      since_visit[op.bank_a] := 0;
    else
      next1.data_b := table[1 - op.bank_a];
    end;
  end;

  -- decision on the words read two cycles ago
  undefine next3;
  next3.valid := false;
  if stage2.valid then
    next3.valid := true;
    next3.owner := stage2.owner;
    if stage2.owner = SCRUBBER then
      assert stage2.data_a = table[stage2.bank_a] "data: scrub read is stale";
      next3.bank   := stage2.bank_a;
      next3.write  := true;
      next3.bucket := stage2.data_a;
      for v: way_t do
        if next3.bucket[v].tag != 0 & age_of(stage2.stamp, next3.bucket[v].stamp) > SCRUB_AGE then
          next3.bucket[v].tag := 0;
          undefine next3.bucket[v].stamp;
        end;
      end;
    else
      bank_b := 1 - stage2.bank_a;
      assert stage2.data_a = table[stage2.bank_a] & stage2.data_b = table[bank_b]
        "data: lookup read is stale";
      judge(stage2.data_a, stage2.data_b, stage2.tag, stage2.stamp, stage2.bad,
            copy, place, way, evicted);
      o := offset_of(stage2.stamp);
      judge_shadow(shadow[stage2.bank_a], shadow[bank_b], stage2.tag, o, stage2.bad,
                   shadow_copy, shadow_place, shadow_way, shadow_evicted);
      assert copy = shadow_copy & place = shadow_place & evicted = shadow_evicted
        "reference: verdict differs from the unscrubbed table";
      if place != NOWHERE then
        assert way = shadow_way "reference: insertion way differs from the unscrubbed table";
      end;
      next3.write := place != NOWHERE;
      if place = INTO_A then next3.bank := stage2.bank_a; end;
      if place = INTO_B then next3.bank := bank_b; end;
      if place != NOWHERE then
        next3.way         := way;
        next3.entry.tag   := stage2.tag;
        next3.entry.stamp := stage2.stamp;
        shadow[next3.bank][way].tag := stage2.tag;
        shadow[next3.bank][way].age := o;
      end;
    end;
  end;

  -- write-back, the verdict leaves in grant order
  if stage3.valid then
    if stage3.owner = SCRUBBER then
      table[stage3.bank] := stage3.bucket;
    elsif stage3.write then
      table[stage3.bank][stage3.way] := stage3.entry;
    end;
  end;

  stage3 := next3;
  stage2 := stage1;
  stage1 := next1;
  op     := next_op;

  -- arrival order kept while both lanes wait
  if requests[0].valid & requests[1].valid then
    lane1_first_q := lane1_first;
  else
    undefine lane1_first_q;
  end;
  for x: lane_t do
    if requests[x].valid then
      requests[x].fresh := false;
      undefine requests[x].phase;
      undefine requests[x].port;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "data: live entries agree with the unscrubbed table"
  forall b: bank_t do
    forall v: way_t do
      (shadow[b][v].tag != 0 & !(stage3.valid & stage3.write & stage3.bank = b))
      -> (table[b][v].tag = shadow[b][v].tag
          & offset_of(table[b][v].stamp) = shadow[b][v].age)
    end
  end;

invariant "ownership: one owner a bank"
  forall b: bank_t do
    (stage_uses(op.valid, op.owner, op.bank_a, b) ? 1 : 0)
    + (stage_uses(stage1.valid, stage1.owner, stage1.bank_a, b) ? 1 : 0)
    + (stage_uses(stage2.valid, stage2.owner, stage2.bank_a, b) ? 1 : 0)
    + (stage_uses(stage3.valid, stage3.owner, stage3.bank, b) ? 1 : 0) <= 1
  end;
