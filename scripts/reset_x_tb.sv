// Four-state reset check of the RTL top: from an unknown start, both resets
// low with the clocks running, then no control output may be X or Z
`timescale 1ns/1ps
module reset_x_tb;

  localparam realtime RESET_NS = 100.3;
  localparam realtime SETTLE_NS = 50.0;
  localparam realtime WINDOW_NS = 500.0;
  localparam int OUTPUTS = 27;

  // ports of wpq
  logic ck_a = 0, ck_b = 0, ck_apb = 0, ck_shift = 0;
  logic ck_core_out;
  logic fe_wr_valid = 0, fe_wr_last = 0, fe_rd_valid = 0;
  logic fe_wr_ready, fe_rd_ready, fe_ack_valid, fe_rsp_valid;
  logic [7:0] fe_wr_id = 0, fe_rd_id = 0;
  logic [31:0] fe_wr_addr = 0, fe_rd_addr = 0, fe_wr_mask = 0;
  logic [255:0] fe_wr_data = 0;
  logic [7:0] fe_ack_id, fe_rsp_id;
  logic [511:0] fe_rsp_data;
  logic [63:0] fe_rsp_mask;
  logic dr_valid, dr_last, dr_urgent;
  logic [4:0] dr_id;
  logic [31:0] dr_addr, dr_mask;
  logic [255:0] dr_data;
  logic dr_done_valid = 0;
  logic [4:0] dr_done_id = 0;
  logic apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0, apb_prdata;
  logic apb_pready, apb_pslverr;
  logic pf_req = 0, pf_done;
  logic rst_core_n, rst_apb_n;
  logic scan_mode = 0, scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  wpq dut (.*);

  // clocks
  always #0.5 ck_a = !ck_a;
  always #0.625 ck_b = !ck_b;
  always #5.0 ck_apb = !ck_apb;

  // control outputs, one bit each (scan_out bit by bit)
  logic [OUTPUTS-1:0] control;
  assign control = {scan_out, ck_core_out, pf_done, apb_pslverr, apb_pready, dr_urgent, dr_last, dr_valid,
                    fe_rsp_valid, fe_ack_valid, fe_rd_ready, fe_wr_ready};

  function automatic string control_name(int index);
    string names [11] = '{"fe_wr_ready", "fe_rd_ready", "fe_ack_valid", "fe_rsp_valid", "dr_valid", "dr_last",
                          "dr_urgent", "apb_pready", "apb_pslverr", "pf_done", "ck_core_out"};
    if (index < 11) return names[index];
    return $sformatf("scan_out[%0d]", index - 11);
  endfunction

  int unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  int samples;
  int failed;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      last_unknown[index] = -1.0;
    end
    samples = 0;
    failed = 0;

    // The resets start unknown and fall, so that every asynchronous clear
    // sees its edge. Release comes off any clock edge.
    #1.1;
    rst_core_n = 0;
    rst_apb_n = 0;
    #(RESET_NS - 1.1);
    rst_core_n = 1;
    rst_apb_n = 1;
    $display("reset released at %0.1f ns", $realtime);

    // every output is sampled on a step that no clock period divides
    while ($realtime < RESET_NS + SETTLE_NS + WINDOW_NS) begin
      #0.37;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          last_unknown[index] = $realtime;
          if ($realtime > RESET_NS + SETTLE_NS) unknown[index]++;
        end
      end
      if ($realtime > RESET_NS + SETTLE_NS) samples++;
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      if (last_unknown[index] < 0) $display("%-14s known from the release on", control_name(index));
      else $display("%-14s last X or Z at %0.2f ns, %0d unknown samples after %0.1f ns", control_name(index),
                    last_unknown[index], unknown[index], RESET_NS + SETTLE_NS);
      if (unknown[index] != 0) failed++;
    end
    if (failed == 0 && samples > 1000) begin
      $display("RESET X PASS %0d outputs known in %0d samples", OUTPUTS, samples);
    end else begin
      $error("RESET X FAIL %0d outputs unknown after reset", failed);
    end
    $finish(0);
  end

endmodule
