// Level synchronizer, one chain per bit
module wpq_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // first_stage is the only register that samples the foreign signal
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] later_stages [STAGES-1];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      first_stage <= '0;
      for (int stage = 0; stage < STAGES - 1; stage++) begin
        later_stages[stage] <= '0;
      end
    end else begin
      first_stage <= data_in;
      later_stages[0] <= first_stage;
      for (int stage = 1; stage < STAGES - 1; stage++) begin
        later_stages[stage] <= later_stages[stage - 1];
      end
    end
  end

  assign data_out = later_stages[STAGES-2];

endmodule
