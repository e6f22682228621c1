-- Reuss-WPQ lookup pipeline, cycle by cycle

-- One rule firing is one ck_core cycle. The stages are those of the
-- specification: W0 holds the write buffer and the read and reads the tag row
-- for the request about to enter W1, W1 compares and makes every wait, W2
-- writes the line state, W3 stores or reads the macros and writes a new tag
-- row, W4 merges. The head of the write buffer sits in W1, where a first beat
-- waits for its last beat.
--
-- The row has two ways. Half 0 of a line has two bytes (a and b), so a
-- partial beat there is merged at W4, and half 1 has one (z). A byte is not
-- enabled or plain, and byte a may also be marked. A write may mark it only
-- while no marked byte is left in the slice or the reference, and since the
-- slice never looks at data values, a lost, doubled or reordered byte a shows
-- up in a run that marks it.
--
-- The whole model is too large to check inside five minutes. make model runs
-- it in configurations (writes only, reads with one write in flight, power
-- fail, a full row of three lines), set through the constants below.

const
  LINES: 2;
  WAYS: 2;
  ENTRIES: 1;
  QUEUE: 3;
  HIGH_WATERMARK: 2;
  NONE: 0;
  PLAIN: 1;
  MARKED: 2;
  CHOICES: 8;

  -- front end: writes accepted and not yet acknowledged, whether it reads,
  -- and whether power fails (without it the front end has no way to empty a
  -- row that the slice fails to drain, so the liveness check sees every
  -- deadlock)
  WRITES: 2;
  READS: true;
  POWER_FAIL: true;
  MARKS: true;

  -- fault switches, true in the design
  ROW_BYPASS: true;
  FULL_AT_ACCESS: true;
  WAIT_LEAVES_ROW: true;
  CHECK_WITH_COMPARE: true;

type
  Line: scalarset(LINES);
  Choice: 0..CHOICES-1;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Place: 0..QUEUE-1;
  Count: 0..QUEUE;
  Rank: 0..WAYS-1;
  Byte: 0..2;
  Half: 0..1;
  Value: 0..2;
  Bytes: array[Byte] of Value;
  Mask: array[Byte] of boolean;
  Row: array[Way] of Line;
  Stage: 1..4;

  Kind: enum {EMPTY, FIRST, LAST, READ};
  Item: record
    kind: Kind;
    line: Line;
    data: Bytes;
    row: Row;
    hit: boolean;
    way: Way;
    full_seen: boolean;
    written: boolean;
    merge: boolean;
    valid_rmw: boolean;
    merged: Bytes;
    new_mask: Mask;
  end;

  Owner: enum {NOBODY, INTAKE, MERGE, LOOKUP, READING, DRAINING};
  DrainStep: enum {IDLE, READ_FIRST, READ_SECOND};
  TrackerState: enum {FREE, CHOSEN, SENT};

var
  -- front end
  fe_mid_write: boolean;
  fe_line: Line;
  fe_wr_waiting: 0..WRITES;
  fe_rd_waiting: boolean;
  fe_rd_line: Line;
  marked: boolean;

  -- lines offered in the cycle being stepped, undefined between cycles
  input_line: Line;
  input_read_line: Line;

  -- W0: write buffer behind W1, the read and the writes ordered ahead of it
  wq: array[Place] of Item;
  wq_count: Count;
  rq: Item;
  rq_behind: 0..2;

  -- W1 to W4
  stage: array[Stage] of Item;

  -- tag row, byte-valid words and line store
  tag_row: Row;
  word_is_address: array[Way] of boolean;
  word_mask: array[Way] of Mask;
  word_line: array[Way] of Line;
  store: array[Way] of Bytes;

  -- line state
  valid: array[Way] of boolean;
  full: array[Way] of boolean;
  draining: array[Way] of boolean;
  pending: array[Way] of boolean;
  rank: array[Way] of Rank;

  -- drain
  watermark_drain: boolean;
  flush: boolean;
  flushed: boolean;
  drain_step: DrainStep;
  drain_way: Way;
  drain_entry: Entry;
  drain_full: boolean;
  drain_mask: Mask;
  drain_line: Line;
  drain_data: Bytes;
  tracker: array[Entry] of TrackerState;
  tracker_line: array[Entry] of Line;

  -- the tracker a cycle ago, for the check made a cycle before the compare
  earlier_sent: array[Entry] of boolean;
  earlier_line: array[Entry] of Line;

  -- DRAM scheduler: outstanding lines, and whether DRAM holds the reference
  dram_held: array[Entry] of boolean;
  dram_line: array[Entry] of Line;
  dram_current: array[Line] of array[Byte] of boolean;

  -- reference, and the line that owns each way from its allocation on
  reference: array[Line] of Bytes;
  owned: array[Way] of boolean;
  owner: array[Way] of Line;

-- helpers

function half(b: Byte): Half;
begin
  if b = 2 then
    return 1;
  end;
  return 0;
end;

function all_set(m: Mask): boolean;
begin
  return forall b: Byte do m[b] end;
end;

function occupancy(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do
    if valid[w] then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight(l: Line): boolean;
begin
  if !CHECK_WITH_COMPARE then
    return exists e: Entry do earlier_sent[e] & earlier_line[e] = l end;
  end;
  return exists e: Entry do tracker[e] = SENT & tracker_line[e] = l end;
end;

function is_write(k: Kind): boolean;
begin
  return k = FIRST | k = LAST;
end;

-- an allocation decided at W1 and not yet written to the tag row at W3
function allocating(s: Stage): boolean;
begin
  return (s = 2 | s = 3) & stage[s].kind = FIRST & !stage[s].hit;
end;

function write_buffer(): 0..QUEUE+1;
begin
  if is_write(stage[1].kind) then
    return wq_count + 1;
  end;
  return wq_count;
end;

-- the first beat of a write whose last beat has not been transferred
function lone_first_in_w1(): boolean;
begin
  return stage[1].kind = FIRST & wq_count = 0;
end;

function marked_live(): boolean;
begin
  return (exists l: Line do exists b: Byte do reference[l][b] = MARKED end end)
       | (exists p: Place do p < wq_count
            & exists b: Byte do wq[p].data[b] = MARKED end end)
       | (exists s: Stage do is_write(stage[s].kind)
            & exists b: Byte do stage[s].data[b] = MARKED end end)
       | (stage[4].kind = FIRST & exists b: Byte do stage[4].merged[b] = MARKED end)
       | (exists w: Way do valid[w] & exists b: Byte do store[w][b] = MARKED end end)
       | (drain_step = READ_SECOND & exists b: Byte do drain_data[b] = MARKED end);
end;

-- an accepted write that has not stored this byte yet
function write_waiting(l: Line; b: Byte): boolean;
begin
  return (exists p: Place do p < wq_count & wq[p].line = l & wq[p].data[b] != NONE end)
       | (exists s: Stage do s <= 3 & is_write(stage[s].kind)
            & stage[s].line = l & stage[s].data[b] != NONE end);
end;

function writes_in_pipeline(): boolean;
begin
  return wq_count > 0 | exists s: Stage do is_write(stage[s].kind) end;
end;

procedure vacate(var i: Item);
begin
  undefine i;
  i.kind := EMPTY;
end;

-- one access per macro and cycle
procedure take(var port: Owner; who: Owner);
begin
  assert port = NOBODY "two accesses to one macro in a cycle";
  port := who;
end;

-- the DRAM scheduler takes a line
procedure dram_receive(e: Entry; l: Line; d: Bytes);
begin
  if dram_held[e] then
    error "drain on an id that is outstanding";
  end;
  if exists f: Entry do dram_held[f] & dram_line[f] = l end then
    error "second line of one address outstanding";
  end;
  dram_held[e] := true;
  dram_line[e] := l;
  for b: Byte do
    if d[b] != NONE then
      dram_current[l][b] := d[b] = reference[l][b] & !write_waiting(l, b);
    end;
  end;
end;

-- No write is accepted behind a waiting read, so the reference is still the
-- one at the read's place in order. A byte held is the newest, and a byte not
-- returned has reached DRAM.
procedure respond(l: Line; d: Bytes);
begin
  if !fe_rd_waiting then
    error "response without a read waiting";
  end;
  assert fe_rd_line = l "response for another line";
  for b: Byte do
    if d[b] != NONE then
      assert d[b] = reference[l][b] "read returned a byte that is not the newest";
    elsif reference[l][b] != NONE then
      assert dram_current[l][b] "read dropped a byte that the slice still holds";
    end;
  end;
  fe_rd_waiting := false;
  undefine fe_rd_line;
end;

procedure acknowledge();
begin
  if fe_wr_waiting = 0 then
    error "ack without a write waiting";
  end;
  fe_wr_waiting := fe_wr_waiting - 1;
end;

procedure write_word(w: Way; l: Line; m: Mask);
begin
  if all_set(m) then
    word_is_address[w] := true;
    undefine word_mask[w];
    word_line[w] := l;
    full[w] := true;
  else
    word_is_address[w] := false;
    word_mask[w] := m;
    undefine word_line[w];
  end;
end;

-- one cycle

procedure cycle(write_kind: Kind; choice: Choice; read_valid: boolean;
                done_input: 0..ENTRIES; power_fail: boolean);
var tag_port: Owner;
var valid_port: Owner;
var half_port: array[Half] of Owner;
var drain_first: boolean;
var full_now: boolean;
var read_hit: boolean;
var read_full: boolean;
var read_go: boolean;
var drain_go: boolean;
var drain_tag: boolean;
var head: Item;
var row: Row;
var hit: boolean;
var hit_way: Way;
var free: boolean;
var free_way: Way;
var ready: boolean;
var w1_wait: boolean;
var victim: boolean;
var bar: boolean;
var choose: boolean;
var chosen: Way;
var chosen_entry: Entry;
var move: array[Stage] of boolean;
var enter: Kind;
var swap: boolean;
var m: Mask;
var d: Bytes;
var start_tracker: array[Entry] of TrackerState;
var start_tracker_line: array[Entry] of Line;
var it: Item;
var n: 0..WAYS;
begin
  start_tracker := tracker;
  start_tracker_line := tracker_line;
  tag_port := NOBODY;
  valid_port := NOBODY;
  half_port[0] := NOBODY;
  half_port[1] := NOBODY;
  drain_first := flush | occupancy() >= HIGH_WATERMARK;

  -- W4: merge write-backs own their macros
  if stage[4].kind = FIRST & stage[4].merge then
    take(half_port[0], MERGE);
  end;
  if stage[4].kind = LAST & stage[4].valid_rmw then
    take(valid_port, MERGE);
  end;

  -- W3: intake stores and the tag allocation write never wait
  if stage[3].kind = FIRST then
    if stage[3].data[0] != NONE | stage[3].data[1] != NONE then
      take(half_port[0], INTAKE);
    end;
    if !stage[3].hit then
      take(tag_port, INTAKE);
    end;
  end;
  full_now := false;
  if stage[3].kind = LAST then
    if stage[3].data[2] != NONE then
      take(half_port[1], INTAKE);
    end;
    if stage[3].hit then
      if FULL_AT_ACCESS then
        full_now := full[stage[3].way];
      else
        full_now := stage[3].full_seen;
      end;
    end;
    if !full_now then
      take(valid_port, INTAKE);
    end;
  end;

  -- W3 read and drain readout share what is left, by priority
  read_go := false;
  read_hit := false;
  read_full := false;
  if stage[3].kind = READ then
    read_hit := stage[3].hit & valid[stage[3].way];
    if read_hit then
      if FULL_AT_ACCESS then
        read_full := full[stage[3].way];
      else
        read_full := stage[3].full_seen;
      end;
    end;
    read_go := !read_hit
             | (half_port[0] = NOBODY & half_port[1] = NOBODY
                & (read_full | valid_port = NOBODY));
  end;
  drain_go := false;
  drain_tag := false;
  if drain_step = READ_FIRST then
    drain_go := valid_port = NOBODY & half_port[0] = NOBODY;
  elsif drain_step = READ_SECOND then
    drain_tag := !drain_full;
    drain_go := half_port[1] = NOBODY & (!drain_tag | tag_port = NOBODY);
  end;
  if read_go & read_hit & drain_go then
    if drain_first then
      read_go := false;
    else
      drain_go := false;
    end;
  end;
  if read_go & read_hit then
    take(half_port[0], READING);
    take(half_port[1], READING);
    if !read_full then
      take(valid_port, READING);
    end;
  end;
  if drain_go then
    if drain_step = READ_FIRST then
      take(valid_port, DRAINING);
      take(half_port[0], DRAINING);
    else
      take(half_port[1], DRAINING);
      if drain_tag then
        take(tag_port, DRAINING);
      end;
    end;
  end;

  -- W1: compare the registered row, with every allocation still to be
  -- written bypassed into it
  head := stage[1];
  ready := false;
  w1_wait := false;
  victim := false;
  hit := false;
  free := false;
  if head.kind = FIRST | head.kind = READ then
    row := head.row;
    for s: Stage do
      if allocating(s) then
        row[stage[s].way] := stage[s].line;
      end;
    end;
    for w: Way do
      if !hit & valid[w] & row[w] = head.line then
        hit := true;
        hit_way := w;
      end;
    end;
    for s: Stage do
      if allocating(s) & stage[s].line = head.line then
        hit := true;
        hit_way := stage[s].way;
      end;
    end;
    for w: Way do
      if !free & !valid[w] & !exists s: Stage do allocating(s) & stage[s].way = w end then
        free := true;
        free_way := w;
      end;
    end;
    if hit then
      assert owned[hit_way] & owner[hit_way] = head.line "lookup hit a way that another line owns";
    else
      assert !exists w: Way do owned[w] & owner[w] = head.line end "lookup missed a line that is held";
    end;

    -- a first beat goes on only with its last beat behind it and no read
    -- ordered ahead of it
    if head.kind = READ then
      ready := true;
    else
      ready := wq_count > 0 & !(rq.kind = READ & rq_behind = 0);
      if ready then
        if in_flight(head.line) | (hit & draining[hit_way]) then
          w1_wait := true;
        elsif !hit & !free then
          w1_wait := true;
          victim := true;
        end;
      end;
    end;

    -- the row that a later allocation writes back keeps the bypassed ways
    if ROW_BYPASS then
      stage[1].row := row;
    end;
  elsif head.kind = LAST then
    ready := true;
  end;

  -- the drain scheduler takes the oldest line it may
  bar := (head.kind = FIRST & ready & (!w1_wait | !WAIT_LEAVES_ROW))
       | stage[2].kind = FIRST;
  choose := false;
  if drain_step = IDLE & !bar
     & (flush | watermark_drain | victim)
     & exists e: Entry do tracker[e] = FREE end then
    for w: Way do
      if valid[w] & !draining[w] & !pending[w] & (!choose | rank[w] < rank[chosen]) then
        choose := true;
        chosen := w;
      end;
    end;
    for e: Entry do
      if tracker[e] = FREE then
        chosen_entry := e;
      end;
    end;
  end;

  -- stage moves, from W4 back
  move[4] := stage[4].kind != EMPTY;
  move[3] := stage[3].kind != EMPTY & (stage[3].kind != READ | read_go);
  move[2] := stage[2].kind != EMPTY & (stage[3].kind = EMPTY | move[3]);
  move[1] := ready & !w1_wait & (stage[2].kind = EMPTY | move[2]);

  -- what enters W1: the read if nothing is ordered ahead of it, else the
  -- head of the write buffer; a read passes a first beat waiting in W1
  enter := EMPTY;
  swap := false;
  if stage[1].kind = EMPTY | move[1] then
    if rq.kind = READ & rq_behind = 0 then
      enter := READ;
    elsif wq_count > 0 then
      enter := wq[0].kind;
    end;
  elsif stage[1].kind = FIRST & rq.kind = READ & rq_behind = 0 then
    enter := READ;
    swap := true;
  end;
  if enter = READ | enter = FIRST then
    if tag_port = NOBODY then
      take(tag_port, LOOKUP);
    else
      enter := EMPTY;
      swap := false;
    end;
  end;

  -- effects of W4: the merged half and the merged byte-valid word, selected
  -- from the read data in W3, are written back
  if stage[4].kind = FIRST & stage[4].merge then
    store[stage[4].way][0] := stage[4].merged[0];
    store[stage[4].way][1] := stage[4].merged[1];
  end;
  if stage[4].kind = LAST then
    if stage[4].valid_rmw then
      write_word(stage[4].way, stage[4].line, stage[4].new_mask);
    end;
    pending[stage[4].way] := false;
    acknowledge();
  end;

  -- effects of W3
  if stage[3].kind = FIRST then
    it := stage[3];
    if it.data[0] != NONE | it.data[1] != NONE then
      if it.hit & (it.data[0] = NONE | it.data[1] = NONE) then
        stage[3].merge := true;
        for b: Byte do
          if it.data[b] != NONE then
            stage[3].merged[b] := it.data[b];
          else
            stage[3].merged[b] := store[it.way][b];
          end;
        end;
        stage[3].merged[2] := NONE;
      else
        store[it.way][0] := it.data[0];
        store[it.way][1] := it.data[1];
      end;
    end;
    if !it.hit then
      tag_row := it.row;
      tag_row[it.way] := it.line;
    end;
  end;
  if stage[3].kind = LAST then
    it := stage[3];
    if it.data[2] != NONE then
      store[it.way][2] := it.data[2];
    end;
    if !it.hit then
      for b: Byte do
        m[b] := it.data[b] != NONE;
      end;
      write_word(it.way, it.line, m);
    elsif !full_now then
      assert !word_is_address[it.way] "byte-valid word read as a mask holds a line address";
      stage[3].valid_rmw := true;
      for b: Byte do
        stage[3].new_mask[b] := word_mask[it.way][b] | it.data[b] != NONE;
      end;
    end;
  end;
  -- the response is checked where the read takes its data
  if stage[3].kind = READ & read_go then
    it := stage[3];
    for b: Byte do
      d[b] := NONE;
    end;
    if read_hit then
      if read_full then
        d := store[it.way];
      else
        assert !word_is_address[it.way] "byte-valid word read as a mask holds a line address";
        for b: Byte do
          if word_mask[it.way][b] then
            d[b] := store[it.way][b];
          end;
        end;
      end;
    end;
    respond(it.line, d);
  end;

  -- effects of the drain readout: the slot is free and the tracker entry
  -- takes the address once the whole line is read
  if drain_go & drain_step = READ_FIRST then
    drain_full := full[drain_way];
    if drain_full then
      assert word_is_address[drain_way] "byte-valid word read as an address holds a mask";
      drain_line := word_line[drain_way];
      for b: Byte do
        drain_mask[b] := true;
      end;
    else
      assert !word_is_address[drain_way] "byte-valid word read as a mask holds a line address";
      drain_mask := word_mask[drain_way];
    end;
    for b: Byte do
      if half(b) = 0 & drain_mask[b] then
        drain_data[b] := store[drain_way][b];
      else
        drain_data[b] := NONE;
      end;
    end;
    drain_step := READ_SECOND;
  elsif drain_go & drain_step = READ_SECOND then
    if drain_tag then
      drain_line := tag_row[drain_way];
    end;
    if drain_mask[2] then
      drain_data[2] := store[drain_way][2];
    end;
    assert owned[drain_way] & owner[drain_way] = drain_line "drain sent a line to another address";
    dram_receive(drain_entry, drain_line, drain_data);
    tracker[drain_entry] := SENT;
    tracker_line[drain_entry] := drain_line;
    n := rank[drain_way];
    for w: Way do
      if valid[w] & rank[w] > n then
        rank[w] := rank[w] - 1;
      end;
    end;
    valid[drain_way] := false;
    full[drain_way] := false;
    draining[drain_way] := false;
    undefine rank[drain_way];
    owned[drain_way] := false;
    undefine owner[drain_way];
    undefine word_is_address[drain_way];
    undefine word_mask[drain_way];
    undefine word_line[drain_way];
    undefine store[drain_way];
    drain_step := IDLE;
    undefine drain_way;
    undefine drain_entry;
    undefine drain_full;
    undefine drain_mask;
    undefine drain_line;
    undefine drain_data;
  end;

  -- effects of W2: the line state, once
  if stage[2].kind = FIRST & !stage[2].written then
    it := stage[2];
    if !it.hit then
      rank[it.way] := occupancy();
      valid[it.way] := true;
      full[it.way] := false;
      draining[it.way] := false;
      for b: Byte do
        store[it.way][b] := NONE;
      end;
    end;
    pending[it.way] := true;
    stage[2].written := true;
  end;

  -- effects of W1: the lookup result goes with the beat
  if move[1] & head.kind = FIRST then
    stage[1].written := false;
    stage[1].merge := false;
    stage[1].hit := hit;
    if hit then
      stage[1].way := hit_way;
      undefine stage[1].row;
    else
      stage[1].way := free_way;
      owned[free_way] := true;
      owner[free_way] := head.line;
    end;
    if !FULL_AT_ACCESS then
      stage[1].full_seen := hit & full[stage[1].way];
    end;
  end;
  if move[1] & head.kind = READ then
    stage[1].hit := hit;
    undefine stage[1].row;
    if hit then
      stage[1].way := hit_way;
      if !FULL_AT_ACCESS then
        stage[1].full_seen := full[hit_way];
      end;
    end;
  end;

  -- drain choice
  if choose then
    draining[chosen] := true;
    drain_step := READ_FIRST;
    drain_way := chosen;
    drain_entry := chosen_entry;
    tracker[chosen_entry] := CHOSEN;
  end;

  -- advance the pipeline
  if move[4] then
    vacate(stage[4]);
  end;
  if move[3] then
    -- W4 keeps only what the write-back and the acknowledgment need
    stage[4] := stage[3];
    undefine stage[4].row;
    undefine stage[4].full_seen;
    undefine stage[4].hit;
    for b: Byte do
      stage[4].data[b] := NONE;
    end;
    if stage[4].kind = READ | (stage[4].kind = FIRST & !stage[4].merge) then
      vacate(stage[4]);
    end;
    if stage[4].kind = LAST & !stage[4].valid_rmw then
      undefine stage[4].line;
    end;
    vacate(stage[3]);
  end;
  if move[2] then
    stage[3] := stage[2];
    undefine stage[3].written;
    vacate(stage[2]);
  end;
  if move[1] then
    stage[2] := stage[1];
    vacate(stage[1]);
  end;
  if swap then
    -- the waiting first beat goes back to the head of the write buffer and
    -- reads its row again later
    it := stage[1];
    undefine it.row;
    for q := QUEUE - 1 to 1 by -1 do
      if q <= wq_count then
        wq[q] := wq[q - 1];
      end;
    end;
    wq[0] := it;
    wq_count := wq_count + 1;
    vacate(stage[1]);
  end;
  if enter = READ then
    stage[1] := rq;
    stage[1].row := tag_row;
    vacate(rq);
  elsif enter = FIRST | enter = LAST then
    it := wq[0];
    if enter = FIRST then
      it.row := tag_row;
    else
      it.hit := stage[2].hit;
      it.way := stage[2].way;
      if !FULL_AT_ACCESS then
        it.full_seen := stage[2].full_seen;
      end;
      it.valid_rmw := false;
      if rq_behind > 0 then
        rq_behind := rq_behind - 1;
      end;
    end;
    stage[1] := it;
    for q: Place do
      if q + 1 < wq_count then
        wq[q] := wq[q + 1];
      end;
    end;
    wq_count := wq_count - 1;
    vacate(wq[wq_count]);
  end;

  -- watermark drain
  watermark_drain := occupancy() >= HIGH_WATERMARK;

  -- completion from the DRAM scheduler
  if done_input > 0 then
    assert tracker[done_input - 1] = SENT "dr_done for an entry that is not outstanding";
    tracker[done_input - 1] := FREE;
    undefine tracker_line[done_input - 1];
    dram_held[done_input - 1] := false;
    undefine dram_line[done_input - 1];
  end;

  -- transfers at the edge: a last beat is ordered before a read of the same
  -- edge; a first beat's bytes are chosen with its last beat, because nothing
  -- uses them before
  if write_kind = FIRST then
    vacate(it);
    it.kind := FIRST;
    it.line := input_line;
    for b: Byte do
      it.data[b] := NONE;
    end;
    wq[wq_count] := it;
    wq_count := wq_count + 1;
    fe_mid_write := true;
    fe_line := input_line;
  elsif write_kind = LAST then
    vacate(it);
    it.kind := LAST;
    it.line := fe_line;
    it.data[0] := NONE;
    it.data[1] := NONE;
    it.data[2] := choice % 2;
    switch choice / 2
    case 1: it.data[0] := PLAIN;
    case 2: it.data[0] := PLAIN; it.data[1] := PLAIN;
    case 3: it.data[0] := MARKED;
    end;
    if wq_count > 0 then
      assert wq[wq_count - 1].kind = FIRST & wq[wq_count - 1].line = fe_line "last beat without its first beat";
      wq[wq_count - 1].data[0] := it.data[0];
      wq[wq_count - 1].data[1] := it.data[1];
    else
      assert stage[1].kind = FIRST & stage[1].line = fe_line "last beat without its first beat";
      stage[1].data[0] := it.data[0];
      stage[1].data[1] := it.data[1];
    end;
    wq[wq_count] := it;
    wq_count := wq_count + 1;
    for b: Byte do
      if it.data[b] != NONE then
        dram_current[fe_line][b] := false;
        reference[fe_line][b] := it.data[b];
      end;
    end;
    fe_wr_waiting := fe_wr_waiting + 1;
    fe_mid_write := false;
    undefine fe_line;
  end;
  if read_valid then
    vacate(rq);
    rq.kind := READ;
    rq.line := input_read_line;
    rq_behind := 0;
    for q: Place do
      if q < wq_count & wq[q].kind = LAST then
        rq_behind := rq_behind + 1;
      end;
    end;
    fe_rd_waiting := true;
    fe_rd_line := input_read_line;
  end;
  if rq.kind = EMPTY then
    rq_behind := 0;
  end;

  -- power fail: intake stops and a lone first beat is dropped
  if flush & fe_mid_write then
    if wq_count > 0 then
      wq_count := wq_count - 1;
      vacate(wq[wq_count]);
    else
      assert lone_first_in_w1() "lone first beat not found";
      vacate(stage[1]);
    end;
    fe_mid_write := false;
    undefine fe_line;
  end;
  if power_fail then
    flush := true;
  end;
  if !CHECK_WITH_COMPARE then
    for e: Entry do
      earlier_sent[e] := start_tracker[e] = SENT;
      if start_tracker[e] = SENT then
        earlier_line[e] := start_tracker_line[e];
      else
        undefine earlier_line[e];
      end;
    end;
  end;
  marked := marked_live();
  undefine input_line;
  undefine input_read_line;
  if flush & !flushed & !writes_in_pipeline() & occupancy() = 0 & drain_step = IDLE
     & forall e: Entry do tracker[e] = FREE end then
    flushed := true;
    assert fe_wr_waiting = 0 "flush done with a write not acknowledged";
    for l: Line do
      for b: Byte do
        assert dram_current[l][b] "flush done but DRAM does not hold the acknowledged bytes";
      end;
    end;
  end;
end;

-- the front end and the DRAM scheduler choose their inputs each cycle

function write_ready(): boolean;
begin
  return !flush & write_buffer() <= QUEUE - 1;
end;

function inputs_allowed(read_valid: boolean; done_input: 0..ENTRIES; power_fail: boolean): boolean;
begin
  return (read_valid -> (rq.kind = EMPTY & !fe_rd_waiting))
       & (done_input > 0 -> tracker[done_input - 1] = SENT)
       & (power_fail -> (POWER_FAIL & !flush));
end;

-- half 0 takes none, a, ab or marked a, half 1 none or plain; at least one
-- byte, and a mark only while none is live
function choice_allowed(c: Choice): boolean;
begin
  return c != 0 & (c / 2 != 3 | (MARKS & !marked));
end;

function read_allowed(): boolean;
begin
  return READS & rq.kind = EMPTY & !fe_rd_waiting;
end;

function last_allowed(c: Choice): boolean;
begin
  return fe_mid_write & write_ready() & !fe_rd_waiting & fe_wr_waiting < WRITES
       & choice_allowed(c);
end;

ruleset d: 0..ENTRIES; pf: boolean do
  rule "cycle"
    inputs_allowed(false, d, pf)
  ==>
  begin
    cycle(EMPTY, 0, false, d, pf);
  end;

  ruleset rl: Line do
    rule "cycle with a read"
      read_allowed() & inputs_allowed(true, d, pf)
    ==>
    begin
      input_read_line := rl;
      cycle(EMPTY, 0, true, d, pf);
    end;
  end;

  ruleset l: Line do
    rule "cycle with a first beat"
      write_ready() & !fe_mid_write & inputs_allowed(false, d, pf)
    ==>
    begin
      input_line := l;
      cycle(FIRST, 0, false, d, pf);
    end;

    ruleset rl: Line do
      rule "cycle with a first beat and a read"
        write_ready() & !fe_mid_write & read_allowed() & inputs_allowed(true, d, pf)
      ==>
      begin
        input_line := l;
        input_read_line := rl;
        cycle(FIRST, 0, true, d, pf);
      end;
    end;
  end;

  ruleset c: Choice do
    rule "cycle with a last beat"
      last_allowed(c) & inputs_allowed(false, d, pf)
    ==>
    begin
      cycle(LAST, c, false, d, pf);
    end;

    ruleset rl: Line do
      rule "cycle with a last beat and a read"
        last_allowed(c) & read_allowed() & inputs_allowed(true, d, pf)
      ==>
      begin
        input_read_line := rl;
        cycle(LAST, c, true, d, pf);
      end;
    end;
  end;
end;

-- start

ruleset reset_line: Line do
startstate "empty"
begin
  fe_mid_write := false;
  undefine fe_line;
  fe_wr_waiting := 0;
  fe_rd_waiting := false;
  undefine fe_rd_line;
  for q: Place do
    vacate(wq[q]);
  end;
  wq_count := 0;
  vacate(rq);
  rq_behind := 0;
  for s: Stage do
    vacate(stage[s]);
  end;
  -- the macro powers up with some content, which the valid bits hide
  for w: Way do
    tag_row[w] := reset_line;
  end;
  marked := false;
  undefine input_line;
  undefine input_read_line;
  undefine word_is_address;
  undefine word_mask;
  undefine word_line;
  undefine store;
  for w: Way do
    valid[w] := false;
    full[w] := false;
    draining[w] := false;
    pending[w] := false;
    owned[w] := false;
  end;
  undefine rank;
  undefine owner;
  watermark_drain := false;
  flush := false;
  flushed := false;
  drain_step := IDLE;
  undefine drain_way;
  undefine drain_entry;
  undefine drain_full;
  undefine drain_mask;
  undefine drain_line;
  undefine drain_data;
  for e: Entry do
    tracker[e] := FREE;
    dram_held[e] := false;
  end;
  undefine tracker_line;
  for e: Entry do
    earlier_sent[e] := false;
  end;
  undefine earlier_line;
  undefine dram_line;
  for l: Line do
    for b: Byte do
      dram_current[l][b] := true;
      reference[l][b] := NONE;
    end;
  end;
end;
end;

-- properties

invariant "one slot per line"
  forall v: Way do forall w: Way do
    (v != w & owned[v] & owned[w]) -> owner[v] != owner[w]
  end end;

invariant "tag row holds each line once its allocation is written"
  forall w: Way do
    (valid[w] & !exists s: Stage do allocating(s) & stage[s].way = w end)
    -> (owned[w] & tag_row[w] = owner[w])
  end;

-- every write acknowledged, every read answered and any flush finished
liveness "the slice gets quiet"
  fe_wr_waiting = 0 & !fe_rd_waiting & (!flush | flushed);
