diff --git a/rtl/axi_read.sv b/rtl/axi_read.sv
index 913d492..01eab59 100644
--- a/rtl/axi_read.sv
+++ b/rtl/axi_read.sv
@@ -284,9 +284,7 @@ module axi_read (
     end else begin
       rready <= 1'b1;
       beat_valid <= beat_in & ~draining & ~core_hold;
-      if (beat_in && axi_rresp != 2'b00) begin
-        error_seen <= 1'b1;
-      end
+      error_seen <= beat_in & (axi_rresp != 2'b00);
     end
   end
 
diff --git a/rtl/axi_write.sv b/rtl/axi_write.sv
index fb28c3b..d05cc92 100644
--- a/rtl/axi_write.sv
+++ b/rtl/axi_write.sv
@@ -109,9 +109,7 @@ module axi_write (
     end else begin
       bready <= 1'b1;
       open_writes <= open_writes + (take ? 9'd1 : 9'd0) - (response ? 9'd1 : 9'd0);
-      if (response && axi_bresp != 2'b00) begin
-        error_seen <= 1'b1;
-      end
+      error_seen <= response & (axi_bresp != 2'b00);
     end
   end
 
diff --git a/rtl/panel_out.sv b/rtl/panel_out.sv
index fe94c19..26a955c 100644
--- a/rtl/panel_out.sv
+++ b/rtl/panel_out.sv
@@ -99,9 +99,7 @@ module panel_out (
     end else begin
       showing <= show_now & ~fifo_flushing & ~(active & ~fifo_available);
       phase <= phase_now;
-      if (underrun) begin
-        underrun_flag <= 1'b1;
-      end
+      underrun_flag <= underrun;
     end
   end
 
diff --git a/rtl/pass_control.sv b/rtl/pass_control.sv
index 6bff542..c297da1 100644
--- a/rtl/pass_control.sv
+++ b/rtl/pass_control.sv
@@ -89,6 +89,10 @@ module pass_control (
   logic [17:0] multiplicand;
   logic        settings_clk;
   logic        underrun_sync;
+  logic        error_event;
+  logic [4:0]  error_hold;
+  logic [4:0]  abandoned_hold;
+  logic [4:0]  underrun_hold;
 
   // Start-up after a core reset
   // The ring must see core_alive low before the toggles return to 0, and
@@ -264,21 +268,37 @@ module pass_control (
     if (!rst_n) begin
       core_ready <= 1'b0;
       pass_busy <= 1'b0;
+    end else begin
+      core_ready <= core_alive & rd_port_ready;
+      pass_busy <= state != IDLE;
+    end
+  end
+
+  // Event flags for the ring
+  // Each flag stays up for 32 cycles after its own last event, at least two
+  // ring cycles, so the ring's synchronizer samples every event. The flags
+  // and their counts ride through a core reset, so that an event just before
+  // one still reaches the ring, and they stay up while the ring is in reset
+  // and for 32 cycles after. Only both resets together clear them. A core
+  // reset raises no abort: the state is idle from its first edge, while the
+  // AXI port still reports ready.
+  assign error_event = rd_error | wr_error;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n && !ring_alive) begin
+      error_hold <= 5'd0;
+      abandoned_hold <= 5'd0;
+      underrun_hold <= 5'd0;
       error_flag <= 1'b0;
       abandoned_flag <= 1'b0;
       underrun_flag <= 1'b0;
     end else begin
-      core_ready <= core_alive & rd_port_ready;
-      pass_busy <= state != IDLE;
-      if (rd_error || wr_error) begin
-        error_flag <= 1'b1;
-      end
-      if (abort_now) begin
-        abandoned_flag <= 1'b1;
-      end
-      if (underrun_sync) begin
-        underrun_flag <= 1'b1;
-      end
+      error_hold <= (error_event || !ring_alive) ? 5'd31 : error_hold - {4'd0, error_hold != 5'd0};
+      abandoned_hold <= (abort_now || !ring_alive) ? 5'd31 : abandoned_hold - {4'd0, abandoned_hold != 5'd0};
+      underrun_hold <= (underrun_sync || !ring_alive) ? 5'd31 : underrun_hold - {4'd0, underrun_hold != 5'd0};
+      error_flag <= error_event | (error_flag & (error_hold != 5'd0));
+      abandoned_flag <= abort_now | (abandoned_flag & (abandoned_hold != 5'd0));
+      underrun_flag <= underrun_sync | (underrun_flag & (underrun_hold != 5'd0));
     end
   end
 
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index fa61311..3a11b7d 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -58,6 +58,8 @@ module ring_node (
   logic        panel_addr;
   logic        write_taken;
   logic        commit_write;
+  logic        status_write;
+  logic [2:0]  flag_clear;
   logic [15:0] read_value;
   logic [15:0] status;
   logic        pending;
@@ -118,21 +120,17 @@ module ring_node (
     end
   end
 
+  // Sticky flags
+  // A write of 1 clears a flag, but an event in the same cycle wins.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_sticky <= 1'b0;
       abandoned_sticky <= 1'b0;
       underrun_sticky <= 1'b0;
     end else begin
-      if (error_sync) begin
-        error_sticky <= 1'b1;
-      end
-      if (abandoned_sync) begin
-        abandoned_sticky <= 1'b1;
-      end
-      if (underrun_sync) begin
-        underrun_sticky <= 1'b1;
-      end
+      error_sticky <= error_sync | (error_sticky & ~flag_clear[0]);
+      underrun_sticky <= underrun_sync | (underrun_sticky & ~flag_clear[1]);
+      abandoned_sticky <= abandoned_sync | (abandoned_sticky & ~flag_clear[2]);
     end
   end
 
@@ -166,6 +164,7 @@ module ring_node (
   assign setting_addr = (message_addr >= 8'h10) & (message_addr <= 8'h25);
   assign panel_addr = (message_addr >= 8'h30) & (message_addr <= 8'h33);
   assign commit_write = message_addr == 8'h01;
+  assign status_write = message_addr == 8'h02;
 
   always_comb begin
     if (commit_write) begin
@@ -173,7 +172,7 @@ module ring_node (
     end else if (setting_addr) begin
       write_taken = ~pending;
     end else begin
-      write_taken = panel_addr;
+      write_taken = panel_addr | status_write;
     end
   end
 
@@ -223,6 +222,7 @@ module ring_node (
   logic write_now;
 
   assign write_now = ring_in_valid & data_ours & message_write & write_taken;
+  assign flag_clear = {3{write_now & status_write}} & ring_in_data[5:3];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
