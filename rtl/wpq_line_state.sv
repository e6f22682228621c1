// Line state
// Per-slot flags, age epoch and list links live in four banks of flops, one
// per queue bank. Each DRAM bank keeps its lines in allocation order as a
// doubly linked list, so any line can be unlinked when it is chosen for drain.
// Epochs give a coarse age for comparing list heads across DRAM banks, and a
// small age matrix per row names the oldest way of a full row. Each line also
// keeps the epoch of the line after it, so a head's successor has its epoch
// at hand when the head is chosen. A search over all slots finds the lowest
// and the highest line of the age window that is free to drain.
module wpq_line_state (
  input  logic         state_clock,
  input  logic [3:0]   bank_clock,
  input  logic         reset_n,

  // lookup compare
  input  logic [5:0]   compare_row,
  output logic [3:0]   compare_valid,
  output logic [3:0]   compare_draining,
  output logic [3:0]   compare_lingering,

  // W2 update
  input  logic         mark,
  input  logic [7:0]   mark_slot,
  input  logic         mark_allocate,
  input  logic         mark_full,
  input  logic [4:0]   mark_dram_bank,

  input  logic         finish,
  input  logic [7:0]   finish_slot,
  input  logic         make_full,
  input  logic [7:0]   make_full_slot,
  input  logic [7:0]   sample_slot,
  output logic         sample_full,

  // drain choice
  input  logic [7:0]   pick_slot,
  output logic         pick_valid,
  output logic         pick_draining,
  output logic         pick_pending,
  output logic         pick_full,
  output logic [7:0]   pick_next,
  output logic [2:0]   pick_next_epoch,
  output logic         pick_last,
  output logic [31:0]  pick_heads,
  output logic         pick_append_tail,
  output logic         link_pending,
  input  logic [2:0]   window_epoch,
  output logic         window_found,
  output logic [7:0]   window_first,
  output logic [7:0]   window_last,
  input  logic         commit,
  input  logic         free,
  input  logic [7:0]   free_slot,
  input  logic         publish,
  input  logic [7:0]   publish_slot,

  output logic [63:0]  row_full,
  input  logic [5:0]   victim_row,
  output logic         victim_found,
  output logic [1:0]   victim_way,

  output logic [31:0]  list_nonempty,
  output logic [7:0]   list_head [32],
  input  logic [4:0]   guard_first_bank,
  output logic         first_tail_valid,
  output logic [7:0]   first_tail,
  output logic [31:0]  list_single,
  output logic [2:0]   head_epoch [32],
  output logic [2:0]   current_epoch,
  output logic [8:0]   occupancy,
  output logic [8:0]   unchosen,
  output logic         update_pending
);

  logic [255:0] valid;
  logic [255:0] full;
  logic [255:0] draining;
  logic [255:0] pending;
  logic [2:0]   epoch [256];
  logic [7:0]   next [256];
  logic [2:0]   next_epoch [256];
  logic [7:0]   prev [256];

  logic         next_write_a;
  logic [7:0]   next_slot_a;
  logic [7:0]   next_value_a;
  logic [2:0]   next_epoch_value_a;
  logic         next_write_b;
  logic [7:0]   next_slot_b;
  logic [7:0]   next_value_b;
  logic [2:0]   next_epoch_value_b;
  logic         prev_write_a;
  logic [7:0]   prev_slot_a;
  logic [7:0]   prev_value_a;
  logic         prev_write_b;
  logic [7:0]   prev_slot_b;
  logic [7:0]   prev_value_b;

  // one-hot selects of every update
  logic [255:0] mark_select;
  logic [255:0] allocate_select;
  logic [255:0] finish_select;
  logic [255:0] make_full_select;
  logic [255:0] commit_select;
  logic [255:0] free_select;
  logic [255:0] next_select_a;
  logic [255:0] next_select_b;
  logic [255:0] prev_select_a;
  logic [255:0] prev_select_b;

  wpq_decode u_mark_decode (
    .enable (mark),
    .slot   (mark_slot),
    .select (mark_select)
  );

  wpq_decode u_finish_decode (
    .enable (finish),
    .slot   (finish_slot),
    .select (finish_select)
  );

  wpq_decode u_full_decode (
    .enable (make_full),
    .slot   (make_full_slot),
    .select (make_full_select)
  );

  wpq_decode u_commit_decode (
    .enable (commit),
    .slot   (pick_slot),
    .select (commit_select)
  );

  wpq_decode u_free_decode (
    .enable (free),
    .slot   (free_slot),
    .select (free_select)
  );

  wpq_decode u_next_decode_a (
    .enable (next_write_a),
    .slot   (next_slot_a),
    .select (next_select_a)
  );

  wpq_decode u_next_decode_b (
    .enable (next_write_b),
    .slot   (next_slot_b),
    .select (next_select_b)
  );

  wpq_decode u_prev_decode_a (
    .enable (prev_write_a),
    .slot   (prev_slot_a),
    .select (prev_select_a)
  );

  wpq_decode u_prev_decode_b (
    .enable (prev_write_b),
    .slot   (prev_slot_b),
    .select (prev_select_b)
  );

  assign allocate_select = mark_allocate ? mark_select : '0;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [2:0] bank_epoch [64];
    logic [7:0] bank_next [64];
    logic [2:0] bank_next_epoch [64];
    logic [7:0] bank_prev [64];

    wpq_slot_bank u_slots (
      .clock          (bank_clock[bank]),
      .reset_n        (reset_n),
      .mark           (mark_select[64*bank +: 64]),
      .allocate       (allocate_select[64*bank +: 64]),
      .allocate_full  (mark_full),
      .allocate_epoch (current_epoch),
      .finish         (finish_select[64*bank +: 64]),
      .make_full      (make_full_select[64*bank +: 64]),
      .commit         (commit_select[64*bank +: 64]),
      .free           (free_select[64*bank +: 64]),
      .next_write_a   (next_select_a[64*bank +: 64]),
      .next_value_a   (next_value_a),
      .next_epoch_value_a (next_epoch_value_a),
      .next_write_b   (next_select_b[64*bank +: 64]),
      .next_value_b   (next_value_b),
      .next_epoch_value_b (next_epoch_value_b),
      .prev_write_a   (prev_select_a[64*bank +: 64]),
      .prev_value_a   (prev_value_a),
      .prev_write_b   (prev_select_b[64*bank +: 64]),
      .prev_value_b   (prev_value_b),
      .valid          (valid[64*bank +: 64]),
      .full           (full[64*bank +: 64]),
      .draining       (draining[64*bank +: 64]),
      .pending        (pending[64*bank +: 64]),
      .epoch          (bank_epoch),
      .next           (bank_next),
      .next_epoch     (bank_next_epoch),
      .prev           (bank_prev)
    );

    for (genvar index = 0; index < 64; index++) begin : g_slot
      assign epoch[64*bank + index] = bank_epoch[index];
      assign next[64*bank + index] = bank_next[index];
      assign next_epoch[64*bank + index] = bank_next_epoch[index];
      assign prev[64*bank + index] = bank_prev[index];
    end
  end

  // row lookups
  assign compare_valid = valid[4*compare_row +: 4];
  assign compare_draining = draining[4*compare_row +: 4];
  assign sample_full = full[sample_slot];

  // Lines in the age window that are free to drain: valid, neither draining
  // nor pending, and neither the pick, which may commit now, nor the line
  // marked now, which is pending from the next edge. The scheduler registers
  // the lowest and the highest of them.
  logic [255:0] pick_select;
  logic [255:0] window_line;

  wpq_decode u_pick_decode (
    .enable (1'b1),
    .slot   (pick_slot),
    .select (pick_select)
  );

  always_comb begin
    for (int slot = 0; slot < 256; slot++) begin
      window_line[slot] = valid[slot] & ~draining[slot] & ~pending[slot] & ~pick_select[slot] & ~mark_select[slot]
                        & (epoch[slot] == window_epoch || epoch[slot] == window_epoch + 3'd1);
    end
  end

  wpq_line_search u_window_search (
    .line  (window_line),
    .found (window_found),
    .first (window_first),
    .last  (window_last)
  );

  assign pick_valid = valid[pick_slot];
  assign pick_draining = draining[pick_slot];
  assign pick_pending = pending[pick_slot];
  assign pick_full = full[pick_slot];

  // epochs
  // The epoch advances every 32 allocations, but only into an epoch that no
  // live line carries, so the eight epochs of live lines never alias.
  logic [8:0] live [8];
  logic [4:0] fill;
  logic [2:0] upcoming_epoch;
  logic       allocate;
  logic [2:0] unlink_epoch;

  assign allocate = mark && mark_allocate;
  assign upcoming_epoch = current_epoch + 3'd1;
  assign unlink_epoch = epoch[pick_slot];

  always_ff @(posedge state_clock) begin
    if (!reset_n) begin
      current_epoch <= '0;
      fill <= '0;
      for (int value = 0; value < 8; value++) begin
        live[value] <= '0;
      end
    end else begin
      for (int value = 0; value < 8; value++) begin
        if ((allocate && current_epoch == value[2:0]) != (commit && unlink_epoch == value[2:0])) begin
          if (allocate && current_epoch == value[2:0]) begin
            live[value] <= live[value] + 9'd1;
          end else begin
            live[value] <= live[value] - 9'd1;
          end
        end
      end
      if (allocate) begin
        if (fill != 5'd31) begin
          fill <= fill + 5'd1;
        end else if (live[upcoming_epoch] == 9'd0) begin
          fill <= '0;
          current_epoch <= upcoming_epoch;
        end
      end
    end
  end

  // DRAM-bank lists
  logic [7:0]  list_tail [32];
  logic [31:0] is_head;
  logic [31:0] is_tail;
  logic        unlink_head;
  logic        unlink_tail;
  logic [7:0]  unlink_next;
  logic [2:0]  unlink_next_epoch;
  logic [7:0]  unlink_prev;
  logic [7:0]  append_tail;
  logic        append_empty;

  assign unlink_next = (link_pending && link_prev == pick_slot) ? link_next : next[pick_slot];
  assign unlink_next_epoch = (link_pending && link_prev == pick_slot) ? link_next_epoch : next_epoch[pick_slot];
  assign unlink_prev = (link_pending && link_next == pick_slot) ? link_prev : prev[pick_slot];
  assign append_tail = list_tail[mark_dram_bank];
  assign append_empty = !list_nonempty[mark_dram_bank];

  always_comb begin
    for (int bank = 0; bank < 32; bank++) begin
      is_head[bank] = list_nonempty[bank] && list_head[bank] == pick_slot;
      is_tail[bank] = list_nonempty[bank] && list_tail[bank] == pick_slot;
    end
  end

  assign unlink_head = |is_head;
  assign unlink_tail = |is_tail;
  assign pick_next = unlink_next;
  assign pick_next_epoch = unlink_next_epoch;
  assign pick_heads = is_head;
  assign pick_last = unlink_tail;

  // An unlink and an append in one cycle touch different pointers unless the
  // line unlinked is the tail that the append links to; the scheduler does
  // not commit that line in that cycle.
  assign pick_append_tail = allocate && !append_empty && append_tail == pick_slot;

  // the tail that the first beat in W1 appends to if it goes on
  assign first_tail_valid = list_nonempty[guard_first_bank];
  assign first_tail = list_tail[guard_first_bank];

  always_comb begin
    for (int bank = 0; bank < 32; bank++) begin
      list_single[bank] = list_head[bank] == list_tail[bank];
    end
  end

  // Only a line inside its list has neighbours to join, since the prev of a
  // head and the next of a tail are never read. Their links are written at
  // the edge after the commit, from registers, which keeps the commit off the
  // link enables; until then the two links are forwarded to the reads.
  logic [7:0] link_prev;
  logic [7:0] link_next;
  logic [2:0] link_next_epoch;

  always_ff @(posedge state_clock) begin
    if (!reset_n) begin
      link_pending <= 1'b0;
    end else begin
      link_pending <= commit && !unlink_head && !unlink_tail;
    end
  end

  always_ff @(posedge state_clock) begin
    if (commit) begin
      link_prev <= unlink_prev;
      link_next <= unlink_next;
      link_next_epoch <= unlink_next_epoch;
    end
  end

  assign next_write_a = link_pending;
  assign next_slot_a = link_prev;
  assign next_value_a = link_next;
  assign next_epoch_value_a = link_next_epoch;
  assign prev_write_a = link_pending;
  assign prev_slot_a = link_next;
  assign prev_value_a = link_prev;

  // the committed line is linked in its list
  always_comb begin
    if (reset_n && commit) begin
      if (!unlink_head) begin
        assert (((link_pending && link_prev == unlink_prev) ? link_next : next[unlink_prev]) == pick_slot);
      end
      if (!unlink_tail) begin
        assert (((link_pending && link_next == unlink_next) ? link_prev : prev[unlink_next]) == pick_slot);
      end
    end
  end

  assign next_write_b = allocate && !append_empty;
  assign next_slot_b = append_tail;
  assign next_value_b = mark_slot;
  assign next_epoch_value_b = current_epoch;
  assign prev_write_b = allocate && !append_empty;
  assign prev_slot_b = mark_slot;
  assign prev_value_b = append_tail;

  // list heads, tails and head epochs
  always_ff @(posedge state_clock) begin
    if (!reset_n) begin
      list_nonempty <= '0;
    end else begin
      for (int bank = 0; bank < 32; bank++) begin
        if (allocate && mark_dram_bank == bank[4:0]) begin
          list_nonempty[bank] <= 1'b1;
        end else if (commit && is_head[bank] && is_tail[bank]) begin
          list_nonempty[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge state_clock) begin
    for (int bank = 0; bank < 32; bank++) begin
      if (allocate && append_empty && mark_dram_bank == bank[4:0]) begin
        list_head[bank] <= mark_slot;
      end else if (commit && is_head[bank]) begin
        list_head[bank] <= unlink_next;
      end

      if (allocate && mark_dram_bank == bank[4:0]) begin
        list_tail[bank] <= mark_slot;
      end else if (commit && is_tail[bank]) begin
        list_tail[bank] <= unlink_prev;
      end

      if (allocate && append_empty && mark_dram_bank == bank[4:0]) begin
        head_epoch[bank] <= current_epoch;
      end else if (commit && is_head[bank]) begin
        head_epoch[bank] <= unlink_next_epoch;
      end
    end
  end

  // A freed slot lingers for one cycle, until its tracker entry holds the
  // address; the lookup matches it as draining but may allocate it.
  logic       linger;
  logic [7:0] linger_slot;

  always_ff @(posedge state_clock) begin
    if (!reset_n) begin
      linger <= 1'b0;
    end else begin
      linger <= free;
    end
  end

  always_ff @(posedge state_clock) begin
    if (free) begin
      linger_slot <= free_slot;
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      compare_lingering[way] = linger && linger_slot == {compare_row, way[1:0]};
    end
  end

  assign update_pending = linger | link_pending;

  // the tracker takes the address of the lingering slot at this edge
  always_comb begin
    if (reset_n && linger) begin
      assert (publish && publish_slot == linger_slot);
    end
  end

  // row age matrix, bit set when the lower way is older
  logic [5:0] age [64];
  logic [5:0] age_row;
  logic [3:0] eligible;
  logic [3:0] oldest;

  function automatic int pair(input int low, input int high);
    return (low == 0) ? high - 1 : (low == 1) ? high + 1 : 5;
  endfunction

  always_ff @(posedge state_clock) begin
    for (int row = 0; row < 64; row++) begin
      if (allocate && mark_slot[7:2] == row[5:0]) begin
        for (int low = 0; low < 3; low++) begin
          for (int high = low + 1; high < 4; high++) begin
            if (mark_slot[1:0] == high[1:0]) begin
              age[row][pair(low, high)] <= 1'b1;
            end else if (mark_slot[1:0] == low[1:0]) begin
              age[row][pair(low, high)] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // rows with four lines and none of them draining
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      row_full[row] = (&valid[4*row +: 4]) & ~(|draining[4*row +: 4]);
    end
  end

  assign age_row = age[victim_row];
  // the line that commits in this cycle is draining from the next one
  logic [3:0] committing;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      committing[way] = commit && pick_slot == {victim_row, way[1:0]};
    end
  end

  assign eligible = valid[4*victim_row +: 4] & ~draining[4*victim_row +: 4] & ~pending[4*victim_row +: 4] & ~committing;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      oldest[way] = eligible[way];
      for (int other = 0; other < 4; other++) begin
        if (other < way) begin
          oldest[way] = oldest[way] & (!eligible[other] | !age_row[pair(other, way)]);
        end else if (other > way) begin
          oldest[way] = oldest[way] & (!eligible[other] | age_row[pair(way, other)]);
        end
      end
    end
  end

  assign victim_found = |oldest;

  always_comb begin
    victim_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (oldest[way]) begin
        victim_way = way[1:0];
      end
    end
  end

  // occupancy
  always_ff @(posedge state_clock) begin
    if (!reset_n) begin
      occupancy <= '0;
    end else if (allocate != free) begin
      if (allocate) begin
        occupancy <= occupancy + 9'd1;
      end else begin
        occupancy <= occupancy - 9'd1;
      end
    end
  end

  // held lines not yet chosen for drain
  always_ff @(posedge state_clock) begin
    if (!reset_n) begin
      unchosen <= '0;
    end else if (allocate != commit) begin
      if (allocate) begin
        unchosen <= unchosen + 9'd1;
      end else begin
        unchosen <= unchosen - 9'd1;
      end
    end
  end

endmodule
