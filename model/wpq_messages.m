-- Reuss-WPQ message model: front-end writes, reads, the drain port and flush

-- Three lines share the one row of two ways, so the third distinct line finds
-- the row full. Each half of a line is one byte here, not enabled, plain or
-- marked. A write may mark one byte only while no marked byte is left in the
-- slice or the reference. The slice never looks at data values, so any byte
-- of a write that is lost, doubled or reordered shows up in a run that marks
-- it.

const
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  DEPTH: 2;
  NONE: 0;
  MARKED: 2;

  -- Without power fail the front end has no way to free a row that the slice
  -- fails to drain, so the liveness checks see every deadlock.
  POWER_FAIL: true;

  -- fault switches, true in the design
  VICTIM_DRAIN: true;
  FLUSH_DRAINS_FIRST: true;

type
  Line: scalarset(LINES);
  Way: scalarset(WAYS);
  Entry: scalarset(ENTRIES);
  Half: 0..1;
  Byte: 0..2;  -- not enabled, plain, marked
  Data: array[Half] of Byte;
  Place: 0..DEPTH-1;
  Count: 0..DEPTH;
  Rank: 0..WAYS-1;
  Occupancy: 0..WAYS;

  Kind: enum {WRITE, READ};
  Request: record
    kind: Kind;
    line: Line;
    data: Data;
  end;

  TrackerState: enum {FREE, SENDING, OUTSTANDING};
  DramState: enum {EMPTY, FIRST_HALF, HELD};
  FlushState: enum {RUNNING, FLUSHING, FLUSHED};

var
  -- front end
  fe_mid_write: boolean;
  fe_line: Line;
  fe_first_byte: Byte;
  fe_wr_waiting: 0..DEPTH;
  fe_rd_waiting: boolean;
  fe_rd_line: Line;
  fe_reads_forever: boolean;

  -- first beat register
  first_valid: boolean;
  first_line: Line;
  first_byte: Byte;

  -- accepted requests in lookup order
  queue: array[Place] of Request;
  queue_count: Count;

  -- the row: line state and line store
  held: array[Way] of boolean;
  tag: array[Way] of Line;
  line_data: array[Way] of Data;
  rank: array[Way] of Rank;

  -- watermark drain
  high_watermark: 2..3;
  watermark_drain: boolean;

  -- drain-in-flight tracker and drain port
  tracker: array[Entry] of TrackerState;
  tracker_line: array[Entry] of Line;
  port_busy: boolean;
  port_entry: Entry;
  port_line: Line;
  port_byte: Byte;

  flush: FlushState;

  -- DRAM scheduler
  dram: array[Entry] of DramState;
  dram_line: array[Entry] of Line;
  dram_current: array[Line] of array[Half] of boolean;

  -- reference: every accepted write merged in acceptance order
  reference: array[Line] of Data;

-- helpers

function merge(old: Data; new: Data): Data;
var result: Data;
begin
  for h: Half do
    if new[h] != NONE then
      result[h] := new[h];
    else
      result[h] := old[h];
    end;
  end;
  return result;
end;

function occupancy(): Occupancy;
var n: Occupancy;
begin
  n := 0;
  for w: Way do
    if held[w] then
      n := n + 1;
    end;
  end;
  return n;
end;

function hit_way(l: Line): boolean;
begin
  return exists w: Way do held[w] & tag[w] = l end;
end;

function free_way(): boolean;
begin
  return exists w: Way do !held[w] end;
end;

function in_flight(l: Line): boolean;
begin
  return exists e: Entry do tracker[e] != FREE & tracker_line[e] = l end;
end;

function writes_queued(): boolean;
begin
  return exists p: Place do p < queue_count & queue[p].kind = WRITE end;
end;

function write_queued(l: Line; h: Half): boolean;
begin
  return exists p: Place do
    p < queue_count & queue[p].kind = WRITE & queue[p].line = l & queue[p].data[h] != NONE
  end;
end;

function marked_live(): boolean;
begin
  return (fe_mid_write & fe_first_byte = MARKED)
       | (exists l: Line do exists h: Half do reference[l][h] = MARKED end end)
       | (exists p: Place do
            p < queue_count & queue[p].kind = WRITE
            & exists h: Half do queue[p].data[h] = MARKED end
          end)
       | (exists w: Way do held[w] & exists h: Half do line_data[w][h] = MARKED end end)
       | (port_busy & port_byte = MARKED);
end;

function head_is(k: Kind): boolean;
begin
  return queue_count > 0 & queue[0].kind = k;
end;

-- the head write has missed a full row and nothing else holds it back
function victim_needed(): boolean;
begin
  return head_is(WRITE)
       & !in_flight(queue[0].line)
       & !hit_way(queue[0].line)
       & !free_way();
end;

function drains_first(): boolean;
begin
  return occupancy() >= high_watermark
       | (FLUSH_DRAINS_FIRST & flush != RUNNING);
end;

function may_drain(w: Way): boolean;
begin
  if !held[w] | port_busy then
    return false;
  end;
  if !(exists e: Entry do tracker[e] = FREE end) then
    return false;
  end;
  if head_is(READ) & !drains_first() then
    return false;
  end;
  if flush = FLUSHING | watermark_drain then
    return true;
  end;
  return VICTIM_DRAIN & victim_needed() & rank[w] = 0;
end;

-- A byte has left the slice once it is on the drain port or in DRAM. DRAM
-- contents are kept only as whether they equal the reference.
function left_matches(l: Line; h: Half): boolean;
begin
  if port_busy & port_line = l & h = 1 & port_byte != NONE then
    return port_byte = reference[l][h];
  end;
  return dram_current[l][h];
end;

-- the newest copy of every byte, in the queue, the row, the drain port or
-- DRAM, is the reference
function newest_matches(l: Line; h: Half): boolean;
begin
  for p: Place do
    if queue_count > DEPTH - 1 - p then
      if queue[DEPTH - 1 - p].kind = WRITE & queue[DEPTH - 1 - p].line = l
         & queue[DEPTH - 1 - p].data[h] != NONE then
        return queue[DEPTH - 1 - p].data[h] = reference[l][h];
      end;
    end;
  end;
  for w: Way do
    if held[w] & tag[w] = l & line_data[w][h] != NONE then
      return line_data[w][h] = reference[l][h];
    end;
  end;
  return left_matches(l, h);
end;

procedure push(r: Request);
begin
  assert queue_count < DEPTH "queue overflow";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for p: Place do
    if p + 1 < queue_count then
      queue[p] := queue[p + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure free_slot(w: Way);
begin
  for v: Way do
    if held[v] & rank[v] > rank[w] then
      rank[v] := rank[v] - 1;
    end;
  end;
  held[w] := false;
  undefine tag[w];
  undefine line_data[w];
  undefine rank[w];
end;

-- messages to the front end

procedure receive_ack();
begin
  if fe_wr_waiting = 0 then
    error "ack without a write waiting";
  end;
  fe_wr_waiting := fe_wr_waiting - 1;
end;

-- No write is accepted behind a waiting read, so the reference is still the
-- one at the read's place in order.
procedure receive_response(data: Data);
begin
  if !fe_rd_waiting then
    error "response without a read waiting";
  end;
  for h: Half do
    if data[h] != NONE then
      assert data[h] = reference[fe_rd_line][h] "read returned a byte that is not the newest";
    elsif reference[fe_rd_line][h] != NONE then
      assert left_matches(fe_rd_line, h) "read dropped a byte that the slice still holds";
    end;
  end;
  fe_rd_waiting := false;
  undefine fe_rd_line;
end;

-- messages to the slice

procedure slice_first_beat(l: Line; b: Byte);
begin
  if first_valid then
    error "first beat while a first beat is held";
  end;
  first_valid := true;
  first_line := l;
  first_byte := b;
end;

procedure slice_last_beat(l: Line; b: Byte);
var r: Request;
begin
  if !first_valid | first_line != l then
    error "last beat without its first beat";
  end;
  r.kind := WRITE;
  r.line := l;
  r.data[0] := first_byte;
  r.data[1] := b;
  push(r);
  first_valid := false;
  undefine first_line;
  undefine first_byte;
end;

procedure slice_read(l: Line);
var r: Request;
begin
  r.kind := READ;
  r.line := l;
  undefine r.data;
  push(r);
end;

procedure slice_done(e: Entry);
begin
  if tracker[e] != OUTSTANDING then
    error "dr_done for an entry that is not outstanding";
  end;
  tracker[e] := FREE;
  undefine tracker_line[e];
end;

-- messages to the DRAM scheduler

procedure dram_beat(e: Entry; l: Line; h: Half; b: Byte);
begin
  if h = 0 then
    if dram[e] != EMPTY then
      error "first drain beat on an id that is outstanding";
    end;
    if exists f: Entry do dram[f] != EMPTY & dram_line[f] = l end then
      error "second line of one address outstanding";
    end;
    dram[e] := FIRST_HALF;
    dram_line[e] := l;
  else
    if dram[e] != FIRST_HALF | dram_line[e] != l then
      error "last drain beat without its first beat";
    end;
    dram[e] := HELD;
  end;
  if b != NONE then
    dram_current[l][h] := b = reference[l][h] & !write_queued(l, h);
  end;
end;

-- front end

ruleset l: Line; b: Byte do
  rule "first beat"
    !fe_mid_write & flush = RUNNING & queue_count < DEPTH
    & (b != MARKED | !marked_live())
  ==>
  begin
    slice_first_beat(l, b);
    fe_mid_write := true;
    fe_line := l;
    fe_first_byte := b;
  end;
end;

ruleset b: Byte do
  rule "last beat"
    fe_mid_write & flush = RUNNING & queue_count < DEPTH & !fe_rd_waiting
    & (fe_first_byte != NONE | b != NONE)
    & (b != MARKED | !marked_live())
  ==>
  var write: Data;
  begin
    slice_last_beat(fe_line, b);
    write[0] := fe_first_byte;
    write[1] := b;
    for h: Half do
      if write[h] != NONE then
        dram_current[fe_line][h] := false;
      end;
    end;
    reference[fe_line] := merge(reference[fe_line], write);
    fe_wr_waiting := fe_wr_waiting + 1;
    fe_mid_write := false;
    undefine fe_line;
    undefine fe_first_byte;
  end;
end;

ruleset l: Line do
  rule "read"
    !fe_rd_waiting & queue_count < DEPTH
  ==>
  begin
    slice_read(l);
    fe_rd_waiting := true;
    fe_rd_line := l;
  end;
end;

-- power fail, and whether the front end then reads without pause

ruleset forever: boolean do
  rule "pf_req"
    POWER_FAIL & flush = RUNNING
  ==>
  begin
    flush := FLUSHING;
    fe_reads_forever := forever;
    fe_mid_write := false;
    undefine fe_line;
    undefine fe_first_byte;
    first_valid := false;
    undefine first_line;
    undefine first_byte;
  end;
end;

-- lookup of the head request

ruleset w: Way do
  rule "write hit"
    head_is(WRITE) & !in_flight(queue[0].line)
    & held[w] & tag[w] = queue[0].line
  ==>
  begin
    line_data[w] := merge(line_data[w], queue[0].data);
    pop();
    receive_ack();
  end;

  rule "write allocate"
    head_is(WRITE) & !in_flight(queue[0].line)
    & !hit_way(queue[0].line) & !held[w]
  ==>
  begin
    rank[w] := occupancy();
    held[w] := true;
    tag[w] := queue[0].line;
    line_data[w] := queue[0].data;
    if occupancy() >= high_watermark then
      watermark_drain := true;
    end;
    pop();
    receive_ack();
  end;
end;

rule "read response"
  head_is(READ)
  & !(drains_first() & exists w: Way do may_drain(w) end)
==>
var r: Request;
var data: Data;
begin
  r := queue[0];
  data[0] := NONE;
  data[1] := NONE;
  for w: Way do
    if held[w] & tag[w] = r.line then
      data := line_data[w];
    end;
  end;
  pop();
  receive_response(data);
  if fe_reads_forever then
    slice_read(r.line);
    fe_rd_waiting := true;
    fe_rd_line := r.line;
  end;
end;

-- drain: choose a line, read it out, free its slot and send the first beat

ruleset w: Way; e: Entry do
  rule "drain choose"
    may_drain(w) & tracker[e] = FREE
  ==>
  begin
    tracker[e] := SENDING;
    tracker_line[e] := tag[w];
    port_busy := true;
    port_entry := e;
    port_line := tag[w];
    port_byte := line_data[w][1];
    dram_beat(e, tag[w], 0, line_data[w][0]);
    free_slot(w);
    if occupancy() <= high_watermark - 1 then
      watermark_drain := false;
    end;
  end;
end;

rule "last drain beat"
  port_busy
==>
begin
  dram_beat(port_entry, port_line, 1, port_byte);
  tracker[port_entry] := OUTSTANDING;
  port_busy := false;
  undefine port_entry;
  undefine port_line;
  undefine port_byte;
end;

ruleset e: Entry do
  rule "dr_done"
    dram[e] = HELD
  ==>
  begin
    dram[e] := EMPTY;
    undefine dram_line[e];
    slice_done(e);
  end;
end;

rule "flush done"
  flush = FLUSHING & !writes_queued() & occupancy() = 0 & !port_busy
  & forall e: Entry do tracker[e] = FREE end
==>
begin
  flush := FLUSHED;
  assert fe_wr_waiting = 0 "flush done with a write not acknowledged";
  for l: Line do
    for h: Half do
      assert dram_current[l][h] "flush done but DRAM does not hold the acknowledged bytes";
    end;
  end;
end;

-- start

ruleset high: 2..3 do
  startstate "empty"
  begin
    fe_mid_write := false;
    undefine fe_line;
    undefine fe_first_byte;
    fe_wr_waiting := 0;
    fe_rd_waiting := false;
    undefine fe_rd_line;
    fe_reads_forever := false;
    first_valid := false;
    undefine first_line;
    undefine first_byte;
    undefine queue;
    queue_count := 0;
    for w: Way do
      held[w] := false;
    end;
    undefine tag;
    undefine line_data;
    undefine rank;
    high_watermark := high;
    watermark_drain := false;
    for e: Entry do
      tracker[e] := FREE;
      dram[e] := EMPTY;
    end;
    undefine tracker_line;
    port_busy := false;
    undefine port_entry;
    undefine port_line;
    undefine port_byte;
    flush := RUNNING;
    undefine dram_line;
    for l: Line do
      for h: Half do
        dram_current[l][h] := true;
        reference[l][h] := NONE;
      end;
    end;
  end;
end;

-- properties

invariant "one slot per line"
  forall v: Way do forall w: Way do
    (v != w & held[v] & held[w]) -> tag[v] != tag[w]
  end end;

invariant "no write lost, duplicated or reordered"
  forall l: Line do forall h: Half do newest_matches(l, h) end end;

invariant "no id reused while outstanding"
  forall e: Entry do dram[e] != EMPTY -> tracker[e] != FREE end;

invariant "nothing held after the flush"
  flush = FLUSHED -> (occupancy() = 0 & !writes_queued() & !first_valid);

liveness "every write acknowledged"
  fe_wr_waiting = 0;

liveness "every read answered"
  fe_reads_forever | !fe_rd_waiting;

liveness "flush finishes"
  flush != FLUSHING;
