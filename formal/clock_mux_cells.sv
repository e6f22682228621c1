// Behavioural models of the library cells in the clock mux, for the proof only

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

module BUFx4_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
  assign Y = A;
endmodule

module NAND2x1_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = !(A && B);
endmodule

module NOR2x1_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = !(A || B);
endmodule

module AO222x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  input  logic C1,
  input  logic C2,
  output logic Y
);
  assign Y = (A1 && A2) || (B1 && B2) || (C1 && C2);
endmodule

// D flop, rising edge, asynchronous active-low set and reset, inverted output
module DFFASRHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);
  logic q;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      q <= 1'b0;
    end else if (!SETN) begin
      q <= 1'b1;
    end else begin
      q <= D;
    end
  end

  assign QN = !q;
endmodule

// NAND2 in front of a first enable stage, under the relaxed timing of its
// exception. The proof script puts it in place of u_fast_first_gate and
// u_slow_first_gate and connects CLK to the clock of the flop behind it. An
// input that changed in the last cycle of that clock (since the previous
// capture) may reach the flop with its old or its new value, chosen freely at
// every capture and separately for each input, so a skew between the select
// and the other enable is covered as well as a late or early select.
module relaxed_first_gate (
  input  logic A,
  input  logic B,
  input  logic CLK,
  output logic Y
);
  logic started = 1'b0;
  logic clock_last;
  logic a_last;
  logic b_last;
  logic a_moved = 1'b0;
  logic b_moved = 1'b0;
  logic a_changed;
  logic b_changed;
  (* anyseq *) logic a_either;
  (* anyseq *) logic b_either;
  logic capture;
  logic a_window;
  logic b_window;

  assign capture = started && CLK && !clock_last;
  assign a_changed = started && A != a_last;
  assign b_changed = started && B != b_last;
  assign a_window = a_moved || a_changed;
  assign b_window = b_moved || b_changed;

  // Changes since the previous capture, the change on a capture step
  // included. The inputs start from their reset values without a history.
  always @($global_clock) begin
    started <= 1'b1;
    clock_last <= CLK;
    a_last <= A;
    b_last <= B;
    a_moved <= (a_moved && !capture) || a_changed;
    b_moved <= (b_moved && !capture) || b_changed;
  end

  // the flop samples Y on the step before its edge
  assign Y = !((a_window ? a_either : A) && (b_window ? b_either : B));
endmodule

// First enable stage flop with an unresolved capture. The proof script puts it
// in place of u_fast_first and u_slow_first. Any capture may leave QN
// wandering for a while before it settles to the captured value, and it must
// settle before the next capture, which is the synchronizer's own assumption.
// Only the second stage may look at it, at that next edge.
module settling_first_flop (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);
  logic q;
  logic started = 1'b0;
  logic clock_last;
  logic settling;
  logic settling_last = 1'b0;
  logic capture;
  (* anyseq *) logic settling_start;
  (* anyseq *) logic settling_kept;
  (* anyseq *) logic wander;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      q <= 1'b0;
    end else if (!SETN) begin
      q <= 1'b1;
    end else begin
      q <= D;
    end
  end

  assign capture = started && CLK && !clock_last;
  assign settling = RESETN && SETN && (capture ? settling_start : settling_last && settling_kept);

  always @($global_clock) begin
    started <= 1'b1;
    clock_last <= CLK;
    settling_last <= settling;
  end

  always @* begin
    if (capture) begin
      assume (!settling_last);
    end
  end

  assign QN = settling ? wander : !q;
endmodule
