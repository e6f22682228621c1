// Line state flops of one queue bank
module wpq_slot_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         mark,
  input  logic [7:0]   mark_slot,
  input  logic         mark_allocate,
  input  logic         mark_full,
  input  logic [2:0]   mark_epoch,

  input  logic         finish,
  input  logic [7:0]   finish_slot,
  input  logic         make_full,
  input  logic [7:0]   make_full_slot,
  input  logic         commit,
  input  logic [7:0]   commit_slot,
  input  logic         free,
  input  logic [7:0]   free_slot,

  input  logic         next_write_a,
  input  logic [7:0]   next_slot_a,
  input  logic [7:0]   next_value_a,
  input  logic         next_write_b,
  input  logic [7:0]   next_slot_b,
  input  logic [7:0]   next_value_b,
  input  logic         prev_write_a,
  input  logic [7:0]   prev_slot_a,
  input  logic [7:0]   prev_value_a,
  input  logic         prev_write_b,
  input  logic [7:0]   prev_slot_b,
  input  logic [7:0]   prev_value_b,

  output logic [63:0]  valid,
  output logic [63:0]  full,
  output logic [63:0]  draining,
  output logic [63:0]  pending,
  output logic [2:0]   epoch [64],
  output logic [7:0]   next [64],
  output logic [7:0]   prev [64]
);

  function automatic logic here(input logic enable, input logic [7:0] slot, input logic [5:0] index);
    return enable && slot[7:6] == BANK && slot[5:0] == index;
  endfunction

  // status flags
  always_ff @(posedge clock) begin
    for (int index = 0; index < 64; index++) begin
      if (!reset_n) begin
        valid[index] <= 1'b0;
        draining[index] <= 1'b0;
        pending[index] <= 1'b0;
      end else begin
        if (here(mark && mark_allocate, mark_slot, index[5:0])) begin
          valid[index] <= 1'b1;
        end else if (here(free, free_slot, index[5:0])) begin
          valid[index] <= 1'b0;
        end

        if (here(commit, commit_slot, index[5:0])) begin
          draining[index] <= 1'b1;
        end else if (here(free, free_slot, index[5:0])) begin
          draining[index] <= 1'b0;
        end

        // a new write to the slot wins over the completion of an older one
        if (here(mark, mark_slot, index[5:0])) begin
          pending[index] <= 1'b1;
        end else if (here(finish, finish_slot, index[5:0])) begin
          pending[index] <= 1'b0;
        end
      end
    end
  end

  // per-line data
  always_ff @(posedge clock) begin
    for (int index = 0; index < 64; index++) begin
      if (here(mark && mark_allocate, mark_slot, index[5:0])) begin
        full[index] <= mark_full;
        epoch[index] <= mark_epoch;
      end else if (here(make_full, make_full_slot, index[5:0])) begin
        full[index] <= 1'b1;
      end
    end
  end

  // age list links
  always_ff @(posedge clock) begin
    for (int index = 0; index < 64; index++) begin
      if (here(next_write_a, next_slot_a, index[5:0])) begin
        next[index] <= next_value_a;
      end else if (here(next_write_b, next_slot_b, index[5:0])) begin
        next[index] <= next_value_b;
      end

      if (here(prev_write_a, prev_slot_a, index[5:0])) begin
        prev[index] <= prev_value_a;
      end else if (here(prev_write_b, prev_slot_b, index[5:0])) begin
        prev[index] <= prev_value_b;
      end
    end
  end

endmodule
