// Formal harness and properties of the glitch-free clock mux
//
// One step of the global formal clock is a short slice of time. ck_a and ck_b
// are unrelated sources whose every phase lasts PHASE_MIN to PHASE_MAX steps,
// chosen afresh each phase, so their phases and ratio drift freely in that
// range. select_slow may change on any step once ck_core has risen
// SWITCH_EDGES times since its last change (FIRST_SWITCH_EDGES times after
// reset), because it is a ck_core flop loaded through the UPDATE handshake.
module clock_mux_formal #(
  parameter int PHASE_MIN = 3,
  parameter int PHASE_MAX = 5,
  parameter int SWITCH_EDGES = 5,
  parameter int FIRST_SWITCH_EDGES = 2
) (
  input logic ck_a_stretch,
  input logic ck_b_stretch,
  input logic ck_shift,
  input logic fast_release,
  input logic slow_release,
  input logic select_request
);

  logic ck_a = 1'b0;
  logic ck_b = 1'b0;
  logic [2:0] ck_a_steps = 3'd0;
  logic [2:0] ck_b_steps = 3'd0;
  logic ck_a_toggle;
  logic ck_b_toggle;
  logic fast_reset_n = 1'b0;
  logic slow_reset_n = 1'b0;
  logic select_slow = 1'b0;
  logic [2:0] core_edges = 3'(SWITCH_EDGES - FIRST_SWITCH_EDGES);
  logic core_rise;
  logic select_free;
  logic ck_core;
  logic ck_core_out;
  logic fast_first;
  logic slow_first;
  logic fast_enable;
  logic slow_enable;

  // sources
  assign ck_a_toggle = ck_a_steps == PHASE_MAX - 1 || (ck_a_steps >= PHASE_MIN - 1 && !ck_a_stretch);
  assign ck_b_toggle = ck_b_steps == PHASE_MAX - 1 || (ck_b_steps >= PHASE_MIN - 1 && !ck_b_stretch);

  always @($global_clock) begin
    ck_a <= ck_a ^ ck_a_toggle;
    ck_b <= ck_b ^ ck_b_toggle;
    ck_a_steps <= ck_a_toggle ? 3'd0 : ck_a_steps + 3'd1;
    ck_b_steps <= ck_b_toggle ? 3'd0 : ck_b_steps + 3'd1;
  end

  // Each reset synchronizer releases its mux reset on a rising edge of its
  // own source, so a release may fall anywhere in that source's high phase.
  always @($global_clock) begin
    if (fast_release && (ck_a ^ ck_a_toggle)) begin
      fast_reset_n <= 1'b1;
    end
    if (slow_release && (ck_b ^ ck_b_toggle)) begin
      slow_reset_n <= 1'b1;
    end
  end

  // previous step
  logic started = 1'b0;
  logic ck_a_last;
  logic ck_b_last;
  logic ck_core_last = 1'b0;
  logic fast_enable_last;
  logic slow_enable_last;
  logic select_last;

  always @($global_clock) begin
    started <= 1'b1;
    ck_a_last <= ck_a;
    ck_b_last <= ck_b;
    ck_core_last <= ck_core;
    fast_enable_last <= fast_enable;
    slow_enable_last <= slow_enable;
    select_last <= select_slow;
  end

  // rate select
  assign core_rise = ck_core && !ck_core_last;
  assign select_free = core_edges + core_rise >= SWITCH_EDGES;

  always @($global_clock) begin
    if (select_free && select_request) begin
      select_slow <= !select_slow;
      core_edges <= 3'd0;
    end else if (core_rise && core_edges < SWITCH_EDGES) begin
      core_edges <= core_edges + 3'd1;
    end
  end

  // The first stages and enables are internal nets that the proof script
  // exposes as extra outputs of the mux.
  wpq_clock_mux u_mux (
    .ck_a         (ck_a),
    .ck_b         (ck_b),
    .ck_shift     (ck_shift),
    .scan_mode    (1'b0),
    .select_slow  (select_slow),
    .fast_reset_n (fast_reset_n),
    .slow_reset_n (slow_reset_n),
    .ck_core      (ck_core),
    .ck_core_out  (ck_core_out),
    .fast_first   (fast_first),
    .slow_first   (slow_first),
    .fast_enable  (fast_enable),
    .slow_enable  (slow_enable)
  );

  // edges
  logic ck_a_rise;
  logic ck_a_fall;
  logic ck_b_rise;
  logic ck_b_fall;
  logic select_moved;

  assign ck_a_rise = started && ck_a && !ck_a_last;
  assign ck_a_fall = started && !ck_a && ck_a_last;
  assign ck_b_rise = started && ck_b && !ck_b_last;
  assign ck_b_fall = started && !ck_b && ck_b_last;
  assign select_moved = started && select_slow != select_last;

  // nothing passes in reset
  always @* begin
    if (!fast_reset_n) begin
      fast_held_in_reset: assert (!fast_enable && !fast_first);
    end
    if (!slow_reset_n) begin
      slow_held_in_reset: assert (!slow_enable && !slow_first);
    end
    if (!fast_reset_n && !slow_reset_n) begin
      quiet_in_reset: assert (!ck_core);
    end
  end

  // one source at a time
  always @* begin
    one_source: assert (!(fast_enable && slow_enable));
  end

  // Each enable moves only while its own source is low, that is on the step
  // of the falling edge or later in the low phase.
  always @* begin
    if (started && fast_enable != fast_enable_last) begin
      fast_moves_while_low: assert (!ck_a);
    end
    if (started && slow_enable != slow_enable_last) begin
      slow_moves_while_low: assert (!ck_b);
    end
  end

  // High pulses: ck_core rises with exactly one enabled source and then
  // follows that source until it falls, so every high pulse is one whole high
  // phase of ck_a or ck_b.
  logic owner_slow;

  always @($global_clock) begin
    if (core_rise) begin
      owner_slow <= ck_b_rise && slow_enable;
    end
  end

  always @* begin
    if (started && core_rise) begin
      high_pulse_starts_with_source: assert ((ck_a_rise && fast_enable) != (ck_b_rise && slow_enable));
    end
    if (started && ck_core_last) begin
      high_pulse_follows_source: assert (ck_core == (owner_slow ? ck_b : ck_a));
    end
  end

  // Low pulses: when a source raises ck_core, ck_core has been low since that
  // source last fell, so every low pulse holds one whole low phase.
  logic quiet_since_a_fell = 1'b0;
  logic quiet_since_b_fell = 1'b0;

  always @($global_clock) begin
    quiet_since_a_fell <= ck_a_fall ? !ck_core : quiet_since_a_fell && !ck_core;
    quiet_since_b_fell <= ck_b_fall ? !ck_core : quiet_since_b_fell && !ck_core;
  end

  always @* begin
    if (core_rise && ck_a_rise && fast_enable) begin
      low_pulse_holds_a_phase: assert (quiet_since_a_fell);
    end
    if (core_rise && ck_b_rise && slow_enable) begin
      low_pulse_holds_b_phase: assert (quiet_since_b_fell);
    end
  end

  // Bounded switch: with select_slow held, the deselected enable is off
  // within 3 falling edges of its own source, and the selected enable is on
  // within 3 falling edges of its source once the other enable is off. An
  // edge on the step of the change does not count.
  logic [1:0] fast_falls_deselected = 2'd0;
  logic [1:0] slow_falls_deselected = 2'd0;
  logic [1:0] slow_falls_clear = 2'd0;
  logic [1:0] fast_falls_clear = 2'd0;
  logic [1:0] fast_falls_deselected_now;
  logic [1:0] slow_falls_deselected_now;
  logic [1:0] slow_falls_clear_now;
  logic [1:0] fast_falls_clear_now;

  function automatic logic [1:0] count_up(input logic [1:0] count, input logic edge_seen);
    count_up = (count == 2'd3 || !edge_seen) ? count : count + 2'd1;
  endfunction

  assign fast_falls_deselected_now = (!select_slow || select_moved) ? 2'd0 : count_up(fast_falls_deselected, ck_a_fall);
  assign slow_falls_deselected_now = (select_slow || select_moved) ? 2'd0 : count_up(slow_falls_deselected, ck_b_fall);
  assign slow_falls_clear_now = (!select_slow || select_moved || fast_enable || fast_enable_last || !slow_reset_n) ? 2'd0 : count_up(slow_falls_clear, ck_b_fall);
  assign fast_falls_clear_now = (select_slow || select_moved || slow_enable || slow_enable_last || !fast_reset_n) ? 2'd0 : count_up(fast_falls_clear, ck_a_fall);

  always @($global_clock) begin
    fast_falls_deselected <= fast_falls_deselected_now;
    slow_falls_deselected <= slow_falls_deselected_now;
    slow_falls_clear <= slow_falls_clear_now;
    fast_falls_clear <= fast_falls_clear_now;
  end

  always @* begin
    if (fast_falls_deselected_now == 2'd3) begin
      fast_off_in_time: assert (!fast_enable);
    end
    if (slow_falls_deselected_now == 2'd3) begin
      slow_off_in_time: assert (!slow_enable);
    end
    if (slow_falls_clear_now == 2'd3) begin
      slow_on_in_time: assert (slow_enable);
    end
    if (fast_falls_clear_now == 2'd3) begin
      fast_on_in_time: assert (fast_enable);
    end
  end

  // reachability: a switch each way, and back to FAST
  logic [1:0] switches = 2'd0;

  always @($global_clock) begin
    if (select_moved && switches != 2'd3) begin
      switches <= switches + 2'd1;
    end
  end

  always @* begin
    switched_to_slow: cover (switches == 2'd1 && slow_falls_clear_now == 2'd3);
    switched_back_to_fast: cover (switches == 2'd2 && fast_falls_clear_now == 2'd3);
  end

endmodule
