// Drain scheduler
// Draining runs from the high watermark down to the low one, and always during
// a flush. Each cycle we rank the DRAM-bank list heads by age epoch, with a
// bank that has a line in flight losing ties, and register the oldest head; a
// victim request for a full row overrides that choice. The next cycle commits
// the registered line if it is still free of writes, outside the rows the
// lookup pipeline is using, and a tracker entry and the readout can take it.
module wpq_drain_sched (
  input  logic         clock,
  input  logic         drain_clock,
  input  logic         reset_n,

  input  logic [8:0]   cfg_high_watermark,
  input  logic [8:0]   cfg_low_watermark,
  input  logic         cfg_urgent_enable,
  input  logic         flush,
  input  logic [8:0]   occupancy,

  input  logic [31:0]  list_nonempty,
  input  logic [7:0]   list_head [32],
  input  logic [2:0]   head_epoch [32],
  input  logic [2:0]   current_epoch,
  input  logic [31:0]  dram_bank_busy,

  input  logic         victim_request,
  input  logic [5:0]   victim_row,
  input  logic         victim_found,
  input  logic [1:0]   victim_way,

  output logic [7:0]   pick_slot,
  input  logic         pick_valid_line,
  input  logic         pick_draining,
  input  logic         pick_pending,

  input  logic         guard_first,
  input  logic [5:0]   guard_first_row,
  input  logic         guard_second,
  input  logic [5:0]   guard_second_row,
  input  logic         append,
  input  logic [4:0]   append_dram_bank,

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
  logic drain_on;
  logic above_high;
  logic drain_enable;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      drain_on <= 1'b0;
      above_high <= 1'b0;
      dr_urgent <= 1'b0;
    end else begin
      above_high <= occupancy >= cfg_high_watermark;
      dr_urgent <= flush | (cfg_urgent_enable & (occupancy >= cfg_high_watermark));
      if (occupancy >= cfg_high_watermark) begin
        drain_on <= 1'b1;
      end else if (occupancy <= cfg_low_watermark) begin
        drain_on <= 1'b0;
      end
    end
  end

  assign drain_enable = drain_on | flush;

  // rank the list heads: age epoch first, then no line in flight
  logic [3:0]  key [32];
  logic [15:0] present;
  logic [3:0]  best;
  logic [3:0]  key_q [32];
  logic [3:0]  best_q;

  always_comb begin
    present = '0;
    for (int bank = 0; bank < 32; bank++) begin
      key[bank] = {current_epoch - head_epoch[bank], flush | ~dram_bank_busy[bank]};
      if (list_nonempty[bank]) begin
        present[key[bank]] = 1'b1;
      end
    end
  end

  always_comb begin
    best = '0;
    for (int value = 0; value < 16; value++) begin
      if (present[value]) begin
        best = value[3:0];
      end
    end
  end

  always_ff @(posedge drain_clock) begin
    best_q <= best;
    for (int bank = 0; bank < 32; bank++) begin
      key_q[bank] <= key[bank];
    end
  end

  // register the pick
  logic        pick_valid;
  logic        pick_victim;
  logic [4:0]  pick_bank;
  logic [31:0] candidate;
  logic        chosen;
  logic [4:0]  chosen_bank;

  always_comb begin
    for (int bank = 0; bank < 32; bank++) begin
      candidate[bank] = list_nonempty[bank] && key_q[bank] == best_q && !(pick_valid && !pick_victim && pick_bank == bank[4:0]);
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

  always_ff @(posedge drain_clock) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= (victim_request & victim_found) | (drain_enable & chosen);
    end
  end

  always_ff @(posedge drain_clock) begin
    if (victim_request && victim_found) begin
      pick_victim <= 1'b1;
      pick_slot <= {victim_row, victim_way};
    end else begin
      pick_victim <= 1'b0;
      pick_slot <= list_head[chosen_bank];
      pick_bank <= chosen_bank;
    end
  end

  assign pick_pending_any = pick_valid;
  assign drain_on_any = drain_enable;

  // commit
  logic guarded;
  logic append_clash;

  assign guarded = (guard_first && guard_first_row == pick_slot[7:2]) || (guard_second && guard_second_row == pick_slot[7:2]);
  assign append_clash = append && (pick_victim || append_dram_bank == pick_bank);
  assign commit = pick_valid & (pick_victim | drain_enable) & pick_valid_line & ~pick_draining & ~pick_pending & ~guarded & ~append_clash & credit & readout_accept;

  // Reads give way to drains at or above the high watermark, and during a
  // flush until the queue has been read out completely.
  assign read_block = (above_high & (pick_valid | readout_busy)) | (flush & (occupancy != 9'd0));

endmodule
