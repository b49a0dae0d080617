-- Write combiner pipeline

const
  REGISTERS: 5;
  OPEN_LIMIT: 2;
  LANES: 3;
  LINES: 3;
  WORDS: 2;
  MESSAGES: 2;
  BANK_DEPTH: 2;
  ORDER_DEPTH: REGISTERS + MESSAGES;

type
  register_t: 0..REGISTERS-1;
  lane_t: 0..LANES-1;
  message_t: 0..MESSAGES-1;
  address_t: 0..MESSAGES*LINES-1;
  word_t: 0..WORDS-1;
  code_t: 0..LINES*WORDS;
  source_t: 0..MESSAGES;
  set_t: 0..(1 << (LINES*WORDS)) - 1;
  mask_t: array [word_t] of boolean;
  state_t: enum { FREE, OPEN, CLOSED };

  -- A lane code is 0 for no request, else line (code-1)/WORDS and word
  -- (code-1)%WORDS of the record's message.
  record_t: record
    lane: array [lane_t] of code_t;
    eom: boolean;
    message: message_t;
  end;

  placement_t: record
    valid: boolean;
    register: register_t;
    address: address_t;
    word: word_t;
  end;

  line_t: record
    state: state_t;
    address: address_t;
    written: mask_t;
  end;

  item_t: record
    marker: boolean;
    register: register_t;
    message: message_t;
  end;

  entry_t: record
    valid: boolean;
    marker: boolean;
    address: address_t;
    written: mask_t;
    message: message_t;
  end;

var
  -- pipeline registers
  comb_hold: boolean;
  stage3: record_t;
  request: record_t;
  place: array [lane_t] of placement_t;

  -- open-line registers and close order
  lines: array [register_t] of line_t;
  recency: array [0..OPEN_LIMIT-1] of register_t;
  open_count: 0..OPEN_LIMIT;
  order: array [0..ORDER_DEPTH-1] of item_t;
  order_count: 0..ORDER_DEPTH;

  -- staging banks and AXI slice
  bank: array [0..BANK_DEPTH-1] of entry_t;
  bank_count: 0..BANK_DEPTH;
  axi: entry_t;

  -- record source and checker state
  source_message: source_t;
  requested: array [address_t] of mask_t;
  memory: array [address_t] of mask_t;
  output_message: source_t;

-- Helpers

function message_of(address: address_t): message_t;
begin
  return address / LINES;
end;

function code_address(message: message_t; code: code_t): address_t;
begin
  return message * LINES + (code - 1) / WORDS;
end;

function code_word(code: code_t): word_t;
begin
  return (code - 1) % WORDS;
end;

function lane_count(r: record_t): 0..LANES;
var
  count: 0..LANES;
begin
  count := 0;
  for l: lane_t do
    if r.lane[l] != 0 then
      count := count + 1;
    end;
  end;
  return count;
end;

function is_empty(r: record_t): boolean;
begin
  return lane_count(r) = 0 & !r.eom;
end;

function free_count(): 0..REGISTERS;
var
  count: 0..REGISTERS;
begin
  count := 0;
  for r: register_t do
    if lines[r].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function full(r: register_t): boolean;
begin
  for w: word_t do
    if !lines[r].written[w] then
      return false;
    end;
  end;
  return true;
end;

procedure clear_record(var r: record_t);
begin
  for l: lane_t do
    r.lane[l] := 0;
  end;
  r.eom := false;
  undefine r.message;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.marker;
  undefine e.address;
  undefine e.written;
  undefine e.message;
end;

procedure push_order(marker: boolean; register: register_t; message: message_t);
begin
  assert order_count < ORDER_DEPTH "close order overflow";
  order[order_count].marker := marker;
  if marker then
    order[order_count].message := message;
  else
    order[order_count].register := register;
  end;
  order_count := order_count + 1;
end;

procedure pop_order();
begin
  for i := 0 to ORDER_DEPTH-2 do
    if i + 1 < order_count then
      order[i] := order[i+1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

procedure pop_bank();
begin
  for i := 0 to BANK_DEPTH-2 do
    if i + 1 < bank_count then
      bank[i] := bank[i+1];
    end;
  end;
  bank_count := bank_count - 1;
  clear_entry(bank[bank_count]);
end;

procedure forget_recency(r: register_t);
var
  found: boolean;
begin
  found := false;
  for i := 0 to OPEN_LIMIT-1 do
    if i < open_count then
      if recency[i] = r then
        found := true;
      end;
      if found & i + 1 < open_count then
        recency[i] := recency[i+1];
      end;
    end;
  end;
  assert found "open line missing from the recency list";
  open_count := open_count - 1;
  undefine recency[open_count];
end;

procedure close_line(r: register_t);
begin
  assert lines[r].state = OPEN "closing a line that is not open";
  lines[r].state := CLOSED;
  forget_recency(r);
  push_order(false, r, 0);
end;

-- Touch a line as most recently used
procedure touch(r: register_t);
begin
  forget_recency(r);
  recency[open_count] := r;
  open_count := open_count + 1;
end;

-- A closed line stays in its register until every merge already placed
-- for it has landed.
function leavable(r: register_t): boolean;
begin
  for l: lane_t do
    if place[l].valid then
      if place[l].register = r then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Lines and words are interchangeable, so a record takes its bytes in
-- increasing order, a message takes its lines in order, and the first
-- byte of a line is word 0.
function choice_allowed(bytes: set_t; eom: boolean): boolean;
var
  seen: array [address_t] of mask_t;
  address: address_t;
  word: word_t;
  started: boolean;
  count: 0..LINES*WORDS;
begin
  count := 0;
  for code := 1 to LINES*WORDS do
    if ((bytes >> (code - 1)) & 1) = 1 then
      count := count + 1;
    end;
  end;
  if count > LANES then
    return false;
  end;
  seen := requested;
  for code := 1 to LINES*WORDS do
    if ((bytes >> (code - 1)) & 1) = 1 then
      count := count + 1;
      address := code_address(source_message, code);
      word := code_word(code);
      if seen[address][word] then
        return false;
      end;
      if word > 0 & !seen[address][word-1] then
        return false;
      end;
      started := false;
      for w: word_t do
        if seen[address][w] then
          started := true;
        end;
      end;
      if !started & address > source_message * LINES then
        started := false;
        for w: word_t do
          if seen[address-1][w] then
            started := true;
          end;
        end;
        if !started then
          return false;
        end;
      end;
      seen[address][word] := true;
    end;
  end;
  return true;
end;

function finished(): boolean;
begin
  if source_message < MESSAGES | !is_empty(stage3) | !is_empty(request)
     | order_count > 0 | bank_count > 0 | axi.valid then
    return false;
  end;
  for l: lane_t do
    if place[l].valid then
      return false;
    end;
  end;
  for r: register_t do
    if lines[r].state != FREE then
      return false;
    end;
  end;
  return true;
end;

-- One core_clk edge

ruleset bytes: set_t; eom: boolean; ready: boolean do
  rule "clock"
    (axi.valid | !ready)
    & ((bytes = 0 & !eom) | (!comb_hold & source_message < MESSAGES & choice_allowed(bytes, eom)))
    & !finished()
  ==>
  var
    advance: boolean;
    free_before: 0..REGISTERS;
    need: 0..3*LANES;
    order_before: 0..ORDER_DEPTH;
    axi_free: boolean;
    next_place: array [lane_t] of placement_t;
    address: address_t;
    word: word_t;
    hit: boolean;
    target: register_t;
    item: item_t;
    entry: entry_t;
    moved: boolean;
    fresh: record_t;
    lane: 0..LANES;
  begin
    advance := !comb_hold;
    free_before := free_count();

    -- The hold is a register, so it must cover the lane requests at edge 4,
    -- the record at stage 3 and one whole record more.
    need := lane_count(request) + LANES;
    if advance then
      need := need + lane_count(stage3);
    end;
    order_before := order_count;

    -- Retire the AXI slice
    axi_free := !axi.valid;
    if axi.valid & ready then
      if axi.marker then
        assert axi.message = output_message "marker out of message order";
        for a: address_t do
          if message_of(a) = axi.message then
            for w: word_t do
              assert !requested[a][w] | memory[a][w] "flushed message left a byte behind";
            end;
          end;
        end;
        output_message := output_message + 1;
      else
        assert message_of(axi.address) = output_message "lines of two messages mixed in the write order";
        assert axi.written[0] | axi.written[1] "line with no byte to write";
        for w: word_t do
          if axi.written[w] then
            assert !memory[axi.address][w] "byte written twice";
            assert requested[axi.address][w] "byte that no record wrote";
            memory[axi.address][w] := true;
          end;
        end;
      end;
      clear_entry(axi);
      axi_free := true;
    end;

    -- Close full lines seen at the last merge
    for r: register_t do
      if lines[r].state = OPEN then
        if full(r) then
          close_line(r);
        end;
      end;
    end;

    -- Compare tags and allocate lines
    for l: lane_t do
      next_place[l].valid := false;
      undefine next_place[l].register;
      undefine next_place[l].address;
      undefine next_place[l].word;
    end;
    for l: lane_t do
      if request.lane[l] != 0 then
        address := code_address(request.message, request.lane[l]);
        word := code_word(request.lane[l]);
        hit := false;
        for r: register_t do
          if !hit & lines[r].state = OPEN then
            if lines[r].address = address then
              hit := true;
              target := r;
            end;
          end;
        end;
        if hit then
          touch(target);
        else
          hit := false;
          for r: register_t do
            if !hit & lines[r].state = FREE then
              hit := true;
              target := r;
            end;
          end;
          assert hit "hold too late: no free line register for a miss";
          lines[target].state := OPEN;
          lines[target].address := address;
          for w: word_t do
            lines[target].written[w] := false;
          end;
          if open_count = OPEN_LIMIT then
            close_line(recency[0]);
          end;
          recency[open_count] := target;
          open_count := open_count + 1;
        end;
        next_place[l].valid := true;
        next_place[l].register := target;
        next_place[l].address := address;
        next_place[l].word := word;
      end;
    end;

    -- Flush at the end of message
    if request.eom then
      while open_count > 0 do
        assert message_of(lines[recency[0]].address) = request.message "flush closes a line of another message";
        close_line(recency[0]);
      end;
      push_order(true, 0, request.message);
    end;

    -- Move one closed line or marker
    if bank_count > 0 & axi_free then
      axi := bank[0];
      pop_bank();
    elsif order_before > 0 then
      item := order[0];
      if item.marker | leavable(item.register) then
        entry.valid := true;
        entry.marker := item.marker;
        if item.marker then
          undefine entry.address;
          undefine entry.written;
          entry.message := item.message;
        else
          entry.address := lines[item.register].address;
          entry.written := lines[item.register].written;
          undefine entry.message;
        end;
        moved := false;
        if bank_count = 0 & axi_free then
          axi := entry;
          moved := true;
        elsif bank_count < BANK_DEPTH then
          bank[bank_count] := entry;
          bank_count := bank_count + 1;
          moved := true;
        end;
        if moved then
          pop_order();
          if !item.marker then
            assert lines[item.register].state = CLOSED "a line left while open";
            lines[item.register].state := FREE;
            undefine lines[item.register].address;
            undefine lines[item.register].written;
          end;
        end;
      end;
    end;

    -- Merge the placed bytes
    for l: lane_t do
      if place[l].valid then
        target := place[l].register;
        assert lines[target].state != FREE "byte lost: its line register was freed";
        assert lines[target].address = place[l].address "byte merged into another line";
        assert !lines[target].written[place[l].word] "byte merged twice";
        lines[target].written[place[l].word] := true;
      end;
    end;
    place := next_place;

    -- Advance the front
    if advance then
      request := stage3;
      lane := 0;
      for l: lane_t do
        fresh.lane[l] := 0;
      end;
      for code := 1 to LINES*WORDS do
        if ((bytes >> (code - 1)) & 1) = 1 then
          fresh.lane[lane] := code;
          lane := lane + 1;
        end;
      end;
      fresh.eom := eom;
      if is_empty(fresh) then
        undefine fresh.message;
      else
        fresh.message := source_message;
        for l: lane_t do
          if fresh.lane[l] != 0 then
            requested[code_address(source_message, fresh.lane[l])][code_word(fresh.lane[l])] := true;
          end;
        end;
        if eom then
          source_message := source_message + 1;
        end;
      end;
      stage3 := fresh;
    else
      clear_record(request);
    end;

    -- Register the hold from this cycle's state
    comb_hold := free_before < need;
  end;
end;

procedure initialize();
begin
  comb_hold := false;
  clear_record(stage3);
  clear_record(request);
  for l: lane_t do
    place[l].valid := false;
    undefine place[l].register;
    undefine place[l].address;
    undefine place[l].word;
  end;
  for r: register_t do
    lines[r].state := FREE;
    undefine lines[r].address;
    undefine lines[r].written;
  end;
  undefine recency;
  open_count := 0;
  undefine order;
  order_count := 0;
  for i := 0 to BANK_DEPTH-1 do
    clear_entry(bank[i]);
  end;
  bank_count := 0;
  clear_entry(axi);
  source_message := 0;
  for a: address_t do
    for w: word_t do
      requested[a][w] := false;
      memory[a][w] := false;
    end;
  end;
  output_message := 0;
end;

startstate
begin
  initialize();
end;

-- Start again once every line and marker is out, so that a stuck state
-- shows as a deadlock.
rule "restart"
  finished()
==>
begin
  initialize();
end;

invariant "at most the open limit of lines open"
  open_count <= OPEN_LIMIT;

invariant "every requested byte reaches memory"
  finished() -> (forall a: address_t do forall w: word_t do requested[a][w] = memory[a][w] end end);
