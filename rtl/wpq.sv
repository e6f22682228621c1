// Reuss-WPQ write-pending queue slice
module wpq #(
  parameter int DRAIN_DEPTH = 16
) (
  // source clocks and forwarded clock
  input  logic         ck_a,
  input  logic         ck_b,
  output logic         ck_core_out,

  // front-end writes
  input  logic         fe_wr_valid,
  input  logic         fe_wr_last,
  output logic         fe_wr_ready,
  input  logic [7:0]   fe_wr_id,
  input  logic [31:0]  fe_wr_addr,
  input  logic [255:0] fe_wr_data,
  input  logic [31:0]  fe_wr_mask,
  output logic         fe_ack_valid,
  output logic [7:0]   fe_ack_id,

  // front-end reads
  input  logic         fe_rd_valid,
  output logic         fe_rd_ready,
  input  logic [7:0]   fe_rd_id,
  input  logic [31:0]  fe_rd_addr,
  output logic         fe_rsp_valid,
  output logic [7:0]   fe_rsp_id,
  output logic [511:0] fe_rsp_data,
  output logic [63:0]  fe_rsp_mask,

  // drain port
  output logic         dr_valid,
  output logic         dr_last,
  output logic         dr_urgent,
  output logic [4:0]   dr_id,
  output logic [31:0]  dr_addr,
  output logic [255:0] dr_data,
  output logic [31:0]  dr_mask,
  input  logic         dr_done_valid,
  input  logic [4:0]   dr_done_id,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // power fail
  input  logic         pf_req,
  output logic         pf_done,

  // resets, APB clock and test
  input  logic         rst_core_n,
  input  logic         rst_apb_n,
  input  logic         ck_apb,
  input  logic         ck_shift,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic        ck_core;
  logic        reset_both_n;
  logic        core_reset_n;
  logic        apb_reset_n;
  logic        fast_reset_n;
  logic        slow_reset_n;
  logic        core_both_reset_n;
  logic        apb_both_reset_n;

  logic        select_slow;
  logic        fast_present;
  logic        slow_present;

  logic        update_request;
  logic        update_request_gated;
  logic        update_slow;
  logic [8:0]  update_high_watermark;
  logic [8:0]  update_low_watermark;
  logic        update_urgent_enable;
  logic        update_acknowledge;
  logic [8:0]  cfg_high_watermark;
  logic [8:0]  cfg_low_watermark;
  logic        cfg_urgent_enable;

  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [8:0]  snapshot_occupancy;
  logic [5:0]  snapshot_in_flight;
  logic [8:0]  status_occupancy;
  logic [5:0]  status_in_flight;

  logic        flush_request;
  logic        pf_request;
  logic        pf_req_sync;
  logic        flush_done;
  logic        flush_active;
  logic        pf_done_sync;

  logic        fe_wr_ready_q;
  logic        fe_rd_ready_q;
  logic        fe_ack_valid_q;
  logic        fe_rsp_valid_q;
  logic        dr_valid_q;
  logic        dr_last_q;
  logic        dr_urgent_q;
  logic        apb_pready_q;
  logic        apb_pslverr_q;

  // resets
  // Both resets together return the rate to FAST and stop the mux, so their
  // overlap gets a synchronizer in every clock that has to act on it.
  assign reset_both_n = rst_core_n || rst_apb_n;

  wpq_reset_sync u_core_reset_sync (
    .clock       (ck_core),
    .reset_n     (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  wpq_reset_sync u_apb_reset_sync (
    .clock       (ck_apb),
    .reset_n     (rst_apb_n),
    .scan_mode   (scan_mode),
    .reset_n_out (apb_reset_n)
  );

  wpq_reset_sync u_fast_reset_sync (
    .clock       (ck_a),
    .reset_n     (reset_both_n),
    .scan_mode   (scan_mode),
    .reset_n_out (fast_reset_n)
  );

  wpq_reset_sync u_slow_reset_sync (
    .clock       (ck_b),
    .reset_n     (reset_both_n),
    .scan_mode   (scan_mode),
    .reset_n_out (slow_reset_n)
  );

  wpq_reset_sync u_core_both_reset_sync (
    .clock       (ck_core),
    .reset_n     (reset_both_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_both_reset_n)
  );

  wpq_reset_sync u_apb_both_reset_sync (
    .clock       (ck_apb),
    .reset_n     (reset_both_n),
    .scan_mode   (scan_mode),
    .reset_n_out (apb_both_reset_n)
  );

  // core clock
  wpq_clock_mux u_clock_mux (
    .ck_a         (ck_a),
    .ck_b         (ck_b),
    .ck_shift     (ck_shift),
    .scan_mode    (scan_mode),
    .select_slow  (select_slow),
    .fast_reset_n (fast_reset_n),
    .slow_reset_n (slow_reset_n),
    .ck_core      (ck_core),
    .ck_core_out  (ck_core_out)
  );

  wpq_clock_check u_fast_check (
    .source_clock   (ck_a),
    .source_reset_n (fast_reset_n),
    .clock          (ck_apb),
    .reset_n        (apb_both_reset_n),
    .present        (fast_present)
  );

  wpq_clock_check u_slow_check (
    .source_clock   (ck_b),
    .source_reset_n (slow_reset_n),
    .clock          (ck_apb),
    .reset_n        (apb_both_reset_n),
    .present        (slow_present)
  );

  // configuration and rate
  // The update request is gated by the APB reset as the flush request is, so
  // that a request flop that powers up set cannot load the core's settings
  // while ck_apb is stopped.
  assign update_request_gated = update_request && apb_reset_n;

  wpq_config u_config (
    .clock                 (ck_core),
    .reset_n               (core_reset_n),
    .both_reset_n          (core_both_reset_n),
    .rate_reset_n          (reset_both_n),
    .update_request        (update_request_gated),
    .update_slow           (update_slow),
    .update_high_watermark (update_high_watermark),
    .update_low_watermark  (update_low_watermark),
    .update_urgent_enable  (update_urgent_enable),
    .update_acknowledge    (update_acknowledge),
    .select_slow           (select_slow),
    .cfg_high_watermark    (cfg_high_watermark),
    .cfg_low_watermark     (cfg_low_watermark),
    .cfg_urgent_enable     (cfg_urgent_enable)
  );

  // status and power fail
  wpq_status u_status (
    .clock                (ck_core),
    .reset_n              (core_reset_n),
    .both_reset_n         (core_both_reset_n),
    .snapshot_request     (snapshot_request),
    .occupancy            (status_occupancy),
    .in_flight            (status_in_flight),
    .pf_req_sync          (pf_req_sync),
    .flush_done           (flush_done),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_occupancy   (snapshot_occupancy),
    .snapshot_in_flight   (snapshot_in_flight),
    .flush_active         (flush_active)
  );

  // The software request joins the pin ahead of its synchronizer. It is gated
  // by the APB reset, which clears it with no ck_apb edge, so a request flop
  // that powers up set cannot start a flush while ck_apb is stopped.
  assign pf_request = pf_req || (flush_request && apb_reset_n);

  wpq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_pf_req_sync (
    .clock    (ck_core),
    .reset_n  (core_reset_n),
    .data_in  (pf_request),
    .data_out (pf_req_sync)
  );

  // flush_done comes straight from a core flop
  wpq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_pf_done_sync (
    .clock    (ck_apb),
    .reset_n  (apb_both_reset_n),
    .data_in  (flush_done),
    .data_out (pf_done_sync)
  );

  // APB registers
  wpq_apb_regs #(
    .DRAIN_DEPTH (DRAIN_DEPTH)
  ) u_apb_regs (
    .clock                 (ck_apb),
    .reset_n               (apb_reset_n),
    .status_reset_n        (apb_both_reset_n),
    .psel                  (apb_psel),
    .penable               (apb_penable),
    .pwrite                (apb_pwrite),
    .paddr                 (apb_paddr),
    .pwdata                (apb_pwdata),
    .prdata                (apb_prdata),
    .pready_q              (apb_pready_q),
    .pslverr               (apb_pslverr_q),
    .update_request        (update_request),
    .update_slow           (update_slow),
    .update_high_watermark (update_high_watermark),
    .update_low_watermark  (update_low_watermark),
    .update_urgent_enable  (update_urgent_enable),
    .update_acknowledge    (update_acknowledge),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot_occupancy    (snapshot_occupancy),
    .snapshot_in_flight    (snapshot_in_flight),
    .select_slow           (select_slow),
    .flush_active          (flush_active),
    .fast_present          (fast_present),
    .slow_present          (slow_present),
    .pf_done               (pf_done_sync),
    .flush_request         (flush_request)
  );

  // queue
  wpq_core #(
    .DRAIN_DEPTH (DRAIN_DEPTH)
  ) u_core (
    .clock              (ck_core),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .fe_wr_valid        (fe_wr_valid),
    .fe_wr_last         (fe_wr_last),
    .fe_wr_id           (fe_wr_id),
    .fe_wr_addr         (fe_wr_addr),
    .fe_wr_data         (fe_wr_data),
    .fe_wr_mask         (fe_wr_mask),
    .fe_wr_ready_q      (fe_wr_ready_q),
    .fe_ack_valid       (fe_ack_valid_q),
    .fe_ack_id          (fe_ack_id),
    .fe_rd_valid        (fe_rd_valid),
    .fe_rd_id           (fe_rd_id),
    .fe_rd_addr         (fe_rd_addr),
    .fe_rd_ready_q      (fe_rd_ready_q),
    .fe_rsp_valid       (fe_rsp_valid_q),
    .fe_rsp_id          (fe_rsp_id),
    .fe_rsp_data        (fe_rsp_data),
    .fe_rsp_mask        (fe_rsp_mask),
    .dr_valid           (dr_valid_q),
    .dr_last            (dr_last_q),
    .dr_id              (dr_id),
    .dr_addr            (dr_addr),
    .dr_data            (dr_data),
    .dr_mask            (dr_mask),
    .dr_urgent          (dr_urgent_q),
    .dr_done_valid      (dr_done_valid),
    .dr_done_id         (dr_done_id),
    .cfg_high_watermark (cfg_high_watermark),
    .cfg_low_watermark  (cfg_low_watermark),
    .cfg_urgent_enable  (cfg_urgent_enable),
    .pf_req_sync        (pf_req_sync),
    .flush_done         (flush_done),
    .status_occupancy   (status_occupancy),
    .status_in_flight   (status_in_flight)
  );

  // Readies drop with the raw reset pin, before the next edge, so that no
  // transfer is taken on the edge that applies reset. They also wait for the
  // synchronized reset, because a ready flop can keep a stale 1 while both
  // resets stop ck_core.
  assign fe_wr_ready = fe_wr_ready_q && rst_core_n && core_reset_n;
  assign fe_rd_ready = fe_rd_ready_q && rst_core_n && core_reset_n;

  // The valids, the durable acknowledgment and the urgent request are held
  // low the same way. Their flops reset on a clock edge, and ck_core may have
  // none while rst_core_n is low, so without this a front end could take a
  // stale acknowledgment as durable, or the DRAM scheduler a stale request,
  // from a slice in reset (Design review, reset of both domains).
  assign fe_ack_valid = fe_ack_valid_q && rst_core_n && core_reset_n;
  assign fe_rsp_valid = fe_rsp_valid_q && rst_core_n && core_reset_n;
  assign dr_valid     = dr_valid_q && rst_core_n && core_reset_n;
  assign dr_urgent    = dr_urgent_q && rst_core_n && core_reset_n;
  assign apb_pready = apb_pready_q && rst_apb_n && apb_reset_n;
  assign apb_pslverr = apb_pslverr_q && rst_apb_n && apb_reset_n;
  assign pf_done = pf_done_sync && rst_apb_n && apb_reset_n;

  // dr_last only qualifies dr_valid, but its flop too has had no edge while
  // both resets stopped ck_core. It is held low by the synchronized reset
  // alone, which keeps the raw pin off the port.
  assign dr_last = dr_last_q && core_reset_n;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
