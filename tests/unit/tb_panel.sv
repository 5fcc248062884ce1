// Unit bench of the panel path: panel_reader, panel_fifo and panel_out
// against a model of the read port and memory. Every shown frame must carry
// one whole subframe, phase 0 then phase 1 of the newest set, and each
// flush (core, fabric and panel reset, underrun) must end in a frame that
// starts at the first pixel of a subframe.
`timescale 1ns/1ps

module tb_panel;

  localparam real CORE_HALF = 0.339;
  localparam real PANEL_HALF = 3.367;
  localparam int H_ACTIVE = 16;
  localparam int H_TOTAL = 20;
  localparam int V_ACTIVE = 16;
  localparam int V_TOTAL = 18;
  localparam int COLUMNS = H_ACTIVE * 4;
  localparam int PLANE_BEATS = COLUMNS * V_ACTIVE / 8;
  localparam logic [31:0] SET0 = 32'h0000_0fe0;
  localparam logic [31:0] SET1 = 32'h0010_0000;

  logic clk = 1'b0;
  logic clk_panel = 1'b0;
  logic rst_n = 1'b0;
  logic rst_panel_n = 1'b0;

  logic         rd_req_valid;
  logic         rd_req_ready = 1'b0;
  logic [31:0]  rd_req_addr;
  logic [3:0]   rd_req_len;
  logic         rd_beat_valid = 1'b0;
  logic [255:0] rd_beat_data = '0;
  logic         rd_port_ready = 1'b0;

  logic         shown_valid = 1'b0;
  logic         newest_set = 1'b0;
  logic [31:0]  newest_base = SET0;
  logic         reading_valid;
  logic         reading_set;

  logic         fifo_write;
  logic [121:0] fifo_entry;
  logic         fifo_flush_core;
  logic         fifo_ready;
  logic [7:0]   fifo_free;
  logic         fifo_read;
  logic         fifo_advance;
  logic         fifo_flush_panel;
  logic [121:0] fifo_data;
  logic         fifo_available;
  logic         fifo_flushing;

  logic [119:0] panel_data;
  logic         panel_valid;
  logic         panel_hsync;
  logic         panel_vsync;
  logic         panel_phase;
  logic         underrun_flag;

  int errors = 0;

  panel_reader u_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .rd_req_valid       (rd_req_valid),
    .rd_req_ready       (rd_req_ready),
    .rd_req_addr        (rd_req_addr),
    .rd_req_len         (rd_req_len),
    .rd_beat_valid      (rd_beat_valid),
    .rd_beat_data       (rd_beat_data),
    .rd_port_ready      (rd_port_ready),
    .shown_valid        (shown_valid),
    .newest_set         (newest_set),
    .newest_base        (newest_base),
    .newest_plane_beats (18'(PLANE_BEATS)),
    .reading_valid      (reading_valid),
    .reading_set        (reading_set),
    .fifo_write         (fifo_write),
    .fifo_entry         (fifo_entry),
    .fifo_flush         (fifo_flush_core),
    .fifo_ready         (fifo_ready),
    .fifo_free          (fifo_free)
  );

  panel_fifo u_panel_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_panel      (clk_panel),
    .rst_panel_n    (rst_panel_n),
    .write_enable   (fifo_write),
    .write_data     (fifo_entry),
    .flush_request  (fifo_flush_core),
    .write_ready    (fifo_ready),
    .free_entries   (fifo_free),
    .read_enable    (fifo_read),
    .read_advance   (fifo_advance),
    .read_flush     (fifo_flush_panel),
    .read_data      (fifo_data),
    .read_available (fifo_available),
    .read_flushing  (fifo_flushing)
  );

  panel_out u_panel_out (
    .clk            (clk_panel),
    .rst_n          (rst_panel_n),
    .h_active       (16'(H_ACTIVE)),
    .h_total        (16'(H_TOTAL)),
    .v_active       (16'(V_ACTIVE)),
    .v_total        (16'(V_TOTAL)),
    .fifo_read      (fifo_read),
    .fifo_advance   (fifo_advance),
    .fifo_flush     (fifo_flush_panel),
    .fifo_data      (fifo_data),
    .fifo_available (fifo_available),
    .fifo_flushing  (fifo_flushing),
    .panel_data     (panel_data),
    .panel_valid    (panel_valid),
    .panel_hsync    (panel_hsync),
    .panel_vsync    (panel_vsync),
    .panel_phase    (panel_phase),
    .underrun_flag  (underrun_flag)
  );

  always #(CORE_HALF) clk = ~clk;
  always #(PANEL_HALF) clk_panel = ~clk_panel;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
  endtask

  // Subframe pixels carry their set, phase, line and column.
  function automatic logic [29:0] pixel_value(input int set, input int phase, input int i, input int j);
    return {1'(set), 1'(phase), 10'(i), 11'(j), 7'(i * 3 + j)};
  endfunction

  function automatic logic [255:0] beat_at(input logic [31:0] addr);
    int set;
    int offset;
    int phase;
    int index;
    logic [255:0] beat;
    set = (addr >= SET1) ? 1 : 0;
    offset = addr - (set ? SET1 : SET0);
    phase = offset / (PLANE_BEATS * 32);
    index = (offset % (PLANE_BEATS * 32)) / 4;
    for (int p = 0; p < 8; p++) begin
      beat[32 * p +: 32] = {2'b11, pixel_value(set, phase, (index + p) / COLUMNS, (index + p) % COLUMNS)};
    end
    return beat;
  endfunction

  // Read port model
  // Requests are granted and beats pulsed on alternate core cycles, and a
  // beat's data stays for both cycles, as the fabric register gives it.
  int          latency = 30;
  bit          stall = 1'b0;
  logic [31:0] burst_addr [$];
  int          burst_beats [$];
  longint      burst_time [$];
  longint      core_cycle = 0;
  bit          grant_turn = 1'b0;
  int          max_in_flight_entries = 0;

  always @(negedge clk) begin
    core_cycle++;
    grant_turn = ~grant_turn;
    rd_req_ready = grant_turn & rd_port_ready;
    if (rd_req_valid && rd_req_ready) begin
      if (rd_req_addr[11:5] == 7'h7f && rd_req_len != 4'd0) fail("refill crosses 4 KB");
      burst_addr.push_back(rd_req_addr);
      burst_beats.push_back(rd_req_len + 1);
      burst_time.push_back(core_cycle + latency);
    end
    rd_beat_valid = 1'b0;
    if (!rd_port_ready) begin
      burst_addr.delete();
      burst_beats.delete();
      burst_time.delete();
    end else if (grant_turn && !stall && burst_addr.size() > 0 && burst_time[0] <= core_cycle) begin
      rd_beat_valid = 1'b1;
      rd_beat_data = beat_at(burst_addr[0]);
      burst_addr[0] = burst_addr[0] + 32;
      burst_beats[0] = burst_beats[0] - 1;
      if (burst_beats[0] == 0) begin
        void'(burst_addr.pop_front());
        void'(burst_beats.pop_front());
        void'(burst_time.pop_front());
      end
    end
  end

  // Panel monitor
  // Rebuilds h and v from the syncs and sorts every frame as shown, blank
  // or cut. A shown frame must match one subframe exactly.
  int h = 0;
  int v = 0;
  bit frame_open = 1'b0;
  bit frame_valid_seen = 1'b0;
  bit frame_cut = 1'b0;
  bit frame_bad = 1'b0;
  int frame_set = -1;
  int frame_phase = -1;
  int frames = 0;
  int shown_frames = 0;
  int blank_frames = 0;
  int cut_frames = 0;
  int last_set = -1;
  int last_phase = -1;
  int sequence_errors = 0;

  task automatic close_frame();
    if (!frame_open) return;
    frames++;
    if (frame_bad) begin
      fail("frame with wrong pixels");
    end else if (frame_cut) begin
      cut_frames++;
      last_set = -1;
    end else if (frame_valid_seen) begin
      shown_frames++;
      if (last_set >= 0 && frame_set == last_set && frame_phase == last_phase) begin
        fail("same subframe shown twice in a row");
      end
      if (last_set >= 0 && frame_phase == 1 && last_phase == 1) begin
        fail("phase 1 follows phase 1");
      end
      last_set = frame_set;
      last_phase = frame_phase;
    end else begin
      blank_frames++;
      last_set = -1;
    end
  endtask

  // The outputs come from registers, so they are low from the first panel
  // edge inside the reset.
  int reset_edges = 0;

  always @(posedge clk_panel) begin
    reset_edges <= rst_panel_n ? 0 : reset_edges + 1;
  end

  always @(negedge clk_panel) begin
    if (!rst_panel_n && reset_edges > 0) begin
      if (panel_valid || panel_hsync || panel_vsync || panel_phase || panel_data != '0) begin
        fail("panel outputs active in reset");
      end
      frame_open = 1'b0;
      h = 0;
      v = 0;
    end else begin
      if (panel_vsync) begin
        close_frame();
        frame_open = 1'b1;
        frame_valid_seen = 1'b0;
        frame_cut = 1'b0;
        frame_bad = 1'b0;
        h = 0;
        v = 0;
      end else if (panel_hsync) begin
        h = 0;
        v++;
      end else begin
        h++;
      end
      if (panel_hsync != (h == 0)) fail("hsync misplaced");
      if (!panel_valid && panel_data != '0) fail("data while not valid");
      if (frame_open) begin
        if (panel_valid) begin
          if (h >= H_ACTIVE || v >= V_ACTIVE) fail("valid outside the active area");
          if (h == 0 && v == 0) begin
            frame_valid_seen = 1'b1;
            frame_set = panel_data[29];
            frame_phase = panel_data[28];
            if (panel_phase != panel_data[28]) fail("panel_phase differs from the subframe");
          end else if (!frame_valid_seen || frame_cut) begin
            fail("valid inside a frame that did not start shown");
            frame_bad = 1'b1;
          end
          for (int p = 0; p < 4; p++) begin
            if (panel_data[30 * p +: 30] != pixel_value(frame_set, frame_phase, v, 4 * h + p)) begin
              frame_bad = 1'b1;
            end
          end
          if (panel_phase != frame_phase[0]) frame_bad = 1'b1;
        end else if (frame_valid_seen && h < H_ACTIVE && v < V_ACTIVE) begin
          frame_cut = 1'b1;
        end
      end
    end
  end

  // Reader's promise never overflows the FIFO
  always @(negedge clk) begin
    if (rst_n && fifo_ready && fifo_free > 8'd128) fail("FIFO holds more than 128 entries");
  end

  task automatic wait_frames(input int count);
    int target;
    target = frames + count;
    while (frames < target) @(negedge clk_panel);
  endtask

  task automatic expect_steady(input string label, input int count);
    int shown;
    int cut;
    wait_frames(1);
    shown = shown_frames;
    cut = cut_frames;
    wait_frames(count);
    if (shown_frames - shown != count || cut_frames != cut) begin
      fail($sformatf("%s: %0d of %0d frames shown", label, shown_frames - shown, count));
    end
  endtask

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    int blank;

    repeat (4) @(negedge clk_panel);
    rst_panel_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    rd_port_ready = 1'b1;

    // Nothing completed yet: blank frames with syncs
    wait_frames(3);
    if (shown_frames != 0 || blank_frames < 2) fail("frames before the first pass are not blank");

    // Set 0 shown, phase 0 and phase 1 in turn
    shown_valid = 1'b1;
    wait_frames(2);
    expect_steady("set 0", 4);
    if (last_set != 0) fail("set 0 not shown");
    if (!reading_valid || reading_set != 1'b0) fail("reader does not report set 0");

    // A newer set is taken at the next phase-0 boundary
    @(negedge clk);
    newest_set = 1'b1;
    newest_base = SET1;
    wait_frames(3);
    if (last_set != 1) fail("set 1 not taken");
    expect_steady("set 1", 2);
    if (underrun_flag) fail("underrun in steady state");

    // Underrun: refills stop in the middle of a frame
    // Seen to fail against a copy of the RTL whose panel side kept its read
    // pointer through a flush: no frame was shown after the underrun.
    while (!(panel_vsync && panel_valid)) @(negedge clk_panel);
    repeat (3 * H_TOTAL) @(negedge clk_panel);
    stall = 1'b1;
    wait_frames(1);
    stall = 1'b0;
    if (!underrun_flag) fail("underrun not flagged");
    if (cut_frames == 0) fail("underrun frame not cut");
    expect_steady("after underrun", 3);

    // Core reset mid-frame: blank until a pass completes again
    while (!(panel_vsync && panel_valid)) @(negedge clk_panel);
    repeat (5 * H_TOTAL) @(negedge clk_panel);
    @(negedge clk);
    rst_n = 1'b0;
    shown_valid = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_frames(3);
    blank = blank_frames;
    wait_frames(2);
    if (blank_frames - blank != 2) fail("frames shown after a core reset before any pass");
    newest_set = 1'b0;
    newest_base = SET0;
    shown_valid = 1'b1;
    wait_frames(2);
    expect_steady("after core reset", 3);

    // Fabric reset: refills in flight are lost, the panel resumes at a
    // subframe start
    while (!(panel_vsync && panel_valid)) @(negedge clk_panel);
    repeat (7 * H_TOTAL) @(negedge clk_panel);
    @(negedge clk);
    rd_port_ready = 1'b0;
    repeat (40) @(negedge clk);
    rd_port_ready = 1'b1;
    wait_frames(2);
    expect_steady("after fabric reset", 3);

    // Panel reset mid-frame
    while (!(panel_vsync && panel_valid)) @(negedge clk_panel);
    repeat (9 * H_TOTAL) @(negedge clk_panel);
    rst_panel_n = 1'b0;
    repeat (5) @(negedge clk_panel);
    rst_panel_n = 1'b1;
    if (underrun_flag) fail("underrun flag kept through a panel reset");
    blank = blank_frames;
    wait_frames(1);
    if (blank_frames != blank + 1) fail("first frame after a panel reset is not blank");
    wait_frames(1);
    expect_steady("after panel reset", 3);
    if (underrun_flag) fail("panel reset flagged an underrun");

    $display("%0d frames: %0d shown, %0d blank, %0d cut", frames, shown_frames, blank_frames, cut_frames);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
