diff --git a/rtl/axi_read.sv b/rtl/axi_read.sv
index 01eab59..b16c275 100644
--- a/rtl/axi_read.sv
+++ b/rtl/axi_read.sv
@@ -2,7 +2,8 @@
 // The core side grants one request a fabric cycle into a slot that the
 // fabric side takes, and turns each registered beat into a one-cycle pulse.
 // The counts of open reads live in the fabric domain, so after a core reset
-// the fabric side drops the beats of every older read before reporting ready.
+// the fabric side drops the beats of every older read, and waits for the
+// responses of every older write, before reporting ready.
 module axi_read (
   input  logic             clk,
   input  logic             rst_n,
@@ -22,6 +23,7 @@ module axi_read (
   output logic             rd_port_ready,
   output logic             rd_error,
   output logic             fabric_mid,
+  input  logic             writes_idle,
 
   output logic             axi_arvalid,
   input  logic             axi_arready,
@@ -264,13 +266,14 @@ module axi_read (
 
   // Drain after a core reset
   // Every read open at the reset is stale. No new read is granted until the
-  // count of open bursts has come back to zero.
+  // count of open bursts has come back to zero and no write awaits its
+  // response.
   always_ff @(posedge clk_fabric) begin
     if (!rst_fabric_n) begin
       draining <= 1'b0;
     end else if (core_hold) begin
       draining <= 1'b1;
-    end else if (open_bursts == 9'd0) begin
+    end else if (open_bursts == 9'd0 && writes_idle) begin
       draining <= 1'b0;
     end
   end
diff --git a/rtl/panel_fifo.sv b/rtl/panel_fifo.sv
index 0fd48e5..4b6eb96 100644
--- a/rtl/panel_fifo.sv
+++ b/rtl/panel_fifo.sv
@@ -20,9 +20,14 @@ module panel_fifo (
   input  logic         read_flush,
   output logic [121:0] read_data,
   output logic         read_available,
-  output logic         read_flushing
+  output logic         read_flushing,
+  output logic         read_filled
 );
 
+  // Entries a stream needs before it starts: the budget's 124, which cover
+  // the worst wait for a refill
+  localparam logic [7:0] START_LEVEL = 8'd124;
+
   // core side
   logic [7:0] write_ptr;
   logic [7:0] write_gray;
@@ -200,4 +205,14 @@ module panel_fifo (
   assign read_flushing = req_sync | ack | want;
   assign read_available = ~read_flushing & (write_bin != read_ptr);
 
+  // The write pointer comes late through its synchronizers, so the level
+  // is never more than the FIFO holds.
+  always_ff @(posedge clk_panel) begin
+    if (!rst_panel_n) begin
+      read_filled <= 1'b0;
+    end else begin
+      read_filled <= ~read_flushing & ((write_bin - read_ptr) >= START_LEVEL);
+    end
+  end
+
 endmodule
diff --git a/rtl/panel_out.sv b/rtl/panel_out.sv
index 26a955c..6e464e5 100644
--- a/rtl/panel_out.sv
+++ b/rtl/panel_out.sv
@@ -3,6 +3,7 @@
 // three stages to meet the register file's data. In the last line the head
 // entry is read without advancing, so that it arrives at the next frame's
 // first clock, and the frame is shown only when that entry begins a subframe.
+// A stream that starts from a blank frame also waits for a nearly full FIFO.
 module panel_out (
   input  logic         clk,
   input  logic         rst_n,
@@ -18,6 +19,7 @@ module panel_out (
   input  logic [121:0] fifo_data,
   input  logic         fifo_available,
   input  logic         fifo_flushing,
+  input  logic         fifo_filled,
 
   output logic [119:0] panel_data,
   output logic         panel_valid,
@@ -28,6 +30,10 @@ module panel_out (
   output logic         underrun_flag
 );
 
+  logic [15:0] h_active_copy;
+  logic [15:0] h_total_copy;
+  logic [15:0] v_active_copy;
+  logic [15:0] v_total_copy;
   logic [15:0] h;
   logic [15:0] v;
   logic        line_end;
@@ -47,8 +53,20 @@ module panel_out (
   logic [2:0]  valid_stage;
   logic [2:0]  phase_stage;
 
+  // Timing copies
+  // The ring's registers are taken only while this domain is in reset, so
+  // neither a ring reset nor a write changes the timing of a running panel.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      h_active_copy <= h_active;
+      h_total_copy <= h_total;
+      v_active_copy <= v_active;
+      v_total_copy <= v_total;
+    end
+  end
+
   // Counters
-  assign line_end = h == h_total - 16'd1;
+  assign line_end = h == h_total_copy - 16'd1;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -56,7 +74,7 @@ module panel_out (
       v <= 16'd0;
     end else if (line_end) begin
       h <= 16'd0;
-      if (v == v_total - 16'd1) begin
+      if (v == v_total_copy - 16'd1) begin
         v <= 16'd0;
       end else begin
         v <= v + 16'd1;
@@ -67,11 +85,11 @@ module panel_out (
   end
 
   assign frame_start = (h == 16'd0) & (v == 16'd0);
-  assign active = (h < h_active) & (v < v_active);
+  assign active = (h < h_active_copy) & (v < v_active_copy);
 
   // Look at the head entry
   // The last line is always blank, so this read never meets a pixel read.
-  assign peek = (v == v_total - 16'd1) & (h == h_total - 16'd3) & fifo_available;
+  assign peek = (v == v_total_copy - 16'd1) & (h == h_total_copy - 16'd3) & fifo_available;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -81,7 +99,7 @@ module panel_out (
     end
   end
 
-  assign frame_show = peek_stage[2] & fifo_data[120] & fifo_available;
+  assign frame_show = peek_stage[2] & fifo_data[120] & fifo_available & (showing | fifo_filled);
 
   // Frame state
   // An empty FIFO at a shown active clock is an underrun, and the rest of
diff --git a/rtl/pass_control.sv b/rtl/pass_control.sv
index c297da1..008efb8 100644
--- a/rtl/pass_control.sv
+++ b/rtl/pass_control.sv
@@ -24,6 +24,7 @@ module pass_control (
   input  logic        shadow_temporal_on,
   input  logic        commit_toggle,
   input  logic        rst_ring_n,
+  input  logic        rst_ring_pin_n,
   output logic        ack_toggle,
   output logic        done_toggle,
 
@@ -77,6 +78,8 @@ module pass_control (
   state_t      state;
   logic [6:0]  alive_count;
   logic        ring_alive;
+  logic        ring_pin_sync;
+  logic        ring_held;
   logic        commit_sync;
   logic        commit_seen;
   logic        commit_event;
@@ -90,9 +93,9 @@ module pass_control (
   logic        settings_clk;
   logic        underrun_sync;
   logic        error_event;
-  logic [4:0]  error_hold;
-  logic [4:0]  abandoned_hold;
-  logic [4:0]  underrun_hold;
+  logic [5:0]  error_hold;
+  logic [5:0]  abandoned_hold;
+  logic [5:0]  underrun_hold;
 
   // Start-up after a core reset
   // The ring must see core_alive low before the toggles return to 0, and
@@ -275,30 +278,40 @@ module pass_control (
   end
 
   // Event flags for the ring
-  // Each flag stays up for 32 cycles after its own last event, at least two
+  // Each flag stays up for 36 cycles after its own last event, at least two
   // ring cycles, so the ring's synchronizer samples every event. The flags
   // and their counts ride through a core reset, so that an event just before
-  // one still reaches the ring, and they stay up while the ring is in reset
-  // and for 32 cycles after. Only both resets together clear them. A core
-  // reset raises no abort: the state is idle from its first edge, while the
-  // AXI port still reports ready.
+  // one still reaches the ring. They are held from the ring reset pin's fall,
+  // seen through its own synchronizer, until 36 cycles after the ring domain
+  // has left reset, which the ring's own synchronized reset tells. The 4
+  // cycles over 32 cover that synchronizer, so an event up to 32 cycles
+  // before the pin falls is still held. Only both resets together clear
+  // them. A core reset raises no abort: the state is idle from its first
+  // edge, while the AXI port still reports ready.
+  sync_bit u_ring_pin_sync (
+    .clk (clk),
+    .d   (rst_ring_pin_n),
+    .q   (ring_pin_sync)
+  );
+
+  assign ring_held = ~ring_alive | ~ring_pin_sync;
   assign error_event = rd_error | wr_error;
 
   always_ff @(posedge clk) begin
     if (!rst_n && !ring_alive) begin
-      error_hold <= 5'd0;
-      abandoned_hold <= 5'd0;
-      underrun_hold <= 5'd0;
+      error_hold <= 6'd0;
+      abandoned_hold <= 6'd0;
+      underrun_hold <= 6'd0;
       error_flag <= 1'b0;
       abandoned_flag <= 1'b0;
       underrun_flag <= 1'b0;
     end else begin
-      error_hold <= (error_event || !ring_alive) ? 5'd31 : error_hold - {4'd0, error_hold != 5'd0};
-      abandoned_hold <= (abort_now || !ring_alive) ? 5'd31 : abandoned_hold - {4'd0, abandoned_hold != 5'd0};
-      underrun_hold <= (underrun_sync || !ring_alive) ? 5'd31 : underrun_hold - {4'd0, underrun_hold != 5'd0};
-      error_flag <= error_event | (error_flag & (error_hold != 5'd0));
-      abandoned_flag <= abort_now | (abandoned_flag & (abandoned_hold != 5'd0));
-      underrun_flag <= underrun_sync | (underrun_flag & (underrun_hold != 5'd0));
+      error_hold <= (error_event || ring_held) ? 6'd35 : error_hold - {5'd0, error_hold != 6'd0};
+      abandoned_hold <= (abort_now || ring_held) ? 6'd35 : abandoned_hold - {5'd0, abandoned_hold != 6'd0};
+      underrun_hold <= (underrun_sync || ring_held) ? 6'd35 : underrun_hold - {5'd0, underrun_hold != 6'd0};
+      error_flag <= error_event | (error_flag & (error_hold != 6'd0));
+      abandoned_flag <= abort_now | (abandoned_flag & (abandoned_hold != 6'd0));
+      underrun_flag <= underrun_sync | (underrun_flag & (underrun_hold != 6'd0));
     end
   end
 
diff --git a/rtl/splitter.sv b/rtl/splitter.sv
index c89263f..10067a4 100644
--- a/rtl/splitter.sv
+++ b/rtl/splitter.sv
@@ -215,6 +215,7 @@ module splitter #(
     .shadow_temporal_on   (shadow_temporal_on),
     .commit_toggle        (commit_toggle),
     .rst_ring_n           (ring_rst_n),
+    .rst_ring_pin_n       (rst_ring_n),
     .ack_toggle           (ack_toggle),
     .done_toggle          (done_toggle),
     .core_alive           (core_alive),
@@ -263,6 +264,7 @@ module splitter #(
   logic [3:0]       rd_beat_valid;
   logic [255:0]     rd_beat_data;
   logic             fabric_mid;
+  logic             wr_idle;
 
   axi_read u_axi_read (
     .clk           (clk_core),
@@ -281,6 +283,7 @@ module splitter #(
     .rd_port_ready (rd_port_ready),
     .rd_error      (rd_error),
     .fabric_mid    (fabric_mid),
+    .writes_idle   (wr_idle),
     .axi_arvalid   (axi_arvalid),
     .axi_arready   (axi_arready),
     .axi_arid      (axi_arid),
@@ -662,7 +665,6 @@ module splitter #(
   logic         wr_ready;
   logic [31:0]  wr_addr;
   logic [255:0] wr_data;
-  logic         wr_idle;
 
   frame_writer u_frame_writer (
     .clk           (clk_core),
@@ -731,6 +733,7 @@ module splitter #(
   logic [121:0] fifo_data;
   logic         fifo_available;
   logic         fifo_flushing;
+  logic         fifo_filled;
 
   panel_reader u_panel_reader (
     .clk                (clk_core),
@@ -770,7 +773,8 @@ module splitter #(
     .read_flush     (fifo_read_flush),
     .read_data      (fifo_data),
     .read_available (fifo_available),
-    .read_flushing  (fifo_flushing)
+    .read_flushing  (fifo_flushing),
+    .read_filled    (fifo_filled)
   );
 
   panel_out u_panel_out (
@@ -786,6 +790,7 @@ module splitter #(
     .fifo_data      (fifo_data),
     .fifo_available (fifo_available),
     .fifo_flushing  (fifo_flushing),
+    .fifo_filled    (fifo_filled),
     .panel_data     (panel_data),
     .panel_valid    (panel_valid),
     .panel_hsync    (panel_hsync),
