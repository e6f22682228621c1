// Tag compare of one row
// The row read from the tag macro is replaced by the row of an allocation that
// is still on its way to the macro, then compared way by way with the line
// state. A miss takes the lowest free way, and the row with the new tag in that
// way is what the allocation writes back, since the macro has no bit mask. A
// way freed by a drain in the last cycle still matches, as a draining line.
module wpq_tag_compare (
  input  logic [255:0] row_data,
  input  logic         bypass,
  input  logic [103:0] bypass_tags,
  input  logic [3:0]   way_valid,
  input  logic [3:0]   way_reserved,
  input  logic [3:0]   way_draining,
  input  logic [3:0]   way_lingering,
  input  logic [25:0]  tag,
  output logic         hit,
  output logic [1:0]   hit_way,
  output logic         hit_draining,
  output logic         free_found,
  output logic         last_free,
  output logic [1:0]   free_way,
  output logic         row_draining,
  output logic [103:0] new_tags
);

  logic [25:0] way_tag [4];
  logic [3:0]  occupied;
  logic [3:0]  matchable;
  logic [3:0]  match;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (bypass) begin
        way_tag[way] = bypass_tags[26*way +: 26];
      end else begin
        way_tag[way] = row_data[64*way +: 26];
      end
    end
  end

  assign occupied = way_valid | way_reserved;
  assign matchable = occupied | way_lingering;

  // Both tag sources are compared and the results selected, so the macro's
  // late read data meets only the comparator on its way to the W1 decision.
  logic [3:0] equal_macro;
  logic [3:0] equal_bypass;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      equal_macro[way] = row_data[64*way +: 26] == tag;
      equal_bypass[way] = bypass_tags[26*way +: 26] == tag;
      match[way] = matchable[way] && (bypass ? equal_bypass[way] : equal_macro[way]);
    end
  end

  assign hit = |match;
  assign hit_draining = |(match & (way_draining | way_lingering));
  assign row_draining = |(way_valid & way_draining);
  assign free_found = ~&occupied;
  assign last_free = (occupied == 4'b1110) | (occupied == 4'b1101) | (occupied == 4'b1011) | (occupied == 4'b0111);

  always_comb begin
    hit_way = '0;
    free_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (match[way]) begin
        hit_way = way[1:0];
      end
      if (!occupied[way]) begin
        free_way = way[1:0];
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (free_way == way[1:0]) begin
        new_tags[26*way +: 26] = tag;
      end else begin
        new_tags[26*way +: 26] = way_tag[way];
      end
    end
  end

endmodule
