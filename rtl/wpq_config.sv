// Working configuration and rate select in ck_core
//
// The APB side raises update_request with the new values already held
// stable. We load them on the first cycle that sees the synchronized request
// and answer with update_acknowledge, which simply follows the request, so a
// core reset in mid-handshake loads the same values again. The rate flop has
// its own asynchronous reset because it must return to FAST while ck_core has
// no edges.
module wpq_config (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       both_reset_n,
  input  logic       rate_reset_n,
  input  logic       update_request,
  input  logic       update_slow,
  input  logic [8:0] update_high_watermark,
  input  logic [8:0] update_low_watermark,
  input  logic       update_urgent_enable,
  output logic       update_acknowledge,
  output logic       select_slow,
  output logic [8:0] cfg_high_watermark,
  output logic [8:0] cfg_low_watermark,
  output logic       cfg_urgent_enable
);

  localparam logic [8:0] HIGH_WATERMARK_DEFAULT = 9'd192;
  localparam logic [8:0] LOW_WATERMARK_DEFAULT = 9'd160;

  logic request_sync;
  logic load;

  wpq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (update_request),
    .data_out (request_sync)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      update_acknowledge <= 1'b0;
    end else begin
      update_acknowledge <= request_sync;
    end
  end

  assign load = request_sync && !update_acknowledge;

  // working configuration
  always_ff @(posedge clock) begin
    if (!both_reset_n) begin
      cfg_high_watermark <= HIGH_WATERMARK_DEFAULT;
      cfg_low_watermark <= LOW_WATERMARK_DEFAULT;
      cfg_urgent_enable <= 1'b1;
    end else if (load) begin
      cfg_high_watermark <= update_high_watermark;
      cfg_low_watermark <= update_low_watermark;
      cfg_urgent_enable <= update_urgent_enable;
    end
  end

  // selected rate
  // rate_reset_n is the raw pair of reset pins. Its release is safe without a
  // synchronizer because ck_core restarts only after the mux enables have
  // left their own reset synchronizers, several source cycles later. The
  // request synchronizer and the acknowledge reset on a clock edge, and have
  // had none while both resets stopped ck_core, so the rate does not load
  // until the synchronized reset of both domains has released.
  always_ff @(posedge clock or negedge rate_reset_n) begin
    if (!rate_reset_n) begin
      select_slow <= 1'b0;
    end else if (load && both_reset_n) begin
      select_slow <= update_slow;
    end
  end

endmodule
