// Slot decoder, 8 to 256 with enable
module wpq_decode (
  input  logic         enable,
  input  logic [7:0]   slot,
  output logic [255:0] select
);

  logic [15:0] high;
  logic [15:0] low;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      high[index] = enable && slot[7:4] == index[3:0];
      low[index] = slot[3:0] == index[3:0];
    end
  end

  always_comb begin
    for (int index = 0; index < 256; index++) begin
      select[index] = high[index / 16] & low[index % 16];
    end
  end

endmodule
