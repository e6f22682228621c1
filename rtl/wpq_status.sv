// Status sources in ck_core for the APB side
//
// Occupancy and in-flight count cross as a snapshot behind a toggle
// handshake: a change of snapshot_request captures them, and
// snapshot_acknowledge follows the request once the capture is done, so the
// snapshot is stable whenever the two agree. The handshake resets only with
// both resets, so OCCUPANCY follows the queue through a core reset.
module wpq_status (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       both_reset_n,
  input  logic       snapshot_request,
  input  logic [8:0] occupancy,
  input  logic [5:0] in_flight,
  input  logic       pf_req_sync,
  input  logic       flush_done,
  output logic       snapshot_acknowledge,
  output logic [8:0] snapshot_occupancy,
  output logic [5:0] snapshot_in_flight,
  output logic       flush_active
);

  logic request_sync;
  logic capture;

  // snapshot handshake
  wpq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clock    (clock),
    .reset_n  (both_reset_n),
    .data_in  (snapshot_request),
    .data_out (request_sync)
  );

  assign capture = request_sync != snapshot_acknowledge;

  always_ff @(posedge clock) begin
    if (!both_reset_n) begin
      snapshot_acknowledge <= 1'b0;
      snapshot_occupancy <= '0;
      snapshot_in_flight <= '0;
    end else begin
      snapshot_acknowledge <= request_sync;
      if (capture) begin
        snapshot_occupancy <= occupancy;
        snapshot_in_flight <= in_flight;
      end
    end
  end

  // flush state
  // A flush stays active once pf_req has been seen, even if pf_req falls,
  // until the done flag rises.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flush_active <= 1'b0;
    end else begin
      flush_active <= (flush_active || pf_req_sync) && !flush_done;
    end
  end

endmodule
