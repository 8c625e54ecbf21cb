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
  SCRUB_AGE  : WINDOW_MAX + Q_UNITS;
  SWEEP_GAP  : WRAP - WINDOW_MAX - 2 * Q_UNITS - 1;   -- most units between visits
  BANKS      : 2;
  WAYS       : 1;
  TAGS       : 1;
  LANES      : 2;
  PASS_LIMIT : 2;                      -- grants to others while the scrubber waits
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
  owner_t   : 0..SCRUBBER;
  age_t     : 0..WINDOW_MAX + Q_UNITS;
  window_t  : 0..WINDOW_MAX;
  pass_t    : 0..PASS_LIMIT;
  place_t   : enum { NOWHERE, INTO_A, INTO_B };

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

  requests    : array[owner_t] of request_t;
  ahead       : array[owner_t] of array[owner_t] of boolean;
  scrub_bank  : bank_t;
  scrub_pass  : pass_t;

  stage1      : stage_t;
  stage2      : result_t;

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
    if a[w].tag != 0 & live(s, a[w].stamp) then
      if a[w].tag = tag then copy := true; end;
    else
      free_a := free_a + 1;
    end;
    if b[w].tag != 0 & live(s, b[w].stamp) then
      if b[w].tag = tag then copy := true; end;
    else
      free_b := free_b + 1;
    end;
  end;
  if copy | bad then return; end;

  if free_a >= free_b & free_a > 0 then
    place := INTO_A;
    found := false;
    for w: way_t do
      if !found & (a[w].tag = 0 | !live(s, a[w].stamp)) then way := w; found := true; end;
    end;
  elsif free_b > 0 then
    place := INTO_B;
    found := false;
    for w: way_t do
      if !found & (b[w].tag = 0 | !live(s, b[w].stamp)) then way := w; found := true; end;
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
    if a[w].tag != 0 & a[w].age <= window + o then
      if a[w].tag = tag then copy := true; end;
    else
      free_a := free_a + 1;
    end;
    if b[w].tag != 0 & b[w].age <= window + o then
      if b[w].tag = tag then copy := true; end;
    else
      free_b := free_b + 1;
    end;
  end;
  if copy | bad then return; end;

  if free_a >= free_b & free_a > 0 then
    place := INTO_A;
    found := false;
    for w: way_t do
      if !found & (a[w].tag = 0 | a[w].age > window + o) then way := w; found := true; end;
    end;
  elsif free_b > 0 then
    place := INTO_B;
    found := false;
    for w: way_t do
      if !found & (b[w].tag = 0 | b[w].age > window + o) then way := w; found := true; end;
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
function uses(o: owner_t; b: bank_t): boolean;
begin
  if o = SCRUBBER then return scrub_bank = b; end;
  return true;
end;

function held(b: bank_t): boolean;
begin
  return (stage1.valid & (stage1.owner != SCRUBBER | stage1.bank_a = b))
       | (stage2.valid & (stage2.owner != SCRUBBER | stage2.bank = b));
end;

-- same-cycle order: older stamp, then port, scrubber last
function before(x: owner_t; y: owner_t): boolean;
begin
  if x = SCRUBBER then return false; end;
  if y = SCRUBBER then return true; end;
  if requests[x].stamp != requests[y].stamp then
    return offset_of(requests[x].stamp) > offset_of(requests[y].stamp);
  end;
  return x < y;
end;

procedure enqueue(y: owner_t);
begin
  for x: owner_t do
    if x != y & requests[x].valid then
      if requests[x].fresh then
        ahead[x][y] := before(x, y);
        ahead[y][x] := !before(x, y);
      else
        ahead[x][y] := true;
        ahead[y][x] := false;
      end;
    end;
  end;
end;

procedure forget(y: owner_t);
begin
  if y = SCRUBBER then undefine scrub_pass; end;
  undefine requests[y];
  requests[y].valid := false;
  for x: owner_t do
    undefine ahead[x][y];
    undefine ahead[y][x];
  end;
end;

function conflicts(x: owner_t; y: owner_t): boolean;
begin
  return exists b: bank_t do uses(x, b) & uses(y, b) end;
end;

function grantable(y: owner_t): boolean;
begin
  if !requests[y].valid then return false; end;
  if exists b: bank_t do uses(y, b) & held(b) end then return false; end;
  return !(exists x: owner_t do
             x != y & requests[x].valid & ahead[x][y] & conflicts(x, y)
           end);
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
    for o: owner_t do requests[o].valid := false; end;
    scrub_bank := 0;
    undefine scrub_pass;
    undefine stage1;
    undefine stage2;
    stage1.valid := false;
    stage2.valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Requesters
-- ----------------------------------------------------------------------------
ruleset l: lane_t; a: bank_t; tag: 1..TAGS; o: 0..Q_UNITS; bad: boolean do
  rule "lane request"
    !requests[l].valid & (l = 1 | !bad)
  ==>
  begin
    requests[l].valid  := true;
    requests[l].fresh  := true;
    requests[l].bank_a := a;
    requests[l].tag    := tag;
    requests[l].stamp  := (WRAP - o) % WRAP;
    requests[l].bad    := bad;
    enqueue(l);
  end;
end;

rule "scrub request"
  !requests[SCRUBBER].valid
  & !(stage1.valid & stage1.owner = SCRUBBER)
  & !(stage2.valid & stage2.owner = SCRUBBER)
==>
begin
  requests[SCRUBBER].valid  := true;
  requests[SCRUBBER].fresh  := true;
  requests[SCRUBBER].bank_a := scrub_bank;
  scrub_pass := 0;
  enqueue(SCRUBBER);
end;

-- ----------------------------------------------------------------------------
-- Stamp tick, every stored stamp moves one unit back
-- ----------------------------------------------------------------------------
rule "tick"
  -- lookups reach the table within Q of their stamp
  (forall l: lane_t do
     requests[l].valid -> offset_of(requests[l].stamp) < Q_UNITS
   end)
  & !(stage1.valid & stage1.owner != SCRUBBER & offset_of(stage1.stamp) >= Q_UNITS)
  -- the scrubber sweep is quick enough
  & (forall b: bank_t do since_visit[b] < SWEEP_GAP end)
==>
begin
  for b: bank_t do
    for v: way_t do
      if table[b][v].tag != 0 then
        table[b][v].stamp := (table[b][v].stamp + WRAP - 1) % WRAP;
      end;
      if shadow[b][v].tag != 0 then
        if shadow[b][v].age >= window + Q_UNITS then
          shadow[b][v].tag := 0;
          undefine shadow[b][v].age;
        else
          shadow[b][v].age := shadow[b][v].age + 1;
        end;
      end;
    end;
    since_visit[b] := since_visit[b] + 1;
  end;

  for v: way_t do
    if stage1.valid then
      if stage1.data_a[v].tag != 0 then
        stage1.data_a[v].stamp := (stage1.data_a[v].stamp + WRAP - 1) % WRAP;
      end;
      if stage1.owner != SCRUBBER then
        if stage1.data_b[v].tag != 0 then
          stage1.data_b[v].stamp := (stage1.data_b[v].stamp + WRAP - 1) % WRAP;
        end;
      end;
    end;
    if stage2.valid & stage2.owner = SCRUBBER then
      if stage2.bucket[v].tag != 0 then
        stage2.bucket[v].stamp := (stage2.bucket[v].stamp + WRAP - 1) % WRAP;
      end;
    end;
  end;

  for l: lane_t do
    if requests[l].valid then
      requests[l].stamp := (requests[l].stamp + WRAP - 1) % WRAP;
    end;
  end;
  if stage1.valid & stage1.owner != SCRUBBER then
    stage1.stamp := (stage1.stamp + WRAP - 1) % WRAP;
  end;
  if stage2.valid & stage2.owner != SCRUBBER & stage2.write then
    stage2.entry.stamp := (stage2.entry.stamp + WRAP - 1) % WRAP;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------
rule "clock"
  true
==>
var winner: owner_t; found: boolean; next1: stage_t; next2: result_t;
    copy: boolean; place: place_t; way: way_t; evicted: boolean;
    shadow_copy: boolean; shadow_place: place_t; shadow_way: way_t;
    shadow_evicted: boolean; bank_b: bank_t; o: stamp_t;
begin
  -- arbitration, at most one grant because every lookup takes both banks
  found := false;
  for y: owner_t do
    if !found & grantable(y) then winner := y; found := true; end;
  end;
  if found then
    for x: owner_t do
      if x != winner & requests[x].valid & conflicts(x, winner) then
        assert !ahead[x][winner] "order: granted past an earlier request";
      end;
    end;
  end;

  -- paired read of the granted buckets, one cycle of latency
  undefine next1;
  next1.valid := false;
  if found then
    next1.valid  := true;
    next1.owner  := winner;
    next1.bank_a := requests[winner].bank_a;
    if stage2.valid & stage2.write then
      assert !uses(winner, stage2.bank) "hazard: read of a bucket in its write cycle";
    end;
    next1.data_a := table[next1.bank_a];
    if winner != SCRUBBER then
      next1.tag    := requests[winner].tag;
      next1.stamp  := requests[winner].stamp;
      next1.bad    := requests[winner].bad;
      next1.data_b := table[1 - next1.bank_a];
    end;
    if winner != SCRUBBER & requests[SCRUBBER].valid then
      assert scrub_pass < PASS_LIMIT "progress: scrubber passed over too often";
      scrub_pass := scrub_pass + 1;
    end;
    forget(winner);
  end;

  -- decision on last cycle's read
  undefine next2;
  next2.valid := false;
  if stage1.valid then
    next2.valid := true;
    next2.owner := stage1.owner;
    if stage1.owner = SCRUBBER then
      assert stage1.data_a = table[stage1.bank_a] "data: scrub read is stale";
      next2.bank   := stage1.bank_a;
      next2.write  := true;
      next2.bucket := stage1.data_a;
      for v: way_t do
        if next2.bucket[v].tag != 0 & age_of(0, next2.bucket[v].stamp) > SCRUB_AGE then
          next2.bucket[v].tag := 0;
          undefine next2.bucket[v].stamp;
        end;
      end;
      since_visit[stage1.bank_a] := 0;
      scrub_bank := 1 - scrub_bank;
    else
      bank_b := 1 - stage1.bank_a;
      assert stage1.data_a = table[stage1.bank_a] & stage1.data_b = table[bank_b]
        "data: lookup read is stale";
      judge(stage1.data_a, stage1.data_b, stage1.tag, stage1.stamp, stage1.bad,
            copy, place, way, evicted);
      o := offset_of(stage1.stamp);
      judge_shadow(shadow[stage1.bank_a], shadow[bank_b], stage1.tag, o, stage1.bad,
                   shadow_copy, shadow_place, shadow_way, shadow_evicted);
      assert copy = shadow_copy & place = shadow_place & evicted = shadow_evicted
        "reference: verdict differs from the unscrubbed table";
      if place != NOWHERE then
        assert way = shadow_way "reference: insertion way differs from the unscrubbed table";
      end;
      next2.write := place != NOWHERE;
      if place = INTO_A then next2.bank := stage1.bank_a; end;
      if place = INTO_B then next2.bank := bank_b; end;
      if place != NOWHERE then
        next2.way         := way;
        next2.entry.tag   := stage1.tag;
        next2.entry.stamp := stage1.stamp;
        shadow[next2.bank][way].tag := stage1.tag;
        shadow[next2.bank][way].age := o;
      end;
    end;
  end;

  -- write-back, the verdict leaves in grant order
  if stage2.valid then
    if stage2.owner = SCRUBBER then
      table[stage2.bank] := stage2.bucket;
    elsif stage2.write then
      table[stage2.bank][stage2.way] := stage2.entry;
    end;
  end;

  stage2 := next2;
  stage1 := next1;

  for x: owner_t do
    if requests[x].valid then requests[x].fresh := false; end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "data: live entries agree with the unscrubbed table"
  forall b: bank_t do
    forall v: way_t do
      (shadow[b][v].tag != 0 & !(stage2.valid & stage2.write & stage2.bank = b))
      -> (table[b][v].tag = shadow[b][v].tag
          & offset_of(table[b][v].stamp) = shadow[b][v].age)
    end
  end;

invariant "ownership: one owner a bank"
  forall b: bank_t do
    !(stage1.valid & stage2.valid
      & (stage1.owner != SCRUBBER | stage1.bank_a = b)
      & (stage2.owner != SCRUBBER | stage2.bank = b))
  end;

liveness "progress: everything drains"
  forall o: owner_t do !requests[o].valid end
  & !stage1.valid & !stage2.valid;
