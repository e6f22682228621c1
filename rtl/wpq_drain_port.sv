// Drain port
// A complete line buffer leaves as two beats on consecutive cycles, from flops
// at the pins. As soon as a buffer is complete, its tracker entry gets the
// address, one edge after the readout freed the line's slot; in that one
// cycle the lookup still matches the freed way, so the same-line check never
// misses the line.
module wpq_drain_port (
  input  logic         clock,
  input  logic         reset_n,

  input  logic [1:0]   complete,
  input  logic [255:0] buffer_half0 [2],
  input  logic [255:0] buffer_half1 [2],
  input  logic [63:0]  buffer_word [2],
  input  logic [25:0]  buffer_tag [2],
  input  logic [7:0]   buffer_slot [2],
  input  logic [4:0]   buffer_entry [2],
  input  logic         buffer_full [2],
  output logic [1:0]   release_buffer,

  output logic         publish,
  output logic [4:0]   publish_entry,
  output logic [31:0]  publish_address,
  output logic [7:0]   publish_slot,

  output logic         dr_valid,
  output logic         dr_last,
  output logic [4:0]   dr_id,
  output logic [31:0]  dr_addr,
  output logic [255:0] dr_data,
  output logic [31:0]  dr_mask
);

  logic        current;
  logic        take;
  logic        second;
  logic        full;
  logic [31:0] tag_address;
  logic [31:0] line_address;

  assign full = buffer_full[current];
  assign take = complete[current] & (~dr_valid | dr_last);
  assign second = dr_valid & ~dr_last;

  wpq_unhash u_unhash (
    .tag     (buffer_tag[current]),
    .row     (buffer_slot[current][7:2]),
    .address (tag_address)
  );

  assign line_address = full ? buffer_word[current][31:0] : tag_address;

  // announce each complete buffer once, the older one first
  logic [1:0]  announced;
  logic [1:0]  waiting;
  logic        chosen;
  logic [31:0] chosen_tag_address;

  assign waiting = complete & ~announced;
  assign chosen = waiting[current] ? current : ~current;

  wpq_unhash u_publish_unhash (
    .tag     (buffer_tag[chosen]),
    .row     (buffer_slot[chosen][7:2]),
    .address (chosen_tag_address)
  );

  assign publish = |waiting;
  assign publish_entry = buffer_entry[chosen];
  assign publish_address = buffer_full[chosen] ? buffer_word[chosen][31:0] : chosen_tag_address;
  assign publish_slot = buffer_slot[chosen];

  // one buffer completes at a time, so each is announced at its first edge
  always_comb begin
    if (reset_n) begin
      assert (!(waiting[0] && waiting[1]));
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      announced <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (release_buffer[buffer]) begin
          announced[buffer] <= 1'b0;
        end else if (publish && chosen == buffer[0]) begin
          announced[buffer] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    release_buffer = '0;
    release_buffer[current] = second;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      current <= 1'b0;
      dr_valid <= 1'b0;
      dr_last <= 1'b0;
    end else begin
      current <= current ^ second;
      if (take) begin
        dr_valid <= 1'b1;
        dr_last <= 1'b0;
      end else if (second) begin
        dr_last <= 1'b1;
      end else begin
        dr_valid <= 1'b0;
        dr_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (take) begin
      dr_id <= buffer_entry[current];
      dr_addr <= line_address;
      dr_data <= buffer_half0[current];
      dr_mask <= full ? '1 : buffer_word[current][31:0];
    end else if (second) begin
      dr_data <= buffer_half1[current];
      dr_mask <= full ? '1 : buffer_word[current][63:32];
    end
  end

endmodule
