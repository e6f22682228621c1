// Scan shift through every chain of the placed netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_EDGES = 4096;
  localparam int EXTRA_EDGES = 256;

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
  logic rst_core_n = 1, rst_apb_n = 1;
  logic scan_mode = 1, scan_en = 1;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  wpq dut (.*);

  int length [CHAINS];
  int early_known [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  bit history [CHAINS][MAX_EDGES];
  logic [31:0] lfsr [CHAINS];
  int edges;
  int failed;
  int value;
  bit expected;

  initial begin
    failed = 0;
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN SHIFT FAIL no length for chain %0d", chain);
        $finish(0);
      end
      length[chain] = value;
      if (length[chain] > edges) edges = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      early_known[chain] = 0;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    edges = edges + EXTRA_EDGES;
    if (edges >= MAX_EDGES) begin
      $display("SCAN SHIFT FAIL chains longer than the bench holds");
      $finish(0);
    end

    // The tester drives ck_shift and ck_apb from one source. Inputs change
    // with the falling edge and outputs are read just before it.
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        history[chain][edge_count] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #5;
      ck_shift = 1;
      ck_apb = 1;
      #4;

      // before its length a chain still shows its unknown start state
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < length[chain]) begin
          if (scan_out[chain] !== 1'bx) early_known[chain]++;
        end else begin
          expected = history[chain][edge_count - length[chain] + 1] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) mismatches[chain]++;
        end
      end
      #1;
      ck_shift = 0;
      ck_apb = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverted %0d compared %0d mismatches %0d known_early %0d",
               chain, length[chain], length[chain][0], compared[chain], mismatches[chain], early_known[chain]);
      if (mismatches[chain] != 0 || early_known[chain] != 0 || compared[chain] < EXTRA_EDGES) failed++;
    end
    if (failed == 0) $display("SCAN SHIFT PASS %0d chains, %0d edges", CHAINS, edges);
    else $display("SCAN SHIFT FAIL %0d chains", failed);
    $finish(0);
  end

endmodule
