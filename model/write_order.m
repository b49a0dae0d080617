-- Write ordering and completion

const
  MESSAGES: 3;
  MIN_LINES: 0;
  MAX_LINES: 3;
  LINE_DEPTH: 3;
  SLICE_DEPTH: 2;
  FABRIC_DEPTH: 2;
  COMPLETION_DEPTH: 2;
  TRACK_DEPTH: 3;
  RESETS: 2;

type
  message_t: 0..MESSAGES-1;
  line_t: 0..MAX_LINES-1;
  lines_t: 0..MAX_LINES;
  flight_t: 0..MESSAGES*MAX_LINES;
  produced_t: 0..MESSAGES;

  write_t: record
    message: message_t;
    line: line_t;
  end;

  item_t: record
    marker: boolean;
    message: message_t;
    line: line_t;
  end;

  track_t: record
    outstanding: lines_t;
    closed: boolean;
    message: message_t;
  end;

var
  -- front and combiner
  produced: produced_t;
  front_active: boolean;
  front_message: message_t;
  front_lines: lines_t;
  front_sent: lines_t;
  line_queue: array [0..LINE_DEPTH-1] of item_t;
  line_count: 0..LINE_DEPTH;

  -- completion unit
  completion_queue: array [0..COMPLETION_DEPTH-1] of message_t;
  completion_count: 0..COMPLETION_DEPTH;
  done_count: 0..COMPLETION_DEPTH;

  -- AXI unit
  aw_slice: array [0..SLICE_DEPTH-1] of write_t;
  aw_count: 0..SLICE_DEPTH;
  w_slice: array [0..SLICE_DEPTH-1] of write_t;
  w_count: 0..SLICE_DEPTH;
  track: array [0..TRACK_DEPTH-1] of track_t;
  track_count: 0..TRACK_DEPTH;
  drain: flight_t;

  -- write fabric
  fabric_aw: array [0..FABRIC_DEPTH-1] of write_t;
  fabric_aw_count: 0..FABRIC_DEPTH;
  fabric_w: array [0..FABRIC_DEPTH-1] of write_t;
  fabric_w_count: 0..FABRIC_DEPTH;
  fabric_b: array [0..FABRIC_DEPTH-1] of write_t;
  fabric_b_count: 0..FABRIC_DEPTH;

  -- core reset
  reset_asserted: boolean;
  core_held: boolean;
  resets_used: 0..RESETS;

  -- checker state
  lines_of: array [message_t] of lines_t;
  responses_of: array [message_t] of lines_t;
  lost: array [message_t] of boolean;
  completed: array [message_t] of boolean;

-- Queue helpers

procedure pop_items(var queue: array [0..LINE_DEPTH-1] of item_t; var count: 0..LINE_DEPTH);
begin
  for i := 0 to LINE_DEPTH-2 do
    if i + 1 < count then
      queue[i] := queue[i+1];
    end;
  end;
  count := count - 1;
  undefine queue[count];
end;

procedure pop_writes(var queue: array [0..SLICE_DEPTH-1] of write_t; var count: 0..SLICE_DEPTH);
begin
  for i := 0 to SLICE_DEPTH-2 do
    if i + 1 < count then
      queue[i] := queue[i+1];
    end;
  end;
  count := count - 1;
  undefine queue[count];
end;

procedure pop_fabric(var queue: array [0..FABRIC_DEPTH-1] of write_t; var count: 0..FABRIC_DEPTH);
begin
  for i := 0 to FABRIC_DEPTH-2 do
    if i + 1 < count then
      queue[i] := queue[i+1];
    end;
  end;
  count := count - 1;
  undefine queue[count];
end;

procedure pop_track();
begin
  for i := 0 to TRACK_DEPTH-2 do
    if i + 1 < track_count then
      track[i] := track[i+1];
    end;
  end;
  track_count := track_count - 1;
  undefine track[track_count];
end;

procedure pop_completion();
begin
  for i := 0 to COMPLETION_DEPTH-2 do
    if i + 1 < completion_count then
      completion_queue[i] := completion_queue[i+1];
    end;
  end;
  completion_count := completion_count - 1;
  undefine completion_queue[completion_count];
end;

function outstanding_total(): flight_t;
var
  total: flight_t;
begin
  total := drain;
  for i := 0 to TRACK_DEPTH-1 do
    if i < track_count then
      total := total + track[i].outstanding;
    end;
  end;
  return total;
end;

function finished(): boolean;
begin
  if produced < MESSAGES | front_active | core_held then
    return false;
  end;
  for m: message_t do
    if !completed[m] & !lost[m] then
      return false;
    end;
  end;
  return line_count = 0 & completion_count = 0 & track_count = 0
       & aw_count = 0 & w_count = 0 & drain = 0
       & fabric_aw_count = 0 & fabric_w_count = 0 & fabric_b_count = 0;
end;

-- Send the lines of a message, then its end marker

ruleset lines: MIN_LINES..MAX_LINES do
  rule "start a message"
    !core_held & !front_active & produced < MESSAGES
  ==>
  begin
    front_active := true;
    front_message := produced;
    front_lines := lines;
    front_sent := 0;
    lines_of[produced] := lines;
    produced := produced + 1;
  end;
end;

rule "close a line"
  front_active & front_sent < front_lines & line_count < LINE_DEPTH
==>
begin
  line_queue[line_count].marker := false;
  line_queue[line_count].message := front_message;
  line_queue[line_count].line := front_sent;
  line_count := line_count + 1;
  front_sent := front_sent + 1;
end;

-- The end of message pushes the marker and the completion in one cycle,
-- so it waits until both queues have room.
rule "end of message"
  front_active & front_sent = front_lines
  & line_count < LINE_DEPTH & completion_count < COMPLETION_DEPTH
==>
begin
  line_queue[line_count].marker := true;
  line_queue[line_count].message := front_message;
  undefine line_queue[line_count].line;
  line_count := line_count + 1;
  completion_queue[completion_count] := front_message;
  completion_count := completion_count + 1;
  front_active := false;
  undefine front_message;
  undefine front_lines;
  undefine front_sent;
end;

-- Offer AW and W of a line together

rule "issue a line"
  line_count > 0 & !line_queue[0].marker
  & aw_count < SLICE_DEPTH & w_count < SLICE_DEPTH
==>
var
  write: write_t;
begin
  write.message := line_queue[0].message;
  write.line := line_queue[0].line;
  aw_slice[aw_count] := write;
  aw_count := aw_count + 1;
  w_slice[w_count] := write;
  w_count := w_count + 1;

  if track_count = 0 | track[track_count-1].closed then
    assert track_count < TRACK_DEPTH "write tracking overflow";
    track[track_count].outstanding := 0;
    track[track_count].closed := false;
    track[track_count].message := write.message;
    track_count := track_count + 1;
  end;
  assert track[track_count-1].message = write.message "line counted against another message";
  track[track_count-1].outstanding := track[track_count-1].outstanding + 1;
  pop_items(line_queue, line_count);
end;

rule "take a marker"
  line_count > 0 & line_queue[0].marker
==>
begin
  if track_count = 0 | track[track_count-1].closed then
    assert track_count < TRACK_DEPTH "write tracking overflow";
    track[track_count].outstanding := 0;
    track[track_count].message := line_queue[0].message;
    track_count := track_count + 1;
  end;
  assert track[track_count-1].message = line_queue[0].message "marker closes another message";
  track[track_count-1].closed := true;
  pop_items(line_queue, line_count);
end;

-- Take AW and W on their own handshakes

rule "AW handshake"
  aw_count > 0 & fabric_aw_count < FABRIC_DEPTH
==>
begin
  fabric_aw[fabric_aw_count] := aw_slice[0];
  fabric_aw_count := fabric_aw_count + 1;
  pop_writes(aw_slice, aw_count);
end;

rule "W handshake"
  w_count > 0 & fabric_w_count < FABRIC_DEPTH
==>
begin
  fabric_w[fabric_w_count] := w_slice[0];
  fabric_w_count := fabric_w_count + 1;
  pop_writes(w_slice, w_count);
end;

rule "fabric pairs AW with W"
  fabric_aw_count > 0 & fabric_w_count > 0 & fabric_b_count < FABRIC_DEPTH
==>
begin
  assert fabric_aw[0].message = fabric_w[0].message
       & fabric_aw[0].line = fabric_w[0].line "W paired with another line's AW";
  fabric_b[fabric_b_count] := fabric_aw[0];
  fabric_b_count := fabric_b_count + 1;
  pop_fabric(fabric_aw, fabric_aw_count);
  pop_fabric(fabric_w, fabric_w_count);
end;

-- Return B responses in order

rule "B handshake"
  fabric_b_count > 0
==>
var
  response: write_t;
  found: boolean;
begin
  response := fabric_b[0];
  pop_fabric(fabric_b, fabric_b_count);

  if drain > 0 then
    assert lost[response.message] "B of a live message absorbed by the drain";
    drain := drain - 1;
  else
    assert !lost[response.message] "stale B attributed to a new message";
    found := false;
    for i := 0 to TRACK_DEPTH-1 do
      if !found & i < track_count then
        if track[i].outstanding > 0 then
          found := true;
          assert track[i].message = response.message "B attributed to another message";
          track[i].outstanding := track[i].outstanding - 1;
        end;
      end;
    end;
    assert found "B with no write outstanding";
    responses_of[response.message] := responses_of[response.message] + 1;
  end;
end;

rule "message done"
  track_count > 0 & track[0].closed & track[0].outstanding = 0
==>
begin
  assert done_count < completion_count "message done with no completion waiting";
  assert completion_queue[done_count] = track[0].message "message done for another completion";
  done_count := done_count + 1;
  pop_track();
end;

-- Send the oldest completion

rule "completion handshake"
  !core_held & done_count > 0
==>
var
  message: message_t;
begin
  message := completion_queue[0];
  assert !lost[message] "completion for a lost message";
  assert responses_of[message] = lines_of[message] "completion before every B";
  for m: message_t do
    if m < message then
      assert completed[m] | lost[m] "completions out of order";
    end;
  end;
  completed[message] := true;
  done_count := done_count - 1;
  pop_completion();
end;

-- Reset the core alone, keeping the AXI unit

rule "core reset asserted"
  !reset_asserted & resets_used < RESETS
==>
begin
  reset_asserted := true;
  core_held := true;
  resets_used := resets_used + 1;

  for m: message_t do
    if m < produced & !completed[m] then
      lost[m] := true;
    end;
  end;

  drain := outstanding_total();
  for i := 0 to TRACK_DEPTH-1 do
    undefine track[i];
  end;
  track_count := 0;

  front_active := false;
  undefine front_message;
  undefine front_lines;
  undefine front_sent;
  for i := 0 to LINE_DEPTH-1 do
    undefine line_queue[i];
  end;
  line_count := 0;
  for i := 0 to COMPLETION_DEPTH-1 do
    undefine completion_queue[i];
  end;
  completion_count := 0;
  done_count := 0;
end;

rule "core reset released"
  reset_asserted
==>
begin
  reset_asserted := false;
end;

-- The core leaves reset only once every B it owes has been absorbed.
rule "core leaves reset"
  core_held & !reset_asserted & drain = 0
==>
begin
  assert aw_count = 0 & w_count = 0 "core left reset with AW or W still offered";
  core_held := false;
end;

procedure initialize();
begin
  produced := 0;
  front_active := false;
  undefine front_message;
  undefine front_lines;
  undefine front_sent;
  undefine line_queue;
  line_count := 0;
  undefine completion_queue;
  completion_count := 0;
  done_count := 0;
  undefine aw_slice;
  aw_count := 0;
  undefine w_slice;
  w_count := 0;
  undefine track;
  track_count := 0;
  drain := 0;
  undefine fabric_aw;
  fabric_aw_count := 0;
  undefine fabric_w;
  fabric_w_count := 0;
  undefine fabric_b;
  fabric_b_count := 0;
  reset_asserted := false;
  core_held := false;
  resets_used := 0;
  undefine lines_of;
  for m: message_t do
    responses_of[m] := 0;
    lost[m] := false;
    completed[m] := false;
  end;
end;

startstate
begin
  initialize();
end;

-- Start again once everything is out, so that a stuck state shows as a
-- deadlock.
rule "restart"
  finished()
==>
begin
  initialize();
end;

-- Check the accounting

invariant "every write in flight is counted once"
  aw_count + fabric_aw_count + fabric_b_count = outstanding_total()
  & w_count + fabric_w_count + fabric_b_count = outstanding_total();

invariant "no drain outside reset"
  core_held | drain = 0;

liveness "every message completes or is lost"
  finished();
