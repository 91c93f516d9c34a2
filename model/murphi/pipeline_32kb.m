const
  WAYS          : 2;
  LINES         : 3;
  QUEUE_DEPTH   : 8;
  REQUEST_DEPTH : 2;
  TRACK_DEPTH   : 2;
  L1_DEPTH      : 2;
  BEATS         : 8;
  GROUP_BEATS   : 4;
  GROUPS        : 2;

  NO_WAY        : WAYS;
  STALE         : LINES;

type
  Way     : 0..WAYS-1;
  Offer   : 0..WAYS;                         -- NO_WAY: a miss, or no free way
  Line    : 0..LINES-1;
  Content : 0..LINES;                        -- STALE: words of no line
  Row     : 0..BEATS-1;
  Group   : 0..GROUPS-1;
  Depth   : 0..QUEUE_DEPTH;

  Tag : record
    valid      : boolean;
    pending    : boolean;
    line       : Line;
    references : Depth;
  end;

  Lookup : record
    valid : boolean;
    line  : Line;
  end;

  Probe : record
    way  : Way;
    line : Line;                             -- ghost
  end;

  Fill : record
    way  : Way;
    line : Line;                             -- ghost
  end;

  Beat : record
    valid : boolean;
    line  : Line;                            -- ghost
    row   : Row;                             -- ghost
  end;

  -- The 768-bit hold register is kept as the number of beats it holds.
  Hold : record
    count : 0..GROUP_BEATS-1;
    line  : Content;                         -- ghost, STALE for mixed lines
  end;

var
  -- TAG STAGE
  stage          : Lookup;
  tags           : array [Way] of Tag;
  pointer        : Way;

  -- MISS QUEUE
  queue          : array [0..QUEUE_DEPTH-1] of Probe;
  queue_count    : Depth;

  -- FILL REQUEST AND TRACKING FIFOS
  requests       : array [0..REQUEST_DEPTH-1] of Line;
  request_count  : 0..REQUEST_DEPTH;
  tracking       : array [0..TRACK_DEPTH-1] of Fill;
  tracking_count : 0..TRACK_DEPTH;

  -- L1
  l1             : array [0..L1_DEPTH-1] of Line;
  l1_count       : 0..L1_DEPTH;
  l1_row         : Row;

  -- FILL DATA AND BANKS
  data_port      : Beat;                     -- fill_data_valid, registered
  beat_row       : Row;
  held           : Hold;
  banks          : array [Way] of array [Group] of Content;
  waited         : boolean;                  -- ghost, head held back

  -- UPDATE SEQUENCE
  updating       : boolean;

-- TAG LOOKUP

function lookup_way(l : Line) : Offer;
begin
  for w : Way do
    if tags[w].valid then
      if tags[w].line = l then
        return w;
      end;
    end;
  end;
  return NO_WAY;
end;

function victim() : Offer;
var
  w : Way;
begin
  for k := 0 to WAYS - 1 do
    w := (pointer + k) % WAYS;
    if tags[w].references = 0 then
      return w;
    end;
  end;
  return NO_WAY;
end;

function head_ready() : boolean;
begin
  return queue_count > 0 & !tags[queue[0].way].pending;
end;

function drained() : boolean;
begin
  return !stage.valid & queue_count = 0;
end;

-- CHECK FUNCTIONS

-- A line between its two group writes holds its own words in group 0 only.
function half_filled(w : Way) : boolean;
begin
  return tags[w].valid
    & banks[w][0] = tags[w].line
    & banks[w][1] != tags[w].line;
end;

-- The queue checks walk the queue once, because they run on every state.
function counts_match() : boolean;
var
  n     : Depth;
  count : array [Way] of Depth;
begin
  n := queue_count;
  for w : Way do
    count[w] := 0;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < n then
      count[queue[i].way] := count[queue[i].way] + 1;
    end;
  end;
  for w : Way do
    if tags[w].references != count[w] then
      return false;
    end;
  end;
  return true;
end;

function queue_owns_ways() : boolean;
var
  n : Depth;
  w : Way;
begin
  n := queue_count;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < n then
      w := queue[i].way;
      if !tags[w].valid then
        return false;
      end;
      if tags[w].line != queue[i].line then
        return false;
      end;
    end;
  end;
  return true;
end;

-- The tracking FIFO lists the fills in the order that the L1 returns them.
function fills_in_order() : boolean;
var
  first : 0..1;
begin
  first := (data_port.valid & data_port.row = BEATS - 1) ? 1 : 0;
  if tracking_count != first + l1_count + request_count then
    return false;
  end;
  if first = 1 then
    if tracking[0].line != data_port.line then
      return false;
    end;
  end;
  for i := 0 to L1_DEPTH - 1 do
    if i < l1_count then
      if tracking[first + i].line != l1[i] then
        return false;
      end;
    end;
  end;
  for i := 0 to REQUEST_DEPTH - 1 do
    if i < request_count then
      if tracking[first + l1_count + i].line != requests[i] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- WALKER

-- The walker's probe enters an empty tag stage between two cycles, which
-- is the same as offering it at the edge that emptied the stage.
ruleset line : Line do
  rule "walker offers a probe"
    !stage.valid & !updating
  ==>
  begin
    stage.valid := true;
    stage.line := line;
  end;
end;

-- ONE CYCLE

-- Only a footprint's last probe waits for a result credit, but the model
-- lets any head wait for one, in any cycle.
ruleset accept : boolean; send : boolean; credit : boolean do
  rule "cycle"
    (!accept | (request_count > 0 & l1_count < L1_DEPTH))
    & (!send | l1_count > 0)
  ==>
  var
    hit    : Offer;
    free   : Offer;
    grant  : boolean;
    group  : boolean;
    done   : boolean;
    ready  : boolean;
    read   : boolean;
    flush  : boolean;
    way    : Way;
    fill   : Fill;
    slot   : Group;
  begin
    -- lookup
    hit := NO_WAY;
    free := NO_WAY;
    if stage.valid then
      hit := lookup_way(stage.line);
      if hit = NO_WAY then
        free := victim();
      end;
    end;

    -- decisions on the state at the clock edge
    grant := stage.valid
      & queue_count < QUEUE_DEPTH
      & (hit != NO_WAY
         | (free != NO_WAY
            & request_count < REQUEST_DEPTH
            & tracking_count < TRACK_DEPTH));
    group := data_port.valid & beat_row % GROUP_BEATS = GROUP_BEATS - 1;
    done := group & beat_row = BEATS - 1;
    ready := head_ready();
    read := ready & credit & !group;
    flush := updating & drained();

    -- collisions reached
    cover "stall for a free way" stage.valid & hit = NO_WAY & free = NO_WAY;
    cover "stall for the miss queue" stage.valid & queue_count = QUEUE_DEPTH;
    cover "hit on a pending line"
      grant & hit != NO_WAY & tags[hit].pending;
    cover "hit on a line between its group writes"
      grant & hit != NO_WAY & half_filled(hit);
    cover "valid line replaced" grant & free != NO_WAY & tags[free].valid;
    cover "head waits on a line between its group writes"
      queue_count > 0 & half_filled(queue[0].way);
    cover "read waits for a first group write"
      ready & credit & group & !done;
    cover "read waits for a second group write" ready & credit & done;
    cover "grant in the cycle a line completes" grant & done;
    cover "clear with valid lines" flush;

    -- A head that a group write held back is read in the next cycle if it
    -- still has the credit. Its line stays filled, and the next group write
    -- is at least four beats away.
    if waited & credit then
      assert read "read waits more than one cycle for a group write";
    end;
    waited := ready & credit & !read;

    -- bank read of the queue head
    if read then
      assert !group "read and group write meet on the banks";
      way := queue[0].way;
      assert !half_filled(way)
        "probe reads a line between its two group writes";
      for g : Group do
        assert banks[way][g] = queue[0].line
          "probe reads words of another line";
      end;
      tags[way].references := tags[way].references - 1;
      for i := 0 to QUEUE_DEPTH - 1 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        else
          undefine queue[i];
        end;
      end;
      queue_count := queue_count - 1;
    end;

    -- fill beat
    if data_port.valid then
      assert tracking_count > 0 "fill beat with no fill outstanding";
      assert data_port.line = tracking[0].line & data_port.row = beat_row
        "fill beat out of request order";
      fill := tracking[0];
      if !group then
        if held.count = 0 then
          held.line := data_port.line;
        elsif held.line != data_port.line then
          held.line := STALE;
        end;
        held.count := held.count + 1;
      else
        -- group write
        assert tags[fill.way].valid & tags[fill.way].pending
          & tags[fill.way].line = fill.line
          "group written into a slot that its line does not own";
        for i := 0 to QUEUE_DEPTH - 1 do
          if i < queue_count then
            if queue[i].way = fill.way then
              assert queue[i].line = fill.line
                "group written under a queued probe of another line";
            end;
          end;
        end;
        slot := beat_row / GROUP_BEATS;
        if held.count = GROUP_BEATS - 1 & held.line = data_port.line then
          banks[fill.way][slot] := data_port.line;
        else
          banks[fill.way][slot] := STALE;
        end;
        held.count := 0;
        undefine held.line;
      end;
      if done then
        tags[fill.way].pending := false;
        for i := 0 to TRACK_DEPTH - 1 do
          if i + 1 < tracking_count then
            tracking[i] := tracking[i + 1];
          else
            undefine tracking[i];
          end;
        end;
        tracking_count := tracking_count - 1;
      end;
      beat_row := (beat_row + 1) % BEATS;
    end;

    -- L1 takes the fill request at the FIFO head
    if accept then
      l1[l1_count] := requests[0];
      l1_count := l1_count + 1;
      for i := 0 to REQUEST_DEPTH - 1 do
        if i + 1 < request_count then
          requests[i] := requests[i + 1];
        else
          undefine requests[i];
        end;
      end;
      request_count := request_count - 1;
    end;

    -- L1 drives the next beat
    if send then
      data_port.valid := true;
      data_port.line := l1[0];
      data_port.row := l1_row;
      if l1_row = BEATS - 1 then
        l1_row := 0;
        for i := 0 to L1_DEPTH - 1 do
          if i + 1 < l1_count then
            l1[i] := l1[i + 1];
          else
            undefine l1[i];
          end;
        end;
        l1_count := l1_count - 1;
      else
        l1_row := l1_row + 1;
      end;
    else
      data_port.valid := false;
      undefine data_port.line;
      undefine data_port.row;
    end;

    -- grant
    if grant then
      if hit != NO_WAY then
        way := hit;
      else
        way := free;
        tags[way].valid := true;
        tags[way].pending := true;
        tags[way].line := stage.line;

        -- The old words can only be read by a fault, and any line of them
        -- is wrong for the new tag, so they are made stale.
        for g : Group do
          banks[way][g] := STALE;
        end;

        pointer := (way + 1) % WAYS;
        requests[request_count] := stage.line;
        request_count := request_count + 1;
        tracking[tracking_count].way := way;
        tracking[tracking_count].line := stage.line;
        tracking_count := tracking_count + 1;
      end;
      tags[way].references := tags[way].references + 1;
      queue[queue_count].way := way;
      queue[queue_count].line := stage.line;
      queue_count := queue_count + 1;
      stage.valid := false;
      undefine stage.line;
    end;

    -- clear all, once drained
    if flush then
      for w : Way do
        assert tags[w].references = 0 & !tags[w].pending
          "line busy at clear";
        tags[w].valid := false;
        undefine tags[w].line;
        for g : Group do
          banks[w][g] := STALE;
        end;
      end;
      assert request_count = 0 & tracking_count = 0 & l1_count = 0
        & !data_port.valid & held.count = 0
        "fill outstanding at clear";
      updating := false;
    end;
  end;
end;

rule "invalidate"
  !updating & exists w : Way do tags[w].valid endexists
==>
begin
  updating := true;
end;

startstate
begin
  stage.valid := false;
  undefine stage.line;
  for w : Way do
    tags[w].valid := false;
    tags[w].pending := false;
    undefine tags[w].line;
    tags[w].references := 0;
    for g : Group do
      banks[w][g] := STALE;
    end;
  end;
  pointer := 0;
  undefine queue;
  queue_count := 0;
  undefine requests;
  request_count := 0;
  undefine tracking;
  tracking_count := 0;
  undefine l1;
  l1_count := 0;
  l1_row := 0;
  data_port.valid := false;
  undefine data_port.line;
  undefine data_port.row;
  beat_row := 0;
  held.count := 0;
  undefine held.line;
  waited := false;
  updating := false;
end;

-- OWNERSHIP

invariant "a line owns at most one way"
  forall x : Way do forall y : Way do
    (x < y & tags[x].valid & tags[y].valid) -> tags[x].line != tags[y].line
  endforall endforall;

invariant "a pending line is referenced"
  forall w : Way do tags[w].pending -> tags[w].references > 0 endforall;

invariant "a reference count counts its queued probes"
  counts_match();

invariant "a queued probe's way holds its line"
  queue_owns_ways();

cover "a line referenced by every queued probe"
  exists w : Way do tags[w].references = QUEUE_DEPTH endexists;

-- DATA

invariant "a line that is not pending holds its whole fill"
  forall w : Way do
    (tags[w].valid & !tags[w].pending)
      -> forall g : Group do banks[w][g] = tags[w].line endforall
  endforall;

invariant "the hold keeps the leading beats of the group at the tracking head"
  held.count = beat_row % GROUP_BEATS
  & (held.count > 0 -> (tracking_count > 0 & held.line = tracking[0].line));

-- ORDER

invariant "fills return in the order they were requested"
  fills_in_order();
