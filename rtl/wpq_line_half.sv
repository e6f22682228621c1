// Line-store half of one queue bank, with its merge
// Write data is chosen byte by byte between the half's store bus and this
// macro's own read data. For a merge at W4 the read data is the half that W3
// read, so the loop from read data through the byte mux back to the write port
// is one cycle; it is not pipelined, because the next write to this half must
// see the merged bytes.
module wpq_line_half (
  input  logic         clock,

  input  logic         pipe_enable,
  input  logic         pipe_write,
  input  logic [5:0]   pipe_row,
  input  logic         merge_enable,
  input  logic [5:0]   merge_row,
  input  logic         drain_enable,
  input  logic [5:0]   drain_row,

  input  logic [255:0] store_data,
  input  logic [31:0]  store_mask,

  output logic [255:0] read_data
);

  logic         enable;
  logic         write;
  logic [5:0]   address;
  logic [255:0] write_data;

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (store_mask[byte_index]) begin
        write_data[8*byte_index +: 8] = store_data[8*byte_index +: 8];
      end else begin
        write_data[8*byte_index +: 8] = read_data[8*byte_index +: 8];
      end
    end
  end

  // the merge owns the macro; the pipeline and the drain never meet it here
  assign enable = merge_enable | pipe_enable | drain_enable;
  assign write = merge_enable | (pipe_enable & pipe_write);

  always_comb begin
    if (merge_enable) begin
      address = merge_row;
    end else if (pipe_enable) begin
      address = pipe_row;
    end else begin
      address = drain_row;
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
