// Queue core
// Beats and reads enter through the port registers and share one in-order
// lookup pipeline over the tag index, line store and byte-valid store. The
// drain scheduler picks lines from the line state, the readout and drain port
// send them to the DRAM scheduler, and the tracker holds each one until its
// completion. Every region runs on its own root clock gate.
module wpq_core #(
  parameter int DRAIN_DEPTH = 16
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         fe_wr_valid,
  input  logic         fe_wr_last,
  input  logic [7:0]   fe_wr_id,
  input  logic [31:0]  fe_wr_addr,
  input  logic [255:0] fe_wr_data,
  input  logic [31:0]  fe_wr_mask,
  output logic         fe_wr_ready_q,
  output logic         fe_ack_valid,
  output logic [7:0]   fe_ack_id,
  input  logic         fe_rd_valid,
  input  logic [7:0]   fe_rd_id,
  input  logic [31:0]  fe_rd_addr,
  output logic         fe_rd_ready_q,
  output logic         fe_rsp_valid,
  output logic [7:0]   fe_rsp_id,
  output logic [511:0] fe_rsp_data,
  output logic [63:0]  fe_rsp_mask,

  output logic         dr_valid,
  output logic         dr_last,
  output logic [4:0]   dr_id,
  output logic [31:0]  dr_addr,
  output logic [255:0] dr_data,
  output logic [31:0]  dr_mask,
  output logic         dr_urgent,
  input  logic         dr_done_valid,
  input  logic [4:0]   dr_done_id,

  input  logic [8:0]   cfg_high_watermark,
  input  logic [8:0]   cfg_low_watermark,
  input  logic         cfg_urgent_enable,

  input  logic         pf_req_sync,
  output logic         flush_done,

  output logic [8:0]   status_occupancy,
  output logic [5:0]   status_in_flight
);

  // region clocks
  logic       write_clock;
  logic       read_clock;
  logic       drain_clock;
  logic       state_clock;
  logic [3:0] bank_clock;
  logic       write_active;
  logic       read_active;
  logic       drain_active;
  logic       state_active;
  logic [3:0] bank_active;

  wpq_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_active),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  wpq_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_active),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  wpq_clock_gate u_drain_gate (
    .clock       (clock),
    .enable      (drain_active),
    .test_enable (scan_en),
    .gated_clock (drain_clock)
  );

  wpq_clock_gate u_state_gate (
    .clock       (clock),
    .enable      (state_active),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_gate
    wpq_clock_gate u_gate (
      .clock       (clock),
      .enable      (bank_active[bank]),
      .test_enable (scan_en),
      .gated_clock (bank_clock[bank])
    );
  end

  // intake
  logic         flush;
  logic         write_head_valid;
  logic         write_head_last;
  logic [7:0]   write_head_id;
  logic [31:0]  write_head_address;
  logic [255:0] write_head_data;
  logic [31:0]  write_head_mask;
  logic         write_next_valid;
  logic         write_next_last;
  logic [31:0]  write_next_address;
  logic [31:0]  write_next_mask;
  logic         write_empty;
  logic         write_pop;
  logic         placed_issue;
  logic         read_head_valid;
  logic         read_head_behind;
  logic [7:0]   read_head_id;
  logic [31:0]  read_head_address;
  logic         read_empty;
  logic         read_pop;

  wpq_intake u_intake (
    .clock              (clock),
    .write_clock        (write_clock),
    .read_clock         (read_clock),
    .reset_n            (reset_n),
    .stop_writes        (pf_req_sync | flush),
    .fe_wr_valid        (fe_wr_valid),
    .fe_wr_last         (fe_wr_last),
    .fe_wr_id           (fe_wr_id),
    .fe_wr_addr         (fe_wr_addr),
    .fe_wr_data         (fe_wr_data),
    .fe_wr_mask         (fe_wr_mask),
    .fe_wr_ready_q      (fe_wr_ready_q),
    .fe_rd_valid        (fe_rd_valid),
    .fe_rd_id           (fe_rd_id),
    .fe_rd_addr         (fe_rd_addr),
    .fe_rd_ready_q      (fe_rd_ready_q),
    .write_head_valid   (write_head_valid),
    .write_head_last    (write_head_last),
    .write_head_id      (write_head_id),
    .write_head_address (write_head_address),
    .write_head_data    (write_head_data),
    .write_head_mask    (write_head_mask),
    .write_next_valid   (write_next_valid),
    .write_next_last    (write_next_last),
    .write_next_address (write_next_address),
    .write_next_mask    (write_next_mask),
    .write_empty        (write_empty),
    .write_pop          (write_pop),
    .placed_issue       (placed_issue),
    .read_head_valid    (read_head_valid),
    .read_head_behind   (read_head_behind),
    .read_head_id       (read_head_id),
    .read_head_address  (read_head_address),
    .read_empty         (read_empty),
    .read_pop           (read_pop)
  );

  // lookup pipeline
  logic         read_block;
  logic         lookup_tag_read;
  logic [5:0]   lookup_tag_row;
  logic         tag_write;
  logic [5:0]   tag_write_row;
  logic [103:0] tag_write_tags;
  logic [255:0] tag_read_data;
  logic         drain_tag_read;
  logic [5:0]   drain_tag_row;
  logic [31:0]  check_address;
  logic         check_match;
  logic [5:0]   compare_row;
  logic [3:0]   compare_valid;
  logic [3:0]   compare_draining;
  logic [3:0]   compare_lingering;
  logic         mark;
  logic [7:0]   mark_slot;
  logic         mark_allocate;
  logic         mark_full;
  logic [4:0]   mark_dram_bank;
  logic         finish;
  logic [7:0]   finish_slot;
  logic [7:0]   sample_slot;
  logic         sample_full;
  logic         guard_first;
  logic [5:0]   guard_first_row;
  logic         guard_second;
  logic [5:0]   guard_second_row;
  logic         upcoming_valid;
  logic [5:0]   upcoming_row;
  logic         first_may_go;
  logic [4:0]   guard_first_bank;
  logic         write_second;
  logic         write_third;
  logic [7:0]   write_third_slot;
  logic         victim_request;
  logic         row_filled;
  logic [5:0]   victim_row;
  logic [7:0]   pipe_line_enable;
  logic         pipe_line_write;
  logic [5:0]   pipe_line_row;
  logic [255:0] pipe_line_data;
  logic [7:0]   merge_enable;
  logic [5:0]   merge_row;
  logic [255:0] merge_data;
  logic [31:0]  merge_mask;
  logic [7:0]   line_busy;
  logic         pipe_valid_enable;
  logic         pipe_valid_write;
  logic [7:0]   pipe_valid_address;
  logic [63:0]  pipe_valid_data;
  logic         valid_merge;
  logic [7:0]   valid_merge_address;
  logic [63:0]  valid_merge_mask;
  logic [31:0]  valid_merge_line;
  logic         valid_busy;
  logic         make_full;
  logic         response;
  logic [7:0]   response_id;
  logic         response_hit;
  logic         response_full;
  logic [1:0]   response_bank;
  logic         writes_in_flight;
  logic         lookup_busy;

  wpq_lookup u_lookup (
    .clock               (write_clock),
    .reset_n             (reset_n),
    .write_head_valid    (write_head_valid),
    .write_head_last     (write_head_last),
    .write_head_id       (write_head_id),
    .write_head_address  (write_head_address),
    .write_head_data     (write_head_data),
    .write_head_mask     (write_head_mask),
    .write_next_valid    (write_next_valid),
    .write_next_last     (write_next_last),
    .write_next_address  (write_next_address),
    .write_next_mask     (write_next_mask),
    .write_closed        (flush & ~fe_wr_ready_q),
    .write_pop           (write_pop),
    .placed_issue        (placed_issue),
    .read_head_valid     (read_head_valid),
    .read_head_behind    (read_head_behind),
    .read_head_id        (read_head_id),
    .read_head_address   (read_head_address),
    .read_block          (read_block),
    .read_pop            (read_pop),
    .tag_read            (lookup_tag_read),
    .tag_read_row        (lookup_tag_row),
    .tag_write           (tag_write),
    .tag_write_row       (tag_write_row),
    .tag_write_tags      (tag_write_tags),
    .tag_read_data       (tag_read_data),
    .drain_tag_read      (drain_tag_read),
    .check_address       (check_address),
    .check_match         (check_match),
    .compare_row         (compare_row),
    .compare_valid       (compare_valid),
    .compare_draining    (compare_draining),
    .compare_lingering   (compare_lingering),
    .mark                (mark),
    .mark_slot           (mark_slot),
    .mark_allocate       (mark_allocate),
    .mark_full           (mark_full),
    .mark_dram_bank      (mark_dram_bank),
    .finish              (finish),
    .finish_slot         (finish_slot),
    .sample_slot         (sample_slot),
    .sample_full         (sample_full),
    .guard_first         (guard_first),
    .guard_first_row     (guard_first_row),
    .guard_second        (guard_second),
    .guard_second_row    (guard_second_row),
    .upcoming_valid      (upcoming_valid),
    .upcoming_row        (upcoming_row),
    .first_may_go        (first_may_go),
    .guard_first_bank    (guard_first_bank),
    .write_second        (write_second),
    .write_third         (write_third),
    .write_third_slot    (write_third_slot),
    .victim_request      (victim_request),
    .victim_row          (victim_row),
    .row_filled          (row_filled),
    .line_enable         (pipe_line_enable),
    .line_write          (pipe_line_write),
    .line_row            (pipe_line_row),
    .line_data           (pipe_line_data),
    .merge_enable        (merge_enable),
    .merge_row           (merge_row),
    .merge_data          (merge_data),
    .merge_mask          (merge_mask),
    .line_busy           (line_busy),
    .valid_enable        (pipe_valid_enable),
    .valid_write         (pipe_valid_write),
    .valid_address       (pipe_valid_address),
    .valid_data          (pipe_valid_data),
    .valid_merge         (valid_merge),
    .valid_merge_address (valid_merge_address),
    .valid_merge_mask    (valid_merge_mask),
    .valid_merge_line    (valid_merge_line),
    .valid_busy          (valid_busy),
    .response            (response),
    .response_id         (response_id),
    .response_hit        (response_hit),
    .response_full       (response_full),
    .response_bank       (response_bank),
    .fe_ack_valid        (fe_ack_valid),
    .fe_ack_id           (fe_ack_id),
    .writes_in_flight    (writes_in_flight),
    .busy                (lookup_busy)
  );

  // tag index
  wpq_tag_index u_tag (
    .clock       (clock),
    .write       (tag_write),
    .write_row   (tag_write_row),
    .write_tags  (tag_write_tags),
    .drain_read  (drain_tag_read),
    .drain_row   (drain_tag_row),
    .lookup_read (lookup_tag_read),
    .lookup_row  (lookup_tag_row),
    .read_data   (tag_read_data)
  );

  // line store
  // In any cycle the W3 write and the W4 merge fall on different halves, so
  // each half index has one store bus for all four banks.
  logic [7:0]   drain_line_enable;
  logic [5:0]   drain_line_row;
  logic [255:0] half_data [8];
  logic [255:0] store_data [2];
  logic [31:0]  store_mask [2];

  for (genvar half = 0; half < 2; half++) begin : g_store
    logic merging;

    assign merging = merge_enable[half] | merge_enable[2 + half] | merge_enable[4 + half] | merge_enable[6 + half];
    assign store_data[half] = merging ? merge_data : pipe_line_data;
    assign store_mask[half] = merging ? merge_mask : '1;

    // one writer per store bus, and one access per macro
    always_comb begin
      if (reset_n && merging) begin
        assert (!(pipe_line_write && (pipe_line_enable[half] || pipe_line_enable[2 + half] || pipe_line_enable[4 + half] || pipe_line_enable[6 + half])));
      end
    end
  end

  always_comb begin
    if (reset_n) begin
      assert (!(|(pipe_line_enable & merge_enable)));
      assert (!(|(drain_line_enable & (pipe_line_enable | merge_enable))));
    end
  end

  wpq_line_half u_bank0_half0 (
    .clock        (clock),
    .pipe_enable  (pipe_line_enable[0]),
    .pipe_write   (pipe_line_write),
    .pipe_row     (pipe_line_row),
    .merge_enable (merge_enable[0]),
    .merge_row    (merge_row),
    .drain_enable (drain_line_enable[0]),
    .drain_row    (drain_line_row),
    .store_data   (store_data[0]),
    .store_mask   (store_mask[0]),
    .read_data    (half_data[0])
  );

  wpq_line_half u_bank0_half1 (
    .clock        (clock),
    .pipe_enable  (pipe_line_enable[1]),
    .pipe_write   (pipe_line_write),
    .pipe_row     (pipe_line_row),
    .merge_enable (merge_enable[1]),
    .merge_row    (merge_row),
    .drain_enable (drain_line_enable[1]),
    .drain_row    (drain_line_row),
    .store_data   (store_data[1]),
    .store_mask   (store_mask[1]),
    .read_data    (half_data[1])
  );

  wpq_line_half u_bank1_half0 (
    .clock        (clock),
    .pipe_enable  (pipe_line_enable[2]),
    .pipe_write   (pipe_line_write),
    .pipe_row     (pipe_line_row),
    .merge_enable (merge_enable[2]),
    .merge_row    (merge_row),
    .drain_enable (drain_line_enable[2]),
    .drain_row    (drain_line_row),
    .store_data   (store_data[0]),
    .store_mask   (store_mask[0]),
    .read_data    (half_data[2])
  );

  wpq_line_half u_bank1_half1 (
    .clock        (clock),
    .pipe_enable  (pipe_line_enable[3]),
    .pipe_write   (pipe_line_write),
    .pipe_row     (pipe_line_row),
    .merge_enable (merge_enable[3]),
    .merge_row    (merge_row),
    .drain_enable (drain_line_enable[3]),
    .drain_row    (drain_line_row),
    .store_data   (store_data[1]),
    .store_mask   (store_mask[1]),
    .read_data    (half_data[3])
  );

  wpq_line_half u_bank2_half0 (
    .clock        (clock),
    .pipe_enable  (pipe_line_enable[4]),
    .pipe_write   (pipe_line_write),
    .pipe_row     (pipe_line_row),
    .merge_enable (merge_enable[4]),
    .merge_row    (merge_row),
    .drain_enable (drain_line_enable[4]),
    .drain_row    (drain_line_row),
    .store_data   (store_data[0]),
    .store_mask   (store_mask[0]),
    .read_data    (half_data[4])
  );

  wpq_line_half u_bank2_half1 (
    .clock        (clock),
    .pipe_enable  (pipe_line_enable[5]),
    .pipe_write   (pipe_line_write),
    .pipe_row     (pipe_line_row),
    .merge_enable (merge_enable[5]),
    .merge_row    (merge_row),
    .drain_enable (drain_line_enable[5]),
    .drain_row    (drain_line_row),
    .store_data   (store_data[1]),
    .store_mask   (store_mask[1]),
    .read_data    (half_data[5])
  );

  wpq_line_half u_bank3_half0 (
    .clock        (clock),
    .pipe_enable  (pipe_line_enable[6]),
    .pipe_write   (pipe_line_write),
    .pipe_row     (pipe_line_row),
    .merge_enable (merge_enable[6]),
    .merge_row    (merge_row),
    .drain_enable (drain_line_enable[6]),
    .drain_row    (drain_line_row),
    .store_data   (store_data[0]),
    .store_mask   (store_mask[0]),
    .read_data    (half_data[6])
  );

  wpq_line_half u_bank3_half1 (
    .clock        (clock),
    .pipe_enable  (pipe_line_enable[7]),
    .pipe_write   (pipe_line_write),
    .pipe_row     (pipe_line_row),
    .merge_enable (merge_enable[7]),
    .merge_row    (merge_row),
    .drain_enable (drain_line_enable[7]),
    .drain_row    (drain_line_row),
    .store_data   (store_data[1]),
    .store_mask   (store_mask[1]),
    .read_data    (half_data[7])
  );

  // byte-valid store
  logic        drain_valid_enable;
  logic [7:0]  drain_valid_address;
  logic [63:0] valid_read_data;

  wpq_valid_store u_valid (
    .clock         (clock),
    .pipe_enable   (pipe_valid_enable),
    .pipe_write    (pipe_valid_write),
    .pipe_address  (pipe_valid_address),
    .pipe_data     (pipe_valid_data),
    .merge_enable  (valid_merge),
    .merge_address (valid_merge_address),
    .merge_mask    (valid_merge_mask),
    .merge_line    (valid_merge_line),
    .make_full     (make_full),
    .drain_enable  (drain_valid_enable),
    .drain_address (drain_valid_address),
    .read_data     (valid_read_data)
  );

  // read responses
  wpq_read_gather u_gather (
    .clock         (read_clock),
    .reset_n       (reset_n),
    .response      (response),
    .response_id   (response_id),
    .response_hit  (response_hit),
    .response_full (response_full),
    .response_bank (response_bank),
    .half_data     (half_data),
    .valid_data    (valid_read_data),
    .fe_rsp_valid  (fe_rsp_valid),
    .fe_rsp_id     (fe_rsp_id),
    .fe_rsp_data   (fe_rsp_data),
    .fe_rsp_mask   (fe_rsp_mask)
  );

  // line state
  logic [7:0] pick_slot;
  logic       pick_valid_line;
  logic       pick_draining;
  logic       pick_pending;
  logic       pick_full;
  logic [7:0] pick_next;
  logic [2:0] pick_next_epoch;
  logic       pick_last;
  logic [31:0] pick_heads;
  logic       pick_append_tail;
  logic       link_pending;
  logic [2:0] window_epoch;
  logic       window_found;
  logic [7:0] window_first;
  logic [7:0] window_last;
  logic       commit;
  logic       publish;
  logic [4:0] publish_entry;
  logic [31:0] publish_address;
  logic [7:0] publish_slot;
  logic       victim_found;
  logic [63:0] row_full;
  logic [5:0] row_select;
  logic [1:0] victim_way;
  logic [31:0] list_nonempty;
  logic [7:0] list_head [32];
  logic       first_tail_valid;
  logic [7:0] first_tail;
  logic [31:0] list_single;
  logic [2:0] head_epoch [32];
  logic [2:0] current_epoch;
  logic [8:0] occupancy;
  logic [8:0] unchosen;
  logic       allocate_line;
  logic       update_pending;
  logic       free;
  logic [7:0] free_slot;

  wpq_line_state u_state (
    .state_clock       (state_clock),
    .bank_clock        (bank_clock),
    .reset_n           (reset_n),
    .compare_row       (compare_row),
    .compare_valid     (compare_valid),
    .compare_draining  (compare_draining),
    .compare_lingering (compare_lingering),
    .mark              (mark),
    .mark_slot         (mark_slot),
    .mark_allocate     (mark_allocate),
    .mark_full         (mark_full),
    .mark_dram_bank    (mark_dram_bank),
    .finish            (finish),
    .finish_slot       (finish_slot),
    .make_full         (make_full),
    .make_full_slot    (valid_merge_address),
    .sample_slot       (sample_slot),
    .sample_full       (sample_full),
    .pick_slot         (pick_slot),
    .pick_valid        (pick_valid_line),
    .pick_draining     (pick_draining),
    .pick_pending      (pick_pending),
    .pick_full         (pick_full),
    .pick_next         (pick_next),
    .pick_next_epoch   (pick_next_epoch),
    .pick_last         (pick_last),
    .pick_heads        (pick_heads),
    .pick_append_tail  (pick_append_tail),
    .link_pending      (link_pending),
    .window_epoch      (window_epoch),
    .window_found      (window_found),
    .window_first      (window_first),
    .window_last       (window_last),
    .commit            (commit),
    .free              (free),
    .free_slot         (free_slot),
    .publish           (publish),
    .publish_slot      (publish_slot),
    .row_full          (row_full),
    .victim_row        (row_select),
    .victim_found      (victim_found),
    .victim_way        (victim_way),
    .list_nonempty     (list_nonempty),
    .list_head         (list_head),
    .guard_first_bank  (guard_first_bank),
    .first_tail_valid  (first_tail_valid),
    .first_tail        (first_tail),
    .list_single       (list_single),
    .head_epoch        (head_epoch),
    .current_epoch     (current_epoch),
    .occupancy         (occupancy),
    .unchosen          (unchosen),
    .update_pending    (update_pending)
  );

  assign status_occupancy = occupancy;
  assign allocate_line = mark & mark_allocate;

  // tracker
  logic        credit;
  logic [4:0]  free_entry;
  logic [31:0] dram_bank_busy;
  logic        tracker_empty;

  wpq_tracker #(
    .DRAIN_DEPTH (DRAIN_DEPTH)
  ) u_tracker (
    .clock           (drain_clock),
    .reset_n         (reset_n),
    .credit          (credit),
    .free_entry      (free_entry),
    .reserve         (commit),
    .publish         (publish),
    .publish_entry   (publish_entry),
    .publish_address (publish_address),
    .dr_done_valid   (dr_done_valid),
    .dr_done_id      (dr_done_id),
    .check_address   (check_address),
    .check_match     (check_match),
    .dram_bank_busy  (dram_bank_busy),
    .in_flight       (status_in_flight),
    .empty           (tracker_empty)
  );

  // drain scheduler
  logic readout_accept;
  logic readout_busy;
  logic pick_pending_any;
  logic drain_on_any;

  wpq_drain_sched u_sched (
    .clock              (clock),
    .drain_clock        (drain_clock),
    .reset_n            (reset_n),
    .cfg_high_watermark (cfg_high_watermark),
    .cfg_low_watermark  (cfg_low_watermark),
    .cfg_urgent_enable  (cfg_urgent_enable),
    .flush              (flush),
    .occupancy          (occupancy),
    .unchosen           (unchosen),
    .allocate           (allocate_line),
    .free               (free),
    .list_nonempty      (list_nonempty),
    .list_head          (list_head),
    .head_epoch         (head_epoch),
    .current_epoch      (current_epoch),
    .dram_bank_busy     (dram_bank_busy),
    .victim_request     (victim_request),
    .victim_row         (victim_row),
    .row_full           (row_full),
    .row_filled         (row_filled),
    .row_filled_row     (mark_slot[7:2]),
    .row_select         (row_select),
    .victim_found       (victim_found),
    .victim_way         (victim_way),
    .pick_slot          (pick_slot),
    .pick_next          (pick_next),
    .pick_next_epoch    (pick_next_epoch),
    .pick_last          (pick_last),
    .pick_heads         (pick_heads),
    .pick_valid_line    (pick_valid_line),
    .pick_draining      (pick_draining),
    .pick_pending       (pick_pending),
    .window_epoch       (window_epoch),
    .window_found       (window_found),
    .window_first       (window_first),
    .window_last        (window_last),
    .guard_first        (guard_first),
    .guard_first_row    (guard_first_row),
    .guard_second       (guard_second),
    .guard_second_row   (guard_second_row),
    .pick_append_tail   (pick_append_tail),
    .upcoming_valid     (upcoming_valid),
    .upcoming_row       (upcoming_row),
    .first_may_go       (first_may_go),
    .first_tail_valid   (first_tail_valid),
    .first_tail         (first_tail),
    .list_single        (list_single),
    .guard_first_bank   (guard_first_bank),
    .write_second       (write_second),
    .write_third        (write_third),
    .write_third_slot   (write_third_slot),
    .mark_allocate      (mark_allocate),
    .mark               (mark),
    .mark_slot          (mark_slot),
    .credit             (credit),
    .readout_accept     (readout_accept),
    .readout_busy       (readout_busy),
    .commit             (commit),
    .pick_pending_any   (pick_pending_any),
    .drain_on_any       (drain_on_any),
    .read_block         (read_block),
    .dr_urgent          (dr_urgent)
  );

  // drain readout and port
  logic [1:0]   release_buffer;
  logic [1:0]   complete;
  logic [255:0] buffer_half0 [2];
  logic [255:0] buffer_half1 [2];
  logic [63:0]  buffer_word [2];
  logic [25:0]  buffer_tag [2];
  logic [7:0]   buffer_slot [2];
  logic [4:0]   buffer_entry [2];
  logic         buffer_full [2];
  logic         readout_activity;

  wpq_drain_read u_readout (
    .clock          (drain_clock),
    .reset_n        (reset_n),
    .commit         (commit),
    .commit_slot    (pick_slot),
    .commit_entry   (free_entry),
    .commit_full    (pick_full),
    .accept         (readout_accept),
    .busy           (readout_busy),
    .activity       (readout_activity),
    .line_busy      (line_busy),
    .valid_busy     (valid_busy),
    .tag_busy       (tag_write),
    .line_enable    (drain_line_enable),
    .line_row       (drain_line_row),
    .valid_enable   (drain_valid_enable),
    .valid_address  (drain_valid_address),
    .tag_enable     (drain_tag_read),
    .tag_row        (drain_tag_row),
    .half_data      (half_data),
    .valid_data     (valid_read_data),
    .tag_data       (tag_read_data),
    .release_buffer (release_buffer),
    .complete       (complete),
    .free           (free),
    .free_slot      (free_slot),
    .buffer_half0   (buffer_half0),
    .buffer_half1   (buffer_half1),
    .buffer_word    (buffer_word),
    .buffer_tag     (buffer_tag),
    .buffer_slot    (buffer_slot),
    .buffer_entry   (buffer_entry),
    .buffer_full    (buffer_full)
  );

  wpq_drain_port u_port (
    .clock           (drain_clock),
    .reset_n         (reset_n),
    .complete        (complete),
    .buffer_half0    (buffer_half0),
    .buffer_half1    (buffer_half1),
    .buffer_word     (buffer_word),
    .buffer_tag      (buffer_tag),
    .buffer_slot     (buffer_slot),
    .buffer_entry    (buffer_entry),
    .buffer_full     (buffer_full),
    .release_buffer  (release_buffer),
    .publish         (publish),
    .publish_entry   (publish_entry),
    .publish_address (publish_address),
    .publish_slot    (publish_slot),
    .dr_valid        (dr_valid),
    .dr_last         (dr_last),
    .dr_id           (dr_id),
    .dr_addr         (dr_addr),
    .dr_data         (dr_data),
    .dr_mask         (dr_mask)
  );

  // flush
  wpq_flush u_flush (
    .clock            (clock),
    .reset_n          (reset_n),
    .pf_req_sync      (pf_req_sync),
    .occupancy        (occupancy),
    .tracker_empty    (tracker_empty),
    .writes_in_flight (writes_in_flight),
    .write_empty      (write_empty),
    .flush            (flush),
    .flush_done       (flush_done)
  );

  // Region enables. Each covers every event that changes a flop of its
  // region, and reset, because the resets are synchronous.
  logic drain_traffic;
  logic link_update;
  logic allocated;

  // The drain ranking registers follow the lists even while nothing drains.
  // An allocation changes the lists at the next edge, so the drain clock
  // also runs in the cycle after it, and the first pick of a burst never
  // uses a ranking older than the lists. It runs in the allocation's own
  // cycle too, since the burst that the allocation starts registers its
  // first pick at that edge.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      allocated <= 1'b0;
    end else begin
      allocated <= allocate_line;
    end
  end

  assign write_active = ~reset_n | fe_wr_valid | ~write_empty | ~read_empty | lookup_busy | fe_ack_valid;
  assign read_active = ~reset_n | fe_rd_valid | ~read_empty | response | fe_rsp_valid;
  assign drain_traffic = readout_activity | dr_valid | ~tracker_empty | dr_done_valid;
  assign drain_active = ~reset_n | drain_on_any | victim_request | row_filled | pick_pending_any | drain_traffic | allocate_line | allocated;
  assign link_update = pick_pending_any | allocate_line;
  assign state_active = ~reset_n | link_update | free | update_pending;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_enable
    logic marked;
    logic finished;
    logic merged;
    logic freed;

    assign marked = mark && mark_slot[7:6] == bank[1:0];
    assign finished = finish && finish_slot[7:6] == bank[1:0];
    assign merged = valid_merge && valid_merge_address[7:6] == bank[1:0];
    assign freed = free && free_slot[7:6] == bank[1:0];
    assign bank_active[bank] = ~reset_n | link_update | link_pending | marked | finished | merged | freed;
  end

endmodule
