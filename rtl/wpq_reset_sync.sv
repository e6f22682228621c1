// Reset synchronizer: asynchronous assertion, release on the clock
module wpq_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan mode hands the pin straight through so the tester controls reset
  // The bypass is built from library cells. Synthesis gave the plain mux a
  // redundant term of reset_n that a case value on scan_mode can't cut, so the
  // raw pin appeared to clear every flop of the domain directly.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_scan_mode_invert (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_n),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (reset_n_out)
  );

endmodule
