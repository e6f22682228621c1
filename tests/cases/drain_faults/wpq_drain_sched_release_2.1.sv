// Release 2.1's drain scheduler, a planted case of make bench-depth-32-fails
// Drain scheduler
// Draining runs from the high watermark until exactly the low one is left
// unchosen, and always during a flush. Each cycle we register a pick: a victim
// for a waiting write, else a full row (in turns with the age order), else the
// oldest DRAM-bank list head by age epoch, where a bank with a line in flight
// loses ties. The next cycle commits the pick if it is still free of writes
// and outside the rows that the lookup pipeline is using; a head whose row the
// pipeline is about to use yields to the next line of its list.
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
  input  logic [2:0]   pick_epoch,
  input  logic [2:0]   pick_next_epoch,
  input  logic         pick_last,
  input  logic [31:0]  pick_heads,
  input  logic         pick_valid_line,
  input  logic         pick_draining,
  input  logic         pick_pending,

  input  logic         guard_first,
  input  logic [5:0]   guard_first_row,
  input  logic         guard_second,
  input  logic [5:0]   guard_second_row,
  input  logic         pick_append_tail,
  input  logic         upcoming_valid,
  input  logic [5:0]   upcoming_row,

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

  always_ff @(posedge drain_clock) begin
    best_q <= commit ? best_moved : best;
    for (int bank = 0; bank < 32; bank++) begin
      key_q[bank] <= (commit && pick_heads[bank]) ? moved_key : key[bank];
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

  // A full row gives its oldest line ahead of the age order, so that a write
  // seldom finds its row full; a write that does gets its victim first.
  logic       full_found;
  logic [5:0] full_row;
  logic       row_pick;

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
  assign row_select = victim_request ? victim_row : spare_row;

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

  assign row_pick = (victim_request | (drain_enable & spare_ready & ~spare_taken)) & victim_found;

  // One victim per waiting write. The request stays up for a few cycles after
  // its victim commits, until the lookup sees the row draining, so a victim
  // pick made in that time commits only as an ordinary drain.
  logic victim_served;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      victim_served <= 1'b0;
    end else begin
      victim_served <= victim_request & (victim_served | (commit & pick_victim));
    end
  end

  // When the chosen list is the one whose head commits in this cycle, its
  // next line is taken instead, so one DRAM bank can give a line every cycle.
  // The next line is also taken when the head's row may be guarded in the
  // next cycle, by the first beat that enters W1 or by the one that goes on
  // to W2, because a pick that fails there costs the drain port a line slot.
  // Either holds only within the head's epoch, since the ranking behind this
  // pick knew the head and not the line after it.
  logic risky;
  logic same_epoch;
  logic skip_head;

  assign risky = (upcoming_valid && upcoming_row == pick_slot[7:2]) || (guard_first && guard_first_row == pick_slot[7:2]);
  assign same_epoch = pick_next_epoch == pick_epoch;
  assign skip_head = (commit | (risky & ~pick_last)) & pick_heads[chosen_bank] & same_epoch;

  always_ff @(posedge drain_clock) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= row_pick | ((drain_enable | (start & ~drain_on)) & chosen & ~(commit & pick_heads[chosen_bank] & pick_last));
    end
  end

  always_ff @(posedge drain_clock) begin
    if (row_pick) begin
      pick_victim <= victim_request;
      pick_spare <= ~victim_request;
      pick_slot <= {row_select, victim_way};
    end else begin
      pick_victim <= 1'b0;
      pick_spare <= 1'b0;
      // With no list chosen the pick loads slot 0 rather than the first
      // list's head, which has no reset and would keep it unknown.
      pick_slot <= !chosen ? 8'd0 : skip_head ? pick_next : list_head[chosen_bank];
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
