-- Daventry-RFE lane lookup pipeline

const
  SLOTS : 2;
  TAGS : 2;
  DEPTH : 3;
  ROWS : 2;
  BEATS : 2;
  BUFFER : 2;
  SKID : 2;

  -- planted fault, 0 for none; the Makefile's faults target sets it
  FAULT : 0;

type
  slot_t : 0..SLOTS-1;
  tag_t : 0..TAGS-1;
  row_t : 0..ROWS-1;
  entry_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  pin_t : 0..DEPTH;
  beat_t : 0..BEATS;
  buffer_count_t : 0..BUFFER;
  skid_count_t : 0..SKID;

  line_t : record
    slot : slot_t;
    tag : tag_t;
  end;

  request_t : record
    line : array [row_t] of line_t;
    looked : 0..ROWS;
    row : row_t;
  end;

  cache_slot_t : record
    valid : boolean;
    pending : boolean;
    pins : pin_t;
    arrived : beat_t;
    -- the tag that valid and pending refer to, ahead of the SRAM write
    owner : tag_t;
    -- bank contents: line, words written and whether a ctl_clear came since
    data : tag_t;
    words : beat_t;
    stale : boolean;
  end;

  tag_read_t : record
    valid : boolean;
    entry : entry_t;
    row : row_t;
    tag : tag_t;
  end;

  tag_write_t : record
    valid : boolean;
    slot : slot_t;
    tag : tag_t;
  end;

  bank_read_t : record
    valid : boolean;
    line : line_t;
    row : row_t;
  end;

var
  queue : array [entry_t] of request_t;
  count : count_t;
  slot : array [slot_t] of cache_slot_t;
  tag_sram : array [slot_t] of tag_t;
  tag_read : tag_read_t;
  retry : boolean;
  tag_write : tag_write_t;
  buffer : array [0..BUFFER-1] of slot_t;
  buffered : buffer_count_t;
  bank_read : bank_read_t;
  skid : array [0..SKID-1] of row_t;
  skid_count : skid_count_t;
  expect_row : row_t;

-- lookup order: the first line not yet looked up, and the one after it

function first_unlooked(var entry : count_t; var row : row_t) : boolean;
begin
  for e := 0 to DEPTH-1 do
    if e < count & queue[e].looked < ROWS then
      entry := e;
      row := queue[e].looked;
      return true;
    end;
  end;
  return false;
end;

function line_after(var entry : count_t; var row : row_t) : boolean;
begin
  if row < ROWS-1 then
    row := row + 1;
    return true;
  end;
  if entry + 1 < count then
    entry := entry + 1;
    row := 0;
    return true;
  end;
  return false;
end;

function idle() : boolean;
begin
  if count != 0 | tag_read.valid | tag_write.valid | buffered != 0
     | bank_read.valid | skid_count != 0 then
    return false;
  end;
  for s : slot_t do
    if slot[s].pending | slot[s].pins != 0 then
      return false;
    end;
  end;
  return true;
end;

procedure pop_buffer();
begin
  for i := 0 to BUFFER-2 do
    if i + 1 < buffered then
      buffer[i] := buffer[i+1];
    end;
  end;
  undefine buffer[buffered-1];
  buffered := buffered - 1;
end;

procedure push_skid(row : row_t);
begin
  assert skid_count < SKID "skid buffer overflow";
  skid[skid_count] := row;
  skid_count := skid_count + 1;
end;

procedure pop_skid();
begin
  for i := 0 to SKID-2 do
    if i + 1 < skid_count then
      skid[i] := skid[i+1];
    end;
  end;
  undefine skid[skid_count-1];
  skid_count := skid_count - 1;
end;

startstate "reset"
begin
  undefine queue;
  count := 0;
  for s : slot_t do
    slot[s].valid := false;
    slot[s].pending := false;
    slot[s].pins := 0;
    slot[s].arrived := 0;
    undefine slot[s].owner;
    slot[s].data := 0;
    slot[s].words := 0;
    slot[s].stale := true;
  end;
  -- the SRAM powers up unknown; valid and pending gate every compare
  for s : slot_t do
    tag_sram[s] := 0;
  end;
  retry := false;
  tag_read.valid := false;
  undefine tag_read.entry;
  undefine tag_read.row;
  undefine tag_read.tag;
  tag_write.valid := false;
  undefine tag_write.slot;
  undefine tag_write.tag;
  undefine buffer;
  buffered := 0;
  bank_read.valid := false;
  undefine bank_read.line;
  undefine bank_read.row;
  undefine skid;
  skid_count := 0;
  expect_row := 0;
end;

-- One rule firing is one clock cycle. The ruleset picks the inputs of the
-- cycle: a dispatched request (codes 0 to 7) or none (8), a fill beat for a
-- slot or none, and row_ready. Conditions read the registers as they were at
-- the start of the cycle (current, slot) and updates go to the next state.

ruleset dispatch : 0..8; fill : 0..SLOTS; row_ready : boolean do
  rule "clock"
    (dispatch = 8 | count < DEPTH)
    & (fill = SLOTS | slot[fill].pending & slot[fill].arrived < BEATS)
  ==>
  var current : array [entry_t] of request_t;
      next_slot : array [slot_t] of cache_slot_t;
      next_read : tag_read_t;
      next_write : tag_write_t;
      next_bank_read : bank_read_t;
      next_retry : boolean;
      entry : count_t;
      row : row_t;
      found : boolean;
      line : line_t;
      effective : tag_t;
      bank_busy : boolean;
      pop : boolean;
      request : request_t;
      s : slot_t;
  begin
    current := queue;
    next_slot := slot;
    undefine next_read;
    next_read.valid := false;
    undefine next_write;
    next_write.valid := false;
    undefine next_bank_read;
    next_bank_read.valid := false;
    next_retry := false;
    pop := false;

    -- compare the tag read last cycle, unless a stall made it stale
    if tag_read.valid & !retry then
      found := first_unlooked(entry, row);
      assert found & entry = tag_read.entry & row = tag_read.row "lookup out of order";
      line := current[entry].line[row];
      s := line.slot;

      -- take the tag from the write of this cycle, which the read missed
      effective := tag_read.tag;
      if FAULT != 1 & tag_write.valid & tag_write.slot = s then
        effective := tag_write.tag;
      end;

      if (slot[s].valid | slot[s].pending) & effective = line.tag then
        assert slot[s].owner = line.tag "hit on a slot that holds another line";
        assert slot[s].pins < DEPTH "pin count overflow";
        next_slot[s].pins := slot[s].pins + 1;
        queue[entry].looked := row + 1;
      elsif (slot[s].pins = 0 | FAULT = 3) & !slot[s].pending & (FAULT != 5 | !slot[s].valid) then
        assert slot[s].pins < DEPTH "pin count overflow";
        next_slot[s].valid := false;
        next_slot[s].pending := true;
        next_slot[s].pins := slot[s].pins + 1;
        next_slot[s].arrived := 0;
        next_slot[s].owner := line.tag;
        next_write.valid := true;
        next_write.slot := s;
        next_write.tag := line.tag;
        queue[entry].looked := row + 1;
      else
        next_retry := true;
      end;
    end;

    -- tag SRAM port: last cycle's allocation write, else a read whose
    -- address comes from registers only (the line after the one being
    -- compared, or the first line not looked up)
    if tag_write.valid then
      tag_sram[tag_write.slot] := tag_write.tag;
    else
      if tag_read.valid & !retry then
        entry := tag_read.entry;
        row := tag_read.row;
        found := line_after(entry, row);
      else
        found := first_unlooked(entry, row);
      end;
      if found then
        next_read.valid := true;
        next_read.entry := entry;
        next_read.row := row;
        next_read.tag := tag_sram[current[entry].line[row].slot];
      end;
    end;

    -- fill beat arrives
    if fill != SLOTS then
      next_slot[fill].arrived := slot[fill].arrived + 1;
      if FAULT = 2 & slot[fill].arrived + 1 = BEATS then
        next_slot[fill].valid := true;
        next_slot[fill].pending := false;
      end;
    end;

    -- bank: a full write buffer takes it, then a row read, then the buffer
    bank_busy := true;
    if buffered < BUFFER & count > 0 & current[0].looked > current[0].row
       & skid_count + (bank_read.valid & FAULT != 4 ? 1 : 0) < SKID then
      line := current[0].line[current[0].row];
      if slot[line.slot].valid & !slot[line.slot].pending then
        assert slot[line.slot].owner = line.tag "row reads a slot that another line has taken";
        bank_busy := false;
        next_bank_read.valid := true;
        next_bank_read.line := line;
        next_bank_read.row := current[0].row;
        if current[0].row = ROWS-1 then
          pop := true;
        else
          queue[0].row := current[0].row + 1;
        end;
      end;
    end;
    if bank_busy & buffered > 0 then
      s := buffer[0];
      assert slot[s].pending "fill word for a slot that is not pending";
      if slot[s].stale | slot[s].data != slot[s].owner | slot[s].words = BEATS then
        next_slot[s].words := 1;
      else
        next_slot[s].words := slot[s].words + 1;
      end;
      next_slot[s].data := slot[s].owner;
      next_slot[s].stale := false;
      if next_slot[s].words = BEATS & FAULT != 2 then
        next_slot[s].valid := true;
        next_slot[s].pending := false;
      end;
      pop_buffer();
    end;
    if fill != SLOTS then
      assert buffered < BUFFER "write buffer overflow";
      buffer[buffered] := fill;
      buffered := buffered + 1;
    end;

    -- capture last cycle's bank read, then release its pin
    if bank_read.valid then
      s := bank_read.line.slot;
      assert !slot[s].stale & slot[s].data = bank_read.line.tag & slot[s].words = BEATS
        "row captures a line that is not in the bank";
      assert next_slot[s].pins > 0 "pin count underflow";
      next_slot[s].pins := next_slot[s].pins - 1;
    end;

    -- output: transfer the oldest row, then take the captured one
    if row_ready & skid_count > 0 then
      assert skid[0] = expect_row "row out of order";
      expect_row := (expect_row + 1) % ROWS;
      pop_skid();
    end;
    if bank_read.valid then
      push_skid(bank_read.row);
    end;

    -- queue: free the head after its last row read, then take the dispatch
    if pop then
      for e := 0 to DEPTH-2 do
        if e + 1 < count then
          queue[e] := queue[e+1];
        end;
      end;
      undefine queue[count-1];
      count := count - 1;
      if next_read.valid then
        assert next_read.entry > 0 "tag read of a request that has left the queue";
        next_read.entry := next_read.entry - 1;
      end;
    end;
    if dispatch != 8 then
      assert count < DEPTH "dispatch without a credit";
      request.line[0].slot := dispatch / 4;
      request.line[0].tag := (dispatch / 2) % 2;
      request.line[1].slot := 1 - dispatch / 4;
      request.line[1].tag := dispatch % 2;
      request.looked := 0;
      request.row := 0;
      queue[count] := request;
      count := count + 1;
    end;

    slot := next_slot;
    tag_read := next_read;
    tag_write := next_write;
    retry := next_retry;
    bank_read := next_bank_read;
  end;
end;

-- ctl_clear: given by the top only while the lane reports ctl_idle
rule "ctl_clear"
  idle()
==>
begin
  for s : slot_t do
    slot[s].valid := false;
    slot[s].stale := true;
    undefine slot[s].owner;
  end;
end;

invariant "a pending slot is pinned"
  forall s : slot_t do !slot[s].pending | slot[s].pins > 0 endforall;

-- pins held: one for each looked-up line whose row is not yet captured
function expected_pins(s : slot_t) : 0..DEPTH*ROWS;
var pins : 0..DEPTH*ROWS;
begin
  pins := 0;
  if bank_read.valid & bank_read.line.slot = s then
    pins := pins + 1;
  end;
  for e := 0 to DEPTH-1 do
    if e < count then
      for r := 0 to ROWS-1 do
        if r < queue[e].looked & r >= queue[e].row & queue[e].line[r].slot = s then
          pins := pins + 1;
        end;
      end;
    end;
  end;
  return pins;
end;

invariant "pins match the lines that requests hold"
  forall s : slot_t do slot[s].pins = expected_pins(s) endforall;

liveness "the lane always returns to idle"
  idle();
