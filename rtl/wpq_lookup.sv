// Lookup pipeline
// Writes and reads pass W1 to W4 in acceptance order. A first beat waits in W1,
// the head of the write buffer, until its last beat is behind it, its tag row
// was read in the cycle before and no hazard holds it, and a read can pass a
// first beat that was placed after it. W2 writes the line state, W3 and W4
// access the macros, and the acknowledgment leaves with the last store.
module wpq_lookup (
  input  logic         clock,
  input  logic         reset_n,

  // write buffer head
  input  logic         write_head_valid,
  input  logic         write_head_last,
  input  logic [7:0]   write_head_id,
  input  logic [31:0]  write_head_address,
  input  logic [255:0] write_head_data,
  input  logic [31:0]  write_head_mask,
  input  logic         write_next_valid,
  input  logic         write_next_last,
  input  logic [31:0]  write_next_address,
  input  logic [31:0]  write_next_mask,
  input  logic         write_closed,
  output logic         write_pop,
  output logic         placed_issue,

  // read buffer head
  input  logic         read_head_valid,
  input  logic         read_head_behind,
  input  logic [7:0]   read_head_id,
  input  logic [31:0]  read_head_address,
  input  logic         read_block,
  output logic         read_pop,

  // tag index
  output logic         tag_read,
  output logic [5:0]   tag_read_row,
  output logic         tag_write,
  output logic [5:0]   tag_write_row,
  output logic [103:0] tag_write_tags,
  input  logic [255:0] tag_read_data,
  input  logic         drain_tag_read,

  // same-line check against the tracker
  output logic [31:0]  check_address,
  input  logic         check_match,

  // line state
  output logic [5:0]   compare_row,
  input  logic [3:0]   compare_valid,
  input  logic [3:0]   compare_draining,
  input  logic [3:0]   compare_lingering,
  output logic         mark,
  output logic [7:0]   mark_slot,
  output logic         mark_allocate,
  output logic         mark_full,
  output logic [4:0]   mark_dram_bank,
  output logic         finish,
  output logic [7:0]   finish_slot,
  output logic [7:0]   sample_slot,
  input  logic         sample_full,

  // drain scheduler
  output logic         guard_first,
  output logic [5:0]   guard_first_row,
  output logic         guard_second,
  output logic [5:0]   guard_second_row,
  output logic         upcoming_valid,
  output logic [5:0]   upcoming_row,
  output logic         first_may_go,
  output logic [4:0]   guard_first_bank,
  output logic         write_second,
  output logic         write_third,
  output logic [7:0]   write_third_slot,
  output logic         victim_request,
  output logic [5:0]   victim_row,
  output logic         row_filled,

  // line store, W3 access and W4 merge
  output logic [7:0]   line_enable,
  output logic         line_write,
  output logic [5:0]   line_row,
  output logic [255:0] line_data,
  output logic [7:0]   merge_enable,
  output logic [5:0]   merge_row,
  output logic [255:0] merge_data,
  output logic [31:0]  merge_mask,
  output logic [7:0]   line_busy,

  // byte-valid store
  output logic         valid_enable,
  output logic         valid_write,
  output logic [7:0]   valid_address,
  output logic [63:0]  valid_data,
  output logic         valid_merge,
  output logic [7:0]   valid_merge_address,
  output logic [63:0]  valid_merge_mask,
  output logic [31:0]  valid_merge_line,
  output logic         valid_busy,

  // read response from W4
  output logic         response,
  output logic [7:0]   response_id,
  output logic         response_hit,
  output logic         response_full,
  output logic [1:0]   response_bank,

  // acknowledgment
  output logic         fe_ack_valid,
  output logic [7:0]   fe_ack_id,

  output logic         writes_in_flight,
  output logic         busy
);

  // hashes of the next first beat and of the read buffer head
  logic        w1_second;
  logic [31:0] candidate_address;
  logic [5:0]  candidate_row;
  logic [25:0] candidate_tag;
  logic [5:0]  read_head_row;
  logic [25:0] read_head_tag;

  assign candidate_address = w1_second ? write_next_address : write_head_address;

  wpq_hash u_write_hash (
    .address (candidate_address),
    .row     (candidate_row),
    .tag     (candidate_tag)
  );

  wpq_hash u_read_hash (
    .address (read_head_address),
    .row     (read_head_row),
    .tag     (read_head_tag)
  );

  // W1 of writes is the head of the write buffer; these are its registers
  logic         w1_fresh;
  logic [31:0]  w1_address;
  logic [5:0]   w1_row;
  logic [4:0]   w1_dram_bank;

  // W1 of reads
  logic         w1_read;
  logic [7:0]   w1_read_id;
  logic [5:0]   w1_read_row;

  // W2 to W4
  logic         w2_valid;
  logic         w2_read;
  logic         w2_last;
  logic [7:0]   w2_id;
  logic [31:0]  w2_address;
  logic [4:0]   w2_dram_bank;
  logic [255:0] w2_data;
  logic [31:0]  w2_mask;
  logic [31:0]  w2_mask_first;
  logic [7:0]   w2_slot;
  logic         w2_hit;
  logic         w2_full_new;
  logic         w2_fills;
  logic [103:0] w2_tags;

  logic         w3_valid;
  logic         w3_read;
  logic         w3_last;
  logic [7:0]   w3_id;
  logic [31:0]  w3_address;
  logic [255:0] w3_data;
  logic [31:0]  w3_mask;
  logic [31:0]  w3_mask_first;
  logic [7:0]   w3_slot;
  logic         w3_hit;
  logic         w3_full_new;
  logic [103:0] w3_tags;

  logic         w4_valid;
  logic         w4_read;
  logic         w4_last;
  logic [7:0]   w4_id;
  logic [31:0]  w4_address;
  logic [255:0] w4_data;
  logic [31:0]  w4_mask;
  logic [31:0]  w4_mask_first;
  logic [7:0]   w4_slot;
  logic         w4_hit;
  logic         w4_line_merge;
  logic         w4_valid_merge;
  logic         w4_full;

  // context of the first beat for its last beat
  logic [7:0]   first_slot;
  logic         first_hit;
  logic         first_full_new;
  logic [31:0]  first_mask;

  logic w1_first;
  logic w2_first;
  logic w3_first;

  assign w1_first = write_head_valid & ~write_head_last & ~w1_second;
  assign w2_first = w2_valid & ~w2_read & ~w2_last;
  assign w3_first = w3_valid & ~w3_read & ~w3_last;

  // allocations still on their way to the tag macro
  logic         w2_allocate;
  logic         w3_allocate;
  logic         bypass;
  logic [103:0] bypass_tags;
  logic [3:0]   reserved;

  assign w2_allocate = w2_first & ~w2_hit;
  assign w3_allocate = w3_first & ~w3_hit;

  // W1 compare, for the read in W1 or else the first beat
  logic [5:0]   compare_row_q;
  logic [25:0]  compare_tag;
  logic         hit;
  logic [1:0]   hit_way;
  logic         hit_draining;
  logic         free_found;
  logic         last_free;
  logic [1:0]   free_way;
  logic         row_draining;
  logic [103:0] new_tags;

  // the row and tag compared in W1 are registered a cycle ahead
  assign compare_row = compare_row_q;

  wpq_tag_compare u_compare (
    .row_data      (tag_read_data),
    .bypass        (bypass),
    .bypass_tags   (bypass_tags),
    .way_valid     (compare_valid),
    .way_reserved  (reserved),
    .way_draining  (compare_draining),
    .way_lingering (compare_lingering),
    .tag           (compare_tag),
    .hit           (hit),
    .hit_way       (hit_way),
    .hit_draining  (hit_draining),
    .free_found    (free_found),
    .last_free     (last_free),
    .free_way      (free_way),
    .row_draining  (row_draining),
    .new_tags      (new_tags)
  );

  // W1 decisions
  logic partner;
  logic reads_first;
  logic first_go;
  logic full_miss;
  logic discard;
  logic drop_orphan;
  logic read_go;
  logic tag_free;
  logic first_read;
  logic victim_wait;

  assign partner = ~w1_second & write_next_valid & write_next_last;
  assign reads_first = w1_read | (read_head_valid & ~read_head_behind);
  assign check_address = w1_address;

  // The same-line check and the compare both end here; keep this cone lean.
  // Nothing wide loads on first_go, only flags and the buffer pointers.
  assign first_go = w1_first & partner & w1_fresh & ~reads_first & ~check_match & (hit ? ~hit_draining : free_found);
  assign full_miss = w1_first & w1_fresh & ~reads_first & ~hit & ~free_found;
  assign discard = w1_first & ~partner & write_closed;
  assign drop_orphan = write_head_valid & write_head_last & ~w1_second;

  // A first beat that found its row full stays so until a fresh compare says
  // otherwise, so its victim request and guard do not flicker.
  logic still_full;

  assign still_full = full_miss | (victim_wait & w1_first & ~w1_fresh & ~discard);

  assign tag_free = ~w3_allocate & ~drain_tag_read;
  assign read_go = read_head_valid & ~read_head_behind & tag_free & ~(w1_second & first_hit) & ~read_block;

  // The first beat in W1 reads its row in every free cycle; while the last
  // beat of the previous write is in W1, the next first beat reads ahead.
  assign first_read = tag_free & ~read_go & ((w1_first & ~discard) | (w1_second & write_next_valid & ~write_next_last));

  assign write_pop = first_go | w1_second | discard | drop_orphan;
  assign read_pop = read_go;
  assign placed_issue = first_go;

  // tag port: allocation write, then drain, then the read, then a first beat
  assign tag_read = read_go | first_read;
  assign tag_read_row = read_go ? read_head_row : candidate_row;
  assign tag_write = w3_allocate;
  assign tag_write_row = w3_slot[7:2];
  assign tag_write_tags = w3_tags;

  // The bypass is decided a cycle ahead, from the allocations that will be
  // in W2 and W3 and the row that will be compared, so that the late tag data
  // meets only the comparators on its way to the W1 decision. The W2 one wins,
  // since its row already holds the W3 one.
  logic       bypass_second;
  logic       bypass_third;
  logic       bypass_from_second;
  logic [5:0] compare_row_next;

  assign compare_row_next = read_go ? read_head_row : candidate_row;
  assign bypass_second = first_go & ~hit & (w1_row == compare_row_next);
  assign bypass_third = w2_allocate & (w2_slot[7:2] == compare_row_next);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bypass <= 1'b0;
      bypass_from_second <= 1'b0;
      reserved <= '0;
    end else begin
      bypass <= bypass_second | bypass_third;
      bypass_from_second <= bypass_second;
      for (int way = 0; way < 4; way++) begin
        reserved[way] <= bypass_second && free_way == way[1:0];
      end
    end
  end

  assign bypass_tags = bypass_from_second ? w2_tags : w3_tags;

  // the registered bypass is the one of the allocations now in W2 and W3
  always_comb begin
    if (reset_n) begin
      assert (bypass == ((w2_allocate && w2_slot[7:2] == compare_row) || (w3_allocate && w3_slot[7:2] == compare_row)));
      assert (reserved == ((w2_allocate && w2_slot[7:2] == compare_row) ? 4'b0001 << w2_slot[1:0] : 4'b0000));
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      w1_second <= 1'b0;
      w1_fresh <= 1'b0;
      w1_read <= 1'b0;
      victim_wait <= 1'b0;
      victim_request <= 1'b0;
    end else begin
      w1_second <= first_go;
      w1_fresh <= first_read & ~first_go;
      w1_read <= read_go;
      victim_wait <= still_full;
      victim_request <= still_full & ~row_draining;
    end
  end

  always_ff @(posedge clock) begin
    victim_row <= w1_row;
    w1_address <= candidate_address;
    w1_row <= candidate_row;
    w1_dram_bank <= candidate_address[11:7];
    compare_row_q <= compare_row_next;
    if (read_go) begin
      compare_tag <= read_head_tag;
      w1_read_id <= read_head_id;
      w1_read_row <= read_head_row;
    end else begin
      compare_tag <= candidate_tag;
    end
  end

  // Drains keep off the row of a first beat that may go on in this cycle,
  // and of W2. A first beat that cannot go on for a registered reason does
  // not hold its row, so it never blocks the drain that it waits for.
  assign first_may_go = w1_first & partner & w1_fresh & ~reads_first;
  assign guard_first = first_may_go & ~victim_wait;
  assign guard_first_row = w1_row;
  assign guard_second = w2_first;
  assign guard_second_row = w2_slot[7:2];

  // the first beat that can be in W1 in the next cycle
  assign upcoming_valid = w1_second ? (write_next_valid & ~write_next_last) : (write_head_valid & ~write_head_last);
  assign upcoming_row = candidate_row;

  assign guard_first_bank = w1_dram_bank;

  // writes in W2 and W3, whose lines can still be pending in the next cycle
  assign write_second = w2_valid & ~w2_read;
  assign write_third = w3_valid & ~w3_read;
  assign write_third_slot = w3_slot;

  // W2
  logic w1_write;

  assign w1_write = w1_first | w1_second;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      w2_valid <= 1'b0;
    end else begin
      w2_valid <= w1_read | first_go | w1_second;
    end
  end

  always_ff @(posedge clock) begin
    if (w1_read) begin
      w2_read <= 1'b1;
      w2_last <= 1'b0;
      w2_id <= w1_read_id;
      w2_slot <= {w1_read_row, hit_way};
      w2_hit <= hit;
    end else if (w1_write) begin
      w2_read <= 1'b0;
      w2_last <= w1_second;
      w2_id <= write_head_id;
      w2_address <= w1_address;
      w2_dram_bank <= w1_dram_bank;
      w2_data <= write_head_data;
      w2_mask <= write_head_mask;
      w2_tags <= new_tags;
      if (w1_second) begin
        w2_slot <= first_slot;
        w2_hit <= first_hit;
        w2_full_new <= first_full_new;
        w2_mask_first <= first_mask;
      end else begin
        w2_slot <= {w1_row, hit ? hit_way : free_way};
        w2_hit <= hit;
        w2_full_new <= (&write_head_mask) & (&write_next_mask);
        w2_fills <= last_free;
        w2_mask_first <= write_head_mask;
      end
    end
  end

  // context of the first beat, kept for its last beat
  always_ff @(posedge clock) begin
    if (w1_first) begin
      first_slot <= {w1_row, hit ? hit_way : free_way};
      first_hit <= hit;
      first_full_new <= (&write_head_mask) & (&write_next_mask);
      first_mask <= write_head_mask;
    end
  end

  assign mark = w2_first;
  assign row_filled = w2_first & ~w2_hit & w2_fills;
  assign mark_slot = w2_slot;
  assign mark_allocate = ~w2_hit;
  assign mark_full = w2_full_new;
  assign mark_dram_bank = w2_dram_bank;

  // W3
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      w3_valid <= 1'b0;
    end else begin
      w3_valid <= w2_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (w2_valid) begin
      w3_read <= w2_read;
      w3_last <= w2_last;
      w3_id <= w2_id;
      w3_address <= w2_address;
      w3_data <= w2_data;
      w3_mask <= w2_mask;
      w3_mask_first <= w2_mask_first;
      w3_slot <= w2_slot;
      w3_hit <= w2_hit;
      w3_full_new <= w2_full_new;
      w3_tags <= w2_tags;
    end
  end

  logic       w3_write;
  logic       w3_some;
  logic       w3_every;
  logic       w3_line_merge;
  logic       w3_valid_merge;
  logic       w3_finish;
  logic [2:0] w3_macro;

  assign w3_write = w3_valid & ~w3_read;
  assign w3_some = |w3_mask;
  assign w3_every = &w3_mask;
  assign w3_line_merge = w3_write & w3_hit & w3_some & ~w3_every;
  assign w3_valid_merge = w3_write & w3_last & w3_hit & ~sample_full;
  assign w3_finish = w3_write & w3_last & ~w3_line_merge & ~w3_valid_merge;
  assign w3_macro = {w3_slot[7:6], w3_last};
  assign sample_slot = w3_slot;

  always_comb begin
    line_enable = '0;
    if (w3_write && w3_some) begin
      line_enable[w3_macro] = 1'b1;
    end else if (w3_valid && w3_read && w3_hit) begin
      line_enable[{w3_slot[7:6], 1'b0}] = 1'b1;
      line_enable[{w3_slot[7:6], 1'b1}] = 1'b1;
    end
  end

  assign line_write = w3_write & ~w3_line_merge;
  assign line_row = w3_slot[5:0];
  assign line_data = w3_data;

  // A miss writes the word outright; a held partial line is merged at W4,
  // and a read of a partial line fetches its mask.
  assign valid_enable = (w3_write & w3_last & (~w3_hit | ~sample_full)) | (w3_valid & w3_read & w3_hit & ~sample_full);
  assign valid_write = w3_write & ~w3_hit;
  assign valid_address = w3_slot;
  assign valid_data = w3_full_new ? {32'd0, w3_address} : {w3_mask, w3_mask_first};

  // W4
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      w4_valid <= 1'b0;
    end else begin
      w4_valid <= w3_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (w3_valid) begin
      w4_read <= w3_read;
      w4_last <= w3_last;
      w4_id <= w3_id;
      w4_address <= w3_address;
      w4_data <= w3_data;
      w4_mask <= w3_mask;
      w4_mask_first <= w3_mask_first;
      w4_slot <= w3_slot;
      w4_hit <= w3_hit;
      w4_line_merge <= w3_line_merge;
      w4_valid_merge <= w3_valid_merge;
      w4_full <= sample_full;
    end
  end

  logic w4_write;
  logic w4_finish;
  logic younger_same;

  assign w4_write = w4_valid & ~w4_read;

  always_comb begin
    merge_enable = '0;
    if (w4_write && w4_line_merge) begin
      merge_enable[{w4_slot[7:6], w4_last}] = 1'b1;
    end
  end

  assign merge_row = w4_slot[5:0];
  assign merge_data = w4_data;
  assign merge_mask = w4_mask;

  assign valid_merge = w4_write & w4_valid_merge;
  assign valid_merge_address = w4_slot;
  assign valid_merge_mask = {w4_mask, w4_mask_first};
  assign valid_merge_line = w4_address;

  // A younger write to the same slot that is already marked keeps it pending.
  assign w4_finish = w4_write & w4_last & (w4_line_merge | w4_valid_merge);
  assign younger_same = w3_write & (w3_slot == w4_slot);
  assign finish = w3_finish | (w4_finish & ~younger_same);
  assign finish_slot = w3_finish ? w3_slot : w4_slot;

  // macros the pipeline holds this cycle
  always_comb begin
    line_busy = line_enable | merge_enable;
  end

  assign valid_busy = (w3_write & w3_last) | (w3_valid & w3_read & w3_hit) | (w4_write & w4_valid_merge);

  // read response
  assign response = w4_valid & w4_read;
  assign response_id = w4_id;
  assign response_hit = w4_hit;
  assign response_full = w4_full;
  assign response_bank = w4_slot[7:6];

  // acknowledgment
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fe_ack_valid <= 1'b0;
    end else begin
      fe_ack_valid <= w3_finish | w4_finish;
    end
  end

  always_ff @(posedge clock) begin
    if (w3_finish) begin
      fe_ack_id <= w3_id;
    end else if (w4_finish) begin
      fe_ack_id <= w4_id;
    end
  end

  assign writes_in_flight = (w2_valid & ~w2_read) | w3_write | w4_write;
  assign busy = w1_second | w1_read | w2_valid | w3_valid | w4_valid | victim_request | victim_wait | w1_fresh;

endmodule
