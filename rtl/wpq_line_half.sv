// Line-store half of one queue bank, with its merge
// The merge takes this macro's read data from W3, replaces the bytes that the
// W4 beat enables and writes the result back in the same cycle. The loop is not
// pipelined, because the next write to this half must see the merged bytes.
module wpq_line_half (
  input  logic         clock,

  input  logic         pipe_enable,
  input  logic         pipe_write,
  input  logic [5:0]   pipe_row,
  input  logic [255:0] pipe_data,

  input  logic         merge_enable,
  input  logic [5:0]   merge_row,
  input  logic [255:0] merge_data,
  input  logic [31:0]  merge_mask,

  input  logic         drain_enable,
  input  logic [5:0]   drain_row,

  output logic [255:0] read_data
);

  logic [255:0] merged;
  logic         enable;
  logic         write;
  logic [5:0]   address;
  logic [255:0] write_data;

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (merge_mask[byte_index]) begin
        merged[8*byte_index +: 8] = merge_data[8*byte_index +: 8];
      end else begin
        merged[8*byte_index +: 8] = read_data[8*byte_index +: 8];
      end
    end
  end

  // the merge owns the macro; the pipeline and the drain never meet it here
  always_comb begin
    if (merge_enable) begin
      enable = 1'b1;
      write = 1'b1;
      address = merge_row;
      write_data = merged;
    end else if (pipe_enable) begin
      enable = 1'b1;
      write = pipe_write;
      address = pipe_row;
      write_data = pipe_data;
    end else begin
      enable = drain_enable;
      write = 1'b0;
      address = drain_row;
      write_data = pipe_data;
    end
  end

  wpq_sram_64x256 u_ram (
    .clock      (clock),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
