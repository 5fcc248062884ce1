diff --git a/tb/README.rst b/tb/README.rst
index 709778e..523c72e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -19,17 +19,21 @@ Components
    * - File
      - Role
    * - ``splitter_tb.sv``
-     - Clocks, resets, the splitter as ``dut``, the run sequences and the
-       watchdog. Prints the verdict and the figures
+     - Clocks, resets, the splitter as ``dut`` with the bench's parameter
+       ``LANES`` (2 by default), the run sequences and the watchdog. Prints
+       the verdict and the figures
    * - ``axi_memory.sv``
      - 8 MB AXI4 subordinate loaded from ``memory.hex``. Programmable read
        latency, random gaps on every ready and on RVALID, beats of one ID in
        order and of different IDs interleaved, QoS 15 bursts served ahead of
        waiting QoS 0 ones, byte strobes, delayed B responses, WREADY held low
        for a set time from a given write beat, and panel or pass read data
-       held back on request. An SLVERR can go on the next read beat or write
-       response, or on every beat of the pass reads open at a core reset,
-       and read errors are counted, with the time of the last.
+       held back on request. Write responses can be held and then let go
+       one at a time, and panel refills can take a latency of their own,
+       with a given number of fast ones first. An SLVERR can go on the next
+       read beat or write response, or on every beat of the pass reads open
+       at a core reset, and read errors are counted, with the time of the
+       last.
        Checks every
        written beat against ``expected.hex`` and compares memory at the end
    * - ``axi_protocol_checker.sv``
@@ -199,6 +203,48 @@ reads the case folders from ``DIR`` instead of ``tests/cases``, and
        clear while a commit waits, clears in mid-traffic and SLVERRs on
        reads drained in a core reset
      - R3, release 1.3
+   * - ``+test=empty_start +seed=7``
+     - pan
+     - A frame that begins a stream from an emptied FIFO. The panel runs
+       16 of 17 clocks a line and 16 of 17 lines. In each of 11 steps the
+       memory holds the pass's last write response and gives it 70 to 370 ns
+       before a frame start, in steps of 30 ns. The first two refills after
+       it return in 2 fabric cycles and every later one at 400 ns, with
+       panel beats ahead of the others on R. From the second step a core
+       reset empties the FIFO and blanks the panel first. The pass must be
+       shown in both phases with no drop of valid, and the underrun bit must
+       stay 0
+     -
+   * - ``+test=write_drain +seed=8``
+     - pan
+     - Eight core resets in a pass, each 2 to 30 fabric cycles after the
+       memory begins to hold every write response, and low for 4 to 20 core
+       cycles. STATUS is read back to back from the release. While the
+       response of a write addressed before the reset is held, STATUS must
+       not show the core ready or a pass busy, and no pass read may be
+       issued, also after a commit taken 1.5 us after the release. The
+       responses are then let go one at a time, the last about 500 ns after
+       the one before it, and the commit's pass must follow and complete
+     -
+   * - ``+test=ring_flags +seed=9``
+     - still
+     - Ring and panel resets together just after an event: 0 to 31 core
+       cycles after the handshake of an SLVERR read beat in a pass, after
+       the clock at which an underrun holds panel_valid low, and after
+       ``rst_fabric_n`` falls in a pass. The ring reset is low for 4 to 8
+       ring edges (a fabric reset ends with it), and STATUS read 8 ring
+       cycles after the release must show the event's flag and no other
+       (see Flags against a ring reset)
+     -
+   * - ``+test=ring_alone +seed=10``
+     - pan
+     - Ten ring resets alone, low for 4 to 8 ring edges, while the panel
+       runs 16 of 600 clocks a line and 16 of 17 lines. Eight fall at clocks
+       550 to 585 of a line, one in an active line and one in the blank
+       line. The panel must keep its syncs and go on showing the pass. A
+       panel reset with the case's timing written then changes the timing,
+       and the panel must show the pass on it
+     -
 
 The reset runs, ``refill`` and ``commits`` repeat the case's pass
 into the other buffer set. The bench copies the expected subframes to that
@@ -379,6 +425,27 @@ scripts of the cases do not hold them.
      - A panel reset leaves the ring's flags, and only the ring reset now
        clears the bit
 
+Flags against a ring reset
+--------------------------
+
+``ring_flags`` clears the flags after every try and then writes the panel
+timing again before it releases the panel. A ring reset returns the shadow
+settings to their reset values, so the repeated pass's settings are written
+again before the next commit. An SLVERR try expects STATUS bits 5 to 3 to
+read exactly 0b001 and an underrun try 0b010. A fabric reset try expects
+bit 5 set and bit 3 clear. Bit 4 is not judged there, because the fabric
+reset empties the FIFO, which may count as an underrun before the panel
+reset acts.
+
+The bench takes an underrun's time from the panel edge that drives
+panel_valid low for an active clock of a shown frame. That value comes
+from a register loaded a panel clock after the FIFO read for the clock, so
+the 32 core cycles may be counted from as much as one panel clock earlier.
+An underrun try therefore expects bit 4 only where the ring reset falls at
+most 31 core cycles after that earlier edge, which is 21 core cycles after
+the shown clock at the standard grade and 20 at the fast grade. The log
+gives every later try, up to 31 core cycles, with its STATUS.
+
 Full-width runs
 ---------------
 
@@ -476,6 +543,12 @@ runs every entry above, or the plusargs it is given. It can also run one
 entry in the four-state simulator with a seed (see its usage line). The runs read their
 cases relative to the repository root and write no file.
 
+The bench's lane count is 2 unless the macro ``BENCH_LANES`` gives another,
+which then also goes to the splitter's parameter ``LANES``. A synthesized
+netlist has no parameters, so the gate-level runs use the bench without the
+macro. With ``BENCH_LANES=4`` the script defines it and builds and runs both
+at four lanes, in Verilator and in the four-state simulator.
+
 What is not checked
 -------------------
 
@@ -498,6 +571,16 @@ What is not checked
   and the STATUS clear steps of ``commits`` apply those resets with the bit
   already set, or hold them long enough for such an event to pass before
   the clear.
+* In ``empty_start`` no non-panel read is open when the frame starts, and
+  the memory serves panel beats first, so a refill never waits behind
+  non-panel beats on R. The 325 ns of the Budgets section are not met, and
+  a start that waits for fewer entries than they need can pass.
+* ``write_drain`` does not judge a STATUS read that returns in the first
+  100 ns after the release, because STATUS comes through the ring's
+  synchronizer and can still show the state from before the reset.
+* The panel's copy of the timing is seen only through the syncs and the
+  frames shown. A register that takes a mix of old and new bits at a ring
+  edge is caught only where it changes a line or a frame.
 * Error responses other than the SLVERR read beat and write response of
   ``fabric_reset`` and the SLVERR read beats of ``commits``. No write
   response error is placed against a clear.
diff --git a/tb/axi_memory.sv b/tb/axi_memory.sv
index 550ad58..85c9f11 100644
--- a/tb/axi_memory.sv
+++ b/tb/axi_memory.sv
@@ -80,6 +80,11 @@ module axi_memory (
   bit     old_read_errors = 0;
   int     w_hold_at = 0;
   int     w_hold_cycles = 0;
+  bit     b_hold = 0;
+  int     b_allow = 0;
+  int     panel_latency_cycles = -1;
+  int     fast_refills = 0;
+  int     fast_refill_cycles = 2;
   int unsigned rng = 32'h1234_5678;
 
   // Buffer sets and forbidden write ranges
@@ -93,6 +98,7 @@ module axi_memory (
   int     errors = 0;
   int     nonpanel_outstanding = 0;
   int     nonpanel_ar_count = 0;
+  realtime nonpanel_ar_time = -1;
   int     panel_ar_count = 0;
   int     refills_at_cap = 0;
   int     reads_open = 0;
@@ -108,6 +114,7 @@ module axi_memory (
   realtime last_subframe_write = -1;
   int     subframe_write_beats = 0;
   int     b_count = 0;
+  realtime last_b_time = -1;
   int     luma_beats = 0;
   realtime error_time = -1;
   int     error_beats = 0;
@@ -350,6 +357,12 @@ module axi_memory (
         burst.len = arlen;
         burst.qos = arqos;
         burst.due = cycle + latency_cycles;
+        if (arid == 0 && fast_refills > 0) begin
+          burst.due = cycle + fast_refill_cycles;
+          fast_refills--;
+        end else if (arid == 0 && panel_latency_cycles >= 0) begin
+          burst.due = cycle + panel_latency_cycles;
+        end
         burst.beat = 0;
         burst.old = 0;
         reads.push_back(burst);
@@ -360,6 +373,7 @@ module axi_memory (
                            arid, araddr, count_old_reads()));
           nonpanel_outstanding += arlen + 1;
           nonpanel_ar_count++;
+          nonpanel_ar_time = $realtime;
         end else begin
           panel_ar_count++;
           if (nonpanel_outstanding >= 224 && panel_active)
@@ -431,6 +445,7 @@ module axi_memory (
       if (bvalid && bready) begin
         void'(responses.pop_front());
         b_count++;
+        last_b_time = $realtime;
         if (open_write_set[0] >= 0)
           set_writes_open[open_write_set[0]]--;
         void'(open_write_set.pop_front());
@@ -487,8 +502,9 @@ module axi_memory (
 
       if (!bvalid || bready) begin
         bresp <= 0;
-        if (responses.size() > 0 && responses[0] <= cycle) begin
+        if (responses.size() > 0 && responses[0] <= cycle && (!b_hold || b_allow > 0)) begin
           bvalid <= 1;
+          b_allow -= b_hold;
           if (write_errors > 0) begin
             bresp <= 2;
             write_errors--;
@@ -506,6 +522,11 @@ module axi_memory (
       reads[k].old = 1;
   endtask
 
+  // Writes whose address was taken and whose response has not yet been taken
+  function automatic int open_writes();
+    return writes.size() + responses.size();
+  endfunction
+
   function automatic int count_old_reads();
     int count = 0;
     for (int k = 0; k < reads.size(); k++)
diff --git a/tb/splitter_tb.sv b/tb/splitter_tb.sv
index bcd55c7..da8ab93 100644
--- a/tb/splitter_tb.sv
+++ b/tb/splitter_tb.sv
@@ -3,6 +3,14 @@
 
 module splitter_tb;
 
+  // A synthesized netlist has no parameters, so the lane count reaches the
+  // design only in a bench built for another count (+define+BENCH_LANES=4)
+`ifdef BENCH_LANES
+  localparam int LANES = `BENCH_LANES;
+`else
+  localparam int LANES = 2;
+`endif
+
   localparam real PANEL_PERIOD = 6.734;
   localparam real RING_PERIOD = 10.0;
   localparam int  MEMORY_BYTES = 32'h0080_0000;
@@ -46,7 +54,13 @@ module splitter_tb;
   logic [15:0]  scan_out;
   logic         panel_active_shown;
 
+`ifdef BENCH_LANES
+  splitter #(
+    .LANES(LANES)
+  ) dut (
+`else
   splitter dut (
+`endif
     .clk_core      (clk_core),
     .clk_fabric    (clk_fabric),
     .clk_panel     (clk_panel),
@@ -351,7 +365,8 @@ module splitter_tb;
     memory.set_bytes = set_bytes;
     if (errors + ring.errors + panel.errors + memory.errors > 0)
       finish_run();
-    $display("bench: run %s, case %s, %0d x %0d, %0d passes, seed %0d", test_name, case_name, width, height, passes, seed);
+    $display("bench: run %s, case %s, %0d x %0d, %0d passes, seed %0d, %0d lanes", test_name, case_name, width, height, passes,
+             seed, LANES);
   endtask
 
   // Ring accesses
@@ -1439,6 +1454,450 @@ module splitter_tb;
     check_memory();
   endtask
 
+  // Panel timing other than the case's, for start_run and every later rewrite
+  task automatic set_timing(int h_active, int h_total, int v_active, int v_total);
+    int unsigned values [4];
+    logic [31:0] word;
+    values = '{h_active, h_total, v_active, v_total};
+    for (int i = 0; i < timing_words; i++) begin
+      word = ring.script[i];
+      word[15:0] = values[word[23:16] - 'h30];
+      ring.script[i] = word;
+    end
+    panel.h_active = h_active;
+    panel.h_total = h_total;
+    panel.v_active = v_active;
+    panel.v_total = v_total;
+    frame_ns = h_total * v_total * PANEL_PERIOD;
+  endtask
+
+  task automatic write_timing();
+    for (int i = 0; i < timing_words; i++)
+      write_setting(ring.script[i][23:16], ring.script[i][15:0]);
+  endtask
+
+  // Frame starts at the ports
+  realtime vsync_time = -1;
+
+  always @(posedge panel_vsync)
+    vsync_time = $realtime;
+
+  // A frame that starts from an emptied FIFO under slow refills. Each step holds the pass's last write response
+  // and gives it a set time before a frame start, with the first two refills after it fast and the rest at the
+  // read latency of the budget. From step 1 a core reset empties the FIFO and blanks the panel first.
+  localparam int START_STEPS = 11;
+
+  task automatic run_empty_start();
+    int next;
+    int beats;
+    int writes;
+    int underruns;
+    int unsigned status;
+    bit taken;
+    real target;
+    real lead;
+    realtime frame_start;
+    realtime limit;
+    set_timing(16, 17, 16, 17);
+    start_run();
+    play(timing_words, 0, next);
+    writes = memory.expected_beat.num();
+    memory.panel_latency_cycles = int'(400 / (2 * core_period));
+    deadline = $realtime + START_STEPS * (pass_ns + 16 * frame_ns + 2000);
+    underruns = 0;
+    for (int step = 0; step < START_STEPS; step++) begin
+      target = 70 + step * 300.0 / (START_STEPS - 1);
+
+      if (step > 0) begin
+        @(negedge clk_core);
+        rst_core_n = 0;
+        panel.allow_cut($realtime + 2 * frame_ns, ORDER_PHASE0, 0);
+        repeat (20)
+          @(negedge clk_core);
+        rst_core_n = 1;
+        #(200);
+        wait_status('h07, 'h02, 2000, $sformatf("step %0d: core not ready after the core reset", step), status);
+      end
+
+      // Every write response but the last goes out as usual
+      memory.b_hold = 1;
+      memory.b_allow = writes - 1;
+      beats = memory.write_beats;
+      commit(1, taken);
+      limit = $realtime + pass_ns;
+      while (memory.write_beats < beats + writes || memory.open_writes() != 1) begin
+        if ($realtime > limit) begin
+          fail($sformatf("step %0d: %0d of %0d write beats, %0d writes open", step, memory.write_beats - beats,
+                         writes, memory.open_writes()));
+          finish_run();
+        end
+        @(posedge clk_fabric);
+      end
+
+      // The last response lands target ns before a frame start
+      frame_start = vsync_time;
+      while (frame_start < $realtime + target + 20)
+        frame_start += frame_ns;
+      #(frame_start - target - 3 * core_period - $realtime);
+      memory.fast_refills = 2;
+      memory.b_allow = 1;
+      while (memory.open_writes() > 0)
+        @(posedge clk_fabric);
+      memory.b_hold = 0;
+      lead = frame_start - memory.last_b_time;
+
+      // The pass must then be shown whole, with no underrun
+      wait_status('h05, 'h00, 2000, $sformatf("step %0d: pass did not complete", step), status);
+      wait_shown(0, 8 * frame_ns);
+      read_status(status);
+      $display("bench: step %0d: last write response %0.1f ns before a frame start, underrun bit %b", step, lead,
+               status[4]);
+      if (status[4]) begin
+        underruns++;
+        fail($sformatf("step %0d: underrun bit set after a frame start %0.1f ns after the pass's last write response",
+                       step, lead));
+        write_status("empty start", 'h0010);
+      end
+    end
+    $display("bench: %0d of %0d frame starts from an emptied FIFO ran dry", underruns, START_STEPS);
+    check_status('h3F, 'h02);
+    check_memory();
+  endtask
+
+  // Core resets while the memory holds every write response. STATUS must not show the core ready, and a commit
+  // must wait, until the last response of a write addressed before the reset has come. A read that returns in
+  // the first 100 ns after the release is not judged, because STATUS reaches the ring through its synchronizer
+  // and can still show the state from before the reset took effect.
+  localparam int DRAIN_STEPS = 8;
+
+  int drain_reads = 0;
+
+  task automatic check_drain(int step, realtime released, realtime quiet_from);
+    int unsigned status;
+    read_status(status);
+    drain_reads++;
+    if (memory.open_writes() == 0 || $realtime < released + 100)
+      return;
+    if (status[1])
+      fail($sformatf("step %0d: STATUS 0x%04x shows the core ready %0.1f ns after the core reset, with %0d write responses held",
+                     step, status, $realtime - released, memory.open_writes()));
+    if (status[2] || memory.nonpanel_ar_time > quiet_from)
+      fail($sformatf("step %0d: a pass started %0.1f ns after the core reset with %0d write responses held (STATUS 0x%04x)",
+                     step, $realtime - released, memory.open_writes(), status));
+  endtask
+
+  task automatic run_write_drain();
+    int next;
+    int beats;
+    int held;
+    int fewest;
+    int most;
+    int delay;
+    int low;
+    int count;
+    int unsigned status;
+    bit taken;
+    realtime quiet_from;
+    realtime released;
+    realtime limit;
+    start_run();
+    play(timing_words, -1, next);
+    plan_repeat(0);
+    wait_active_shown(3 * frame_ns);
+    deadline = $realtime + (DRAIN_STEPS + 2) * (pass_ns + 6 * frame_ns + 10_000);
+    fewest = 1000;
+    most = 0;
+    commit(1, taken);
+    for (int step = 0; step < DRAIN_STEPS; step++) begin
+      delay = 2 + 4 * step;
+      low = 4 + 7 * step % 17;
+      wait_status('h05, 'h04, 3 * frame_ns, $sformatf("step %0d: pass did not start", step), status);
+
+      // Hold every response from a write on, then reset the core
+      beats = memory.write_beats;
+      limit = $realtime + pass_ns;
+      while (memory.write_beats < beats + 8 + 4 * step) begin
+        if ($realtime > limit) begin
+          fail($sformatf("step %0d: the pass wrote %0d beats", step, memory.write_beats - beats));
+          finish_run();
+        end
+        @(posedge clk_fabric);
+      end
+      memory.b_hold = 1;
+      memory.b_allow = 0;
+      repeat (delay)
+        @(posedge clk_fabric);
+      @(negedge clk_core);
+      rst_core_n = 0;
+      panel.allow_cut($realtime + 2 * frame_ns, ORDER_ANY, 0);
+      quiet_from = $realtime + 24 * core_period;
+      repeat (low)
+        @(negedge clk_core);
+      rst_core_n = 1;
+      released = $realtime;
+      held = memory.open_writes();
+      fewest = held < fewest ? held : fewest;
+      most = held > most ? held : most;
+      $display("bench: step %0d: core reset %0d fabric cycles after the hold, low %0d core cycles, %0d writes open",
+               step, delay, low, held);
+      if (held == 0)
+        fail($sformatf("step %0d: no write open at the core reset", step));
+
+      // STATUS read back to back, then a commit that must wait
+      while ($realtime < released + 1500)
+        check_drain(step, released, quiet_from);
+      commit(-1, taken);
+      count = 0;
+      while (!taken && count < 20) begin
+        count++;
+        commit(-1, taken);
+      end
+      if (!taken)
+        fail($sformatf("step %0d: commits refused 1.5 us after the core reset", step));
+      repeat (12)
+        check_drain(step, released, quiet_from);
+
+      // Responses one at a time, the last after the longest wait
+      while (memory.open_writes() > 0) begin
+        count = memory.b_count;
+        memory.b_allow = 1;
+        while (memory.b_count == count)
+          @(posedge clk_fabric);
+        repeat (memory.open_writes() == 1 ? 12 : 2)
+          check_drain(step, released, quiet_from);
+      end
+      memory.b_hold = 0;
+      $display("bench: step %0d: last held response %0.1f ns after the core reset", step, memory.last_b_time - released);
+    end
+    $display("bench: %0d STATUS reads, %0d to %0d writes open at the core resets", drain_reads, fewest, most);
+
+    // The last commit's pass must complete whole and be shown
+    wait_status('h05, 'h00, pass_ns + 3 * frame_ns, "pass after the last core reset did not complete", status);
+    wait_shown(0, 6 * frame_ns);
+    check_status('h2F, 'h02);
+    check_memory();
+  endtask
+
+  // The repeated pass's settings, which a ring reset returns to their reset values
+  task automatic write_pass_settings();
+    for (int a = 'h10; a <= 'h25; a++)
+      write_setting(a, a == 'h1E ? set_base[1][15:0] : a == 'h1F ? set_base[1][31:16] : settings[a]);
+  endtask
+
+  // Only an underrun keeps panel_valid low at an active clock of a shown frame. The outputs are read just after
+  // the edge that drives them, when the monitor has taken the sample of the clock before.
+  realtime underrun_time = -1;
+
+  always @(posedge clk_panel) begin
+    int h;
+    int v;
+    #(0.01);
+    h = panel.h + 1;
+    v = panel.v;
+    if (h == panel.h_total) begin
+      h = 0;
+      v = v + 1 == panel.v_total ? 0 : v + 1;
+    end
+    if (rst_panel_n === 1 && panel.locked && panel.shown && !panel.cut && panel_valid === 0 && h < panel.h_active
+        && v < panel.v_active && (h != 0 || v != 0))
+      underrun_time = $realtime - 0.01;
+  end
+
+  // Timeout of a wait on a condition
+  bit give_up = 0;
+  int give_up_ticket = 0;
+
+  task automatic arm_give_up(real timeout_ns);
+    int ticket;
+    give_up = 0;
+    give_up_ticket++;
+    ticket = give_up_ticket;
+    fork
+      begin
+        #(timeout_ns);
+        if (give_up_ticket == ticket)
+          give_up = 1;
+      end
+    join_none
+  endtask
+
+  // Sticky flags against a ring reset, with the panel reset, just after their event
+  bit pass_settings_lost = 0;
+
+  task automatic pass_running();
+    int unsigned status;
+    bit taken;
+    read_status(status);
+    if (status[2])
+      return;
+    if (!status[0]) begin
+      if (pass_settings_lost)
+        write_pass_settings();
+      pass_settings_lost = 0;
+      commit(1, taken);
+    end
+    wait_status('h04, 'h04, 3 * frame_ns, "repeated pass did not start", status);
+  endtask
+
+  // Ring and panel resets from now for the given ring edges, a fabric reset ending with them, and STATUS 8 ring
+  // cycles after the release
+  task automatic ring_reset_read(int edges, output int unsigned status);
+    rst_ring_n = 0;
+    rst_panel_n = 0;
+    panel.allow_cut(0, ORDER_PHASE0, 0);
+    repeat (edges)
+      @(posedge clk_ring);
+    #(RING_PERIOD * 0.4);
+    rst_fabric_n = 1;
+    rst_ring_n = 1;
+    ring.idle(6);
+    ring.reset_model();
+    ring.resync();
+    read_status(status);
+  endtask
+
+  task automatic flag_verdict(string kind, int spacing, int edges, int unsigned mask, int unsigned flag,
+                              int unsigned status);
+    $display("bench: %s %0d core cycles before the ring reset, %0d ring edges low: STATUS 0x%04x", kind, spacing,
+             edges, status);
+    if ((status & mask) != flag)
+      fail($sformatf("%s %0d core cycles before a ring reset (%0d ring edges low): STATUS 0x%04x 8 ring cycles after the release, expected 0x%04x under mask 0x%04x",
+                     kind, spacing, edges, status, flag, mask));
+
+    // Clear once the hold has passed, then give the panel its timing again
+    #(200);
+    write_status(kind, 'h0038);
+    expect_flags(kind, 'h00, "after a clear");
+    write_timing();
+    @(negedge clk_panel);
+    rst_panel_n = 1;
+    pass_settings_lost = 1;
+  endtask
+
+  task automatic run_ring_flags();
+    int next;
+    int edges;
+    int unsigned status;
+    int underrun_judged;
+    realtime previous;
+    start_run();
+    play(timing_words, -1, next);
+    plan_repeat(1);
+    wait_active_shown(3 * frame_ns);
+    deadline = $realtime + 600_000.0;
+
+    // SLVERR read beat in a pass
+    for (int spacing = 0; spacing < 32; spacing++) begin
+      edges = 4 + spacing % 5;
+      pass_running();
+      previous = memory.error_time;
+      memory.read_errors = 1;
+      arm_give_up(2000);
+      wait (memory.error_time != previous || give_up);
+      if (memory.error_time == previous) begin
+        fail("no read beat took the SLVERR within 2 us");
+        finish_run();
+      end
+      #(spacing * core_period + 0.05);
+      ring_reset_read(edges, status);
+      flag_verdict("SLVERR", spacing, edges, 'h38, 'h08, status);
+    end
+
+    // Panel underrun. The clock that shows panel_valid low comes from a register loaded a panel clock after the
+    // FIFO read for it, so the flag is judged only where the ring reset falls within 31 core cycles of that read.
+    // Later spacings are logged.
+    underrun_judged = int'($floor(31 - PANEL_PERIOD / core_period));
+    for (int spacing = 0; spacing < 32; spacing++) begin
+      edges = 4 + spacing % 5;
+      wait_active_shown(4 * frame_ns);
+      previous = underrun_time;
+      panel.allow_cut($realtime + 2 * frame_ns, ORDER_ANY, 0);
+      memory.panel_hold = 1;
+      arm_give_up(2 * frame_ns);
+      wait (underrun_time != previous || give_up);
+      if (underrun_time == previous) begin
+        fail("panel_valid stayed high through two frames with the refill data held");
+        finish_run();
+      end
+      #(spacing * core_period + 0.05);
+      memory.panel_hold = 0;
+      ring_reset_read(edges, status);
+      if (spacing <= underrun_judged)
+        flag_verdict("underrun", spacing, edges, 'h38, 'h10, status);
+      else
+        flag_verdict("underrun", spacing, edges, 'h28, 'h00, status);
+    end
+
+    // Pass abandoned by a fabric reset, which the ring reset follows and ends
+    for (int spacing = 0; spacing < 32; spacing++) begin
+      edges = 4 + spacing % 5;
+      pass_running();
+      @(negedge clk_fabric);
+      rst_fabric_n = 0;
+      #(spacing * core_period + 0.05);
+      ring_reset_read(edges, status);
+      flag_verdict("fabric reset", spacing, edges, 'h28, 'h20, status);
+    end
+
+    // A last whole pass, shown in both phases
+    write_pass_settings();
+    pass_settings_lost = 0;
+    wait_status('h05, 'h00, pass_ns + 3 * frame_ns, "passes did not come to an end", status);
+    commit_and_wait();
+    wait_shown(0, 6 * frame_ns);
+    check_status('h3F, 'h02);
+    check_memory();
+  endtask
+
+  // Ring resets alone with the panel running a long line. Most put the ring's register reset between h 550 and
+  // 590, where a shorter H_TOTAL than the panel's h would stop its line end.
+  task automatic run_ring_alone();
+    int next;
+    int edges;
+    int unsigned status;
+    int target_v [10] = '{1, 2, 3, 4, 5, 6, 7, 8, 10, 16};
+    int target_h [10] = '{550, 555, 560, 565, 570, 575, 580, 585, 8, 300};
+    set_timing(16, 600, 16, 17);
+    start_run();
+    play(timing_words, -1, next);
+    wait_shown(0, 6 * frame_ns);
+    deadline = $realtime + 12 * frame_ns;
+
+    foreach (target_h[step]) begin
+      edges = 4 + step % 5;
+      do begin
+        @(posedge clk_panel);
+        #(0.1);
+      end while (panel.v != target_v[step] || panel.h != target_h[step]);
+      rst_ring_n = 0;
+      repeat (edges)
+        @(posedge clk_ring);
+      #(RING_PERIOD * 0.4);
+      rst_ring_n = 1;
+      ring.idle(6);
+      ring.reset_model();
+      ring.resync();
+      $display("bench: ring reset at line %0d clock %0d, %0d ring edges low, released at %0.3f ns", target_v[step],
+               target_h[step], edges, $realtime);
+    end
+
+    // Two whole frames on the same timing and the same subframes
+    wait_shown(0, 3 * frame_ns);
+    check_status('h3F, 'h02);
+
+    // The panel takes new timing only from its own reset
+    @(negedge clk_panel);
+    rst_panel_n = 0;
+    panel.allow_cut(0, ORDER_PHASE0, 0);
+    set_timing(16, 24, 16, 18);
+    write_timing();
+    @(negedge clk_panel);
+    rst_panel_n = 1;
+    wait_shown(0, 6 * frame_ns);
+    check_status('h3F, 'h02);
+    check_memory();
+  endtask
+
   // Knobs of the memory for each run
   task automatic set_memory(int latency_ns, int gap_pct, bit interleave);
     if (latency_override >= 0)
@@ -1458,6 +1917,8 @@ module splitter_tb;
       "core_reset": return "pan";
       "fabric_reset", "commits": return "still";
       "ring_panel_reset": return "edges";
+      "empty_start", "write_drain", "ring_alone": return "pan";
+      "ring_flags": return "still";
       default: return name;
     endcase
   endfunction
@@ -1505,6 +1966,22 @@ module splitter_tb;
         set_memory(100, 0, 0);
         run_status_clear();
       end
+      "empty_start": begin
+        set_memory(100, 0, 0);
+        run_empty_start();
+      end
+      "write_drain": begin
+        set_memory(200, 5, 1);
+        run_write_drain();
+      end
+      "ring_flags": begin
+        set_memory(200, 5, 1);
+        run_ring_flags();
+      end
+      "ring_alone": begin
+        set_memory(200, 10, 1);
+        run_ring_alone();
+      end
       default: begin
         set_memory(100 + 100 * (seed % 4), 5 + 5 * (seed % 3), 1);
         run_case();
