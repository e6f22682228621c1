// Line state flops of one queue bank
module wpq_slot_bank (
  input  logic         clock,
  input  logic         reset_n,

  input  logic [63:0]  mark,
  input  logic [63:0]  allocate,
  input  logic         allocate_full,
  input  logic [2:0]   allocate_epoch,
  input  logic [63:0]  finish,
  input  logic [63:0]  make_full,
  input  logic [63:0]  commit,
  input  logic [63:0]  free,

  input  logic [63:0]  next_write_a,
  input  logic [7:0]   next_value_a,
  input  logic [2:0]   next_epoch_value_a,
  input  logic [63:0]  next_write_b,
  input  logic [7:0]   next_value_b,
  input  logic [2:0]   next_epoch_value_b,
  input  logic [63:0]  prev_write_a,
  input  logic [7:0]   prev_value_a,
  input  logic [63:0]  prev_write_b,
  input  logic [7:0]   prev_value_b,

  output logic [63:0]  valid,
  output logic [63:0]  full,
  output logic [63:0]  draining,
  output logic [63:0]  pending,
  output logic [2:0]   epoch [64],
  output logic [7:0]   next [64],
  output logic [2:0]   next_epoch [64],
  output logic [7:0]   prev [64]
);

  // status flags
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid <= '0;
      draining <= '0;
      pending <= '0;
    end else begin
      valid <= (valid & ~free) | allocate;
      draining <= (draining & ~free) | commit;
      // a new write to the slot wins over the completion of an older one
      pending <= (pending & ~finish) | mark;
    end
  end

  // per-line data
  always_ff @(posedge clock) begin
    for (int index = 0; index < 64; index++) begin
      if (allocate[index]) begin
        full[index] <= allocate_full;
        epoch[index] <= allocate_epoch;
      end else if (make_full[index]) begin
        full[index] <= 1'b1;
      end
    end
  end

  // age list links
  always_ff @(posedge clock) begin
    for (int index = 0; index < 64; index++) begin
      if (next_write_a[index]) begin
        next[index] <= next_value_a;
        next_epoch[index] <= next_epoch_value_a;
      end else if (next_write_b[index]) begin
        next[index] <= next_value_b;
        next_epoch[index] <= next_epoch_value_b;
      end

      if (prev_write_a[index]) begin
        prev[index] <= prev_value_a;
      end else if (prev_write_b[index]) begin
        prev[index] <= prev_value_b;
      end
    end
  end

endmodule
