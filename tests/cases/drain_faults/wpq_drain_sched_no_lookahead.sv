// Release 4.0's drain scheduler without its look-ahead, a planted case of make bench-depth-32-fails,
// with the ports of release 6.0's search (its results unused)
// Drain scheduler
// Draining runs from the high watermark until exactly the low one is left
// unchosen, and always during a flush. Each cycle we register a pick: a victim
// for a waiting write, else a full row (in turns with the age order), else the
// oldest DRAM-bank list head by age epoch, where a bank with a line in flight
// loses ties. The next cycle commits the pick if it is still free of writes
// and outside the rows that the lookup pipeline is using. Every line that the
// pick may take is checked a cycle ahead against those rows, and a head that
// would be refused gives way to a line within one epoch of the oldest, so a
// refused pick does not cost the drain port a line slot.
module wpq_drain_sched (
  input  logic         clock,
  input  logic         drain_clock,
  input  logic         reset_n,

  input  logic [8:0]   cfg_high_watermark,
  input  logic [8:0]   cfg_low_watermark,
  input  logic         cfg_urgent_enable,
  input  logic         flush,
  input  logic [8:0]   occupancy,
  input  logic [8:0]   unchosen,
  input  logic         allocate,
  input  logic         free,

  input  logic [31:0]  list_nonempty,
  input  logic [7:0]   list_head [32],
  input  logic [2:0]   head_epoch [32],
  input  logic [2:0]   current_epoch,
  input  logic [31:0]  dram_bank_busy,

  input  logic         victim_request,
  input  logic [5:0]   victim_row,
  input  logic [63:0]  row_full,
  input  logic         row_filled,
  input  logic [5:0]   row_filled_row,
  output logic [5:0]   row_select,
  input  logic         victim_found,
  input  logic [1:0]   victim_way,

  output logic [7:0]   pick_slot,
  input  logic [7:0]   pick_next,
  input  logic [2:0]   pick_next_epoch,
  input  logic         pick_last,
  input  logic [31:0]  pick_heads,
  input  logic         pick_valid_line,
  input  logic         pick_draining,
  input  logic         pick_pending,
  output logic [2:0]   window_epoch,
  input  logic         window_found,
  input  logic [7:0]   window_first,
  input  logic [7:0]   window_last,

  input  logic         guard_first,
  input  logic [5:0]   guard_first_row,
  input  logic         guard_second,
  input  logic [5:0]   guard_second_row,
  input  logic         pick_append_tail,
  input  logic         upcoming_valid,
  input  logic [5:0]   upcoming_row,
  input  logic         first_may_go,
  input  logic         first_tail_valid,
  input  logic [7:0]   first_tail,
  input  logic [31:0]  list_single,
  input  logic [4:0]   guard_first_bank,
  input  logic         write_second,
  input  logic         write_third,
  input  logic [7:0]   write_third_slot,
  input  logic         mark,
  input  logic [7:0]   mark_slot,
  input  logic         mark_allocate,

  input  logic         credit,
  input  logic         readout_accept,
  input  logic         readout_busy,
  output logic         commit,
  output logic         pick_pending_any,
  output logic         drain_on_any,

  output logic         read_block,
  output logic         dr_urgent
);

  // watermarks
  // A burst starts at the edge where occupancy reaches the high watermark, with
  // a pick already registered, and takes lines while more than the low
  // watermark are left unchosen, counting the lines chosen but not yet read
  // out, so that exactly the low watermark remains. Both outcomes of this
  // cycle's commit are compared a cycle ahead and the registered commit picks
  // one, which keeps the compare off the pick paths.
  logic       drain_on;
  logic       above_high;
  logic       drain_enable;
  logic [9:0] occupancy_next;
  logic       start;
  logic [8:0] unchosen_plain;
  logic       above_low_plain;
  logic       above_low_less;
  logic       committed;
  logic       above_low;
  logic       burst_taken;

  assign occupancy_next = {1'b0, occupancy} + {9'd0, allocate} - {9'd0, free};
  assign start = occupancy_next >= {1'b0, cfg_high_watermark};
  assign unchosen_plain = unchosen + {8'd0, allocate};
  assign above_low = committed ? above_low_less : above_low_plain;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      above_low_plain <= 1'b0;
      above_low_less <= 1'b0;
      committed <= 1'b0;
    end else begin
      above_low_plain <= {1'b0, unchosen_plain} > {1'b0, cfg_low_watermark};
      above_low_less <= {1'b0, unchosen_plain} > {1'b0, cfg_low_watermark} + 10'd1;
      committed <= commit;
    end
  end

  // A low watermark at or above the high one still drains one line a burst.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      drain_on <= 1'b0;
      burst_taken <= 1'b0;
      above_high <= 1'b0;
      dr_urgent <= 1'b0;
    end else begin
      above_high <= occupancy >= cfg_high_watermark;
      dr_urgent <= flush | (cfg_urgent_enable & (occupancy >= cfg_high_watermark));
      if (start) begin
        drain_on <= 1'b1;
      end else if (burst_taken & ~above_low) begin
        drain_on <= 1'b0;
      end
      burst_taken <= drain_on & (burst_taken | commit);
    end
  end

  assign drain_enable = flush | (drain_on & (above_low | ~burst_taken));

  // rank the list heads: age epoch first, then no line in flight
  // The ranking is made twice, as it stands and as it will stand if the
  // pending pick commits in this cycle (its list then ranks by the line after
  // it, or drops out), and the commit selects one at the edge. The pick made
  // from it two cycles later thus never sees a head that has already left.
  logic [3:0]  key [32];
  logic [15:0] present;
  logic [15:0] present_rest;
  logic [3:0]  best;
  logic [3:0]  best_rest;
  logic [3:0]  moved_key;
  logic        moved;
  logic [3:0]  best_moved;
  logic [3:0]  key_q [32];
  logic [3:0]  best_q;
  logic        pick_valid;

  always_comb begin
    present = '0;
    present_rest = '0;
    for (int bank = 0; bank < 32; bank++) begin
      key[bank] = {current_epoch - head_epoch[bank], flush | ~dram_bank_busy[bank]};
      if (list_nonempty[bank]) begin
        present[key[bank]] = 1'b1;
      end
      if (list_nonempty[bank] && !pick_heads[bank]) begin
        present_rest[key[bank]] = 1'b1;
      end
    end
  end

  always_comb begin
    best = '0;
    best_rest = '0;
    for (int value = 0; value < 16; value++) begin
      if (present[value]) begin
        best = value[3:0];
      end
      if (present_rest[value]) begin
        best_rest = value[3:0];
      end
    end
  end

  assign moved = (|pick_heads) & ~pick_last;
  assign moved_key = {current_epoch - pick_next_epoch, flush | ~(|(pick_heads & dram_bank_busy))};
  assign best_moved = (moved && moved_key > best_rest) ? moved_key : best_rest;

  // An empty list is registered with the youngest rank, so that in the cycle
  // after it gets a line it is not chosen on the epoch of its previous line.
  always_ff @(posedge drain_clock) begin
    best_q <= commit ? best_moved : best;
    for (int bank = 0; bank < 32; bank++) begin
      key_q[bank] <= (commit && pick_heads[bank]) ? moved_key : list_nonempty[bank] ? key[bank] : 4'd0;
    end
  end

  // register the pick
  logic        pick_victim;
  logic [31:0] candidate;
  logic        chosen;
  logic [4:0]  chosen_bank;

  always_comb begin
    for (int bank = 0; bank < 32; bank++) begin
      candidate[bank] = list_nonempty[bank] && key_q[bank] == best_q;
    end
  end

  always_comb begin
    chosen = 1'b0;
    chosen_bank = '0;
    for (int bank = 31; bank >= 0; bank--) begin
      if (candidate[bank]) begin
        chosen = 1'b1;
        chosen_bank = bank[4:0];
      end
    end
  end

  // look-ahead of the next commit
  // A line is refused at the commit in the next cycle when its row is then
  // guarded, a write is then pending on it, or it is the tail that an
  // allocation then appends to. All follow from what the lookup holds now:
  // the first beat that can enter W1, the first beat in W1 and its DRAM
  // bank's tail, and the writes in W2 and W3, which stay pending until their
  // last store. A first beat waiting for a victim may still go on when its
  // compare finds a way freed, so it counts here although it does not guard
  // its row in this cycle. Every line that the pick may take next is checked.
  // The first beat that can enter W1 comes late from the intake's hash, so
  // it is compared with the lines already chosen, not with every head.
  logic tail_next;

  assign tail_next = first_may_go & first_tail_valid;

  function automatic logic upcoming_match(input logic [7:0] slot);
    upcoming_match = 1'b0;
  endfunction

  function automatic logic held(input logic [7:0] slot);
    held = (first_may_go && guard_first_row == slot[7:2])
        || (write_second && mark_slot == slot)
        || (write_third && write_third_slot == slot)
        || (tail_next && first_tail == slot);
  endfunction

  logic [31:0] head_held;
  logic        next_busy;

  // A head is its bank's tail when the list holds one line.
  always_comb begin
    for (int bank = 0; bank < 32; bank++) begin
      head_held[bank] = 1'b0;
    end
  end

  assign next_busy = 1'b0;

  // A full row gives its oldest line ahead of the age order, so that a write
  // seldom finds its row full; a write that does gets its victim first.
  logic       full_found;
  logic [5:0] full_row;
  logic       row_pick;
  logic       row_taken;

  always_comb begin
    full_found = 1'b0;
    full_row = '0;
    for (int row = 63; row >= 0; row--) begin
      if (row_full[row]) begin
        full_found = 1'b1;
        full_row = row[5:0];
      end
    end
  end

  // Rows are served in the order in which they became full. A row that is no
  // longer full when it reaches the head is dropped; the search above catches
  // rows that a full queue of rows had no room for.
  logic [5:0] filled [16];
  logic [3:0] filled_in;
  logic [3:0] filled_out;
  logic [4:0] filled_count;
  logic       filled_stale;
  logic       filled_pop;
  logic       filled_push;

  // The head leaves when its line commits, or when its row is no longer full
  // for another reason; a pick that fails is retried.
  logic [3:0] filled_after;
  logic       filled_taken;
  logic [4:0] filled_left;

  assign filled_after = filled_out + 4'd1;
  assign filled_taken = commit & (pick_slot[7:2] == filled[filled_out]);
  assign filled_push = row_filled & (filled_count != 5'd16);
  assign filled_stale = ~row_full[filled[filled_out]];
  assign filled_pop = (filled_count != 5'd0) & (filled_taken | filled_stale);
  assign filled_left = filled_count - {4'd0, filled_pop};

  always_ff @(posedge drain_clock) begin
    if (!reset_n) begin
      filled_in <= '0;
      filled_out <= '0;
      filled_count <= '0;
    end else begin
      if (filled_push) begin
        filled_in <= filled_in + 4'd1;
      end
      if (filled_pop) begin
        filled_out <= filled_after;
      end
      filled_count <= filled_count + {4'd0, filled_push} - {4'd0, filled_pop};
    end
  end

  always_ff @(posedge drain_clock) begin
    if (filled_push) begin
      filled[filled_in] <= row_filled_row;
    end
  end

  // One victim per waiting write. The request stays up for a few cycles after
  // its victim commits, until the lookup sees the row draining, and from the
  // victim's commit on the row is offered only as a full row. In the commit's
  // own cycle the served flag is not yet set, so that cycle's victim pick is
  // dropped at the pick register.
  logic victim_served;
  logic victim_open;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      victim_served <= 1'b0;
    end else begin
      victim_served <= victim_request & (victim_served | (commit & pick_victim));
    end
  end

  assign victim_open = victim_request & ~victim_served;

  // The row offered in the next cycle is registered: the head of the filled
  // rows as it stands after this edge, or else any full row.
  logic       spare_valid;
  logic [5:0] spare_row;
  logic       spare_ready;

  always_ff @(posedge drain_clock) begin
    if (!reset_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= (filled_left != 5'd0) | full_found;
    end
  end

  always_ff @(posedge drain_clock) begin
    if (filled_left == 5'd0) begin
      spare_row <= full_row;
    end else if (filled_pop) begin
      spare_row <= filled[filled_after];
    end else begin
      spare_row <= filled[filled_out];
    end
  end

  assign spare_ready = spare_valid & row_full[spare_row] & ~(commit & (pick_slot[7:2] == spare_row));
  assign row_select = victim_open ? victim_row : spare_row;

  // Full rows and the age order take turns: a run of rows that fill in the
  // reverse of their age would otherwise hold back the oldest line, which a
  // sequential stream needs gone first where the fold mirrors its rows.
  logic pick_spare;
  logic spare_taken;

  always_ff @(posedge drain_clock) begin
    if (!reset_n) begin
      spare_taken <= 1'b0;
    end else if (commit && !pick_victim) begin
      spare_taken <= pick_spare;
    end
  end

  // A full row that the lookup is about to use keeps its turn and lets the
  // age order go first, since its pick would be refused at the commit. The
  // row's lines that are pending now are no victims, but a hit marked in this
  // cycle is pending from the next.
  logic spare_in_use;

  assign spare_in_use = (upcoming_valid && upcoming_row == spare_row) || (first_may_go && guard_first_row == spare_row)
                     || (mark && !mark_allocate && mark_slot[7:2] == spare_row) || (tail_next && first_tail[7:2] == spare_row);
  assign row_pick = (victim_open | (drain_enable & spare_ready & ~spare_taken & ~spare_in_use)) & victim_found;
  assign row_taken = row_pick & ~(victim_open & commit & pick_victim);

  // The pick leaves when it commits now, or when its own row is about to be
  // guarded or a write will be pending on it.
  logic risky;
  logic blocked;
  logic leaving;

  assign risky = (upcoming_valid && upcoming_row == pick_slot[7:2]) || (first_may_go && guard_first_row == pick_slot[7:2]);
  assign blocked = risky | pick_pending | (mark && mark_slot == pick_slot) | (tail_next && first_tail == pick_slot);
  assign leaving = commit | blocked;

  // age window
  // The oldest head's epoch is kept beside the ranking. A line within one
  // epoch of it may stand in for a head that cannot commit.
  logic [2:0] ranked_epoch;
  logic [2:0] oldest_epoch;
  logic       next_near;

  always_ff @(posedge drain_clock) begin
    ranked_epoch <= current_epoch;
  end

  assign oldest_epoch = ranked_epoch - best_q[3:1];
  assign window_epoch = oldest_epoch;
  assign next_near = (pick_next_epoch == oldest_epoch) || (pick_next_epoch == oldest_epoch + 3'd1);

  // stand-ins
  // The line after the pick in its list, and the first list head within the
  // age window that is not the pick, ranked heads ahead of younger ones.
  logic        next_ready;
  logic [31:0] near_head;
  logic [31:0] free_head;
  logic [31:0] free_ranked;
  logic [31:0] free_pool;
  logic [31:0] free_first;
  logic        free_found;
  logic [7:0]  free_slot;

  assign next_ready = pick_valid & pick_valid_line & ~pick_draining & ~pick_last & next_near & ~next_busy;

  always_comb begin
    for (int bank = 0; bank < 32; bank++) begin
      near_head[bank] = key_q[bank][3:1] == best_q[3:1] || key_q[bank][3:1] == best_q[3:1] - 3'd1;
    end
  end

  assign free_head = list_nonempty & near_head & ~head_held & ~pick_heads;
  assign free_ranked = free_head & candidate;
  assign free_pool = (|free_ranked) ? free_ranked : free_head;
  assign free_found = |free_head;

  // lowest bank of the pool, one-hot, and its head
  always_comb begin
    free_slot = '0;
    for (int bank = 0; bank < 32; bank++) begin
      free_first[bank] = free_pool[bank] && (free_pool & ((32'd1 << bank) - 32'd1)) == 32'd0;
      free_slot = free_slot | ({8{free_first[bank]}} & list_head[bank]);
    end
  end

  // Without a free line the pick falls back on the chosen head's next line
  // within one epoch, or on the head of another list of the same rank, the
  // last candidate in bank order.
  logic [4:0] other_bank;
  logic       other_found;

  always_comb begin
    other_bank = '0;
    for (int bank = 0; bank < 32; bank++) begin
      if (candidate[bank]) begin
        other_bank = bank[4:0];
      end
    end
  end

  assign other_found = chosen && other_bank != chosen_bank;

  // next pick
  // The chosen head stays the pick until it leaves. Any other pick but a
  // victim stays while the chosen head is busy, and otherwise the head is
  // taken back. When neither can be the pick in the next cycle, the next line
  // of the leaving pick is taken, then a free head. Both outcomes of this
  // cycle's commit are worked out and the commit selects one.
  logic [7:0] chosen_head;
  logic       head_pick;
  logic       head_busy;
  logic       free_ready;
  logic       keep_stay;
  logic [7:0] slot_stay;
  logic [7:0] slot_leave;

  assign chosen_head = list_head[chosen_bank];
  assign head_pick = pick_heads[chosen_bank];
  assign head_busy = head_held[chosen_bank] | upcoming_match(chosen_head);
  assign free_ready = free_found & ~upcoming_match(free_slot);
  assign keep_stay = pick_valid & (head_pick | (chosen & head_busy & ~pick_victim & pick_valid_line & ~pick_draining));

  always_comb begin
    if (keep_stay) begin
      slot_stay = pick_slot;
    end else if (chosen && !head_busy) begin
      slot_stay = chosen_head;
    end else if (free_ready) begin
      slot_stay = free_slot;
    end else begin
      slot_stay = chosen_head;
    end
  end

  always_comb begin
    if (chosen && !head_busy && !head_pick) begin
      slot_leave = chosen_head;
    end else if (next_ready) begin
      slot_leave = pick_next;
    end else if (free_ready) begin
      slot_leave = free_slot;
    end else if (head_pick && pick_valid && !pick_last && next_near) begin
      slot_leave = pick_next;
    end else if (head_pick && other_found) begin
      slot_leave = list_head[other_bank];
    end else begin
      slot_leave = chosen_head;
    end
  end

  always_ff @(posedge drain_clock) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= row_taken | ((drain_enable | (start & ~drain_on)) & chosen & ~(commit & head_pick & pick_last & ~other_found & ~free_found));
    end
  end

  // With no list chosen the pick loads slot 0 rather than the first list's
  // head, which has no reset and would keep it unknown.
  always_ff @(posedge drain_clock) begin
    pick_victim <= row_taken & victim_open;
    pick_spare <= row_taken ? ~victim_open : ~leaving & keep_stay & pick_spare;
    if (row_taken) begin
      pick_slot <= {row_select, victim_way};
    end else if (!chosen) begin
      pick_slot <= 8'd0;
    end else begin
      pick_slot <= leaving ? slot_leave : slot_stay;
    end
  end

  assign pick_pending_any = pick_valid;
  assign drain_on_any = drain_enable;

  // commit
  logic guarded;
  logic line_free;
  logic room;

  assign guarded = (guard_first && guard_first_row == pick_slot[7:2]) || (guard_second && guard_second_row == pick_slot[7:2]);
  assign line_free = pick_valid_line & ~pick_draining & ~pick_pending & ~guarded & ~pick_append_tail;
  assign room = credit & readout_accept;
  assign commit = pick_valid & ((pick_victim & ~victim_served) | drain_enable) & line_free & room;

  // Reads give way to drains at or above the high watermark, and during a
  // flush until the queue has been read out completely.
  assign read_block = (above_high & (pick_valid | readout_busy)) | (flush & (occupancy != 9'd0));

endmodule
