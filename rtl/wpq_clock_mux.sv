// Glitch-free clock mux with scan clock, built from library cells
//
// Each source has an enable that is synchronized on the falling edge of its
// own clock in two stages, and that rises only once the other enable has
// fallen, so the output gate never sees two live sources or a cut pulse.
// Under scan_mode both enables are held off and the same AO222 passes
// ck_shift, which keeps the test mux out of the clock path.
module wpq_clock_mux (
  input  logic ck_a,
  input  logic ck_b,
  input  logic ck_shift,
  input  logic scan_mode,
  input  logic select_slow,
  input  logic fast_reset_n,
  input  logic slow_reset_n,
  output logic ck_core,
  output logic ck_core_out
);

  logic fast_clock_n;
  logic slow_clock_n;
  logic select_fast;
  logic fast_first_d;
  logic slow_first_d;
  logic fast_first;
  logic slow_first;
  logic fast_enable_n;
  logic slow_enable_n;
  logic fast_enable;
  logic slow_enable;

  // falling-edge clocks for the enable flops
  INVx2_ASAP7_75t_R u_fast_clock_invert (
    .A (ck_a),
    .Y (fast_clock_n)
  );

  INVx2_ASAP7_75t_R u_slow_clock_invert (
    .A (ck_b),
    .Y (slow_clock_n)
  );

  INVx1_ASAP7_75t_R u_select_invert (
    .A (select_slow),
    .Y (select_fast)
  );

  // ck_a enable
  // The flops store their D inverted at QN. The first stage resets through
  // SETN (QN low) and the second through RESETN (QN high), so both leave
  // reset with the enable off.
  NAND2x1_ASAP7_75t_R u_fast_first_gate (
    .A (select_fast),
    .B (slow_enable_n),
    .Y (fast_first_d)
  );

  DFFASRHQNx1_ASAP7_75t_R u_fast_first (
    .CLK    (fast_clock_n),
    .D      (fast_first_d),
    .RESETN (1'b1),
    .SETN   (fast_reset_n),
    .QN     (fast_first)
  );

  DFFASRHQNx1_ASAP7_75t_R u_fast_second (
    .CLK    (fast_clock_n),
    .D      (fast_first),
    .RESETN (fast_reset_n),
    .SETN   (1'b1),
    .QN     (fast_enable_n)
  );

  // ck_b enable
  NAND2x1_ASAP7_75t_R u_slow_first_gate (
    .A (select_slow),
    .B (fast_enable_n),
    .Y (slow_first_d)
  );

  DFFASRHQNx1_ASAP7_75t_R u_slow_first (
    .CLK    (slow_clock_n),
    .D      (slow_first_d),
    .RESETN (1'b1),
    .SETN   (slow_reset_n),
    .QN     (slow_first)
  );

  DFFASRHQNx1_ASAP7_75t_R u_slow_second (
    .CLK    (slow_clock_n),
    .D      (slow_first),
    .RESETN (slow_reset_n),
    .SETN   (1'b1),
    .QN     (slow_enable_n)
  );

  // scan mode holds both enables off
  NOR2x1_ASAP7_75t_R u_fast_enable_gate (
    .A (fast_enable_n),
    .B (scan_mode),
    .Y (fast_enable)
  );

  NOR2x1_ASAP7_75t_R u_slow_enable_gate (
    .A (slow_enable_n),
    .B (scan_mode),
    .Y (slow_enable)
  );

  // output gate
  AO222x2_ASAP7_75t_R u_output_gate (
    .A1 (ck_a),
    .A2 (fast_enable),
    .B1 (ck_b),
    .B2 (slow_enable),
    .C1 (ck_shift),
    .C2 (scan_mode),
    .Y  (ck_core)
  );

  // forwarded clock
  BUFx4_ASAP7_75t_R u_forward_buffer (
    .A (ck_core),
    .Y (ck_core_out)
  );

endmodule
