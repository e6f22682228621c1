// APB registers, update request and status view in ck_apb
//
// Every transfer completes one cycle after its setup phase: pready, prdata
// and pslverr are registered there and the write takes effect at the access
// edge. UPDATE hands CONFIG and RATE to ck_core through a four-phase
// handshake with the values held in update_* until the core has taken them.
// OCCUPANCY is refreshed from the ck_core snapshot through a toggle
// handshake that runs continuously.
module wpq_apb_regs #(
  parameter int DRAIN_DEPTH = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        status_reset_n,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // address bits 1:0 and the unused data bits are ignored by definition
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready_q,
  output logic        pslverr,

  // update handshake
  output logic        update_request,
  output logic        update_slow,
  output logic [8:0]  update_high_watermark,
  output logic [8:0]  update_low_watermark,
  output logic        update_urgent_enable,
  input  logic        update_acknowledge,

  // status from ck_core
  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  input  logic [8:0]  snapshot_occupancy,
  input  logic [5:0]  snapshot_in_flight,
  input  logic        select_slow,
  input  logic        flush_active,
  input  logic        fast_present,
  input  logic        slow_present,
  input  logic        pf_done,

  // software flush
  output logic        flush_request
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONFIG_WORD = 10'h001;
  localparam logic [9:0] RATE_WORD = 10'h002;
  localparam logic [9:0] UPDATE_WORD = 10'h003;
  localparam logic [9:0] STATUS_WORD = 10'h004;
  localparam logic [9:0] OCCUPANCY_WORD = 10'h005;
  localparam logic [9:0] CONTROL_WORD = 10'h006;

  localparam logic [31:0] ID_VALUE = {16'h5750, 8'h60, 8'(DRAIN_DEPTH)};

  logic [9:0]  word;
  logic        start;
  logic        complete;
  logic        update_pending;
  logic        requested_present;
  logic        refuse;
  logic [31:0] read_value;

  logic [8:0]  high_watermark;
  logic [8:0]  low_watermark;
  logic        urgent_enable;
  logic        rate_slow;

  logic        update_acknowledge_sync;
  logic        snapshot_acknowledge_sync;
  logic [8:0]  occupancy;
  logic [5:0]  in_flight;
  logic        current_slow;
  logic        flush_active_sync;

  // transfer control
  // start is the cycle before completion: a setup phase, or an access phase
  // that reset left without pready.
  assign word = paddr[11:2];
  assign start = psel && !pready_q;
  assign complete = psel && penable && pready_q;

  assign update_pending = update_request || update_acknowledge_sync;
  assign requested_present = rate_slow ? slow_present : fast_present;

  always_comb begin
    refuse = 1'b0;
    if (pwrite) begin
      case (word)
        CONFIG_WORD: refuse = update_pending;
        RATE_WORD: refuse = update_pending;
        UPDATE_WORD: refuse = update_pending || (pwdata[0] && !requested_present);
        default: refuse = 1'b0;
      endcase
    end
  end

  always_comb begin
    read_value = '0;
    case (word)
      ID_WORD: read_value = ID_VALUE;
      CONFIG_WORD: read_value = {urgent_enable, 6'd0, low_watermark, 7'd0, high_watermark};
      RATE_WORD: read_value = {31'd0, rate_slow};
      STATUS_WORD: read_value = {26'd0, pf_done, flush_active_sync, slow_present, fast_present, update_pending, current_slow};
      OCCUPANCY_WORD: read_value = {10'd0, in_flight, 7'd0, occupancy};
      CONTROL_WORD: read_value = {31'd0, flush_request};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pready_q <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready_q <= start;
      if (start) begin
        pslverr <= refuse;
        prdata <= pwrite ? '0 : read_value;
      end
    end
  end

  // CONFIG and RATE
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      high_watermark <= 9'd192;
      low_watermark <= 9'd160;
      urgent_enable <= 1'b1;
      rate_slow <= 1'b0;
    end else if (complete && pwrite && !pslverr) begin
      if (word == CONFIG_WORD) begin
        high_watermark <= pwdata[8:0];
        low_watermark <= pwdata[24:16];
        urgent_enable <= pwdata[31];
      end
      if (word == RATE_WORD) begin
        rate_slow <= pwdata[0];
      end
    end
  end

  // CONTROL
  // A write to CONTROL is never refused, so pslverr does not qualify it.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flush_request <= 1'b0;
    end else if (complete && pwrite && word == CONTROL_WORD) begin
      flush_request <= pwdata[0];
    end
  end

  // update handshake
  // The held values are not reset, so that an APB reset in mid-handshake
  // can never hand the core a half-changed or default set.
  wpq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_update_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (update_acknowledge),
    .data_out (update_acknowledge_sync)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      update_request <= 1'b0;
    end else if (complete && pwrite && !pslverr && word == UPDATE_WORD && pwdata[0]) begin
      update_request <= 1'b1;
    end else if (update_acknowledge_sync) begin
      update_request <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (complete && pwrite && !pslverr && word == UPDATE_WORD && pwdata[0]) begin
      update_slow <= rate_slow;
      update_high_watermark <= high_watermark;
      update_low_watermark <= low_watermark;
      update_urgent_enable <= urgent_enable;
    end
  end

  // occupancy snapshot
  // The snapshot loop and the status levels keep running through an APB
  // reset alone, so OCCUPANCY and STATUS are right in the first transfer
  // after it.
  wpq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_snapshot_acknowledge_sync (
    .clock    (clock),
    .reset_n  (status_reset_n),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_sync)
  );

  always_ff @(posedge clock) begin
    if (!status_reset_n) begin
      snapshot_request <= 1'b0;
      occupancy <= '0;
      in_flight <= '0;
    end else if (snapshot_acknowledge_sync == snapshot_request) begin
      snapshot_request <= !snapshot_request;
      occupancy <= snapshot_occupancy;
      in_flight <= snapshot_in_flight;
    end
  end

  // status levels
  wpq_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_status_sync (
    .clock    (clock),
    .reset_n  (status_reset_n),
    .data_in  ({flush_active, select_slow}),
    .data_out ({flush_active_sync, current_slow})
  );

endmodule
