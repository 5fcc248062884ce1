diff --git a/tb/README.rst b/tb/README.rst
index c21d441..709778e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -26,8 +26,11 @@ Components
        latency, random gaps on every ready and on RVALID, beats of one ID in
        order and of different IDs interleaved, QoS 15 bursts served ahead of
        waiting QoS 0 ones, byte strobes, delayed B responses, WREADY held low
-       for a set time from a given write beat, and panel read data held back
-       on request. Checks every
+       for a set time from a given write beat, and panel or pass read data
+       held back on request. An SLVERR can go on the next read beat or write
+       response, or on every beat of the pass reads open at a core reset,
+       and read errors are counted, with the time of the last.
+       Checks every
        written beat against ``expected.hex`` and compares memory at the end
    * - ``axi_protocol_checker.sv``
      - Handshake stability, RLAST and WLAST, 32-byte alignment, ``len`` at
@@ -35,7 +38,8 @@ Components
        on non-panel reads, and the port held quiet in fabric reset
    * - ``ring_host.sv``
      - Ring host and a cycle-by-cycle check of ``ring_out``. Holds a model of
-       the registers (reset values, unnamed bits, refused writes)
+       the registers (reset values, unnamed bits, refused writes), and can
+       send messages back to back from a known ring edge
    * - ``panel_monitor.sv``
      - Sync timing, blanking, ``panel_phase`` and the content of every shown
        frame against ``panel.hex``
@@ -75,8 +79,9 @@ What every run checks
   held for the panel reader.
 * At the end, STATUS shows the core ready, no pass busy, no commit pending,
   no AXI error, no underrun and no abandoned pass. The reset runs mask the
-  bits that their reset may set and expect those that it must set, and
-  ``refill`` expects the underrun bit that it causes. Both
+  bits that their reset may set and expect those that it must set.
+  ``refill`` expects the underrun bit that it causes until its ring reset
+  clears it. Both
   phases of the last pass must have been shown after it completed.
 
 Runs
@@ -139,15 +144,11 @@ reads the case folders from ``DIR`` instead of ``tests/cases``, and
        fabric cycles, so the filter fills all its slots. After the checks
        the memory holds back panel read data from an active line: valid
        must drop within a frame, STATUS must show the underrun bit, and the
-       panel must resume with a whole subframe. Then a panel reset, and
-       a ring reset while the panel is still held: the bit must still read
-       1. The Resets section of Splitter interface lists what each of them
-       returns to its start (the panel FIFO and reader; the shadow settings
-       and panel timing), and the sticky STATUS bits are not among them,
-       while status returns from the core through synchronizers (the
-       specification's Crossings). The panel timing is written again, the
-       panel must show the pass once more, and the bit must still read 1
-       at the end
+       panel must resume with a whole subframe. Then a panel reset,
+       which leaves the bit at 1, and a ring reset while the panel is still
+       held, which clears it. The panel timing is written again, the panel
+       must show the pass once more, and the bit must still read 0 at the
+       end
      - R5
    * - ``+test=core_reset +seed=2``
      - pan
@@ -190,13 +191,19 @@ reads the case folders from ``DIR`` instead of ``tests/cases``, and
        runs stays pending, a second commit and setting writes are refused
        and keep their values, the waiting commit starts the next pass, and
        settings changed after that start do not reach it. A third pass
-       targets the set on display and must be held
-     - R3
-
-The reset runs and ``refill`` repeat the case's pass into the other buffer
-set. The bench copies the expected subframes to that set and then checks
-every written beat as it arrives, since every pass of such a run has the
-same result.
+       targets the set on display and must be held. The run then goes on
+       at full AXI rate to clear the sticky STATUS flags with ring writes
+       (see STATUS clears): writes that leave them, one flag at a time, a
+       second event after a clear, a clear in the first ring cycle after
+       each domain's reset, single SLVERR beats placed against clears, a
+       clear while a commit waits, clears in mid-traffic and SLVERRs on
+       reads drained in a core reset
+     - R3, release 1.3
+
+The reset runs, ``refill`` and ``commits`` repeat the case's pass
+into the other buffer set. The bench copies the expected subframes to that
+set and then checks every written beat as it arrives, since every pass of
+such a run has the same result.
 
 Figures
 -------
@@ -229,6 +236,149 @@ Figures
    * - ``cycles``
      - Core cycles of the whole run
 
+STATUS clears
+-------------
+
+From release 1.3 the host can clear the AXI error, underrun and abandoned
+bits of STATUS (bits 3, 4 and 5) by writing 1s to them (Harebell-SFS
+splitter specification, STATUS flags cleared by a write). The ``commits``
+run checks this after its commit checks, in the same simulation and from
+the state they leave, with the third pass on display and the memory
+switched to 100 ns latency and no gaps. Every STATUS write must be
+answered 1, and the flags are read back after each step. Each flag is set
+by its own event: an SLVERR read beat for bit 3, panel read data held back
+until valid drops for bit 4, and a fabric reset in a pass for bit 5. The
+bench waits 200 ns after an event before it clears, so that the event has
+left the ring's synchronizer.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - Step
+     - Check
+   * - First events
+     - Each event sets its own flag, and STATUS then reads 0x3A
+   * - Other bits
+     - Writes of 0xFFC7 and 0x0000 with all three flags set leave STATUS
+       as it was and start no pass
+   * - One bit
+     - Writes of 0x0010, 0x0008 and 0x0020 clear bits 4, 3 and 5 in turn
+       and leave the others
+   * - Second events
+     - A second event of each kind sets its flag again
+   * - Core reset
+     - With the panel showing, bits 4 and 5 set and bit 3 just cleared, a
+       core reset right after an SLVERR read beat. All three flags must
+       read 1 500 ns into the reset, because the flags and holds of pass
+       control ride through it. A clear of 0x0038 whose header is in the
+       first ring cycle after the release is taken, and the flags read 0
+       then and a microsecond later
+   * - Sweep
+     - Single SLVERR beats placed against clears, with passes running and
+       the panel showing (below)
+   * - Other kinds
+     - After an abandoned pass, the next pass runs with SLVERR on every
+       read beat. A clear of bit 5 200 ns into the errors must take while
+       bit 3 stays set, since each flag has its own hold. At least 20
+       error beats must come around the clear
+   * - Commit pending
+     - A clear of 0xFFFF while a commit waits for the running pass is
+       taken. COMMIT still reads 1, STATUS shows the commit pending and
+       bit 3 clear, a setting write is still refused, and every shadow
+       setting reads as written. WREADY is held meanwhile so that the pass
+       cannot end. The waiting commit then starts the next pass, whose
+       every beat must match the case
+   * - Mid-traffic
+     - 16 writes of 0xFFFF, 0x0038, 0xFFC7 and 0x0000 while that pass
+       writes and the panel shows an active line. The pass must complete
+       with every beat as expected, no further pass may start, and the
+       panel must show the pass in both phases
+   * - Drained reads
+     - A core reset in a pass, taken with at least 32 beats of pass reads
+       open, which the memory holds back for the purpose. Every beat of
+       those reads carries SLVERR. The memory releases them 16 fabric
+       cycles after the pin, twice the time the reset takes to act, and
+       all are drained before the release. Such errors are reported as in
+       release 1.2, so bit 3 must then read 1 and bit 5 must read 0. At
+       least one such beat must have been seen
+   * - Fabric reset
+     - With no pass running and bit 3 set, a 400-cycle fabric reset leaves
+       the flags, and a clear of 0xFFFF in the first ring cycle after it
+       clears bit 3 and starts no pass. Bit 5 stays 0
+   * - Panel reset
+     - With bits 3 and 4 set, a 40-cycle panel reset leaves them, and a
+       clear in the first ring cycle after it clears both
+   * - Ring reset
+     - With all flags set by events long before, a pass running and the
+       panel held, a ring reset in which one pass read carries an SLVERR.
+       A clear whose header is in the fourth ring cycle after the release,
+       the first that the ring takes, is answered 1. Bit 3 must read 1
+       after the reset, because its event came in the reset, and bits 4
+       and 5 must read 0, also a microsecond later once the panel timing
+       has been written again. A clear then takes, the pass completes,
+       and the run ends as every run does
+
+The bench cannot see the ring's synchronizer, only the flag that a later
+read returns, so the sweep judges each clear by the time from the error to
+the clear. One SLVERR read beat is placed at a chosen fabric edge, and the
+time is taken from that beat's handshake to the ring edge where the
+clear's data flit enters the splitter. To have a beat ready at that edge,
+the memory holds the pass reads back for 100 to 220 ns and puts the error
+on the first beat it releases. The clear (a write of 0x0008) follows a
+STATUS read in the next two ring cycles, and the flag is read again 100 ns
+after both. The beat moves by two fabric cycles (2.7 ns) a step, from 20 ns
+after the clear's data flit to 100 ns before it. A step is repeated up to
+three times when no pass read was waiting and the beat came late. The ring
+clock is not related to the fabric clock, so every ring cycle of the
+synchronizer's window is met at several phases, including the cycle in
+which the synchronized input first goes high. Each step expects the
+following:
+
+* An error after the clear's data flit, or less than 20 ns before it, must
+  leave bit 3 at 1. The 32-cycle hold keeps the synchronized input high
+  until at least 31 ns after the error.
+* A clear 80 ns or more after the error must take. The input falls within
+  seven ring cycles of the error.
+* Either outcome is accepted in between.
+
+When bit 3 reads 1, the step clears it again and must then read 0. The
+sweep fails when one of three ranges has no step: an error after the
+clear, an error up to 20 ns before it, and a clear taken 80 ns or more
+after it. The log lists every step, and its ``sweep`` line says where the
+error stopped winning. In ``+test=commits +seed=5`` on the release
+1.3 RTL, in Verilator at the standard grade's period, the error won up to
+42.6 ns before the clear's data flit and the clear took from 44.6 ns.
+
+Changes for release 1.3
+~~~~~~~~~~~~~~~~~~~~~~~
+
+The ``commits`` run gains the STATUS clear steps, and ``refill`` changes
+its expectations as below. The STATUS writes need no change in the model, because the ring
+scripts of the cases do not hold them.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 20 20 20 40
+
+   * - Check in ``refill``
+     - Release 1.2
+     - Release 1.3
+     - Reason
+   * - Underrun bit after the ring reset
+     - 1
+     - 0
+     - A ring reset clears the flags, and no core level sets them again
+   * - STATUS at the end of the run
+     - 0x12 under mask 0x3F
+     - 0x02 under mask 0x3F
+     - The underrun bit stays clear after the ring reset
+   * - Underrun bit after the panel reset
+     - not read
+     - 1
+     - A panel reset leaves the ring's flags, and only the ring reset now
+       clears the bit
+
 Full-width runs
 ---------------
 
@@ -316,7 +466,7 @@ Budgets section now derives ``P`` from the lanes' time.
 The full-width runs are not entries of design.json. Each case folder is
 about 20 MB, too large to commit, the sign-off command allows twelve runs
 and the bench has twelve, and in Verilator the first two runs took 35 s, which
-with the twelve (8 to 11 s) is more than the 40 s allowed for all runs.
+with the twelve (about 11 s) is more than the 40 s allowed for all runs.
 
 Running
 -------
@@ -343,12 +493,16 @@ What is not checked
   address step by whole beats is not seen there either. The step after a
   single-beat request is seen 16 times in ``temporal``.
 * The clock of an underrun: the bench sees valid drop, not the FIFO run
-  empty. Of the resets, only a panel reset followed by a ring reset is
-  applied after an underrun (``refill``); the bit after a core reset is
-  not checked.
-* Error responses beyond the one SLVERR read beat and one SLVERR write
-  response of ``fabric_reset``, which must set the sticky AXI error bit
-  and change nothing else.
+  empty. Whether a core or fabric reset that empties the FIFO in a shown
+  line counts as an underrun is not checked. ``core_reset`` masks the bit,
+  and the STATUS clear steps of ``commits`` apply those resets with the bit
+  already set, or hold them long enough for such an event to pass before
+  the clear.
+* Error responses other than the SLVERR read beat and write response of
+  ``fabric_reset`` and the SLVERR read beats of ``commits``. No write
+  response error is placed against a clear.
+* The ring cycle in which a clear or an event takes effect. The bench sees
+  only the flag that a later read returns.
 * Scan and ``test_mode``, which stay low. The pass counter in STATUS is
   used only to wait for passes, and never wraps in a run.
 * The pass-start hold is seen only as a refill of a set with write bursts
diff --git a/tb/axi_memory.sv b/tb/axi_memory.sv
index 7d84440..550ad58 100644
--- a/tb/axi_memory.sv
+++ b/tb/axi_memory.sv
@@ -76,6 +76,8 @@ module axi_memory (
   int     read_errors = 0;
   int     write_errors = 0;
   bit     panel_hold = 0;
+  bit     nonpanel_hold = 0;
+  bit     old_read_errors = 0;
   int     w_hold_at = 0;
   int     w_hold_cycles = 0;
   int unsigned rng = 32'h1234_5678;
@@ -107,6 +109,9 @@ module axi_memory (
   int     subframe_write_beats = 0;
   int     b_count = 0;
   int     luma_beats = 0;
+  realtime error_time = -1;
+  int     error_beats = 0;
+  int     old_error_beats = 0;
 
   read_burst_t  reads [$];
   write_burst_t writes [$];
@@ -211,7 +216,7 @@ module axi_memory (
     for (int j = 0; j < k; j++)
       if (reads[j].id == reads[k].id)
         return 0;
-    return reads[k].due <= cycle && !(panel_hold && reads[k].id == 0);
+    return reads[k].due <= cycle && !(panel_hold && reads[k].id == 0) && !(nonpanel_hold && reads[k].id != 0);
   endfunction
 
   // Pick the burst of the next read beat, panel refills first and then the oldest
@@ -374,6 +379,11 @@ module axi_memory (
         burst = reads[current];
         if (burst.id != 0)
           nonpanel_outstanding--;
+        if (rresp != 0) begin
+          error_time = $realtime;
+          error_beats++;
+          old_error_beats += burst.old;
+        end
         if (burst.id == 1)
           luma_beats++;
         burst.beat++;
@@ -447,6 +457,8 @@ module axi_memory (
             rresp <= 2;
             read_errors--;
           end
+          if (old_read_errors && reads[k].old && reads[k].id != 0)
+            rresp <= 2;
           rlast <= reads[k].beat == reads[k].len;
         end
       end
diff --git a/tb/ring_host.sv b/tb/ring_host.sv
index fd447c3..48338bd 100644
--- a/tb/ring_host.sv
+++ b/tb/ring_host.sv
@@ -26,6 +26,7 @@ module ring_host (
 
   // Flit log and the cycle-by-cycle forwarding check
   longint      edge_count = 0;
+  realtime     edge_time = 0;
   logic        log_valid [LOG];
   logic [15:0] log_data [LOG];
   bit          checking = 0;
@@ -101,6 +102,7 @@ module ring_host (
   // Check and log every flit at the edge where the splitter samples the ring
   always @(posedge clk) begin
     edge_count++;
+    edge_time = $realtime;
     log_valid[edge_count % LOG] = out_valid;
     log_data[edge_count % LOG] = out_data;
     if (!rst_n) begin
@@ -200,10 +202,30 @@ module ring_host (
       fail($sformatf("write of 0x%04x to register 0x%02x was taken, expected refused", value, address));
     else if (expected_taken >= 0 && taken != expected_taken)
       fail($sformatf("write of 0x%04x to register 0x%02x was refused, expected taken", value, address));
-    if (taken && address != 1)
+    if (taken && address != 1 && address != 2)
       shadow[address] = value & field_mask(address);
   endtask
 
+  // A message in the next two cycles, never split by a gap, and its response once both slots have passed
+  task automatic send(int operation, int address, logic [15:0] data, output longint data_edge);
+    longint header_edge;
+    drive(1, {operation[1:0], NODE[5:0], address[7:0]}, header_edge);
+    drive(1, data, data_edge);
+  endtask
+
+  task automatic collect(int operation, int address, longint data_edge, output logic [15:0] reply);
+    logic [15:0] wanted;
+    wanted = {2'b11, NODE[5:0], address[7:0]};
+    reply = log_data[(data_edge + 1) % LOG];
+    if (log_valid[data_edge % LOG] !== 1 || log_valid[(data_edge + 1) % LOG] !== 1) begin
+      fail($sformatf("no response in the slots of an access (operation %0d) to register 0x%02x", operation, address));
+      reply = 16'hxxxx;
+    end else if (log_data[data_edge % LOG] !== wanted) begin
+      fail($sformatf("response header 0x%04x to an access (operation %0d) to register 0x%02x, expected 0x%04x",
+                     log_data[data_edge % LOG], operation, address, wanted));
+    end
+  endtask
+
   task automatic read_register(int address, output int unsigned value);
     logic [15:0] reply;
     access(2, address, 0, reply);
diff --git a/tb/splitter_tb.sv b/tb/splitter_tb.sv
index 4de54f7..bcd55c7 100644
--- a/tb/splitter_tb.sv
+++ b/tb/splitter_tb.sv
@@ -644,13 +644,14 @@ module splitter_tb;
     wait_shown(0, 6 * frame_ns);
     check_status('h3F, 'h12);
 
-    // Neither a panel reset nor a ring reset clears the underrun bit. The ring
+    // A panel reset leaves the underrun bit and a ring reset clears it. The ring
     // reset comes while the panel is held, which then takes its timing again.
     @(negedge clk_panel);
     rst_panel_n = 0;
     panel.allow_cut(0, ORDER_PHASE0, 0);
     repeat (20)
       @(negedge clk_panel);
+    check_status('h10, 'h10);
     @(negedge clk_ring);
     rst_ring_n = 0;
     ring.idle(12);
@@ -659,13 +660,13 @@ module splitter_tb;
     ring.reset_model();
     ring.resync();
     $display("bench: panel and ring resets released at %0.3f ns", $realtime);
-    check_status('h10, 'h10);
+    check_status('h10, 'h00);
     for (int i = 0; i < timing_words; i++)
       write_setting(ring.script[i][23:16], ring.script[i][15:0]);
     @(negedge clk_panel);
     rst_panel_n = 1;
     wait_shown(0, 6 * frame_ns);
-    check_status('h3F, 'h12);
+    check_status('h3F, 'h02);
   endtask
 
   // Core reset with a pass in flight and the panel showing
@@ -947,6 +948,497 @@ module splitter_tb;
       fail("no commit met the panel reader on its target set");
   endtask
 
+  // STATUS flags cleared by a write (release 1.3)
+
+  task automatic write_status(string step, int unsigned value);
+    bit taken;
+    ring.write_register('h02, value, -1, taken);
+    if (!taken)
+      fail($sformatf("%s: STATUS write of 0x%04x was refused, expected it taken (data 1)", step, value));
+  endtask
+
+  task automatic expect_flags(string step, int unsigned flags, string when);
+    int unsigned status;
+    read_status(status);
+    if ((status & 'h38) != flags)
+      fail($sformatf("%s: flags (STATUS bits 5:3) read %b %s, expected %b (STATUS 0x%04x)", step, 3'(status >> 3),
+                     when, 3'(flags >> 3), status));
+  endtask
+
+  task automatic check_step(string step, int unsigned mask, int unsigned value, string when);
+    int unsigned status;
+    read_status(status);
+    if ((status & mask) != value)
+      fail($sformatf("%s: STATUS 0x%04x %s, expected 0x%04x under mask 0x%04x", step, status, when, value, mask));
+  endtask
+
+  task automatic wait_error_beat(string step);
+    realtime previous;
+    realtime limit;
+    previous = memory.error_time;
+    memory.read_errors = 1;
+    limit = $realtime + 2000;
+    while (memory.error_time == previous && $realtime < limit)
+      @(posedge clk_fabric);
+    if (memory.error_time == previous) begin
+      fail({step, ": no read beat took the SLVERR within 2 us"});
+      finish_run();
+    end
+  endtask
+
+  // Events that set each flag
+  task automatic cause_error(string step);
+    int unsigned status;
+    memory.read_errors = 1;
+    wait_status('h08, 'h08, 2000, {step, ": AXI error bit not set after an SLVERR read beat"}, status);
+    #(200);
+  endtask
+
+  task automatic cause_abandon(string step);
+    int unsigned status;
+    bit taken;
+    wait_status('h07, 'h02, 2000, {step, ": core not ready and idle"}, status);
+    commit(1, taken);
+    wait_status('h05, 'h04, 3 * frame_ns, {step, ": pass did not start"}, status);
+    @(negedge clk_fabric);
+    rst_fabric_n = 0;
+    panel.allow_cut($realtime + 2 * frame_ns, ORDER_ANY, 0);
+    repeat (30)
+      @(negedge clk_fabric);
+    rst_fabric_n = 1;
+    wait_status('h20, 'h20, 2000, {step, ": abandoned bit not set after a fabric reset in a pass"}, status);
+    wait_status('h05, 'h00, 2000, {step, ": core not idle after the fabric reset"}, status);
+    #(200);
+  endtask
+
+  task automatic cause_underrun(string step);
+    int cuts;
+    int unsigned status;
+    realtime limit;
+    wait_active_shown(3 * frame_ns);
+    cuts = panel.cut_frames;
+    panel.allow_cut($realtime + 2 * frame_ns, ORDER_ANY, 0);
+    memory.panel_hold = 1;
+    limit = $realtime + frame_ns;
+    while (panel.cut_frames == cuts && $realtime < limit)
+      @(posedge clk_panel);
+    memory.panel_hold = 0;
+    if (panel.cut_frames == cuts) begin
+      fail({step, ": panel_valid stayed high through a frame with the refill data held"});
+      finish_run();
+    end
+    wait_status('h10, 'h10, 2000, {step, ": underrun bit not set after the panel ran dry"}, status);
+    #(200);
+  endtask
+
+  // A clear whose header goes out in the next ring cycle, for the first cycle after a reset
+  task automatic clear_next_cycle(string step, int unsigned value, longint released_edge, int wanted_cycle);
+    longint data_edge;
+    logic [15:0] reply;
+    ring.send(1, 'h02, value, data_edge);
+    ring.idle(2);
+    ring.collect(1, 'h02, data_edge, reply);
+    if (data_edge - 1 != released_edge + wanted_cycle)
+      fail($sformatf("%s: the clear's header went out in ring cycle %0d after the reset, expected %0d", step,
+                     data_edge - 1 - released_edge, wanted_cycle));
+    if (reply !== 16'h0001)
+      fail($sformatf("%s: STATUS write of 0x%04x in the first ring cycle after the reset answered 0x%04x, expected 1",
+                     step, value, reply));
+  endtask
+
+  // One SLVERR read beat placed against a STATUS read and a clear of bit 3 sent back to back. The memory holds
+  // the pass reads back until the chosen fabric edge, so that a beat is waiting to carry the error then.
+  localparam int SWEEP_LEAD = 16;
+
+  int  sweep_steps = 0;
+  int  sweep_after = 0;
+  int  sweep_close = 0;
+  int  sweep_high = 0;
+  real sweep_seen_min = 1000;
+  int  sweep_taken = 0;
+  real sweep_won_max = -1000;
+  real sweep_took_min = 1000;
+  real sweep_lead_min = 1000;
+  real sweep_lead_max = -1000;
+
+  task automatic placed_clear(real target, output real lead);
+    int unsigned status;
+    realtime previous;
+    realtime data_time;
+    realtime release_time;
+    realtime limit;
+    longint first_edge;
+    longint read_edge;
+    longint clear_edge;
+    logic [15:0] seen;
+    logic [15:0] reply;
+    bit taken;
+    bit flag;
+    real fabric_period;
+    fabric_period = 2 * core_period;
+    lead = 1000;
+
+    // Each step starts with the flag clear and a pass running or waiting
+    read_status(status);
+    if (status[3]) begin
+      fail($sformatf("sweep: AXI error bit set before the step's error (STATUS 0x%04x)", status));
+      write_status("sweep", 'h0008);
+    end
+    if (!status[0] && status[1])
+      commit(-1, taken);
+
+    previous = memory.error_time;
+    memory.nonpanel_hold = 1;
+    ring.idle(1);
+    first_edge = ring.edge_count;
+    data_time = ring.edge_time + (SWEEP_LEAD + 5) * RING_PERIOD;
+    release_time = data_time - target - 2 * fabric_period;
+    fork
+      begin
+        ring.idle(SWEEP_LEAD);
+        ring.send(2, 'h02, 0, read_edge);
+        ring.send(1, 'h02, 'h0008, clear_edge);
+        ring.idle(2);
+      end
+      begin
+        #(release_time - $realtime);
+        @(negedge clk_fabric);
+        memory.read_errors = 1;
+        memory.nonpanel_hold = 0;
+      end
+    join
+    ring.collect(2, 'h02, read_edge, seen);
+    ring.collect(1, 'h02, clear_edge, reply);
+    if (clear_edge != first_edge + SWEEP_LEAD + 5)
+      fail($sformatf("sweep: the clear's data flit went out at ring edge %0d, expected %0d", clear_edge,
+                     first_edge + SWEEP_LEAD + 5));
+    if (reply !== 16'h0001)
+      fail($sformatf("sweep: STATUS write of 0x0008 answered 0x%04x, expected 1", reply));
+
+    limit = $realtime + 2000;
+    while (memory.error_time == previous && $realtime < limit)
+      @(posedge clk_fabric);
+    if (memory.error_time == previous) begin
+      fail("sweep: no read beat took the SLVERR within 2 us");
+      memory.read_errors = 0;
+      return;
+    end
+    lead = data_time - memory.error_time;
+    while ($realtime < data_time + 100 || $realtime < memory.error_time + 100)
+      ring.idle(1);
+    read_status(status);
+    flag = status[3];
+    $display("bench: sweep step %0d: SLVERR %0.1f ns before the clear's data flit, bit 3 %b in the read ahead, %b after",
+             sweep_steps, lead, seen[3], flag);
+
+    // The error must never be lost, and a clear well after it must take
+    sweep_steps++;
+    sweep_lead_min = lead < sweep_lead_min ? lead : sweep_lead_min;
+    sweep_lead_max = lead > sweep_lead_max ? lead : sweep_lead_max;
+    if (lead <= 20 && !flag)
+      fail($sformatf("sweep: an SLVERR %0.1f ns %s the clear's data flit was lost (bit 3 reads 0)",
+                     lead < 0 ? -lead : lead, lead < 0 ? "after" : "before"));
+    if (lead >= 80 && flag)
+      fail($sformatf("sweep: a clear %0.1f ns after an SLVERR did not take (bit 3 reads 1)", lead));
+    if (lead < 0)
+      sweep_after++;
+    else if (lead <= 20)
+      sweep_close++;
+    if (seen[3] === 1 && flag)
+      sweep_high++;
+    if (seen[3] === 1 && lead < sweep_seen_min)
+      sweep_seen_min = lead;
+    if (lead >= 80 && !flag)
+      sweep_taken++;
+    if (flag && lead > sweep_won_max)
+      sweep_won_max = lead;
+    if (!flag && lead < sweep_took_min)
+      sweep_took_min = lead;
+
+    // A driver that finds the flag again clears it again
+    if (flag) begin
+      write_status("sweep", 'h0008);
+      expect_flags("sweep", 'h00, "after a second clear long after the error");
+    end
+  endtask
+
+  task automatic sweep_clears();
+    real fabric_period;
+    real lead;
+    int unsigned status;
+    int errors_before;
+    fabric_period = 2 * core_period;
+    errors_before = errors + ring.errors;
+    for (real target = -20; target <= 100 && errors + ring.errors == errors_before; target += 2 * fabric_period) begin
+      for (int attempt = 0; attempt < 4; attempt++) begin
+        placed_clear(target, lead);
+        if (lead >= target - fabric_period && lead <= target + fabric_period)
+          break;
+      end
+    end
+    $display("bench: sweep of %0d clears, SLVERR from %0.1f ns after to %0.1f ns before the clear's data flit: the error won up to %0.1f ns before it, the clear took from %0.1f ns, the read ahead first saw the flag at %0.1f ns, %0d clears lost with the flag seen ahead",
+             sweep_steps, -sweep_lead_min, sweep_lead_max, sweep_won_max, sweep_took_min, sweep_seen_min, sweep_high);
+    if (errors + ring.errors != errors_before)
+      $display("bench: sweep stopped at its first failing step");
+    else if (sweep_after == 0 || sweep_close == 0 || sweep_taken == 0)
+      fail($sformatf("sweep: missing cases (%0d errors after the clear, %0d up to 20 ns before it, %0d taken 80 ns or more after)",
+                     sweep_after, sweep_close, sweep_taken));
+    wait_status('h05, 'h00, pass_ns + 3 * frame_ns, "sweep: passes did not come to an end", status);
+  endtask
+
+  // Runs after run_commits in the same simulation, which has planned the second buffer set and left a pass on display
+  task automatic run_status_clear();
+    int unsigned status;
+    int unsigned value;
+    int reads_before;
+    int beats;
+    int refused;
+    int passes_before;
+    longint released;
+    bit taken;
+    deadline = $realtime + 400_000.0;
+    wait_active_shown(3 * frame_ns);
+
+    // Each flag from its own event
+    cause_error("first events");
+    cause_abandon("first events");
+    cause_underrun("first events");
+    check_step("first events", 'h3F, 'h3A, "after one event of each kind");
+
+    // A 0 in bits 3 to 5 and 1s in the others change nothing
+    read_status(status);
+    reads_before = memory.nonpanel_ar_count;
+    write_status("other bits", 'hFFC7);
+    write_status("other bits", 'h0000);
+    #(1000);
+    read_status(value);
+    if (value != status || memory.nonpanel_ar_count != reads_before)
+      fail($sformatf("other bits: STATUS 0x%04x after writes of 0xFFC7 and 0x0000, 0x%04x before, %0d pass reads since",
+                     value, status, memory.nonpanel_ar_count - reads_before));
+
+    // Each bit clears its own flag only
+    write_status("one bit", 'h0010);
+    expect_flags("one bit", 'h28, "after a write of 0x0010");
+    write_status("one bit", 'h0008);
+    expect_flags("one bit", 'h20, "after a write of 0x0008");
+    write_status("one bit", 'h0020);
+    expect_flags("one bit", 'h00, "after a write of 0x0020");
+
+    // A second event of each kind sets its flag again
+    cause_error("second events");
+    cause_abandon("second events");
+    cause_underrun("second events");
+    check_step("second events", 'h3F, 'h3A, "after a second event of each kind");
+
+    // Core reset with the panel showing, right after an SLVERR with bit 3 clear, and a clear in the first ring
+    // cycle after the reset
+    write_status("core reset", 'h0008);
+    expect_flags("core reset", 'h30, "after a write of 0x0008");
+    wait_error_beat("core reset");
+    @(negedge clk_core);
+    rst_core_n = 0;
+    panel.allow_cut($realtime + 2 * frame_ns, ORDER_ANY, 0);
+    #(500);
+    expect_flags("core reset", 'h38, "in a reset that began right after an SLVERR");
+    @(posedge clk_ring);
+    #(RING_PERIOD * 0.3);
+    @(negedge clk_core);
+    rst_core_n = 1;
+    released = ring.edge_count;
+    clear_next_cycle("core reset", 'h0038, released, 1);
+    expect_flags("core reset", 'h00, "after the clear");
+    #(1000);
+    expect_flags("core reset", 'h00, "1 us after the clear");
+    wait_status('h02, 'h02, 2000, "core reset: core not ready", status);
+
+    // Errors against clears, with passes running and the panel showing
+    sweep_clears();
+
+    // SLVERRs on every read beat of a pass must not hold the abandoned bit up against its clear
+    cause_abandon("other kinds");
+    wait_status('h07, 'h02, 2000, "other kinds: core not ready and idle", status);
+    commit(1, taken);
+    wait_status('h05, 'h04, 3 * frame_ns, "other kinds: pass did not start", status);
+    while (memory.nonpanel_outstanding < 32 && $realtime < deadline)
+      @(posedge clk_fabric);
+    beats = memory.error_beats;
+    memory.read_errors = 1_000_000;
+    #(200);
+    write_status("other kinds", 'h0020);
+    expect_flags("other kinds", 'h08, "after a clear of bit 5 with SLVERRs on every read beat");
+    memory.read_errors = 0;
+    $display("bench: other kinds: %0d SLVERR beats around the clear of bit 5", memory.error_beats - beats);
+    if (memory.error_beats - beats < 20)
+      fail($sformatf("other kinds: only %0d SLVERR beats around the clear of bit 5, expected 20 or more",
+                     memory.error_beats - beats));
+    #(200);
+    write_status("other kinds", 'h0008);
+    expect_flags("other kinds", 'h00, "after the SLVERRs stopped and a clear of bit 3");
+    wait_status('h05, 'h00, pass_ns, "other kinds: pass did not complete", status);
+
+    // A clear while a commit waits for the running pass. WREADY is held so that the pass cannot end meanwhile.
+    cause_error("commit pending");
+    wait_status('h07, 'h02, 2000, "commit pending: core not ready and idle", status);
+    passes_before = status[15:8];
+    commit(1, taken);
+    wait_status('h05, 'h04, 3 * frame_ns, "commit pending: pass did not start", status);
+    memory.w_hold_at = memory.write_beats + 1;
+    memory.w_hold_cycles = 4000;
+    commit(1, taken);
+    write_status("commit pending", 'hFFFF);
+    ring.read_register('h01, value);
+    if (value !== 1)
+      fail($sformatf("commit pending: COMMIT reads 0x%04x after the clear, expected 1", value));
+    check_step("commit pending", 'h0D, 'h05, "after the clear");
+    ring.write_register('h22, settings['h22] ^ 'h10, 0, taken);
+    ring.check_all_registers();
+
+    // Clears in mid-traffic must leave the pass and the panel as they are
+    wait_status('hFF05, ((passes_before + 1) % 256) << 8 | 'h04, pass_ns + 3 * frame_ns,
+                "commit pending: the waiting commit did not start the next pass", status);
+    wait_active_shown(3 * frame_ns);
+    beats = memory.write_beats;
+    while (memory.write_beats < beats + 8)
+      @(posedge clk_fabric);
+    refused = 0;
+    for (int i = 0; i < 16; i++) begin
+      ring.write_register('h02, i % 4 == 0 ? 'hFFFF : i % 4 == 1 ? 'h0038 : i % 4 == 2 ? 'hFFC7 : 'h0000, -1, taken);
+      refused += !taken;
+    end
+    if (refused > 0)
+      fail($sformatf("mid-traffic: %0d of 16 STATUS writes refused, expected every one taken (data 1)", refused));
+    check_step("mid-traffic", 'h01, 'h00, "after the writes");
+    wait_status('hFF05, ((passes_before + 2) % 256) << 8, pass_ns, "mid-traffic: pass did not complete", status);
+    reads_before = memory.nonpanel_ar_count;
+    #(2000);
+    if (memory.nonpanel_ar_count != reads_before)
+      fail("mid-traffic: a pass started that no commit asked for");
+    wait_shown(0, 6 * frame_ns);
+
+    // SLVERR on every beat drained after a core reset, which must be reported. The pass reads stay held until 16
+    // fabric cycles after the pin, twice the time the reset takes to act, so that every error arrives in the reset.
+    check_step("drained reads", 'h28, 'h00, "before the core reset");
+    wait_status('h07, 'h02, 2000, "drained reads: core not ready and idle", status);
+    commit(1, taken);
+    wait_status('h05, 'h04, 3 * frame_ns, "drained reads: pass did not start", status);
+    while (memory.nonpanel_outstanding < 32 && $realtime < deadline)
+      @(posedge clk_fabric);
+    memory.nonpanel_hold = 1;
+    #(100);
+    @(negedge clk_core);
+    rst_core_n = 0;
+    panel.allow_cut($realtime + 2 * frame_ns, ORDER_ANY, 0);
+    memory.mark_old_reads();
+    memory.old_error_beats = 0;
+    memory.old_read_errors = 1;
+    repeat (16)
+      @(posedge clk_fabric);
+    memory.nonpanel_hold = 0;
+    while (memory.count_old_reads() > 0 && $realtime < deadline)
+      @(posedge clk_fabric);
+    #(200);
+    @(negedge clk_core);
+    rst_core_n = 1;
+    memory.old_read_errors = 0;
+    $display("bench: drained reads: %0d SLVERR beats drained in the core reset", memory.old_error_beats);
+    if (memory.old_error_beats == 0)
+      fail("drained reads: no beat drained after the core reset carried an SLVERR");
+    wait_status('h02, 'h02, 2000, "drained reads: core not ready", status);
+    #(1000);
+    read_status(status);
+    if ((status & 'h28) != 'h08)
+      fail($sformatf("drained reads: STATUS 0x%04x after SLVERRs on reads drained in a core reset, expected bit 3 set and bit 5 clear",
+                     status));
+    write_status("drained reads", 'h0038);
+    expect_flags("drained reads", 'h00, "after a clear");
+
+    // The panel stays blank after a core reset until a pass completes
+    commit_and_wait();
+    wait_active_shown(3 * frame_ns);
+
+    // Fabric reset with no pass, and a clear of 0xFFFF in the first ring cycle after it
+    cause_error("fabric reset");
+    reads_before = memory.nonpanel_ar_count;
+    @(negedge clk_fabric);
+    rst_fabric_n = 0;
+    panel.allow_cut($realtime + 2 * frame_ns, ORDER_ANY, 0);
+    repeat (400)
+      @(negedge clk_fabric);
+    expect_flags("fabric reset", 'h08, "in a reset with no pass running");
+    @(posedge clk_ring);
+    #(RING_PERIOD * 0.3);
+    @(negedge clk_fabric);
+    rst_fabric_n = 1;
+    released = ring.edge_count;
+    clear_next_cycle("fabric reset", 'hFFFF, released, 1);
+    expect_flags("fabric reset", 'h00, "after the clear");
+    #(1000);
+    expect_flags("fabric reset", 'h00, "1 us after the clear");
+    check_step("fabric reset", 'h05, 'h00, "1 us after the clear");
+    if (memory.nonpanel_ar_count != reads_before)
+      fail("fabric reset: a pass started after a STATUS write of 0xFFFF");
+
+    // Panel reset, and a clear in the first ring cycle after it
+    cause_error("panel reset");
+    cause_underrun("panel reset");
+    @(negedge clk_panel);
+    rst_panel_n = 0;
+    panel.allow_cut(0, ORDER_PHASE0, 0);
+    repeat (40)
+      @(negedge clk_panel);
+    expect_flags("panel reset", 'h18, "in the reset, which must leave them");
+    @(posedge clk_ring);
+    #(RING_PERIOD * 0.3);
+    rst_panel_n = 1;
+    released = ring.edge_count;
+    clear_next_cycle("panel reset", 'h0038, released, 1);
+    expect_flags("panel reset", 'h00, "after the clear");
+    #(1000);
+    expect_flags("panel reset", 'h00, "1 us after the clear");
+
+    // Ring reset with every flag set by events long before it, while the panel is held for its timing and a pass
+    // runs. One of the pass reads carries an SLVERR in the reset, so bit 3 must come back after it and the others
+    // must not. The clear goes in the first cycle that the ring takes, the fourth after the release.
+    cause_error("ring reset");
+    cause_abandon("ring reset");
+    cause_underrun("ring reset");
+    expect_flags("ring reset", 'h38, "before the reset");
+    wait_status('h07, 'h02, 2000, "ring reset: core not ready and idle", status);
+    commit(1, taken);
+    wait_status('h05, 'h04, 3 * frame_ns, "ring reset: pass did not start", status);
+    @(negedge clk_panel);
+    rst_panel_n = 0;
+    panel.allow_cut(0, ORDER_PHASE0, 0);
+    repeat (20)
+      @(negedge clk_panel);
+    @(negedge clk_ring);
+    rst_ring_n = 0;
+    ring.idle(4);
+    wait_error_beat("ring reset");
+    ring.idle(4);
+    @(posedge clk_ring);
+    #(RING_PERIOD * 0.4);
+    rst_ring_n = 1;
+    released = ring.edge_count;
+    ring.idle(3);
+    clear_next_cycle("ring reset", 'h0038, released, 4);
+    ring.reset_model();
+    ring.resync();
+    expect_flags("ring reset", 'h08, "after the ring reset, with an SLVERR in it");
+    for (int i = 0; i < timing_words; i++)
+      write_setting(ring.script[i][23:16], ring.script[i][15:0]);
+    @(negedge clk_panel);
+    rst_panel_n = 1;
+    #(1000);
+    expect_flags("ring reset", 'h08, "1 us after the ring reset");
+    write_status("ring reset", 'h0008);
+    expect_flags("ring reset", 'h00, "after a clear");
+    wait_status('h05, 'h00, pass_ns, "ring reset: pass did not complete", status);
+    wait_shown(0, 6 * frame_ns);
+    check_step("ring reset", 'h3F, 'h02, "at the end of the run");
+    check_memory();
+  endtask
+
   // Knobs of the memory for each run
   task automatic set_memory(int latency_ns, int gap_pct, bit interleave);
     if (latency_override >= 0)
@@ -1010,6 +1502,8 @@ module splitter_tb;
       "commits": begin
         set_memory(200, 10, 1);
         run_commits();
+        set_memory(100, 0, 0);
+        run_status_clear();
       end
       default: begin
         set_memory(100 + 100 * (seed % 4), 5 + 5 * (seed % 3), 1);
