--- a/tb/ase_tb.sv
+++ b/tb/ase_tb.sv
@@ -9,6 +9,7 @@
   localparam logic [9:0] ADDR_SNAPSHOT_COUNT    = 10'h005;
   localparam logic [9:0] ADDR_FRAME_ERROR_COUNT = 10'h006;
   localparam logic [9:0] ADDR_DETECTION_COUNT   = 10'h007;
+  localparam logic [9:0] ADDR_STALL_COUNT       = 10'h008;
   localparam logic [9:0] ADDR_MAP               = 10'h100;
 
   localparam logic [31:0] ID_VALUE        = 32'h4153_4501;
@@ -407,6 +408,24 @@
     else if (reg_quiet != 0)
       reg_quiet <= reg_quiet - 1;
 
+  // M_DET HISTORY
+  // Totals of stall cycles and records taken at the end of every clk_core cycle, so that a clear or a
+  // read can be matched afterwards against the cycle in which it acted.
+  localparam int HISTORY = 16384;
+  longint stall_total = 0;
+  longint take_total = 0;
+  longint stall_history [HISTORY];
+  longint take_history  [HISTORY];
+  longint stall_last = -1;         // last stall cycle
+  longint stall_base = 0;          // stall_total when STALL_COUNT was last 0
+  longint stall_base_cycle = 0;    // last cycle before that point
+
+  function automatic logic [15:0] stall_count_at(input longint cycle);
+    longint count;
+    count = stall_history[cycle % HISTORY] - stall_base;
+    return count > 64'hffff ? 16'hffff : 16'(count);
+  endfunction
+
   // CORE RESET: everything in process is lost
   always @(negedge rst_core_n) begin
     core_reset_fall = $realtime;
@@ -419,6 +438,8 @@
     count_good = 0;
     count_errors = 0;
     count_detections = 0;
+    stall_base = stall_total;
+    stall_base_cycle = core_cycle;
     for (int k = 0; k < 256; k++)
       map_known[k] = 1'b0;
     if (judge_core) begin
@@ -465,8 +486,13 @@
                          forbid_bist ? "a BIST run is pending" : forbid_map ? "MAP_VALID is 0" : "ENABLE is 0"));
         if (!in_snapshot && s_axis_tvalid && !s_axis_tready && !(forbid_map || forbid_bist || forbid_enable))
           held_off++;
+        if (m_det_valid && !m_det_ready) begin
+          stall_total++;
+          stall_last = core_cycle;
+        end
         if (m_det_valid && m_det_ready) begin
           count_detections++;
+          take_total++;
           take_record(m_det_data);
         end
         if (s_axis_tvalid && s_axis_tready) begin
@@ -491,6 +517,8 @@
         end
       end
     end
+    stall_history[core_cycle % HISTORY] = stall_total;
+    take_history[core_cycle % HISTORY] = take_total;
     prev_valid <= m_det_valid;
     prev_ready <= m_det_ready;
     prev_data <= m_det_data;
@@ -597,10 +625,33 @@
   int stall_left = 0;
   bit ready_after_valid = 1'b0;   // a sink that raises ready only once it sees a record
 
+  // A script sets m_det_ready from given clk_core cycles on, in place of the random sink.
+  typedef struct {
+    longint cycle;
+    bit     level;
+  } ready_step_t;
+
+  bit          ready_scripted = 1'b0;
+  bit          ready_level = 1'b0;
+  ready_step_t ready_script [$];
+
+  task automatic ready_from(input longint cycle, input bit level);
+    ready_step_t step;
+    step.cycle = cycle;
+    step.level = level;
+    ready_script.push_back(step);
+  endtask
+
   always @(posedge clk_core) begin
     automatic bit offered = m_det_valid && !m_det_ready;
     #1;
-    if (ready_after_valid) begin
+    if (ready_scripted) begin
+      while (ready_script.size() != 0 && ready_script[0].cycle <= core_cycle) begin
+        ready_level = ready_script[0].level;
+        void'(ready_script.pop_front());
+      end
+      m_det_ready <= ready_level;
+    end else if (ready_after_valid) begin
       m_det_ready <= offered && random_range(0, 1) == 1;
     end else if (stall_left > 0) begin
       stall_left--;
@@ -618,7 +669,7 @@
   int  core_ack_fastest = 0; // edges of the quickest core access with the core ready throughout
 
   function automatic bit core_address(input logic [9:0] address);
-    return (address >= ADDR_COMMAND && address <= ADDR_DETECTION_COUNT) || address[9:8] == 2'b01;
+    return (address >= ADDR_COMMAND && address <= ADDR_STALL_COUNT) || address[9:8] == 2'b01;
   endfunction
 
   // One four-phase transfer; done is 0 when a register reset cut it short.
@@ -749,6 +800,27 @@
     expect_read(ADDR_SNAPSHOT_COUNT, 32'(count_good), 32'hffff, {what, ": SNAPSHOT_COUNT"});
     expect_read(ADDR_FRAME_ERROR_COUNT, 32'(count_errors), 32'hffff, {what, ": FRAME_ERROR_COUNT"});
     expect_read(ADDR_DETECTION_COUNT, 32'(count_detections), 32'hffff, {what, ": DETECTION_COUNT"});
+    expect_stall_count({what, ": STALL_COUNT"});
+  endtask
+
+  // The read must return the count of one of the cycles that it can have sampled.
+  task automatic expect_stall_count(input string what);
+    logic [31:0] data;
+    longint      first;
+    longint      last;
+    bit          found;
+    first = core_cycle - 2;
+    if (first < stall_base_cycle)
+      first = stall_base_cycle;
+    reg_read(ADDR_STALL_COUNT, data);
+    last = core_cycle - 1;
+    found = 1'b0;
+    for (longint cycle = first; cycle <= last; cycle++)
+      if (data == 32'(stall_count_at(cycle)))
+        found = 1'b1;
+    if (!found)
+      fail($sformatf("%s: read %08h, expected %04h to %04h over clk_core cycles %0d to %0d", what, data,
+                     stall_count_at(first), stall_count_at(last), first, last));
   endtask
 
   // CONFIGURATION
@@ -803,11 +875,22 @@
     end
   endtask
 
-  task automatic clear_counters();
-    reg_write(ADDR_COMMAND, CMD_CLEAR_COUNTERS);
+  // A clear with no event near it, so the cycle in which it acts does not matter.
+  function automatic void counters_cleared(input longint stalls_before);
+    if (stall_total != stalls_before)
+      fail("bench cleared the counters in a stall at m_det, so the expected counts are unknown");
     count_good = 0;
     count_errors = 0;
     count_detections = 0;
+    stall_base = stall_total;
+    stall_base_cycle = core_cycle - 1;
+  endfunction
+
+  task automatic clear_counters();
+    longint stalls_before;
+    stalls_before = stall_total;
+    reg_write(ADDR_COMMAND, CMD_CLEAR_COUNTERS);
+    counters_cleared(stalls_before);
   endtask
 
   // Case in force: map (changed entries only), threshold, MAP_LOADED and ENABLE.
@@ -919,6 +1002,210 @@
     wait_core(300);
   endtask
 
+  // LOCKED PHASE
+  // Both clocks are exact, so an access issued after a clk_reg edge that meets clk_core at the same
+  // phase is carried out in the same clk_core cycle relative to that edge every time. The bench
+  // places clears and reads in the core by issuing them at one such phase, which it keeps clear of
+  // the clk_core edges.
+  longint lock_phase_ps = -1;
+
+  task automatic wait_locked_phase(output longint edge_cycle);
+    longint core_ps;
+    longint phase;
+    int     edges;
+    core_ps = longint'(period_ns * 1000.0);
+    edges = 0;
+    do begin
+      @(posedge clk_reg);
+      phase = longint'($realtime * 1000.0) % core_ps;
+      if (lock_phase_ps < 0 && (phase < core_ps / 4 || phase > core_ps * 3 / 4))
+        lock_phase_ps = phase;
+      edges++;
+      if (edges > 4000)
+        fail("clk_reg does not meet clk_core at the locked phase again");
+    end while (phase != lock_phase_ps);
+    edge_cycle = core_cycle;
+  endtask
+
+  // STALL COUNTER
+  longint read_offset = 0;    // last cycle that a read at the locked phase counts, from its edge
+  longint clear_offset = 0;   // first cycle that a clear at the locked phase counts after it
+  // STALL_COUNT's clear is delayed by one flop, as its stall is, while the other counters clear at once on
+  // events that are registered too. At the ports its clear therefore acts one cycle after theirs.
+  localparam longint STALL_CLEAR_LAG = 1;
+
+  // Sends one snapshot with m_det_ready held at 0 and returns with its first record waiting and the
+  // queue filled behind it.
+  task automatic hold_records(input int snap);
+    int waited;
+    ready_script.delete();
+    ready_level = 1'b0;
+    ready_scripted = 1'b1;
+    send_snapshots(snap, snap + 1);
+    waited = 0;
+    while (!m_det_valid) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > LATENCY_LIMIT)
+        fail($sformatf("no record of snapshot %0d offered within %0d cycles", snap, LATENCY_LIMIT));
+    end
+    wait_core(2000);
+  endtask
+
+  task automatic release_records(input string what);
+    ready_from(core_cycle + 1, 1'b1);
+    drain(LATENCY_LIMIT + 2000, what);
+    ready_scripted = 1'b0;
+  endtask
+
+  function automatic bit stalled_in(input longint cycle);
+    return stall_history[cycle % HISTORY] != stall_history[(cycle - 1) % HISTORY];
+  endfunction
+
+  function automatic bit taken_in(input longint cycle);
+    return take_history[cycle % HISTORY] != take_history[(cycle - 1) % HISTORY];
+  endfunction
+
+  // Bench view after a clear from which the first three counters count the events of cycle boundary on,
+  // and STALL_COUNT the stalls of STALL_CLEAR_LAG cycles later on. The stream is idle.
+  function automatic void cleared_from(input longint boundary);
+    count_good = 0;
+    count_errors = 0;
+    count_detections = int'(take_total - take_history[(boundary - 1) % HISTORY]);
+    stall_base = stall_history[(boundary + STALL_CLEAR_LAG - 1) % HISTORY];
+    stall_base_cycle = boundary + STALL_CLEAR_LAG - 1;
+  endfunction
+
+  // STALL_COUNT read in an unbroken stall gives the last cycle that a read counts. DETECTION_COUNT,
+  // read at the same phase while a record is taken in every cycle, must count up to the same cycle.
+  task automatic calibrate_reads(input int snap);
+    logic [31:0] data;
+    longint      lock;
+    longint      through;
+    longint      expected;
+    hold_records(snap);
+    wait_locked_phase(lock);
+    reg_read(ADDR_STALL_COUNT, data);
+    through = -1;
+    for (longint cycle = lock - 8; cycle < core_cycle; cycle++) begin
+      if (!stalled_in(cycle))
+        fail("m_det stall broke off during the read of STALL_COUNT");
+      if (data == 32'(stall_count_at(cycle)))
+        through = cycle;
+    end
+    if (through < 0)
+      fail($sformatf("STALL_COUNT %08h read in a stall matches no cycle of the read", data));
+    read_offset = through - lock;
+
+    wait_locked_phase(lock);
+    through = lock + read_offset;
+    ready_from(through - 4, 1'b1);
+    reg_read(ADDR_DETECTION_COUNT, data);
+    for (longint cycle = through - 3; cycle <= through + 3; cycle++)
+      if (!taken_in(cycle))
+        fail("records were not taken in every cycle around the read of DETECTION_COUNT");
+    expected = longint'(count_detections) - (take_total - take_history[through % HISTORY]);
+    if (data != 32'(expected))
+      fail($sformatf("DETECTION_COUNT read %0d, expected %0d as counted up to the cycle of STALL_COUNT's read", data,
+                     expected));
+    release_records("records after the read calibration");
+    $display("reads at the locked phase count up to clk_core cycle %0d after its edge", read_offset);
+  endtask
+
+  // A clear in an unbroken stall gives the first cycle that STALL_COUNT counts after it. DETECTION_COUNT,
+  // cleared at the same phase while a record is taken in every cycle, must restart STALL_CLEAR_LAG cycles
+  // earlier.
+  task automatic calibrate_clear(input int stall_snap, input int take_snap);
+    logic [31:0] data;
+    longint      lock;
+    longint      stall_offset;
+    longint      expected_offset;
+    longint      boundary;
+    hold_records(stall_snap);
+    wait_locked_phase(lock);
+    reg_write(ADDR_COMMAND, CMD_CLEAR_COUNTERS);
+    release_records("records after a clear in a stall");
+    reg_read(ADDR_STALL_COUNT, data);
+    boundary = stall_last + 1 - longint'(data);
+    if (boundary <= lock)
+      fail($sformatf("STALL_COUNT %0d after a clear in a stall counts stalls from before the clear was issued", data));
+    for (longint cycle = boundary - 1; cycle <= stall_last; cycle++)
+      if (!stalled_in(cycle))
+        fail("m_det stall broke off around the clear");
+    stall_offset = boundary - lock;
+    cleared_from(boundary - STALL_CLEAR_LAG);
+    expect_counters("after a clear in a stall");
+
+    hold_records(take_snap);
+    wait_locked_phase(lock);
+    expected_offset = stall_offset - STALL_CLEAR_LAG;
+    ready_from(lock + expected_offset - 4, 1'b1);
+    reg_write(ADDR_COMMAND, CMD_CLEAR_COUNTERS);
+    release_records("records after a clear in a run of records taken");
+    for (longint cycle = lock + expected_offset - 4; cycle <= lock + expected_offset + 4; cycle++)
+      if (!taken_in(cycle))
+        fail("records were not taken in every cycle around the clear");
+    reg_read(ADDR_DETECTION_COUNT, data);
+    boundary = -1;
+    for (longint cycle = lock + expected_offset - 3; cycle <= lock + expected_offset + 4; cycle++)
+      if (data == 32'(take_total - take_history[(cycle - 1) % HISTORY]))
+        boundary = cycle;
+    if (boundary < 0)
+      fail($sformatf("DETECTION_COUNT %0d after a clear in a run of records taken matches no cycle of the run", data));
+    clear_offset = boundary - lock;
+    if (clear_offset != expected_offset)
+      fail($sformatf("a clear at the locked phase counts stalls from clk_core cycle %0d after its edge, %s %0d",
+                     stall_offset, "and records taken from cycle", clear_offset));
+    cleared_from(boundary);
+    expect_counters("after a clear in a run of records taken");
+    $display("clears at the locked phase count events from clk_core cycle %0d after its edge on", clear_offset);
+  endtask
+
+  // CLEAR_COUNTERS in the cycle after the last stall (position -1), in a stall (0) or in the cycle
+  // before the first stall (1), where the clear's cycle is the first one whose stall STALL_COUNT counts.
+  task automatic clear_next_to_stall(input int snap, input int position);
+    string  what;
+    longint lock;
+    longint boundary;
+    longint clear_cycle;
+    bit     placed;
+    what = position < 0 ? "after" : position == 0 ? "of" : "before";
+    what = {"CLEAR_COUNTERS in the cycle ", what, " a stall"};
+    hold_records(snap);
+    wait_locked_phase(lock);
+    boundary = lock + clear_offset;
+    clear_cycle = boundary + STALL_CLEAR_LAG;
+    case (position)
+      -1: ready_from(clear_cycle, 1'b1);
+      0: ready_from(clear_cycle + 1, 1'b1);
+      default: begin
+        ready_from(clear_cycle - 1, 1'b1);
+        ready_from(clear_cycle + 1, 1'b0);
+        ready_from(clear_cycle + 9, 1'b1);
+      end
+    endcase
+    reg_write(ADDR_COMMAND, CMD_CLEAR_COUNTERS);
+    release_records(what);
+    case (position)
+      -1: placed = stalled_in(clear_cycle - 1) && taken_in(clear_cycle);
+      0: placed = stalled_in(clear_cycle) && taken_in(clear_cycle + 1);
+      default: placed = taken_in(clear_cycle) && stalled_in(clear_cycle + 1);
+    endcase
+    if (!placed)
+      fail({"m_det did not follow the script for ", what});
+    cleared_from(boundary);
+    expect_counters(what);
+  endtask
+
+  task automatic expect_stall_count_locked(input string what);
+    logic [31:0] data;
+    longint      lock;
+    wait_locked_phase(lock);
+    reg_read(ADDR_STALL_COUNT, data);
+    if (data != 32'(stall_count_at(lock + read_offset)))
+      fail($sformatf("%s: read %08h at the locked phase, expected %04h", what, data, stall_count_at(lock + read_offset)));
+  endtask
+
   // TESTS
   task automatic run_workload();
     int     first;
@@ -958,6 +1245,7 @@
   endtask
 
   task automatic run_flow_control();
+    int stall_reads = 0;
     junk_idle = 1'b1;
     tuser_noise = 1'b1;
     gap_percent = 10;
@@ -970,12 +1258,29 @@
     drain(snap_count * 20000 + 40000, "gaps");
     ready_after_valid = 1'b0;
     configure("workload");
+
+    // clear and read timing of STALL_COUNT against the other counters
+    clear_counters();
+    calibrate_reads(15);
+    calibrate_clear(11, 8);
+    for (int position = -1; position <= 1; position++)
+      clear_next_to_stall(position == -1 ? 29 : position == 0 ? 13 : 22, position);
+
+    // STALL_COUNT read at the locked phase while the workload runs under back-pressure
     gap_percent = 3;
     ready_percent = 40;
     ready_stall_percent = 10;
-    send_snapshots(0, snap_count < 10 ? snap_count : 10);
+    fork
+      send_snapshots(0, snap_count < 10 ? snap_count : 10);
+    join_none
+    wait (stream_busy);
+    while (stream_busy || expect_q.size() != 0) begin
+      expect_stall_count_locked("STALL_COUNT under back-pressure");
+      stall_reads++;
+    end
     drain(200000, "workload under back-pressure");
     expect_counters("after flow control");
+    $display("STALL_COUNT read %0d times under back-pressure, %0d stall cycles", stall_reads, stall_total - stall_base);
     $display("snapshots held off at the input for %0d cycles", held_off);
     if (held_off == 0)
       fail("the input was never held off between snapshots");
@@ -1087,15 +1392,24 @@
     expect_counters("after snapshots received in test mode");
   endtask
 
+  // The low bits of 0x018, 0x025, 0x046, 0x087 and 0x205 name a core register, so each of them
+  // catches a decode that drops one higher address bit.
+  localparam int UNUSED_ADDRESSES = 13;
+
   function automatic logic [9:0] unused_address(input int i);
     case (i)
-      0: return 10'h008;
+      0: return 10'h009;
       1: return 10'h00f;
-      2: return 10'h080;
-      3: return 10'h0ff;
-      4: return 10'h200;
-      5: return 10'h2aa;
-      6: return 10'h301;
+      2: return 10'h018;
+      3: return 10'h025;
+      4: return 10'h046;
+      5: return 10'h080;
+      6: return 10'h087;
+      7: return 10'h0ff;
+      8: return 10'h200;
+      9: return 10'h205;
+      10: return 10'h2aa;
+      11: return 10'h301;
       default: return 10'h3ff;
     endcase
   endfunction
@@ -1103,6 +1417,7 @@
   task automatic run_registers();
     logic [31:0] value;
     int          limit;
+    longint      stalls_before;
 
     // reset values
     core_ack_limit = CORE_ACK_EDGES;
@@ -1112,7 +1427,7 @@
     expect_read(ADDR_COMMAND, 32'h0, '1, "COMMAND reads 0");
     expect_status(0, 0, 0, 0, "STATUS after reset");
     expect_counters("counters after reset");
-    for (int i = 0; i < 8; i++)
+    for (int i = 0; i < UNUSED_ADDRESSES; i++)
       expect_read(unused_address(i), 32'h0, '1, "unused address");
 
     // register file
@@ -1127,10 +1442,12 @@
     end
     reg_write(ADDR_ID, 32'h1234_5678);
     expect_read(ADDR_ID, ID_VALUE, '1, "ID after a write");
-    for (int i = 0; i < 8; i++)
+    for (int i = 0; i < UNUSED_ADDRESSES; i++)
       reg_write(unused_address(i), random32());
-    for (int i = 0; i < 8; i++)
+    for (int i = 0; i < UNUSED_ADDRESSES; i++)
       expect_read(unused_address(i), 32'h0, '1, "unused address after a write");
+    reg_write(ADDR_STALL_COUNT, random32());
+    expect_stall_count("STALL_COUNT after a write");
     expect_read(ADDR_THRESHOLD, value, '1, "THRESHOLD after writes elsewhere");
     expect_read(ADDR_CTRL, 32'h0, '1, "CTRL after writes elsewhere");
     reg_write(ADDR_COMMAND, 32'h0);
@@ -1222,10 +1539,9 @@
     core_ack_limit = CORE_ACK_EDGES;
 
     // several COMMAND bits in one write
+    stalls_before = stall_total;
     reg_write(ADDR_COMMAND, CMD_MAP_LOADED | CMD_CLEAR_COUNTERS);
-    count_good = 0;
-    count_errors = 0;
-    count_detections = 0;
+    counters_cleared(stalls_before);
     expect_counters("after MAP_LOADED and CLEAR_COUNTERS");
     expect_status(1, 0, 0, 0, "STATUS at the end");
     core_ack_limit = 0;
@@ -1397,6 +1713,21 @@
     send_snapshots(12, 16);
     drain(100000, "traffic after core resets in transfers");
     expect_counters("after core resets");
+
+    // a long stall saturates STALL_COUNT, and a core reset in the stall clears it
+    hold_records(0);
+    while (stall_total - stall_base < 65435)
+      wait_core(100);
+    expect_stall_count("STALL_COUNT short of saturation");
+    while (stall_total - stall_base < 65635)
+      wait_core(100);
+    expect_read(ADDR_STALL_COUNT, 32'hffff, '1, "STALL_COUNT saturated");
+    reg_write(ADDR_STALL_COUNT, 32'h0);
+    expect_read(ADDR_STALL_COUNT, 32'hffff, '1, "STALL_COUNT saturated, after a write");
+    pulse_core_reset(RESET_CYCLES);
+    ready_scripted = 1'b0;
+    expect_stall_count("STALL_COUNT read first after a core reset in a stall");
+    expect_counters("after a core reset in a stall");
   endtask
 
   task automatic run_reset_reg();
@@ -1471,6 +1802,29 @@
     set_enable(1'b1);
     drain(100000, "traffic after a register reset");
     check_map("map after a register reset in traffic");
+
+    // register reset in a read of STALL_COUNT, then a read as soon as the reset ends
+    hold_records(0);
+    release_records("records after a stall");
+    for (int d = 0; d < 8; d++) begin
+      fork
+        reg_transfer(1'b0, ADDR_STALL_COUNT, '0, data, done);
+        begin
+          wait (reg_req);
+          repeat (d / 2) @(posedge clk_reg);
+          #(REG_PERIOD_NS * (d % 2 == 0 ? 0.2 : 0.65));
+          note_reg_reset();
+          rst_reg_n = 1'b0;
+          #(REG_PERIOD_NS * RESET_CYCLES);
+          rst_reg_n = 1'b1;
+        end
+      join
+      if (done && data != 32'(stall_count_at(core_cycle - 1)))
+        fail($sformatf("STALL_COUNT %08h from a read completed across a register reset", data));
+      if (d % 2 == 1)
+        wait (reg_quiet == 1);
+      expect_stall_count("STALL_COUNT read first after a register reset");
+    end
     $display("%0d records checked, %0d weak records left open by the threshold change", records_checked, records_loose);
   endtask
 
@@ -1485,7 +1839,7 @@
       automatic int k = random_range(192, 255);
       case (choice)
         0: reg_transfer(1'b0, ADDR_STATUS, '0, data, done);
-        1: reg_transfer(1'b0, 10'(random_range(5, 7)), '0, data, done);
+        1: reg_transfer(1'b0, 10'(random_range(5, 8)), '0, data, done);
         2: reg_transfer(1'b0, ADDR_MAP + 10'(k), '0, data, done);
         default: reg_transfer(1'b1, ADDR_THRESHOLD, case_threshold, data, done);
       endcase
