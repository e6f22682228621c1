// Line search
// The lowest and the highest slot of a set of lines, in two stages of sixteen:
// the first and last group with a line, then the first and last line in each
// group.
module wpq_line_search (
  input  logic [255:0] line,
  output logic         found,
  output logic [7:0]   first,
  output logic [7:0]   last
);

  logic [15:0] group_any;
  logic [15:0] group_first [16];
  logic [15:0] group_last [16];
  logic [3:0]  group_first_index [16];
  logic [3:0]  group_last_index [16];
  logic [15:0] first_group;
  logic [15:0] last_group;
  logic [3:0]  first_group_index;
  logic [3:0]  last_group_index;

  // one-hot first and last of sixteen
  function automatic logic [15:0] first_of(input logic [15:0] value);
    for (int index = 0; index < 16; index++) begin
      first_of[index] = value[index] && (value & ((16'd1 << index) - 16'd1)) == 16'd0;
    end
  endfunction

  function automatic logic [15:0] last_of(input logic [15:0] value);
    for (int index = 0; index < 16; index++) begin
      last_of[index] = value[index] && (value >> index) == 16'd1;
    end
  endfunction

  function automatic logic [3:0] index_of(input logic [15:0] one_hot);
    index_of = '0;
    for (int index = 0; index < 16; index++) begin
      index_of = index_of | ({4{one_hot[index]}} & index[3:0]);
    end
  endfunction

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |line[16*group +: 16];
      group_first[group] = first_of(line[16*group +: 16]);
      group_last[group] = last_of(line[16*group +: 16]);
      group_first_index[group] = index_of(group_first[group]);
      group_last_index[group] = index_of(group_last[group]);
    end
  end

  assign first_group = first_of(group_any);
  assign last_group = last_of(group_any);
  assign first_group_index = index_of(first_group);
  assign last_group_index = index_of(last_group);

  assign found = |group_any;
  assign first = {first_group_index, group_first_index[first_group_index]};
  assign last = {last_group_index, group_last_index[last_group_index]};

endmodule
