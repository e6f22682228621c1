// Presence check of one source clock, seen from ck_apb
//
// A free-running counter in the source clock toggles its top bit every 32
// source cycles. That bit is synchronized into the APB clock, and the source
// counts as present while the bit has changed within the last 8 APB cycles.
// After reset the source counts as absent until the first change arrives.
module wpq_clock_check (
  input  logic source_clock,
  input  logic source_reset_n,
  input  logic clock,
  input  logic reset_n,
  output logic present
);

  localparam int SILENCE_LIMIT = 8;

  logic [5:0] source_count;
  logic       toggle_sync;
  logic       toggle_seen;
  logic [1:0] settle_count;
  logic       toggled;
  logic [3:0] silence_count;

  // source side
  always_ff @(posedge source_clock) begin
    if (!source_reset_n) begin
      source_count <= '0;
    end else begin
      source_count <= source_count + 6'd1;
    end
  end

  wpq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_toggle_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (source_count[5]),
    .data_out (toggle_sync)
  );

  // The synchronizer leaves reset at zero whatever the source holds, so
  // changes are ignored until it has settled, to avoid a false edge.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (settle_count != 2'd3) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign toggled = settle_count == 2'd3 && toggle_sync != toggle_seen;

  // silence counter
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      silence_count <= 4'(SILENCE_LIMIT);
    end else if (toggled) begin
      silence_count <= '0;
    end else if (silence_count != 4'(SILENCE_LIMIT)) begin
      silence_count <= silence_count + 4'd1;
    end
  end

  assign present = silence_count != 4'(SILENCE_LIMIT);

endmodule
