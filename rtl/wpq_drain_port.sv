// Drain port
// A complete line buffer leaves as two beats on consecutive cycles, from flops
// at the pins. The line's slot is freed and its tracker entry gets the address
// at the edge that loads the first beat, so the same-line check never misses it.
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

  assign full = buffer_full[current];
  assign take = complete[current] & (~dr_valid | dr_last);
  assign second = dr_valid & ~dr_last;

  wpq_unhash u_unhash (
    .tag     (buffer_tag[current]),
    .row     (buffer_slot[current][7:2]),
    .address (tag_address)
  );

  assign publish = take;
  assign publish_entry = buffer_entry[current];
  assign publish_address = full ? buffer_word[current][31:0] : tag_address;
  assign publish_slot = buffer_slot[current];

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
      dr_id <= publish_entry;
      dr_addr <= publish_address;
      dr_data <= buffer_half0[current];
      dr_mask <= full ? '1 : buffer_word[current][31:0];
    end else if (second) begin
      dr_data <= buffer_half1[current];
      dr_mask <= full ? '1 : buffer_word[current][63:32];
    end
  end

endmodule
