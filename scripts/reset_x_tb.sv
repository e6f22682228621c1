// Four-state reset check of the wpq top, one scenario a run (+scenario=NAME)
`timescale 1ns/1ps
module reset_x_tb;

  localparam realtime FIRST_FALL_NS = 1.1;
  localparam realtime POWER_UP_NS = 100.3;
  localparam realtime STAGGER_NS = 23.05;
  localparam realtime SETTLE_NS = 0.05;
  localparam realtime ASSERT_NS = 0.3;
  localparam realtime HOLD_NS = 40.0;
  localparam realtime RESUME_NS = 100.0;
  localparam realtime FAST_PERIOD_NS = 1.0;
  localparam realtime SLOW_PERIOD_NS = 1.25;
  localparam realtime TIME_LIMIT_NS = 20000.0;
  localparam int TRIGGER_CYCLES = 2000;
  localparam int FIRST_CYCLES = 32;
  localparam int DRAINED_LINES = 8;
  localparam int DONE_CYCLES = 8;
  localparam int FIRST_LINES = 8;

  // apb_late: rst_core_n is released after 8 cycles of ck_a, and ck_apb is
  // let go at 202.5 ns, so that its first rising edge comes at 205 ns
  localparam int LATE_RELEASE_CYCLES = 8;
  localparam realtime LATE_APB_START_NS = 202.5;
  localparam int APB_RESET_EDGES = 4;

  // apb_stopped: both resets are released together at 100.3 ns with ck_apb
  // stopped, and ck_apb is let go at 297.5 ns, so that its first rising edge
  // comes at 300 ns, 200 cycles of ck_a after the release
  localparam realtime STOPPED_APB_START_NS = 297.5;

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

  // registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] RATE = 12'h008;
  localparam logic [11:0] UPDATE = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] CONTROL = 12'h018;
  localparam int CURRENT_RATE = 0;
  localparam int UPDATE_PENDING = 1;
  localparam int CLOCK_A_PRESENT = 2;
  localparam int CLOCK_B_PRESENT = 3;
  localparam int FLUSH_ACTIVE = 4;
  localparam int PF_DONE = 5;

  // CONTROL and its FLUSH_REQUEST exist from revision 0x21 on
  localparam logic [7:0] BASE_REVISION = 8'h01;
  localparam logic [7:0] CONTROL_REVISION = 8'h21;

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
  // ck_apb stands low while apb_clock_on is 0 and keeps its phase.
  bit apb_clock_on = 1;

  always #0.5 ck_a = !ck_a;
  always #0.625 ck_b = !ck_b;
  always #5.0 if (apb_clock_on) ck_apb = !ck_apb;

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
  // A reset pin that is 0 holds its outputs low from then on. Unknowns are
  // counted once both pins have fallen, because until then the domain that is
  // not yet in reset is unknown by design.
  string scenario = "";
  string phase = "start";
  bit armed = 0;
  int samples = 0;
  int unknown [OUTPUTS];
  int not_low [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime first_not_low [OUTPUTS];
  int unknown_in [OUTPUTS][string];
  int not_low_in [OUTPUTS][string];
  string phases [$];
  string problems [$];

  // pf_done may not rise while no flush is asked for
  bit flush_expected = 1;
  bit pf_done_seen = 0;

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

  // A sample that falls at the very instant of an assertion leaves the held
  // outputs to the sample that the reset edge itself starts. The time is noted
  // before the pin moves, so that no sample can see the pin low first.
  realtime core_asserted_at = -1.0;
  realtime apb_asserted_at = -1.0;

  function automatic void drive_core_reset(logic level);
    if (level == 1'b0) core_asserted_at = $realtime;
    rst_core_n = level;
  endfunction

  function automatic void drive_apb_reset(logic level);
    if (level == 1'b0) apb_asserted_at = $realtime;
    rst_apb_n = level;
  endfunction

  function automatic void sample();
    logic [OUTPUTS-1:0] held;
    held = (rst_core_n === 1'b0 && $realtime > core_asserted_at ? CORE_HELD : '0) |
           (rst_apb_n === 1'b0 && $realtime > apb_asserted_at ? APB_HELD : '0);
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (armed && $isunknown(control[index])) begin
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
    if (!flush_expected && pf_done === 1'b1 && !pf_done_seen) begin
      pf_done_seen = 1;
      problems.push_back($sformatf("pf_done high at %0.2f ns (%s) with no flush asked for", $realtime, phase));
    end
  endfunction

  // Every output is sampled SETTLE_NS after each clock edge, each reset edge
  // and each change of a control output. The RTL settles at once, and a
  // netlist's flops switch 10 ps after their clock.
  always @(ck_a or ck_b or ck_apb or rst_core_n or rst_apb_n or control) begin
    #(SETTLE_NS);
    sample();
  end

  // front end
  // A full-line write offered in every cycle and a read after each READ_GAP
  // idle cycles, both from the first edge of ck_core_out after rst_core_n
  // rises. Reads fetch lines written just before. The front end is reset with
  // the slice.
  bit traffic = 0;
  int read_idle = READ_GAP;
  bit second_beat = 0;
  int line = 0;
  int read_line = 0;

  always @(posedge ck_core_out) begin
    if (rst_core_n === 1'b1 && traffic) begin
      if (fe_wr_valid && fe_wr_ready === 1'b1) begin
        if (second_beat) line++;
        second_beat = !second_beat;
      end
      if (fe_rd_valid && fe_rd_ready === 1'b1) begin
        read_line = line > 2 ? line - 2 : 0;
        read_idle = 0;
      end else if (!fe_rd_valid) begin
        read_idle++;
      end
      #0.1;
      fe_wr_valid = 1;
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
  int drained = 0;
  int done_due [$];
  logic [4:0] done_entry [$];

  always @(posedge ck_core_out) begin
    core_cycle++;
    if (rst_core_n === 1'b1 && dr_valid === 1'b1 && dr_last === 1'b1) begin
      drained++;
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
    read_idle = READ_GAP;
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

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1, address, data);
    if (apb_error !== 1'b0) fail($sformatf("write of %h to register %h refused", data, address));
  endtask

  task automatic wait_status(input int bit_index, input logic value, input string what);
    do apb_transfer(0, STATUS, '0); while (apb_read_data[bit_index] !== value && $realtime < TIME_LIMIT_NS);
    if (apb_read_data[bit_index] !== value) fail({"STATUS never showed ", what});
  endtask

  // Working configuration with low watermarks, so that drains and the urgent
  // request start early, and the rate that firmware selects
  bit slow_selected = 0;

  task automatic configure(input bit slow);
    wait_status(CLOCK_A_PRESENT, 1, "ck_a present");
    if (slow) wait_status(CLOCK_B_PRESENT, 1, "ck_b present");
    apb_write(CONFIG, CONFIG_VALUE);
    apb_write(RATE, 32'(slow));
    apb_write(UPDATE, 32'h1);
    wait_status(UPDATE_PENDING, 0, "the update done");
    if (apb_read_data[CURRENT_RATE] !== slow) fail("CURRENT_RATE is not the rate written");
    slow_selected = slow;
  endtask

  // resets
  // Each case is asserted between edges, held for HOLD_NS and released off
  // any clock edge. Staggered cases put STAGGER_NS between the two pins and
  // release them in the order of assertion. Every clock edge falls on a
  // 0.125 ns grid, and every reset edge stays off it.
  typedef enum {CORE, APB, BOTH, CORE_FIRST, APB_FIRST} reset_kind;

  task automatic apply_reset(input string name, input reset_kind kind);
    enter(name);
    case (kind)
      CORE: drive_core_reset(0);
      APB: drive_apb_reset(0);
      BOTH: begin
        drive_core_reset(0);
        drive_apb_reset(0);
      end
      CORE_FIRST: begin
        drive_core_reset(0);
        #(STAGGER_NS);
        drive_apb_reset(0);
      end
      APB_FIRST: begin
        drive_apb_reset(0);
        #(STAGGER_NS);
        drive_core_reset(0);
      end
    endcase
    if (kind != CORE && kind != APB) slow_selected = 0;
    #(HOLD_NS);

    // traffic starts with the first release that it has not yet seen
    traffic = 1;
    case (kind)
      CORE: drive_core_reset(1);
      APB: drive_apb_reset(1);
      BOTH: begin
        drive_core_reset(1);
        drive_apb_reset(1);
      end
      CORE_FIRST: begin
        drive_core_reset(1);
        #(STAGGER_NS);
        drive_apb_reset(1);
      end
      APB_FIRST: begin
        drive_apb_reset(1);
        #(STAGGER_NS);
        drive_core_reset(1);
      end
    endcase
    enter({"after ", name});
    after_release(name, kind != APB);
  endtask

  // intake over the first cycles after each release of rst_core_n
  realtime core_released_at;
  int lines_at_release;
  int intake_lines;
  bit intake_counted;

  always @(posedge rst_core_n) begin
    core_released_at = $realtime;
    lines_at_release = line;
    intake_counted = 0;
    repeat (FIRST_CYCLES) @(posedge ck_core_out);
    intake_lines = line - lines_at_release;
    intake_counted = 1;
  end

  // The rate is measured on ck_core_out over the first cycles after the last
  // release.
  task automatic after_release(input string name, input bit core);
    realtime edges [$];
    realtime expected = slow_selected ? SLOW_PERIOD_NS : FAST_PERIOD_NS;
    realtime period;
    fork
      begin
        fork
          repeat (FIRST_CYCLES) begin
            @(posedge ck_core_out);
            edges.push_back($realtime);
          end
          #(RESUME_NS);
        join_any
        disable fork;
      end
    join
    if (edges.size() < FIRST_CYCLES) begin
      fail($sformatf("ck_core_out gave %0d edges in %0.0f ns after the %s release", edges.size(), RESUME_NS, name));
    end
    period = edges[FIRST_CYCLES - 1] - edges[FIRST_CYCLES - 2];
    if (core) begin
      wait (intake_counted);
      $display("%s: rst_core_n released at %0.2f ns, %0d lines taken in the first %0d cycles, ck_core_out period %0.3f ns",
               name, core_released_at, intake_lines, FIRST_CYCLES, period);
    end else begin
      $display("%s: rst_apb_n released, ck_core_out period %0.3f ns", name, period);
    end
    if (period < expected - 0.001 || period > expected + 0.001) begin
      fail($sformatf("ck_core_out period %0.3f ns after the %s release, %0.3f expected", period, name, expected));
    end
    #(RESUME_NS);
  endtask

  // Mid-traffic reset, after a core cycle in which every output in wanted is
  // high
  task automatic reset_in_traffic(input string name, input reset_kind kind, input logic [OUTPUTS-1:0] wanted);
    int waited = 0;
    do begin
      @(posedge ck_core_out);
      #(SETTLE_NS);
      waited++;
    end while ((control & wanted) !== wanted && waited < TRIGGER_CYCLES);
    if ((control & wanted) !== wanted) fail($sformatf("no cycle with%s high before the %s reset", high_names(wanted), name));
    #(ASSERT_NS - SETTLE_NS);
    if (wanted == '0) $display("%s reset asserted at %0.2f ns", name, $realtime);
    else $display("%s reset asserted at %0.2f ns with%s high", name, $realtime, high_names(control & wanted));
    apply_reset(name, kind);
  endtask

  // Power-up: the resets start unknown and each falls from X, so that every
  // asynchronous clear sees its edge. The RTL's own assertions are switched
  // on once both have fallen. Before that, ck_core gives X edges, and the
  // zero-delay RTL takes a reset synchronizer whose pin is still unknown out
  // of reset on them.
  task automatic power_up(input reset_kind kind);
    $assertoff(0, dut);
    #(FIRST_FALL_NS);
    enter("power-up");
    case (kind)
      BOTH: begin
        drive_core_reset(0);
        drive_apb_reset(0);
        arm();
        #(POWER_UP_NS - FIRST_FALL_NS);
        drive_core_reset(1);
        drive_apb_reset(1);
      end
      CORE_FIRST: begin
        drive_core_reset(0);
        #(STAGGER_NS);
        drive_apb_reset(0);
        arm();
        #(POWER_UP_NS - FIRST_FALL_NS - STAGGER_NS);
        drive_core_reset(1);
        #(STAGGER_NS);
        drive_apb_reset(1);
      end
      APB_FIRST: begin
        drive_apb_reset(0);
        #(STAGGER_NS);
        drive_core_reset(0);
        arm();
        #(POWER_UP_NS - FIRST_FALL_NS - STAGGER_NS);
        drive_apb_reset(1);
        #(STAGGER_NS);
        drive_core_reset(1);
      end
    endcase
    enter("after power-up");
  endtask

  function automatic void arm();
    armed = 1;
    $asserton(0, dut);
  endfunction

  task automatic wait_drained(input int lines);
    int target = drained + lines;
    int waited = 0;
    while (drained < target && waited < TRIGGER_CYCLES) begin
      @(posedge ck_core_out);
      waited++;
    end
    if (drained < target) fail($sformatf("%0d lines drained in %0d cycles, %0d expected", drained, waited, target));
  endtask

  // scenarios
  // fast: both resets at power-up, traffic from the first core cycle, then
  // mid-traffic resets in FAST.
  // In this traffic an acknowledgment and a read response never fall in one
  // cycle, so each case waits for its own set of outputs. Both resets
  // together return the watermarks to 192 and 160, so the last cases fill the
  // queue further.
  task automatic run_fast();
    traffic = 1;
    power_up(BOTH);
    after_release("power-up", 1);
    configure(0);
    fork
      forever apb_transfer(0, STATUS, '0);
    join_none
    reset_in_traffic("core 1", CORE, (1 << ACK_VALID) | (1 << DR_VALID) | (1 << DR_URGENT) | (1 << RD_READY));
    reset_in_traffic("core 2", CORE, (1 << RSP_VALID) | (1 << DR_VALID) | (1 << WR_READY) | (1 << RD_READY));
    reset_in_traffic("APB", APB, (1 << APB_PREADY) | (1 << RSP_VALID) | (1 << DR_VALID) | (1 << WR_READY));
    reset_in_traffic("both 1", BOTH, (1 << APB_PREADY) | (1 << RSP_VALID) | (1 << DR_URGENT) | (1 << WR_READY) |
                                     (1 << RD_READY));
    reset_in_traffic("both 2", BOTH, (1 << APB_PREADY) | (1 << ACK_VALID) | (1 << DR_VALID) | (1 << DR_URGENT) |
                                     (1 << RD_READY));
    reset_in_traffic("APB then core", APB_FIRST, (1 << APB_PREADY) | (1 << ACK_VALID) | (1 << DR_VALID) |
                                                 (1 << WR_READY));
  endtask

  // slow: SLOW is selected with the queue idle, then rst_core_n alone, which
  // keeps the rate, so that traffic starts in SLOW from the first cycle after
  // its release. No write may come before that release: the first one
  // allocates a line, and a later reset would then load the drain pick from
  // a known list head.
  task automatic run_slow();
    power_up(BOTH);
    after_release("power-up", 1);
    configure(1);
    reset_in_traffic("core, idle in SLOW", CORE, '0);
    fork
      forever apb_transfer(0, STATUS, '0);
    join_none
    reset_in_traffic("core in SLOW", CORE, (1 << ACK_VALID) | (1 << DR_VALID) | (1 << DR_URGENT) | (1 << RD_READY));
    reset_in_traffic("APB in SLOW", APB, (1 << APB_PREADY) | (1 << RSP_VALID) | (1 << DR_VALID) | (1 << WR_READY));
    reset_in_traffic("core then APB in SLOW", CORE_FIRST, (1 << APB_PREADY) | (1 << ACK_VALID) | (1 << DR_VALID) |
                                                          (1 << DR_URGENT) | (1 << RD_READY));
  endtask

  // staggered power-up with the configuration's reset values, run until the
  // first watermark burst has drained
  task automatic run_staggered(input reset_kind kind);
    traffic = 1;
    power_up(kind);
    after_release("power-up", 1);
    wait_drained(DRAINED_LINES);
  endtask

  // apb_late: both resets fall while ck_apb stands low, and rst_core_n is
  // released before it runs. The CONTROL flop has no reset and sees no edge,
  // so it holds its power-up X, and in the second part the 1 that a software
  // flush left in it. Neither may start a flush.
  task automatic run_apb_late();
    logic [7:0] revision;
    apb_clock_on = 0;
    flush_expected = 0;
    traffic = 1;
    $assertoff(0, dut);
    #(FIRST_FALL_NS);
    arm();
    apb_clock_late("power-up");
    wait_drained(DRAINED_LINES);

    apb_transfer(0, ID, '0);
    revision = apb_read_data[15:8];
    if (revision == BASE_REVISION) begin
      $display("apb_late: revision %h has no CONTROL register, the held request is not run", revision);
      return;
    end
    if ($isunknown(revision) || revision < CONTROL_REVISION) fail($sformatf("ID gives revision %h", revision));

    // software flush, then both resets with FLUSH_REQUEST still set
    enter("software flush");
    flush_expected = 1;
    apb_write(CONTROL, 32'h1);
    apb_transfer(0, CONTROL, '0);
    if (apb_read_data[0] !== 1'b1) fail("CONTROL does not read back FLUSH_REQUEST");
    wait_status(PF_DONE, 1, "PF_DONE after the software flush");
    if (pf_done !== 1'b1) fail("pf_done is not high after the software flush");
    @(negedge ck_apb);
    apb_clock_on = 0;
    #(ASSERT_NS);
    flush_expected = 0;
    pf_done_seen = 0;
    apb_clock_late("request held");
    apb_transfer(0, CONTROL, '0);
    if (apb_read_data[0] !== 1'b0) fail("CONTROL does not read 0 after rst_apb_n");
  endtask

  // apb_stopped: a power-up with ck_apb stopped, both resets released
  // together before it runs. The APB domain's synchronizers see no edge, so
  // its synchronized reset stays low and the done flag's synchronizer keeps
  // its power-up value until ck_apb starts. pf_done must stay low throughout,
  // since no flush is asked for.
  task automatic run_apb_stopped();
    realtime apb_started_at;
    apb_clock_on = 0;
    flush_expected = 0;
    traffic = 1;
    power_up(BOTH);
    enter("after power-up, ck_apb stopped");
    after_release("power-up", 1);
    if (intake_lines < FIRST_LINES) begin
      fail($sformatf("%0d lines taken in the first %0d cycles after the power-up release, %0d expected", intake_lines,
                     FIRST_CYCLES, FIRST_LINES));
    end

    if ($realtime < STOPPED_APB_START_NS) #(STOPPED_APB_START_NS - $realtime);
    apb_clock_on = 1;
    enter("after power-up, ck_apb running");
    @(posedge ck_apb);
    apb_started_at = $realtime;
    $display("apb_stopped: both resets released at %0.2f ns, first ck_apb edge at %0.2f ns", core_released_at,
             apb_started_at);

    wait_status(CLOCK_A_PRESENT, 1, "ck_a present");
    if (apb_read_data[FLUSH_ACTIVE] !== 1'b0 || apb_read_data[PF_DONE] !== 1'b0) begin
      fail($sformatf("STATUS shows FLUSH_ACTIVE %b and PF_DONE %b once ck_apb runs", apb_read_data[FLUSH_ACTIVE],
                     apb_read_data[PF_DONE]));
    end
    wait_drained(DRAINED_LINES);
  endtask

  // Both resets fall, rst_core_n rises LATE_RELEASE_CYCLES cycles of ck_a
  // later, and ck_apb starts once the release has been measured. rst_apb_n
  // rises after APB_RESET_EDGES rising edges of ck_apb.
  task automatic apb_clock_late(input string name);
    realtime apb_started_at;
    enter(name);
    drive_core_reset(0);
    drive_apb_reset(0);
    slow_selected = 0;
    #(LATE_RELEASE_CYCLES * FAST_PERIOD_NS);
    drive_core_reset(1);
    enter({"after ", name, ", ck_apb stopped"});
    after_release(name, 1);
    if (intake_lines < FIRST_LINES) begin
      fail($sformatf("%0d lines taken in the first %0d cycles after the %s release, %0d expected", intake_lines,
                     FIRST_CYCLES, name, FIRST_LINES));
    end

    if ($realtime < LATE_APB_START_NS) #(LATE_APB_START_NS - $realtime);
    apb_clock_on = 1;
    enter({"after ", name, ", ck_apb running"});
    @(posedge ck_apb);
    apb_started_at = $realtime;
    repeat (APB_RESET_EDGES - 1) @(posedge ck_apb);
    #(ASSERT_NS);
    drive_apb_reset(1);
    $display("%s: first ck_apb edge at %0.2f ns, rst_apb_n released at %0.2f ns", name, apb_started_at, $realtime);
    enter({"after ", name});

    wait_status(CLOCK_A_PRESENT, 1, "ck_a present");
    if (apb_read_data[FLUSH_ACTIVE] !== 1'b0 || apb_read_data[PF_DONE] !== 1'b0) begin
      fail($sformatf("STATUS shows FLUSH_ACTIVE %b and PF_DONE %b after the %s release", apb_read_data[FLUSH_ACTIVE],
                     apb_read_data[PF_DONE], name));
    end
  endtask

  // verdict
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
    foreach (problems[index]) $display("RESET X FAIL %s: %s", scenario, problems[index]);
    if (unknown_outputs == 0 && not_low_outputs == 0 && problems.size() == 0 && samples > 1000) begin
      $display("RESET X PASS %s: %0d outputs in %0d samples, %0d lines drained", scenario, OUTPUTS, samples, drained);
    end else begin
      $error("RESET X FAIL %s: %0d outputs unknown:%s, %0d not 0 in reset:%s (%0d samples)", scenario,
             unknown_outputs, unknown_names, not_low_outputs, not_low_names, samples);
    end
  endfunction

  // A failed step ends the run with the verdict on what was seen so far.
  function automatic void fail(string problem);
    problems.push_back(problem);
    report();
    $finish(0);
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      not_low[index] = 0;
    end
    void'($value$plusargs("scenario=%s", scenario));
    case (scenario)
      "fast": run_fast();
      "slow": run_slow();
      "core_first": run_staggered(CORE_FIRST);
      "apb_first": run_staggered(APB_FIRST);
      "apb_late": run_apb_late();
      "apb_stopped": run_apb_stopped();
      default: fail("no scenario given (+scenario=fast, slow, core_first, apb_first, apb_late or apb_stopped)");
    endcase
    report();
    $finish(0);
  end

  initial begin
    #(TIME_LIMIT_NS);
    fail($sformatf("time limit of %0.0f ns", TIME_LIMIT_NS));
  end

endmodule
