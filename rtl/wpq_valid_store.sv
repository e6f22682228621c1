// Byte-valid store
// A partial line keeps its 64-bit byte mask here and a full line its address.
// A write to a held partial line reads the word at W3 and writes the union of
// the masks back at W4; when the union is complete the word becomes the line
// address and the line is marked full in the same cycle.
module wpq_valid_store (
  input  logic        clock,

  input  logic        pipe_enable,
  input  logic        pipe_write,
  input  logic [7:0]  pipe_address,
  input  logic [63:0] pipe_data,

  input  logic        merge_enable,
  input  logic [7:0]  merge_address,
  input  logic [63:0] merge_mask,
  input  logic [31:0] merge_line,
  output logic        make_full,

  input  logic        drain_enable,
  input  logic [7:0]  drain_address,

  output logic [63:0] read_data
);

  logic [63:0] merged;
  logic        complete;
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [63:0] write_data;

  assign merged = read_data | merge_mask;
  assign complete = &merged;
  assign make_full = merge_enable & complete;

  always_comb begin
    if (merge_enable) begin
      enable = 1'b1;
      write = 1'b1;
      address = merge_address;
      write_data = complete ? {32'd0, merge_line} : merged;
    end else if (pipe_enable) begin
      enable = 1'b1;
      write = pipe_write;
      address = pipe_address;
      write_data = pipe_data;
    end else begin
      enable = drain_enable;
      write = 1'b0;
      address = drain_address;
      write_data = pipe_data;
    end
  end

  wpq_sram_256x64 u_ram (
    .clock      (clock),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
