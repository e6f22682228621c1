// Line address hash
module wpq_hash (
  input  logic [31:0] address,
  output logic [5:0]  row,
  output logic [25:0] tag
);

  logic [5:0] fold;

  assign fold = address[5:0] ^ address[11:6] ^ address[17:12] ^ address[23:18] ^ address[29:24] ^ {4'b0000, address[31:30]};

  // row is {queue bank, set}, the bank being the two low bits of the fold
  assign row = {fold[1:0], fold[5:2]};
  assign tag = address[31:6];

endmodule
