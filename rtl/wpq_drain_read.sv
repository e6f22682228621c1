// Drain readout
// A committed line is read out part by part (byte-valid word, both halves and,
// for a partial line, its tag) in cycles that the lookup pipeline leaves free.
// The parts land in one of two line buffers, which the drain port empties in
// turn, so the next line can be read out while the previous one is sent.
module wpq_drain_read (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         commit,
  input  logic [7:0]   commit_slot,
  input  logic [4:0]   commit_entry,
  input  logic         commit_full,
  output logic         accept,
  output logic         busy,
  output logic         activity,

  input  logic [7:0]   line_busy,
  input  logic         valid_busy,
  input  logic         tag_busy,

  output logic [7:0]   line_enable,
  output logic [5:0]   line_row,
  output logic         valid_enable,
  output logic [7:0]   valid_address,
  output logic         tag_enable,
  output logic [5:0]   tag_row,

  input  logic [255:0] half_data [8],
  input  logic [63:0]  valid_data,
  input  logic [255:0] tag_data,

  input  logic [1:0]   release_buffer,
  output logic [1:0]   complete,
  output logic         free,
  output logic [7:0]   free_slot,
  output logic [255:0] buffer_half0 [2],
  output logic [255:0] buffer_half1 [2],
  output logic [63:0]  buffer_word [2],
  output logic [25:0]  buffer_tag [2],
  output logic [7:0]   buffer_slot [2],
  output logic [4:0]   buffer_entry [2],
  output logic         buffer_full [2]
);

  // line being read out; need is {tag, half 1, half 0, word}
  logic       line_valid;
  logic [7:0] line_slot;
  logic [4:0] line_entry;
  logic       line_full;
  logic [3:0] line_need;
  logic       line_buffer;
  logic       target_ok;
  logic [3:0] issue;
  logic [3:0] need_next;
  logic       line_done;

  assign target_ok = ~complete[line_buffer] | release_buffer[line_buffer];

  assign issue[0] = line_valid & target_ok & line_need[0] & ~valid_busy;
  assign issue[1] = line_valid & target_ok & line_need[1] & ~line_busy[{line_slot[7:6], 1'b0}];
  assign issue[2] = line_valid & target_ok & line_need[2] & ~line_busy[{line_slot[7:6], 1'b1}];
  assign issue[3] = line_valid & target_ok & line_need[3] & ~tag_busy;
  assign need_next = line_need & ~issue;
  assign line_done = line_valid & (need_next == 4'd0);
  assign accept = ~line_valid | line_done;
  assign busy = line_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      line_valid <= 1'b0;
      line_need <= '0;
      line_buffer <= 1'b0;
    end else begin
      line_buffer <= line_buffer ^ line_done;
      if (commit) begin
        line_valid <= 1'b1;
        line_need <= {~commit_full, 3'b111};
      end else begin
        line_valid <= line_valid & ~line_done;
        line_need <= need_next;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (commit) begin
      line_slot <= commit_slot;
      line_entry <= commit_entry;
      line_full <= commit_full;
    end
  end

  always_comb begin
    line_enable = '0;
    line_enable[{line_slot[7:6], 1'b0}] = issue[1];
    line_enable[{line_slot[7:6], 1'b1}] = issue[2];
  end

  assign line_row = line_slot[5:0];
  assign valid_enable = issue[0];
  assign valid_address = line_slot;
  assign tag_enable = issue[3];
  assign tag_row = line_slot[7:2];

  // parts arriving from the macros
  logic [3:0] arrive;
  logic       arrive_buffer;
  logic [7:0] arrive_slot;
  logic [4:0] arrive_entry;
  logic       arrive_full;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      arrive <= '0;
    end else begin
      arrive <= issue;
    end
  end

  always_ff @(posedge clock) begin
    if (|issue) begin
      arrive_buffer <= line_buffer;
      arrive_slot <= line_slot;
      arrive_entry <= line_entry;
      arrive_full <= line_full;
    end
  end

  // line buffers
  logic [3:0] got [2];
  logic [1:0] finishing;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [3:0] land;
    logic [3:0] have;

    assign land = (arrive_buffer == buffer[0]) ? arrive : 4'd0;
    assign have = got[buffer] | land;
    assign finishing[buffer] = (|land) & have[0] & have[1] & have[2] & (have[3] | arrive_full);

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        got[buffer] <= '0;
      end else begin
        got[buffer] <= (got[buffer] & {4{~release_buffer[buffer]}}) | land;
      end
    end

    always_ff @(posedge clock) begin
      if (|land) begin
        buffer_slot[buffer] <= arrive_slot;
        buffer_entry[buffer] <= arrive_entry;
        buffer_full[buffer] <= arrive_full;
      end
      if (land[0]) begin
        buffer_word[buffer] <= valid_data;
      end
      if (land[1]) begin
        buffer_half0[buffer] <= half_data[{arrive_slot[7:6], 1'b0}];
      end
      if (land[2]) begin
        buffer_half1[buffer] <= half_data[{arrive_slot[7:6], 1'b1}];
      end
      if (land[3]) begin
        buffer_tag[buffer] <= tag_data[64*arrive_slot[1:0] +: 26];
      end
    end

    assign complete[buffer] = got[buffer][0] & got[buffer][1] & got[buffer][2] & (got[buffer][3] | buffer_full[buffer]);
  end

  // The slot is released at the edge where its last part lands, a cycle
  // before the buffer shows complete and the tracker gets the address.
  assign free = |finishing;
  assign free_slot = arrive_slot;

  assign activity = line_valid | (|arrive) | (|got[0]) | (|got[1]);

endmodule
