-- ============================================================================
-- egress_order.m : per-tool-port egress order of two lanes
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  LANES : 2;
  SLOTS : 3;                           -- packet buffer frames a lane
  TOOLS : 2;
  DEPTH : LANES * SLOTS;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  lane_t  : 0..LANES-1;
  tool_t  : 0..TOOLS-1;
  depth_t : 0..DEPTH;

  command_t : record
    tool    : tool_t;
    position: depth_t;                 -- frames ahead of it at its tool port
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  lane_used   : array[lane_t] of 0..SLOTS;
  commands    : array[lane_t] of array[0..SLOTS-1] of command_t;
  command_cnt : array[lane_t] of 0..SLOTS;
  tool_fifo   : array[tool_t] of array[0..DEPTH-1] of lane_t;
  tool_cnt    : array[tool_t] of depth_t;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  undefine commands;
  undefine tool_fifo;
  for l: lane_t do
    lane_used[l]   := 0;
    command_cnt[l] := 0;
  end;
  for t: tool_t do tool_cnt[t] := 0; end;
end;

-- ----------------------------------------------------------------------------
-- Digest table output stream, one verdict at a time in table order
-- ----------------------------------------------------------------------------
ruleset l: lane_t; t: tool_t do
  rule "verdict forward"
    lane_used[l] < SLOTS
  ==>
  begin
    assert command_cnt[l] < SLOTS "egress: lane command queue overflow";
    assert tool_cnt[t] < DEPTH "egress: tool FIFO overflow";
    lane_used[l] := lane_used[l] + 1;
    commands[l][command_cnt[l]].tool     := t;
    commands[l][command_cnt[l]].position := tool_cnt[t];
    command_cnt[l] := command_cnt[l] + 1;
    tool_fifo[t][tool_cnt[t]] := l;
    tool_cnt[t] := tool_cnt[t] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lane copy engines
-- ----------------------------------------------------------------------------
ruleset l: lane_t do
  rule "copy engine"
    command_cnt[l] > 0
    & tool_cnt[commands[l][0].tool] > 0
    & tool_fifo[commands[l][0].tool][0] = l
  ==>
  var t: tool_t;
  begin
    t := commands[l][0].tool;
    assert commands[l][0].position = 0 "order: frame written ahead of an earlier one";

    -- written, or dropped for lack of room, with the same effect on order
    for k := 0 to DEPTH - 2 do
      if k + 1 < tool_cnt[t] then tool_fifo[t][k] := tool_fifo[t][k + 1]; end;
    end;
    tool_cnt[t] := tool_cnt[t] - 1;
    undefine tool_fifo[t][tool_cnt[t]];

    for k := 0 to SLOTS - 2 do
      if k + 1 < command_cnt[l] then commands[l][k] := commands[l][k + 1]; end;
    end;
    command_cnt[l] := command_cnt[l] - 1;
    undefine commands[l][command_cnt[l]];

    for m: lane_t do
      for k := 0 to SLOTS - 1 do
        if k < command_cnt[m] then
          if commands[m][k].tool = t then
            commands[m][k].position := commands[m][k].position - 1;
          end;
        end;
      end;
    end;
    lane_used[l] := lane_used[l] - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "egress: one lane identifier a command"
  tool_cnt[0] + tool_cnt[1] = command_cnt[0] + command_cnt[1];

liveness "progress: every lane drains"
  forall l: lane_t do lane_used[l] = 0 end;
