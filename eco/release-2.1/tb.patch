--- a/tb/wpq_ref_model.sv
+++ b/tb/wpq_ref_model.sv
@@ -55,7 +55,8 @@
   // A drain must carry exactly the writes that followed the previous drain of that
   // address, up to some later write, and at least every write acknowledged before
   // the drain's first beat. A read must return the bytes of the writes accepted
-  // before it since the last drain that it can have seen, and nothing else.
+  // before it since the last drain that it can have seen, and nothing else. It
+  // also holds the value that ID and CONTROL must read.
   class wpq_ref_model;
     write_t     history [bit [31:0]][$];
     int         drained [bit [31:0]];
@@ -68,9 +69,31 @@
     bit [511:0] generated_data [bit [31:0]];
     bit [63:0]  generated_mask [bit [31:0]];
 
+    // Registers of release 2.1
+    bit [7:0]   revision = 8'h21;
+    bit         flush_request;
+
     function new();
       accepted_total = 0;
       drained_lines = 0;
+      flush_request = 0;
+    endfunction
+
+    function automatic bit [31:0] id_value(int drain_depth);
+      return {16'h5750, revision, 8'(drain_depth)};
+    endfunction
+
+    // CONTROL holds bit 0 alone; rst_apb_n clears it and rst_core_n keeps it
+    function automatic void write_control(bit [31:0] data);
+      flush_request = data[0];
+    endfunction
+
+    function automatic bit [31:0] read_control();
+      return {31'b0, flush_request};
+    endfunction
+
+    function automatic void apb_reset();
+      flush_request = 0;
     endfunction
 
     // Data for a new write. Each enabled byte differs from the last value written
--- a/tb/wpq_tb.sv
+++ b/tb/wpq_tb.sv
@@ -64,6 +64,7 @@
   realtime      ck_apb_period = 10.06;
   bit           ck_a_running = 1;
   bit           ck_b_running = 1;
+  bit           ck_apb_running = 1;
 
   initial begin
     real period_ns;
@@ -93,7 +94,7 @@
     #1.3;
     forever begin
       #(ck_apb_period / 2.0);
-      ck_apb = ~ck_apb;
+      ck_apb = ck_apb_running ? ~ck_apb : 1'b0;
     end
   end
 
@@ -252,6 +253,7 @@
   localparam bit [11:0] REG_UPDATE    = 12'h00C;
   localparam bit [11:0] REG_STATUS    = 12'h010;
   localparam bit [11:0] REG_OCCUPANCY = 12'h014;
+  localparam bit [11:0] REG_CONTROL   = 12'h018;
 
   localparam bit [31:0] CONFIG_RESET  = 32'h80A0_00C0;
 
@@ -270,7 +272,7 @@
   int        background_write_generation = 0;
   int        rate_switches = 0;
   bit [31:0] status_after_apb_reset;
-  bit [11:0] unlisted_offsets [4] = '{12'h018, 12'h01C, 12'h100, 12'hFFC};
+  bit [11:0] unlisted_offsets [4] = '{12'h01C, 12'h020, 12'h100, 12'hFFC};
   int        occupancy_lines;
   int        occupancy_in_flight;
   int        flush_cycles_unused;
@@ -398,7 +400,7 @@
   always @(posedge ck_core_out) begin
     if (flush_requested && rst_core_n) begin
       if (core_cycle - flush_start_cycle >= 4 && fe_wr_ready !== 1'b0) begin
-        bench_fail($sformatf("fe_wr_ready %b at edge %0d, the %0d-th after pf_req", fe_wr_ready, core_cycle,
+        bench_fail($sformatf("fe_wr_ready %b at edge %0d, the %0d-th after the flush request", fe_wr_ready, core_cycle,
                              core_cycle - flush_start_cycle));
       end
       if (!flush_finished && core_cycle - flush_start_cycle >= 6 && dr_urgent !== 1'b1
@@ -408,6 +410,46 @@
     end
   end
 
+  // CONTROL at its access edges
+
+  // A write of 1 starts a flush as pf_req rising at that edge does, unless one
+  // runs already. Edges of ck_core at the same instant are counted first,
+  // because they cannot sample the new value.
+  always @(posedge ck_apb) begin
+    if (rst_apb_n === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1
+        && apb_paddr[11:2] == REG_CONTROL[11:2]) begin
+      if (apb_pwrite) begin
+        if (apb_pslverr !== 1'b0) begin
+          bench_fail($sformatf("write of %08h to CONTROL answered with apb_pslverr %b", apb_pwdata, apb_pslverr));
+        end
+        model.write_control(apb_pwdata);
+        if (apb_pwdata[0] && rst_core_n === 1'b1 && !flush_requested) begin
+          #0.001;
+          flush_start_cycle = core_cycle;
+          flush_requested = 1;
+          flush_finished = 0;
+        end
+      end else if (apb_prdata !== model.read_control()) begin
+        bench_fail($sformatf("CONTROL reads %08h, expected %08h", apb_prdata, model.read_control()));
+      end
+    end
+  end
+
+  always @(negedge rst_apb_n) begin
+    model.apb_reset();
+  end
+
+  // A request still high when rst_core_n is released starts a new flush. A
+  // write offered then is taken within 6 cycles, so intake closes 4 edges
+  // after that at the latest.
+  always @(posedge rst_core_n) begin
+    if (model.flush_request || pf_req) begin
+      flush_start_cycle = core_cycle + 6;
+      flush_requested = 1;
+      flush_finished = 0;
+    end
+  end
+
   // dr_urgent against the occupancy seen at the pins, where every line is distinct
 
   bit      check_urgent = 0;
@@ -555,8 +597,8 @@
     check_pulses = 1;
     wait_cycles(8);
     apb.read_ok(REG_ID, value);
-    if (value[31:8] != 24'h5750_01) begin
-      bench_fail($sformatf("ID reads %08h, expected 0x575001xx", value));
+    if (value[31:8] != model.id_value(0) >> 8) begin
+      bench_fail($sformatf("ID reads %08h, expected 0x5750%02hxx", value, model.revision));
     end
     drain_depth = int'(value[7:0]);
     if (drain_depth < 16 || drain_depth > 32) begin
@@ -629,23 +671,31 @@
 
   // Raise pf_req between edges and wait for pf_done; flush_cycles as the specification counts them
   task automatic power_fail_flush(output int cycles, input int limit = 4000);
-    realtime   start_time;
-    bit [31:0] status;
-    int        waited;
-    int        lines_at_done;
     @(posedge ck_core_out);
     #(0.37 * core_period);
     pf_req = 1;
-    start_time = $realtime;
     flush_start_cycle = core_cycle;
     flush_requested = 1;
     flush_finished = 0;
+    wait_flush_done(cycles, limit);
+  endtask
+
+  // Write 1 to CONTROL and wait for pf_done; the CONTROL monitor marks the start
+  task automatic soft_flush(output int cycles, input int limit = 4000);
+    apb.write_ok(REG_CONTROL, 32'h1);
+    wait_flush_done(cycles, limit);
+  endtask
+
+  task automatic wait_flush_done(output int cycles, input int limit = 4000);
+    bit [31:0] status;
+    int        waited;
+    int        lines_at_done;
     waited = 0;
     while (pf_done !== 1'b1) begin
       @(posedge ck_core_out or posedge pf_done);
       waited++;
       if (waited > limit) begin
-        bench_fail($sformatf("pf_done not raised %0d cycles after pf_req", limit));
+        bench_fail($sformatf("pf_done not raised %0d cycles after the flush request", limit));
         break;
       end
     end
@@ -717,13 +767,17 @@
                          where, checked, model.accepted_total, model.drained_lines));
   endtask
 
-  task automatic finish_test();
+  task automatic check_outstanding();
     if (front_end.ack_wait.size() != 0) begin
       bench_fail($sformatf("%0d writes accepted and never acknowledged", front_end.ack_wait.size()));
     end
     if (front_end.rsp_wait.size() != 0) begin
       bench_fail($sformatf("%0d reads accepted and never answered", front_end.rsp_wait.size()));
     end
+  endtask
+
+  task automatic finish_test();
+    check_outstanding();
     bench_note($sformatf("test %s: writes accepted %0d, acknowledged %0d, reads %0d (%0d with a zero mask), drained lines %0d, reset window samples %0d, errors %0d",
                          test_name, front_end.writes_accepted, front_end.writes_acked, front_end.reads_answered,
                          front_end.zero_mask_responses, dram.lines_received, reset_window_samples, error_count()));
@@ -735,28 +789,90 @@
     $finish;
   endtask
 
-  initial begin
-    #0.1;
-    case (test_name)
-      "workload":    test_workload();
-      "rate_switch": test_rate_switch();
-      "latency":     test_latency();
-      "flush_fast":  test_flush(0);
-      "flush_slow":  test_flush(1);
-      "merge":       test_merge();
-      "sets":        test_sets();
-      "random":      test_random();
-      "reset_core":  test_reset_core();
-      "reset_apb":   test_reset_apb();
-      "apb":         test_apb();
-      "power_fail":  test_power_fail();
+  task automatic run_test(string name);
+    case (name)
+      "workload":             test_workload();
+      "rate_switch":          test_rate_switch();
+      "latency":              test_latency();
+      "flush_fast":           test_flush(0);
+      "flush_slow":           test_flush(1);
+      "merge":                test_merge();
+      "sets":                 test_sets();
+      "random":               test_random();
+      "reset_core":           test_reset_core();
+      "reset_apb":            test_reset_apb();
+      "apb":                  test_apb();
+      "power_fail":           test_power_fail();
+      "control":              test_control();
+      "soft_flush_fast":      test_soft_flush(0);
+      "soft_flush_slow":      test_soft_flush(1);
+      "soft_flush_reads":     test_soft_flush_reads();
+      "soft_flush_pin":       test_soft_flush_pin();
+      "soft_flush_reset":     test_soft_flush_reset();
+      "soft_flush_apb_reset": test_soft_flush_apb_reset();
+      "soft_flush_update":    test_soft_flush_update();
       default: begin
-        bench_fail($sformatf("unknown test %s", test_name));
+        bench_fail($sformatf("unknown test %s", name));
       end
     endcase
+  endtask
+
+  // Sign-off allows twelve runs, so a run may hold several tests joined by
+  // '+' (+test=apb+control). Each test after the first starts again from both
+  // resets with the bench at its defaults and a watchdog of its own.
+  initial begin
+    string tests [$];
+    int    first;
+    #0.1;
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == "+") begin
+        tests.push_back(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        check_outstanding();
+        bench_note($sformatf("test %s done with %0d errors so far, both resets for test %s", tests[i - 1],
+                             error_count(), tests[i]));
+        restart_bench();
+      end
+      run_test(tests[i]);
+    end
     finish_test();
   end
 
+  // Both resets asserted, traffic dropped and every setting of the bench back
+  // at its power-up value
+  task automatic restart_bench();
+    background_reads = 0;
+    background_writes = 0;
+    check_urgent = 0;
+    check_gaps = 0;
+    @(posedge ck_core_out);
+    #(0.4 * core_period);
+    check_pulses = 0;
+    rst_core_n = 0;
+    rst_apb_n = 0;
+    drop_core_traffic();
+    pf_req = 0;
+    flush_requested = 0;
+    flush_finished = 0;
+    ck_a_running = 1;
+    ck_b_running = 1;
+    ck_apb_running = 1;
+    dram.latency_min = 8;
+    dram.latency_max = 24;
+    front_end.ack_limit = 0;
+    front_end.response_limit = 0;
+    rate_slow = 0;
+    high_watermark = 192;
+    low_watermark = 160;
+    urgent_enable = 1;
+    watchdog_ns = $realtime + 40000.0;
+  endtask
+
   // Sustained workload: one sequential stream of full lines at the port's full rate
 
   task automatic test_workload();
@@ -1920,7 +2036,7 @@
     apb.write_ok(REG_OCCUPANCY, 32'hFFFF_FFFF);
     apb.write_ok(REG_STATUS, 32'hFFFF_FFFF);
     apb.read_ok(REG_ID, value);
-    if (value[31:8] != 24'h5750_01 || int'(value[7:0]) != drain_depth) begin
+    if (value != model.id_value(drain_depth)) begin
       bench_fail($sformatf("ID changed by a write: %08h", value));
     end
 
@@ -2285,4 +2401,706 @@
     check_image("after the flush with reads");
   endtask
 
+  // Release 2.1: CONTROL and the software flush
+
+  // STATUS bits of the flush, read after the 4 ck_apb cycles that they may lag
+  task automatic expect_flush_status(bit active, bit done, string where);
+    bit [31:0] status;
+    wait_apb_cycles(4);
+    apb_read_status(status);
+    if (status[STATUS_FLUSH_ACTIVE] != active || status[STATUS_PF_DONE] != done) begin
+      bench_fail($sformatf("STATUS %08h %s, expected FLUSH_ACTIVE %0d and PF_DONE %0d", status, where, active, done));
+    end
+    if (pf_done !== done) begin
+      bench_fail($sformatf("pf_done %b %s, expected %0d", pf_done, where, done));
+    end
+  endtask
+
+  task automatic expect_control(bit [31:0] expected, string where);
+    bit [31:0] value;
+    apb.read_ok(REG_CONTROL, value);
+    if (value != expected) begin
+      bench_fail($sformatf("CONTROL reads %08h %s, expected %08h", value, where, expected));
+    end
+  endtask
+
+  // A write offered while intake must stay closed is never taken
+  int blocked_beats;
+
+  task automatic offer_blocked_write(bit [31:0] address);
+    blocked_beats = front_end.beats_accepted;
+    front_end.post_write(address, '1);
+  endtask
+
+  task automatic check_blocked_write(string where);
+    if (front_end.beats_accepted != blocked_beats) begin
+      bench_fail($sformatf("a write beat was taken %s", where));
+    end
+  endtask
+
+  task automatic wait_reads_answered(int limit = 4000);
+    int waited;
+    waited = 0;
+    while (front_end.read_queue.size() != 0 || front_end.read_active || front_end.rsp_wait.size() != 0) begin
+      wait_cycles(1);
+      waited++;
+      if (waited > limit) begin
+        bench_fail("reads still outstanding at the end of a phase");
+        break;
+      end
+    end
+  endtask
+
+  // Reads of the listed lines, one offered in every cycle, until background_reads falls
+  bit [31:0] read_lines [$];
+
+  task automatic start_line_reads();
+    int generation;
+    background_read_generation++;
+    generation = background_read_generation;
+    background_reads = 1;
+    fork
+      begin
+        while (background_reads && background_read_generation == generation) begin
+          front_end.post_read(read_lines[$urandom_range(read_lines.size() - 1)]);
+          wait_cycles(1);
+        end
+      end
+    join_none
+  endtask
+
+  // 256 lines spread over rows and DRAM banks, with the watermark drain off
+  task automatic fill_queue(int tag);
+    read_lines.delete();
+    for (int n = 0; n < 256; n++) begin
+      read_lines.push_back(line_in_row(n % 64, tag + n / 64, n % 32));
+      front_end.post_write(read_lines[n], (n % 8 == 3) ? random_mask() : '1);
+    end
+    wait_writes_done();
+    expect_occupancy(256, "with the queue full");
+  endtask
+
+  task automatic post_lines(int tag, int count);
+    for (int n = 0; n < count; n++) begin
+      front_end.post_write(line_in_row((n * 3) % 64, tag + n / 64, n % 32), random_mask());
+    end
+  endtask
+
+  // rst_core_n alone, held long enough for pf_done to fall; the front end and
+  // the DRAM scheduler drop their traffic with it
+  task automatic hold_core_reset();
+    @(posedge ck_core_out);
+    #(0.4 * core_period);
+    rst_core_n = 0;
+    drop_core_traffic();
+    pf_req = 0;
+    flush_requested = 0;
+    wait_apb_cycles(5);
+    if (pf_done !== 1'b0) begin
+      bench_fail("pf_done high 5 ck_apb cycles into rst_core_n");
+    end
+    #(0.3 * core_period);
+  endtask
+
+  // After a release with the request still high: intake stays closed, a read is
+  // answered, and pf_done rises again for the empty queue
+  task automatic expect_new_flush(bit [31:0] address, string where);
+    int cycles;
+    wait_cycles(12);
+    if (fe_wr_ready !== 1'b0) begin
+      bench_fail($sformatf("fe_wr_ready %b 12 cycles after %s, where a flush must have started", fe_wr_ready, where));
+    end
+    offer_blocked_write(address);
+    front_end.post_read(address);
+    wait_flush_done(cycles, 2000);
+    wait_cycles(40);
+    check_blocked_write($sformatf("in the flush after %s", where));
+    wait_reads_answered();
+    expect_flush_status(0, 1, $sformatf("after the flush that followed %s", where));
+  endtask
+
+  // With the request low at the release: a write and a read offered at once
+  // are taken, and nothing flushes
+  task automatic expect_no_flush(bit [31:0] address, string where);
+    release_core_with_access(address, where);
+    post_lines(address[31:12] + 1, 20);
+    wait_front_end_idle(2000);
+    expect_flush_status(0, 0, $sformatf("after %s", where));
+  endtask
+
+  // CONTROL and ID: reset value, bits 31 to 1, offsets one address bit away,
+  // writes never refused, also while UPDATE_PENDING is 1, and the value kept
+  // through rst_core_n and cleared by rst_apb_n
+
+  task automatic test_control();
+    bit [11:0] near_offsets [8] = '{12'h01C, 12'h038, 12'h058, 12'h098, 12'h118, 12'h218, 12'h418, 12'h818};
+    bit [31:0] value;
+    bit [31:0] status;
+    bit        error;
+    int        cycles;
+
+    start_up();
+    expect_control(0, "after both resets");
+    apb.read_ok(REG_ID, value);
+    if (value != model.id_value(drain_depth)) begin
+      bench_fail($sformatf("ID reads %08h, expected %08h", value, model.id_value(drain_depth)));
+    end
+
+    // Bits 31 to 1 read 0 and start nothing
+    apb.write(REG_CONTROL, 32'hFFFF_FFFE, error);
+    if (error) begin
+      bench_fail("write of FFFFFFFE to CONTROL refused");
+    end
+    expect_control(0, "after a write of FFFFFFFE");
+    foreach (near_offsets[i]) begin
+      apb.write_ok(near_offsets[i], 32'hFFFF_FFFF);
+      apb.read_ok(near_offsets[i], value);
+      if (value != 0) begin
+        bench_fail($sformatf("offset %03h reads %08h", near_offsets[i], value));
+      end
+    end
+    expect_control(0, "after writes to offsets next to it");
+    post_lines(11000, 40);
+    wait_front_end_idle();
+    expect_flush_status(0, 0, "with CONTROL at 0");
+
+    // Written 0 while UPDATE_PENDING is 1, then the update completes
+    apb.write_ok(REG_RATE, 32'h1);
+    rate_slow = 1;
+    apb.write(REG_UPDATE, 32'h1, error);
+    if (error) begin
+      bench_fail("UPDATE refused with apb_pslverr while both sources run");
+    end
+    apb.write(REG_CONTROL, 32'h0, error);
+    if (error) begin
+      bench_fail("write of 0 to CONTROL refused right after UPDATE");
+    end
+    apb_read_status(status);
+    bench_note($sformatf("control: STATUS %08h after the write of 0 that followed UPDATE", status));
+    wait_update(1);
+    check_core_period(ck_b_period, "after an UPDATE with a CONTROL write behind it");
+    rate_switches++;
+
+    // Written 1 at 01A, bits 1 and 0 being ignored, right after UPDATE: the flush
+    apb.write_ok(REG_RATE, 32'h0);
+    rate_slow = 0;
+    apb.write(REG_UPDATE, 32'h1, error);
+    if (error) begin
+      bench_fail("UPDATE refused with apb_pslverr while both sources run");
+    end
+    apb.write(REG_CONTROL | 12'h2, 32'hFFFF_FFFF, error);
+    if (error) begin
+      bench_fail("write of 1 to CONTROL refused right after UPDATE");
+    end
+    apb.read_ok(REG_CONTROL | 12'h3, value);
+    wait_update(0);
+    check_core_period(ck_a_period, "after an UPDATE during a software flush");
+    wait_flush_done(cycles);
+    expect_flush_status(0, 1, "after the software flush");
+    expect_control(1, "after the software flush");
+    check_image("after the software flush");
+
+    // Kept through rst_core_n, so the flush starts again after the release
+    hold_core_reset();
+    expect_control(1, "during rst_core_n");
+    rst_core_n = 1;
+    expect_new_flush(line_in_row(5, 11100), "rst_core_n with CONTROL at 1");
+    expect_control(1, "after rst_core_n");
+
+    // Cleared by rst_apb_n alone; the first transfer after it reads 0
+    @(posedge ck_apb);
+    #(0.5 * ck_apb_period);
+    rst_apb_n = 0;
+    wait_apb_cycles(3);
+    #(0.2 * ck_apb_period);
+    rst_apb_n = 1;
+    apb.read_at_once(REG_CONTROL, value, error);
+    if (error || value != 0) begin
+      bench_fail($sformatf("CONTROL reads %08h (error %0d) in the first transfer after rst_apb_n", value, error));
+    end
+    expect_flush_status(0, 1, "after rst_apb_n with the flush done");
+  endtask
+
+  // A full queue flushed from CONTROL, as flush_fast and flush_slow do with
+  // pf_req. In SLOW the bit is written 0 in the middle of the flush, in FAST
+  // after PF_DONE, and neither changes anything.
+
+  task automatic test_soft_flush(bit slow);
+    int        cycles;
+    int        lines_before;
+    int        first_drain;
+    bit        mid_flush_done;
+
+    start_up();
+    if (slow) begin
+      set_rate(1);
+    end
+    configure(511, 0, 1);
+    dram.latency_min = 24;
+    dram.latency_max = 24;
+    lines_before = dram.lines_received;
+    for (int n = 0; n < 256; n++) begin
+      bit [63:0] mask;
+      mask = (slow && n % 4 == 1) ? random_mask() : '1;
+      front_end.post_write(line_in_row(slow ? (n * 7) % 64 : n % 64, 21 + n / 64, 5), mask);
+    end
+    wait_writes_done();
+    wait_cycles(20);
+    if (dram.lines_received != lines_before) begin
+      bench_fail($sformatf("%0d lines drained with the high watermark above 256", dram.lines_received - lines_before));
+    end
+    expect_occupancy(256, "with the queue full");
+
+    mid_flush_done = 0;
+    fork
+      begin
+        bit [31:0] status;
+        wait (flush_requested);
+        wait_cycles(6);
+        offer_blocked_write(line_in_row(9, 29, 5));
+        wait_apb_cycles(12);
+        apb_read_status(status);
+        if (!status[STATUS_FLUSH_ACTIVE] || status[STATUS_PF_DONE]) begin
+          bench_fail($sformatf("STATUS %08h in the middle of a software flush, expected FLUSH_ACTIVE and not PF_DONE",
+                               status));
+        end
+        if (slow) begin
+          apb.write_ok(REG_CONTROL, 32'h0);
+          expect_control(0, "written 0 in the middle of the flush");
+        end
+        mid_flush_done = 1;
+      end
+    join_none
+    soft_flush(cycles);
+    if (!mid_flush_done) begin
+      bench_fail("the software flush ended before the checks in its middle");
+    end
+    if (cycles > 600) begin
+      bench_fail($sformatf("software flush of 256 lines took %0d cycles, limit 600", cycles));
+    end
+    $display("FIGURE soft_flush_cycles %0d", cycles);
+    expect_flush_status(0, 1, "after the software flush");
+    if (!slow) begin
+      apb.write_ok(REG_CONTROL, 32'h0);
+      wait_apb_cycles(8);
+      expect_flush_status(0, 1, "after CONTROL was written 0 behind PF_DONE");
+    end
+    check_blocked_write("during the software flush");
+    check_image("after the software flush");
+
+    // Drain order from an empty queue. In FAST, 40 old lines two to a row and
+    // then 17 young rows filled one after the other: each full row gives up a
+    // line within the first 42 drains, and the other drains keep the age
+    // order. In SLOW, 101 lines at most two to a row with the youngest alone in
+    // row 0, and no full row: every drain keeps the age order.
+    apb.write_ok(REG_CONTROL, 32'h0);
+    core_reset_after_flush();
+    for (int i = 0; i < 108; i++) begin
+      if (slow) begin
+        order_lines[i] = (i < 100) ? line_in_row(1 + i % 63, 17000 + i, 31 - (i / 3) % 32) : line_in_row(0, 17000 + i, 0);
+      end else begin
+        order_lines[i] = (i < 40) ? line_in_row(i % 20, 17000 + i, 31 - (i / 3) % 32)
+                                  : line_in_row(40 + (i - 40) / 4, 17000 + i, (i * 7) % 32);
+      end
+    end
+    for (int i = 0; i < (slow ? 101 : 108); i++) begin
+      front_end.post_write(order_lines[i], '1);
+    end
+    wait_front_end_idle();
+    first_drain = dram.line_addresses.size();
+    soft_flush(cycles);
+    check_image("after a software flush from an empty queue");
+    if (slow) begin
+      check_flush_order(first_drain, 101);
+    end else begin
+      check_full_rows_first(first_drain, 40, 108);
+    end
+  endtask
+
+  // Software flushes with reads running: writes waiting for a victim, a merge
+  // and a new line as the bit is set, then a full queue read in every cycle
+
+  task automatic test_soft_flush_reads();
+    int cycles;
+    int waiting;
+
+    start_up();
+    configure(511, 0, 1);
+    for (int i = 0; i < 4; i++) begin
+      front_end.post_write(line_in_row(33, 12000 + i), '1);
+    end
+    for (int i = 0; i < 12; i++) begin
+      front_end.post_write(line_in_row(i * 5 % 64, 12010 + i), random_mask());
+    end
+    wait_front_end_idle();
+    read_lines.delete();
+    for (int i = 0; i < 4; i++) begin
+      read_lines.push_back(line_in_row(33, 12000 + i));
+    end
+    for (int i = 0; i < 12; i++) begin
+      read_lines.push_back(line_in_row(i * 5 % 64, 12010 + i));
+    end
+    start_line_reads();
+
+    // The writes are offered at the setup edge of the write to CONTROL, so
+    // they are taken a few cycles before its access edge
+    fork
+      apb.write_ok(REG_CONTROL, 32'h1);
+      begin
+        wait (apb_psel === 1'b1);
+        front_end.post_write(line_in_row(33, 12004), random_mask());
+        front_end.post_write(line_in_row(5, 12011), random_mask());
+        front_end.post_write(line_in_row(47, 12030), '1);
+      end
+    join
+    waiting = front_end.ack_wait.size();
+    wait_flush_done(cycles);
+    background_reads = 0;
+    wait_front_end_idle();
+    bench_note($sformatf("soft_flush_reads: %0d writes waited for their acknowledgment as the flush started", waiting));
+    check_image("after a software flush with writes waiting and reads running");
+    apb.write_ok(REG_CONTROL, 32'h0);
+    core_reset_after_flush();
+
+    // Full queue, reads of held lines in every cycle
+    dram.latency_min = 24;
+    dram.latency_max = 24;
+    fill_queue(12100);
+    start_line_reads();
+    wait_cycles(4);
+    soft_flush(cycles);
+    background_reads = 0;
+    wait_front_end_idle();
+    if (cycles > 600) begin
+      bench_fail($sformatf("software flush of 256 lines with reads took %0d cycles, limit 600", cycles));
+    end
+    $display("FIGURE soft_flush_cycles %0d", cycles);
+    check_image("after the software flush with reads");
+  endtask
+
+  // pf_req and CONTROL: the bit first, the pin first, both at one ck_apb edge,
+  // and the bit written again after PF_DONE. Each case is one flush.
+
+  task automatic test_soft_flush_pin();
+    int cycles;
+    int lines_before;
+
+    start_up();
+    configure(511, 0, 1);
+
+    // The bit, then pf_req 60 cycles into the flush
+    lines_before = dram.lines_received;
+    post_lines(13000, 100);
+    wait_front_end_idle();
+    apb.write_ok(REG_CONTROL, 32'h1);
+    wait_cycles(60);
+    #(0.37 * core_period);
+    pf_req = 1;
+    wait_flush_done(cycles);
+    if (dram.lines_received - lines_before != 100) begin
+      bench_fail($sformatf("flush by CONTROL then pf_req drained %0d lines, expected 100", dram.lines_received - lines_before));
+    end
+    check_image("after a flush by CONTROL then pf_req");
+
+    // Written 1 again after PF_DONE, then 0: nothing new
+    lines_before = dram.lines_received;
+    offer_blocked_write(line_in_row(3, 13099));
+    apb.write_ok(REG_CONTROL, 32'h1);
+    wait_apb_cycles(6);
+    apb.write_ok(REG_CONTROL, 32'h0);
+    expect_flush_status(0, 1, "with CONTROL written after PF_DONE");
+    check_blocked_write("after PF_DONE with pf_req and CONTROL written");
+    if (dram.lines_received != lines_before) begin
+      bench_fail("lines drained after PF_DONE");
+    end
+    core_reset_after_flush();
+
+    // pf_req, then the bit 60 cycles into the flush
+    lines_before = dram.lines_received;
+    post_lines(13100, 100);
+    wait_front_end_idle();
+    fork
+      begin
+        wait (flush_requested);
+        wait_cycles(60);
+        apb.write_ok(REG_CONTROL, 32'h1);
+      end
+    join_none
+    power_fail_flush(cycles);
+    if (dram.lines_received - lines_before != 100) begin
+      bench_fail($sformatf("flush by pf_req then CONTROL drained %0d lines, expected 100", dram.lines_received - lines_before));
+    end
+    check_image("after a flush by pf_req then CONTROL");
+    expect_control(1, "after a flush by pf_req then CONTROL");
+    apb.write_ok(REG_CONTROL, 32'h0);
+    core_reset_after_flush();
+
+    // Both at the access edge of the write to CONTROL
+    lines_before = dram.lines_received;
+    post_lines(13200, 100);
+    wait_front_end_idle();
+    fork
+      apb.write_ok(REG_CONTROL, 32'h1);
+      begin
+        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
+        @(posedge ck_apb);
+        pf_req = 1;
+      end
+    join
+    wait_flush_done(cycles);
+    if (dram.lines_received - lines_before != 100) begin
+      bench_fail($sformatf("flush by pf_req and CONTROL together drained %0d lines, expected 100",
+                           dram.lines_received - lines_before));
+    end
+    check_image("after a flush by pf_req and CONTROL together");
+    expect_flush_status(0, 1, "after a flush by pf_req and CONTROL together");
+  endtask
+
+  // The bit across rst_core_n: held, written 0 after PF_DONE, written 1 and
+  // then 0 during the reset, and both resets with the bit at 1 released in
+  // either order, the second time with ck_apb stopped
+
+  task automatic test_soft_flush_reset();
+    int cycles;
+
+    start_up();
+    post_lines(14000, 40);
+    wait_front_end_idle();
+    soft_flush(cycles);
+    check_image("after the first software flush");
+
+    // Held across rst_core_n
+    hold_core_reset();
+    rst_core_n = 1;
+    expect_new_flush(line_in_row(8, 14100), "rst_core_n with CONTROL held at 1");
+
+    // Written 0 after PF_DONE: the flush goes on until rst_core_n
+    offer_blocked_write(line_in_row(8, 14101));
+    apb.write_ok(REG_CONTROL, 32'h0);
+    wait_apb_cycles(8);
+    expect_flush_status(0, 1, "with CONTROL written 0 after PF_DONE");
+    check_blocked_write("after CONTROL was written 0 behind PF_DONE");
+    hold_core_reset();
+    expect_no_flush(line_in_row(9, 14200), "rst_core_n with CONTROL cleared before it");
+
+    // Written 1 during rst_core_n, which drops the lines held
+    hold_core_reset();
+    apb.write_ok(REG_CONTROL, 32'h1);
+    #(0.3 * core_period);
+    rst_core_n = 1;
+    expect_new_flush(line_in_row(10, 14300), "rst_core_n with CONTROL written 1 during it");
+
+    // Written 0 during rst_core_n
+    hold_core_reset();
+    apb.write_ok(REG_CONTROL, 32'h0);
+    #(0.3 * core_period);
+    expect_no_flush(line_in_row(11, 14400), "rst_core_n with CONTROL written 0 during it");
+
+    // Both resets with the bit at 1, rst_apb_n released first
+    soft_flush(cycles);
+    check_image("before both resets");
+    both_resets_with_request(0);
+
+    // Again with rst_core_n released first while ck_apb is stopped, so that
+    // only the asynchronous clear of the request can keep the flush off
+    post_lines(14600, 30);
+    wait_front_end_idle();
+    soft_flush(cycles);
+    check_image("before both resets with ck_apb stopped");
+    both_resets_with_request(1);
+    post_lines(14700, 30);
+    wait_front_end_idle();
+    soft_flush(cycles);
+    check_image("at the end");
+  endtask
+
+  task automatic both_resets_with_request(bit core_first);
+    string where;
+    where = core_first ? "both resets, rst_core_n released first with ck_apb stopped" : "both resets, rst_apb_n released first";
+    if (core_first) begin
+      @(negedge ck_apb);
+      ck_apb_running = 0;
+    end
+    @(posedge ck_core_out);
+    #(0.4 * core_period);
+    check_pulses = 0;
+    rst_core_n = 0;
+    rst_apb_n = 0;
+    drop_core_traffic();
+    pf_req = 0;
+    flush_requested = 0;
+    #40.0;
+    if (core_first) begin
+      rst_core_n = 1;
+      wait_cycles(20);
+      check_pulses = 1;
+      post_lines(14500, 20);
+      wait_front_end_idle(2000);
+      ck_apb_running = 1;
+      wait_apb_cycles(2);
+      #(0.3 * ck_apb_period);
+      rst_apb_n = 1;
+      wait_apb_cycles(4);
+      expect_control(0, $sformatf("after %s", where));
+      expect_flush_status(0, 0, $sformatf("after %s", where));
+    end else begin
+      rst_apb_n = 1;
+      wait_cycles(10);
+      #(0.3 * core_period);
+      check_pulses = 1;
+      expect_no_flush(line_in_row(12, 14500), where);
+      expect_control(0, $sformatf("after %s", where));
+    end
+    rate_slow = 0;
+    high_watermark = 192;
+    low_watermark = 160;
+    urgent_enable = 1;
+  endtask
+
+  // rst_apb_n alone in the middle of a software flush of a full queue: CONTROL
+  // reads 0 after it, the flush ends within its bound, and intake stays closed
+  // through a second rst_apb_n until rst_core_n, after which nothing flushes
+
+  task automatic test_soft_flush_apb_reset();
+    bit [31:0] value;
+    bit [31:0] status;
+    bit        error;
+    int        cycles;
+    int        lines_before;
+
+    start_up();
+    configure(511, 0, 1);
+    dram.latency_min = 24;
+    dram.latency_max = 24;
+    fill_queue(15000);
+    lines_before = dram.lines_received;
+    apb.write_ok(REG_CONTROL, 32'h1);
+    wait (dram.lines_received >= lines_before + 80);
+    offer_blocked_write(line_in_row(6, 15099));
+    @(posedge ck_apb);
+    #(0.3 * ck_apb_period);
+    rst_apb_n = 0;
+    #0.01;
+    if (apb_pready !== 1'b0) begin
+      bench_fail("apb_pready still high after rst_apb_n asserted");
+    end
+    wait_apb_cycles(3);
+    #(0.4 * ck_apb_period);
+    rst_apb_n = 1;
+    apb.read_at_once(REG_CONTROL, value, error);
+    if (error || value != 0) begin
+      bench_fail($sformatf("CONTROL reads %08h (error %0d) in the first transfer after rst_apb_n", value, error));
+    end
+    apb_read_status(status);
+    if (model.undrained_writes() > 40 && (!status[STATUS_FLUSH_ACTIVE] || status[STATUS_PF_DONE])) begin
+      bench_fail($sformatf("STATUS %08h after rst_apb_n with %0d writes still to drain, expected FLUSH_ACTIVE",
+                           status, model.undrained_writes()));
+    end
+    wait_flush_done(cycles);
+    if (cycles > 600) begin
+      bench_fail($sformatf("software flush of 256 lines with rst_apb_n in its middle took %0d cycles, limit 600", cycles));
+    end
+    bench_note($sformatf("soft_flush_apb_reset: flush of %0d cycles with rst_apb_n after %0d lines", cycles, 80));
+    check_image("after the software flush cut by rst_apb_n");
+
+    // A second rst_apb_n after PF_DONE: pf_done low during it and back after it
+    @(posedge ck_apb);
+    #(0.5 * ck_apb_period);
+    rst_apb_n = 0;
+    repeat (3) begin
+      @(posedge ck_apb);
+      if (pf_done !== 1'b0) begin
+        bench_fail("pf_done high during rst_apb_n");
+      end
+    end
+    #(0.2 * ck_apb_period);
+    rst_apb_n = 1;
+    wait_apb_cycles(4);
+    #0.1;
+    if (pf_done !== 1'b1) begin
+      bench_fail("pf_done not back 4 ck_apb cycles after rst_apb_n");
+    end
+    expect_control(0, "after the second rst_apb_n");
+    expect_flush_status(0, 1, "after the second rst_apb_n");
+    check_blocked_write("after rst_apb_n in a software flush");
+
+    // CONTROL was cleared, so rst_core_n ends the flush for good
+    hold_core_reset();
+    expect_no_flush(line_in_row(7, 15200), "rst_core_n after a software flush cut by rst_apb_n");
+    soft_flush(cycles);
+    check_image("at the end");
+  endtask
+
+  // A rate switch requested as the software flush starts, with the write to
+  // CONTROL while UPDATE_PENDING is 1, then new watermarks with URGENT_ENABLE
+  // clear and the switch back in the middle of the flush. The update applies
+  // as in a pin flush, so the queue keeps its new watermarks after rst_core_n.
+
+  task automatic test_soft_flush_update();
+    int  cycles;
+    bit  error;
+    bit  switches_done;
+    int  first_switch_cycle;
+    int  second_switch_cycle;
+
+    start_up();
+    check_gaps = 1;
+    configure(511, 0, 1);
+    dram.latency_min = 24;
+    dram.latency_max = 24;
+    fill_queue(16000);
+    start_line_reads();
+
+    apb.write_ok(REG_RATE, 32'h1);
+    rate_slow = 1;
+    apb.write(REG_UPDATE, 32'h1, error);
+    if (error) begin
+      bench_fail("UPDATE refused with apb_pslverr while both sources run");
+    end
+    apb.write_ok(REG_CONTROL, 32'h1);
+    switches_done = 0;
+    fork
+      begin
+        wait_update(1);
+        check_core_period(ck_b_period, "after a switch as the software flush started");
+        rate_switches++;
+        first_switch_cycle = core_cycle - flush_start_cycle;
+        wait_cycles(40);
+        configure(64, 48, 0);
+        set_rate(0);
+        second_switch_cycle = core_cycle - flush_start_cycle;
+        if (flush_finished) begin
+          bench_fail("soft_flush_update: the switch in the middle of the flush ended after pf_done");
+        end
+        switches_done = 1;
+      end
+    join_none
+    wait_flush_done(cycles);
+    wait (switches_done);
+    background_reads = 0;
+    wait_front_end_idle();
+    if (cycles > 600) begin
+      bench_fail($sformatf("soft_flush_update: flush with an update and two switches took %0d cycles, limit 600", cycles));
+    end
+    bench_note($sformatf("soft_flush_update: flush of %0d cycles, rate settled %0d and %0d cycles after the request",
+                         cycles, first_switch_cycle, second_switch_cycle));
+    check_image("after a software flush with an update and two switches");
+    check_gaps = 0;
+
+    // The working configuration loaded during the flush holds after rst_core_n
+    apb.write_ok(REG_CONTROL, 32'h0);
+    core_reset_after_flush();
+    check_core_period(ck_a_period, "after the core reset");
+    check_urgent = 1;
+    for (int i = 0; i < 100; i++) begin
+      front_end.post_write(32'h0310_0000 + i, '1);
+    end
+    wait_front_end_idle();
+    wait_drains_settled();
+    check_urgent = 0;
+    expect_occupancy(48, "after the core reset, at the low watermark loaded during the flush");
+    soft_flush(cycles);
+    check_image("at the end");
+  endtask
+
 endmodule
