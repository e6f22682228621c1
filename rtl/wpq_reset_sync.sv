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
  assign reset_n_out = scan_mode ? reset_n : second_stage;

endmodule
