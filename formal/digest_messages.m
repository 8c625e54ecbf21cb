-- ============================================================================
-- digest_messages.m : digest table lookup and grant messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  LANES         : 2;
  LOOKUPS       : 2;            -- lookup slots a lane
  LANE1_LOOKUPS : 1;            -- lane 1 issues one, to bound the run
  BANKS         : 4;
  TAGS          : 1;
  STAMPS        : 2;
  SCRUBS        : 1;
  SCRUBBER      : LANES * LOOKUPS;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  lane_t    : 0..LANES-1;
  bank_t    : scalarset(BANKS);
  tag_t     : 0..TAGS;            -- 0 is an invalid entry
  stamp_t   : 0..STAMPS-1;
  lookup_t  : 0..SCRUBBER-1;
  owner_t   : 0..SCRUBBER;        -- lookups, then the scrubber
  seq_t     : 0..SCRUBBER-1;
  count_t   : 0..SCRUBBER+1;
  place_t   : enum { NOWHERE, INTO_A, INTO_B };

  write_t   : record
    owner : owner_t;
    change: boolean;
    tag   : tag_t;
  end;

  phase_t   : enum { L_UNUSED, L_REQUESTED, L_GRANTED, L_DECIDED, L_DONE };

  lookup_rec_t : record
    phase       : phase_t;
    bank_a      : bank_t;
    bank_b      : bank_t;
    tag         : tag_t;
    stamp       : stamp_t;
    seq         : seq_t;
    got_a       : boolean;
    got_b       : boolean;
    data_a      : tag_t;
    data_b      : tag_t;
    expect_copy : boolean;
    expect_place: place_t;
    held_a      : boolean;
    held_b      : boolean;
  end;

  request_rec_t : record
    bank_a : bank_t;
    bank_b : bank_t;
    stamp  : stamp_t;
  end;

  bank_rec_t : record
    busy  : boolean;
    owner : owner_t;
    data  : tag_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- channels, one message each
  request_msg  : array[owner_t] of boolean;
  grant_msg    : array[bank_t] of owner_t;
  write_msg    : array[bank_t] of write_t;

  lane_next    : array[lane_t] of 0..LOOKUPS;
  lane_waiting : array[lane_t] of boolean;
  lookups      : array[lookup_t] of lookup_rec_t;

  scrub_left   : 0..SCRUBS;
  scrub_waiting: boolean;
  scrub_held   : boolean;

  -- arbiter
  latch        : array[owner_t] of boolean;
  requests     : array[owner_t] of request_rec_t;
  queue        : array[0..SCRUBBER] of owner_t;
  queue_count  : count_t;
  arbiter_busy : array[bank_t] of boolean;
  grant_seq    : 0..SCRUBBER;
  earlier      : array[owner_t] of array[owner_t] of boolean;

  banks        : array[bank_t] of bank_rec_t;
  reference    : array[bank_t] of tag_t;

  -- output stream
  out_buffer   : array[seq_t] of owner_t;
  out_next     : 0..SCRUBBER;
  lane_out     : array[lane_t] of 0..LOOKUPS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function quota(l: lane_t): 0..LOOKUPS;
begin
  if l = 1 then return LANE1_LOOKUPS; end;
  return LOOKUPS;
end;

function lane_of(o: lookup_t): lane_t;
begin
  return o / LOOKUPS;
end;

-- timestamp order, then port order, scrubber last
function before(o: owner_t; x: owner_t): boolean;
begin
  if o = SCRUBBER then return false; end;
  if x = SCRUBBER then return true; end;
  if requests[o].stamp != requests[x].stamp then
    return requests[o].stamp < requests[x].stamp;
  end;
  return lane_of(o) < lane_of(x);
end;

function conflict(o: owner_t; x: owner_t): boolean;
begin
  return requests[o].bank_a = requests[x].bank_a
       | requests[o].bank_a = requests[x].bank_b
       | requests[o].bank_b = requests[x].bank_a
       | requests[o].bank_b = requests[x].bank_b;
end;

function banks_free(o: owner_t): boolean;
begin
  return !arbiter_busy[requests[o].bank_a] & !arbiter_busy[requests[o].bank_b];
end;

-- first queued request that the arbiter can grant now
function grantable_index(): count_t;
var blocked: boolean;
begin
  for i := 0 to SCRUBBER do
    if i < queue_count then
      blocked := false;
      for j := 0 to SCRUBBER do
        if j < i & conflict(queue[j], queue[i]) then blocked := true; end;
      end;
      if !blocked & banks_free(queue[i]) then return i; end;
    end;
  end;
  return SCRUBBER + 1;
end;

-- one way a bucket: match, else insert into a free bucket (A first), else evict A
procedure judge(a: tag_t; b: tag_t; tag: tag_t;
                var copy: boolean; var place: place_t);
begin
  copy := (a = tag) | (b = tag);
  if copy then
    place := NOWHERE;
  elsif a = 0 then
    place := INTO_A;
  elsif b = 0 then
    place := INTO_B;
  else
    place := INTO_A;
  end;
end;

procedure grant(o: owner_t);
var copy: boolean; place: place_t; a: bank_t; b: bank_t;
begin
  a := requests[o].bank_a;
  b := requests[o].bank_b;
  assert !arbiter_busy[a] & !arbiter_busy[b] "ownership: bank granted twice";

  -- ghost order check
  for i := 0 to SCRUBBER do
    if i < queue_count then
      if queue[i] != o & conflict(queue[i], o) then
        assert !earlier[queue[i]][o] "order: conflicting request overtaken";
      end;
    end;
  end;

  arbiter_busy[a] := true;
  arbiter_busy[b] := true;
  assert isundefined(grant_msg[a]) "channel: second GRANT to a bank";
  grant_msg[a] := o;

  if o = SCRUBBER then
    scrub_waiting := false;
    scrub_held    := true;
    reference[a]  := 0;
    undefine requests[o];
  else
    assert isundefined(grant_msg[b]) "channel: second GRANT to a bank";
    grant_msg[b] := o;
    judge(reference[a], reference[b], lookups[o].tag, copy, place);
    lookups[o].expect_copy  := copy;
    lookups[o].expect_place := place;
    if place = INTO_A then reference[a] := lookups[o].tag; end;
    if place = INTO_B then reference[b] := lookups[o].tag; end;
    lookups[o].phase  := L_GRANTED;
    lookups[o].seq    := grant_seq;
    lookups[o].held_a := true;
    lookups[o].held_b := true;
    lookups[o].got_a  := false;
    lookups[o].got_b  := false;
    grant_seq := grant_seq + 1;
    lane_waiting[lane_of(o)] := false;
    undefine requests[o];
    undefine lookups[o].stamp;
  end;
end;

-- forget a finished lookup once both banks are back
procedure retire(o: lookup_t);
begin
  if lookups[o].phase = L_DONE & !lookups[o].held_a & !lookups[o].held_b then
    undefine lookups[o].bank_a;
    undefine lookups[o].bank_b;
  end;
end;

procedure release(b: bank_t);
begin
  if !arbiter_busy[b] then error "unexpected FREE"; end;
  arbiter_busy[b] := false;
end;

procedure dequeue(index: count_t);
begin
  for i := 0 to SCRUBBER - 1 do
    if i >= index & i + 1 < queue_count then queue[i] := queue[i + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  undefine grant_msg;
  undefine write_msg;
  undefine lookups;
  undefine requests;
  undefine queue;
  undefine out_buffer;
  for l: lane_t do
    lane_next[l]    := 0;
    lane_waiting[l] := false;
    lane_out[l]     := 0;
  end;
  for o: lookup_t do
    lookups[o].phase  := L_UNUSED;
    lookups[o].held_a := false;
    lookups[o].held_b := false;
  end;
  for o: owner_t do
    request_msg[o] := false;
    latch[o] := false;
    for x: owner_t do earlier[o][x] := false; end;
  end;
  for b: bank_t do
    arbiter_busy[b] := false;
    banks[b].busy   := false;
    undefine banks[b].owner;
    banks[b].data   := 0;
    reference[b]    := 0;
  end;
  scrub_left    := SCRUBS;
  scrub_waiting := false;
  scrub_held    := false;
  queue_count   := 0;
  grant_seq     := 0;
  out_next      := 0;
end;

-- ----------------------------------------------------------------------------
-- Lanes and scrubber
-- ----------------------------------------------------------------------------
ruleset l: lane_t; a: bank_t; b: bank_t; tag: 1..TAGS; stamp: stamp_t do
  rule "lane request"
    lane_next[l] < quota(l) & !lane_waiting[l] & a != b
  ==>
  var o: lookup_t;
  begin
    o := l * LOOKUPS + lane_next[l];
    lookups[o].phase  := L_REQUESTED;
    lookups[o].bank_a := a;
    lookups[o].bank_b := b;
    lookups[o].tag    := tag;
    lookups[o].stamp  := stamp;
    lane_next[l]    := lane_next[l] + 1;
    lane_waiting[l] := true;
    requests[o].bank_a := a;
    requests[o].bank_b := b;
    requests[o].stamp  := stamp;
    request_msg[o] := true;
  end;
end;

ruleset b: bank_t do
  rule "scrub request"
    scrub_left > 0 & !scrub_waiting & !scrub_held
  ==>
  begin
    scrub_left    := scrub_left - 1;
    scrub_waiting := true;
    requests[SCRUBBER].bank_a := b;
    requests[SCRUBBER].bank_b := b;
    requests[SCRUBBER].stamp  := 0;
    request_msg[SCRUBBER] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Arbiter
-- ----------------------------------------------------------------------------
rule "arbiter cycle"
  (exists o: owner_t do latch[o] end) | grantable_index() <= SCRUBBER
==>
var best: owner_t; found: boolean; index: count_t;
    reserved: array[bank_t] of boolean; o: owner_t;
begin
  -- admit this cycle's arrivals behind the waiting ones
  for step := 0 to SCRUBBER do
    found := false;
    for x: owner_t do
      if latch[x] then
        if !found then
          best := x; found := true;
        elsif before(x, best) then
          best := x;
        end;
      end;
    end;
    if found then
      for x: owner_t do
        if x != best & latch[x] then earlier[best][x] := true; end;
      end;
      for i := 0 to SCRUBBER do
        if i < queue_count then earlier[queue[i]][best] := true; end;
      end;
      latch[best] := false;
      queue[queue_count] := best;
      queue_count := queue_count + 1;
    end;
  end;

  -- grant in queue order, a blocked request reserves its banks
  for b: bank_t do reserved[b] := false; end;
  index := 0;
  for step := 0 to SCRUBBER do
    if index < queue_count then
      o := queue[index];
      if banks_free(o) & !reserved[requests[o].bank_a] & !reserved[requests[o].bank_b] then
        grant(o);
        dequeue(index);
        for x: owner_t do
          earlier[o][x] := false;
          earlier[x][o] := false;
        end;
      else
        reserved[requests[o].bank_a] := true;
        reserved[requests[o].bank_b] := true;
        index := index + 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Arbiter inputs
-- ----------------------------------------------------------------------------
ruleset o: owner_t do
  rule "arbiter takes REQUEST"
    request_msg[o]
  ==>
  begin
    request_msg[o] := false;
    if latch[o] then error "unexpected REQUEST: already latched"; end;
    for i := 0 to SCRUBBER do
      if i < queue_count then
        if queue[i] = o then error "unexpected REQUEST: already queued"; end;
      end;
    end;
    latch[o] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Banks
-- ----------------------------------------------------------------------------
ruleset b: bank_t do
  rule "bank takes GRANT"
    !isundefined(grant_msg[b])
  ==>
  var o: owner_t;
  begin
    o := grant_msg[b];
    undefine grant_msg[b];
    if banks[b].busy then error "unexpected GRANT: bank held"; end;
    banks[b].busy  := true;
    banks[b].owner := o;
    if o != SCRUBBER then
      if lookups[o].phase != L_GRANTED then error "unexpected DATA: lookup not granted"; end;
      if lookups[o].bank_a = b then
        if lookups[o].got_a then error "unexpected DATA: bank A twice"; end;
        lookups[o].got_a  := true;
        lookups[o].data_a := banks[b].data;
      else
        if lookups[o].got_b then error "unexpected DATA: bank B twice"; end;
        lookups[o].got_b  := true;
        lookups[o].data_b := banks[b].data;
      end;
    end;
  end;

  rule "bank takes WRITE"
    !isundefined(write_msg[b].owner)
  ==>
  var o: owner_t;
  begin
    o := write_msg[b].owner;
    if !banks[b].busy then error "unexpected WRITE: bank idle"; end;
    if banks[b].owner != o then error "unexpected WRITE: bank held by another"; end;
    if write_msg[b].change then banks[b].data := write_msg[b].tag; end;
    undefine write_msg[b];
    banks[b].busy := false;
    undefine banks[b].owner;
    if lookups[o].bank_a = b then
      lookups[o].held_a := false;
    else
      lookups[o].held_b := false;
    end;
    retire(o);
    release(b);
  end;

  rule "bank scrubs"
    banks[b].busy & banks[b].owner = SCRUBBER
  ==>
  begin
    banks[b].data := 0;
    banks[b].busy := false;
    undefine banks[b].owner;
    scrub_held := false;
    release(b);
  end;
end;

-- ----------------------------------------------------------------------------
-- Compare unit
-- ----------------------------------------------------------------------------
ruleset o: lookup_t do
  rule "decide"
    lookups[o].phase = L_GRANTED & lookups[o].got_a & lookups[o].got_b
  ==>
  var copy: boolean; place: place_t; a: bank_t; b: bank_t;
  begin
    judge(lookups[o].data_a, lookups[o].data_b, lookups[o].tag, copy, place);
    assert copy = lookups[o].expect_copy & place = lookups[o].expect_place
      "data: verdict differs from the serial grant order";
    a := lookups[o].bank_a;
    b := lookups[o].bank_b;
    assert isundefined(write_msg[a].owner) & isundefined(write_msg[b].owner)
      "channel: second WRITE";
    write_msg[a].owner  := o;
    write_msg[a].change := place = INTO_A;
    write_msg[a].tag    := lookups[o].tag;
    write_msg[b].owner  := o;
    write_msg[b].change := place = INTO_B;
    write_msg[b].tag    := lookups[o].tag;
    lookups[o].phase := L_DECIDED;
    if lookups[o].seq < out_next then error "unexpected VERDICT: already sent"; end;
    if !isundefined(out_buffer[lookups[o].seq]) then error "unexpected VERDICT: slot taken"; end;
    out_buffer[lookups[o].seq] := o;
    undefine lookups[o].data_a;
    undefine lookups[o].data_b;
    undefine lookups[o].got_a;
    undefine lookups[o].got_b;
    undefine lookups[o].tag;
    undefine lookups[o].expect_copy;
    undefine lookups[o].expect_place;
  end;
end;

-- ----------------------------------------------------------------------------
-- Output stream
-- ----------------------------------------------------------------------------
rule "output"
  out_next < SCRUBBER & !isundefined(out_buffer[out_next])
==>
var o: lookup_t; l: lane_t;
begin
  o := out_buffer[out_next];
  l := lane_of(o);
  assert o % LOOKUPS = lane_out[l] "order: lane order broken at the output";
  lane_out[l] := lane_out[l] + 1;
  lookups[o].phase := L_DONE;
  undefine lookups[o].seq;
  retire(o);
  undefine out_buffer[out_next];
  out_next := out_next + 1;
end;

rule "finished"
  forall l: lane_t do lane_out[l] = quota(l) end
  & scrub_left = 0 & !scrub_waiting & !scrub_held
  & forall o: owner_t do !request_msg[o] end
  & forall b: bank_t do isundefined(grant_msg[b]) & isundefined(write_msg[b].owner) end
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "ownership: one holder a bank"
  forall b: bank_t do
    (exists o: lookup_t do
       (lookups[o].phase = L_GRANTED | lookups[o].phase = L_DECIDED)
       & ((lookups[o].held_a & lookups[o].bank_a = b)
          | (lookups[o].held_b & lookups[o].bank_b = b))
     end)
    ->
    (forall o: lookup_t do
       forall x: lookup_t do
         ((lookups[o].phase = L_GRANTED | lookups[o].phase = L_DECIDED)
          & (lookups[x].phase = L_GRANTED | lookups[x].phase = L_DECIDED)
          & ((lookups[o].held_a & lookups[o].bank_a = b) | (lookups[o].held_b & lookups[o].bank_b = b))
          & ((lookups[x].held_a & lookups[x].bank_a = b) | (lookups[x].held_b & lookups[x].bank_b = b)))
         -> o = x
       end
     end)
  end;

invariant "ownership: both banks held until the decision"
  forall o: lookup_t do
    lookups[o].phase = L_GRANTED -> (lookups[o].held_a & lookups[o].held_b)
  end;

invariant "ownership: bank held only while granted"
  forall b: bank_t do
    banks[b].busy -> arbiter_busy[b]
  end;

invariant "data: idle banks match the serial reference"
  forall b: bank_t do
    !arbiter_busy[b] -> banks[b].data = reference[b]
  end;
