// Drain-in-flight tracker
// An entry is reserved when a line is chosen for drain, gets the line address
// when the line goes to the drain port, and retires on dr_done. The same-line
// check compares a write's address against every entry that holds an address.
// The next free entry is encoded a cycle ahead, so an entry that retires in a
// cycle is handed out at the earliest in the next one.
module wpq_tracker #(
  parameter int DRAIN_DEPTH = 16
) (
  input  logic        clock,
  input  logic        reset_n,

  output logic        credit,
  output logic [4:0]  free_entry,
  input  logic        reserve,

  input  logic        publish,
  input  logic [4:0]  publish_entry,
  input  logic [31:0] publish_address,

  input  logic        dr_done_valid,
  input  logic [4:0]  dr_done_id,

  input  logic [31:0] check_address,
  output logic        check_match,

  output logic [31:0] dram_bank_busy,
  output logic [5:0]  in_flight,
  output logic        empty
);

  logic [DRAIN_DEPTH-1:0] used;
  logic [DRAIN_DEPTH-1:0] held;
  logic [31:0]            address [DRAIN_DEPTH];
  logic [DRAIN_DEPTH-1:0] used_next;
  logic [DRAIN_DEPTH-1:0] retire;
  logic [DRAIN_DEPTH-1:0] match;
  logic                   done_valid;
  logic [4:0]             done_id;

  // completion registered at the pins
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= dr_done_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (dr_done_valid) begin
      done_id <= dr_done_id;
    end
  end

  always_comb begin
    for (int entry = 0; entry < DRAIN_DEPTH; entry++) begin
      retire[entry] = done_valid && done_id == entry[4:0];
    end
  end

  always_comb begin
    for (int entry = 0; entry < DRAIN_DEPTH; entry++) begin
      used_next[entry] = (used[entry] & ~retire[entry]) | (reserve && free_entry == entry[4:0]);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      used <= '0;
      held <= '0;
    end else begin
      used <= used_next;
      for (int entry = 0; entry < DRAIN_DEPTH; entry++) begin
        if (retire[entry]) begin
          held[entry] <= 1'b0;
        end else if (publish && publish_entry == entry[4:0]) begin
          held[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < DRAIN_DEPTH; entry++) begin
      if (publish && publish_entry == entry[4:0]) begin
        address[entry] <= publish_address;
      end
    end
  end

  // Next free entry, lowest first. Both candidates, with and without the
  // entry reserved in this cycle, are encoded from registers, so the
  // reservation only picks between them.
  logic [DRAIN_DEPTH-1:0] open_entries;
  logic [DRAIN_DEPTH-1:0] open_after;
  logic [4:0]             first_open;
  logic                   first_found;
  logic [4:0]             after_open;
  logic                   after_found;

  assign open_entries = ~used | retire;

  always_comb begin
    for (int entry = 0; entry < DRAIN_DEPTH; entry++) begin
      open_after[entry] = open_entries[entry] && free_entry != entry[4:0];
    end
  end

  always_comb begin
    first_open = '0;
    first_found = 1'b0;
    after_open = '0;
    after_found = 1'b0;
    for (int entry = DRAIN_DEPTH - 1; entry >= 0; entry--) begin
      if (open_entries[entry]) begin
        first_open = entry[4:0];
        first_found = 1'b1;
      end
      if (open_after[entry]) begin
        after_open = entry[4:0];
        after_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit <= 1'b0;
      free_entry <= '0;
    end else if (reserve) begin
      credit <= after_found;
      free_entry <= after_open;
    end else begin
      credit <= first_found;
      free_entry <= first_open;
    end
  end

  // no address is held by two entries
  always_comb begin
    if (reset_n && publish) begin
      for (int entry = 0; entry < DRAIN_DEPTH; entry++) begin
        assert (!(held[entry] && !retire[entry] && address[entry] == publish_address));
      end
    end
  end

  // same-line check
  always_comb begin
    for (int entry = 0; entry < DRAIN_DEPTH; entry++) begin
      match[entry] = held[entry] && address[entry] == check_address;
    end
  end

  assign check_match = |match;

  // DRAM banks with a line in flight
  logic [31:0] bank_busy_next;

  always_comb begin
    bank_busy_next = '0;
    for (int entry = 0; entry < DRAIN_DEPTH; entry++) begin
      if (held[entry]) begin
        bank_busy_next[address[entry][11:7]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dram_bank_busy <= '0;
    end else begin
      dram_bank_busy <= bank_busy_next;
    end
  end

  // entries in use
  logic retire_used;

  assign retire_used = |(retire & used);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      in_flight <= '0;
    end else if (reserve != retire_used) begin
      if (reserve) begin
        in_flight <= in_flight + 6'd1;
      end else begin
        in_flight <= in_flight - 6'd1;
      end
    end
  end

  assign empty = in_flight == 6'd0;

endmodule
