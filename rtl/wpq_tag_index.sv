// Tag index
module wpq_tag_index (
  input  logic         clock,

  input  logic         write,
  input  logic [5:0]   write_row,
  input  logic [103:0] write_tags,

  input  logic         drain_read,
  input  logic [5:0]   drain_row,

  input  logic         lookup_read,
  input  logic [5:0]   lookup_row,

  output logic [255:0] read_data
);

  logic [255:0] write_data;
  logic [5:0]   address;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      write_data[64*way +: 64] = {38'd0, write_tags[26*way +: 26]};
    end
  end

  always_comb begin
    if (write) begin
      address = write_row;
    end else if (drain_read) begin
      address = drain_row;
    end else begin
      address = lookup_row;
    end
  end

  wpq_sram_64x256 u_ram (
    .clock      (clock),
    .enable     (write | drain_read | lookup_read),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
