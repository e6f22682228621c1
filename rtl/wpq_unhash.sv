// Line address from tag and row
module wpq_unhash (
  input  logic [25:0] tag,
  input  logic [5:0]  row,
  output logic [31:0] address
);

  logic [5:0] fold;
  logic [5:0] upper;

  assign fold = {row[3:0], row[5:4]};
  assign upper = tag[5:0] ^ tag[11:6] ^ tag[17:12] ^ tag[23:18] ^ {4'b0000, tag[25:24]};
  assign address = {tag, fold ^ upper};

endmodule
