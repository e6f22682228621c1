// Four-state reset check of the RTL top: power-up, then each reset alone and
// both together in mid-traffic
`timescale 1ns/1ps
module reset_x_tb;

  localparam realtime POWER_UP_NS = 100.3;
  localparam realtime ASSERT_NS = 0.3;
  localparam realtime HOLD_NS = 40.0;
  localparam realtime RESUME_NS = 100.0;
  localparam int TRIGGER_CYCLES = 2000;
  localparam int DONE_CYCLES = 8;

  // Reads leave four idle cycles between them, so that intake outruns the
  // drain and dr_urgent is high together with dr_valid.
  localparam int READ_GAP = 4;
  localparam int OUTPUTS = 27;

  // positions in control
  localparam int WR_READY = 0;
  localparam int RD_READY = 1;
  localparam int ACK_VALID = 2;
  localparam int RSP_VALID = 3;
  localparam int DR_VALID = 4;
  localparam int DR_URGENT = 6;
  localparam int APB_PREADY = 7;
  localparam int APB_PSLVERR = 8;

  // outputs that each reset pin holds at exactly 0
  localparam logic [OUTPUTS-1:0] CORE_HELD = (1 << WR_READY) | (1 << RD_READY) | (1 << ACK_VALID) |
                                             (1 << RSP_VALID) | (1 << DR_VALID) | (1 << DR_URGENT);
  localparam logic [OUTPUTS-1:0] APB_HELD = (1 << APB_PREADY) | (1 << APB_PSLVERR);

  // CONFIG: urgent enable, low watermark 8, high watermark 16
  localparam logic [31:0] CONFIG_VALUE = 32'h8008_0010;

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

  function automatic string high_names(logic [OUTPUTS-1:0] outputs);
    string names = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (outputs[index] === 1'b1) names = {names, " ", control_name(index)};
    end
    return names;
  endfunction

  // sampling
  string phase = "start";
  bit checking = 0;
  int samples = 0;
  int unknown [OUTPUTS];
  int not_low [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime first_not_low [OUTPUTS];
  int unknown_in [OUTPUTS][string];
  int not_low_in [OUTPUTS][string];
  string phases [$];

  function automatic void enter(string name);
    phase = name;
    phases.push_back(name);
  endfunction

  function automatic string by_phase(int counts [string]);
    string text = "";
    foreach (phases[position]) begin
      if (counts.exists(phases[position])) begin
        text = {text, text == "" ? "" : ", ", $sformatf("%s %0d", phases[position], counts[phases[position]])};
      end
    end
    return text;
  endfunction

  function automatic void sample();
    logic [OUTPUTS-1:0] held;
    held = (rst_core_n === 1'b0 ? CORE_HELD : '0) | (rst_apb_n === 1'b0 ? APB_HELD : '0);
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(control[index])) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
        unknown_in[index][phase]++;
      end
      if (held[index] && control[index] !== 1'b0) begin
        if (not_low[index] == 0) first_not_low[index] = $realtime;
        not_low[index]++;
        not_low_in[index][phase]++;
      end
    end
  endfunction

  // Every output is sampled 10 ps after each clock edge, each reset edge and
  // each change of a control output, once the zero-delay logic has settled.
  always @(ck_a or ck_b or ck_apb or rst_core_n or rst_apb_n or control) begin
    #0.01;
    if (checking) sample();
  end

  // front end
  // Full-line writes to new lines, each after write_gap idle cycles, and
  // reads of lines written just before, each after READ_GAP idle cycles.
  // The front end is reset with the slice.
  bit traffic = 0;
  int write_gap = 0;
  int write_idle = 0;
  int read_idle = 0;
  bit second_beat = 0;
  int line = 0;
  int read_line = 0;

  always @(posedge ck_core_out) begin
    if (rst_core_n === 1'b1 && traffic) begin
      if (fe_wr_valid && fe_wr_ready === 1'b1) begin
        if (second_beat) begin
          line++;
          write_idle = 0;
        end
        second_beat = !second_beat;
      end else if (!fe_wr_valid) begin
        write_idle++;
      end
      if (fe_rd_valid && fe_rd_ready === 1'b1) begin
        read_line = line > 2 ? line - 2 : 0;
        read_idle = 0;
      end else if (!fe_rd_valid) begin
        read_idle++;
      end
      #0.1;
      fe_wr_valid = second_beat || write_idle >= write_gap;
      fe_wr_last = second_beat;
      fe_wr_id = 8'(line);
      fe_wr_addr = 32'h0010_0000 + 32'(line);
      fe_wr_mask = '1;
      fe_wr_data = {8{32'(line) ^ {31'd0, second_beat}}};
      fe_rd_valid = read_idle >= READ_GAP;
      fe_rd_id = 8'(read_line);
      fe_rd_addr = 32'h0010_0000 + 32'(read_line);
    end
  end

  // DRAM scheduler: each drained line completes DONE_CYCLES after its last beat
  int core_cycle = 0;
  int done_due [$];
  logic [4:0] done_entry [$];

  always @(posedge ck_core_out) begin
    core_cycle++;
    if (rst_core_n === 1'b1 && dr_valid === 1'b1 && dr_last === 1'b1) begin
      done_due.push_back(core_cycle + DONE_CYCLES);
      done_entry.push_back(dr_id);
    end
    #0.1;
    dr_done_valid = 0;
    if (done_due.size() != 0 && done_due[0] <= core_cycle + 1) begin
      dr_done_valid = 1;
      dr_done_id = done_entry.pop_front();
      void'(done_due.pop_front());
    end
  end

  always @(negedge rst_core_n) begin
    second_beat = 0;
    fe_wr_valid = 0;
    fe_rd_valid = 0;
    done_due.delete();
    done_entry.delete();
    dr_done_valid = 0;
  end

  // APB transfers, driven 1 ns after the edge
  // A transfer that a reset of the APB registers cuts off is completed after
  // the release, as the requester would retry it.
  logic [31:0] apb_read_data;
  logic apb_error;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge ck_apb);
    #1.0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge ck_apb);
    #1.0;
    apb_penable = 1;
    do @(posedge ck_apb); while (apb_pready !== 1'b1);
    apb_read_data = apb_prdata;
    apb_error = apb_pslverr;
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Mid-traffic reset: asserted between edges after a core cycle in which
  // every output in wanted is high, held for HOLD_NS and released off any
  // clock edge
  task automatic reset_in_traffic(input string name, input bit core, input bit apb,
                                  input logic [OUTPUTS-1:0] wanted);
    int waited = 0;
    do begin
      @(posedge ck_core_out);
      #0.01;
      waited++;
    end while ((control & wanted) !== wanted && waited < TRIGGER_CYCLES);
    if ((control & wanted) !== wanted) begin
      $error("RESET X FAIL no cycle with%s high before the %s reset", high_names(wanted), name);
      $finish(0);
    end
    #(ASSERT_NS - 0.01);
    enter(name);
    if (core) rst_core_n = 0;
    if (apb) rst_apb_n = 0;
    $display("%s reset asserted at %0.2f ns with%s high", name, $realtime, high_names(control & wanted));
    #(HOLD_NS);
    rst_core_n = 1;
    rst_apb_n = 1;
    enter({"after ", name});
    #(RESUME_NS);
  endtask

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      not_low[index] = 0;
    end

    // Power-up: the resets start unknown and fall together, so that every
    // asynchronous clear sees its edge. Release comes off any clock edge.
    #1.1;
    enter("power-up");
    checking = 1;
    rst_core_n = 0;
    rst_apb_n = 0;
    #(POWER_UP_NS - 1.1);
    rst_core_n = 1;
    rst_apb_n = 1;
    enter("after power-up");
    $display("power-up reset released at %0.2f ns", $realtime);

    // Lower watermarks once ck_a is seen present, so that drains and the
    // urgent request start early
    do apb_transfer(0, 12'h010, '0); while (apb_read_data[2] !== 1'b1 && $realtime < 1000.0);
    apb_transfer(1, 12'h004, CONFIG_VALUE);
    apb_transfer(1, 12'h00C, 32'h1);
    if (apb_error !== 1'b0) begin
      $error("RESET X FAIL configuration update refused");
      $finish(0);
    end

    // The drain pick register has no reset, and each load of it depends on
    // its own value while writes keep arriving. In four states it would stay
    // X into the first burst, so a few lines with idle cycles between them
    // come first and let it load a list head.
    write_gap = 8;
    traffic = 1;
    wait (line == 4);
    write_gap = 0;
    fork
      forever apb_transfer(0, 12'h010, '0);
    join_none

    // In this traffic an acknowledgment and a read response never fall in one
    // cycle, so each case waits for its own set of outputs. Both resets
    // together return the watermarks to 192 and 160, so the last case fills
    // the queue further.
    reset_in_traffic("core 1", 1, 0, (1 << ACK_VALID) | (1 << DR_VALID) | (1 << DR_URGENT) | (1 << RD_READY));
    reset_in_traffic("core 2", 1, 0, (1 << RSP_VALID) | (1 << DR_VALID) | (1 << WR_READY) | (1 << RD_READY));
    reset_in_traffic("APB", 0, 1, (1 << APB_PREADY) | (1 << RSP_VALID) | (1 << DR_VALID) | (1 << WR_READY));
    reset_in_traffic("both 1", 1, 1, (1 << APB_PREADY) | (1 << RSP_VALID) | (1 << DR_URGENT) | (1 << WR_READY) |
                                     (1 << RD_READY));
    reset_in_traffic("both 2", 1, 1, (1 << APB_PREADY) | (1 << ACK_VALID) | (1 << DR_VALID) | (1 << DR_URGENT) |
                                     (1 << RD_READY));

    report();
    $finish(0);
  end

  function automatic void report();
    string unknown_names = "";
    string not_low_names = "";
    int unknown_outputs = 0;
    int not_low_outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0 && not_low[index] == 0) begin
        $display("%-14s known%s", control_name(index),
                 (CORE_HELD[index] || APB_HELD[index]) ? ", 0 in reset" : "");
      end
      if (unknown[index] != 0) begin
        $display("%-14s X or Z from %0.2f ns, samples by phase: %s", control_name(index), first_unknown[index],
                 by_phase(unknown_in[index]));
        unknown_names = {unknown_names, " ", control_name(index)};
        unknown_outputs++;
      end
      if (not_low[index] != 0) begin
        $display("%-14s not 0 in reset from %0.2f ns, samples by phase: %s", control_name(index),
                 first_not_low[index], by_phase(not_low_in[index]));
        not_low_names = {not_low_names, " ", control_name(index)};
        not_low_outputs++;
      end
    end
    if (unknown_outputs == 0 && not_low_outputs == 0 && samples > 1000) begin
      $display("RESET X PASS %0d outputs in %0d samples", OUTPUTS, samples);
    end else begin
      $error("RESET X FAIL %0d outputs unknown:%s, %0d not 0 in reset:%s (%0d samples)", unknown_outputs,
             unknown_names, not_low_outputs, not_low_names, samples);
    end
  endfunction

endmodule
