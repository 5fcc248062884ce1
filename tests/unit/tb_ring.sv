// Unit bench of ring_node and pass_control: the ring protocol, register
// access, refusal while a commit is pending, the hand-over to the core, and
// the outcome of core, fabric and ring resets.
`timescale 1ns/1ps

module tb_ring;

  localparam real CORE_HALF = 0.339;
  localparam real RING_HALF = 5.0;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  logic [31:0] shadow_frame_a_base;
  logic [31:0] shadow_frame_b_base;
  logic [31:0] shadow_luma_a_base;
  logic [31:0] shadow_luma_b_base;
  logic [31:0] shadow_vec_in_base;
  logic [31:0] shadow_vec_out_base;
  logic [31:0] shadow_out_set0_base;
  logic [31:0] shadow_out_set1_base;
  logic [7:0]  shadow_width_blocks;
  logic [7:0]  shadow_height_blocks;
  logic [7:0]  shadow_t0;
  logic [7:0]  shadow_t1;
  logic [3:0]  shadow_tsim;
  logic [5:0]  shadow_tlow;
  logic        shadow_temporal_on;
  logic        commit_toggle;
  logic [15:0] h_active;
  logic [15:0] h_total;
  logic [15:0] v_active;
  logic [15:0] v_total;

  logic core_alive;
  logic core_ready;
  logic pass_busy;
  logic error_flag;
  logic abandoned_flag;
  logic underrun_flag;
  logic ack_toggle;
  logic done_toggle;

  logic        pass_start;
  logic        pass_abort;
  logic [31:0] frame_a_base;
  logic [31:0] frame_b_base;
  logic [31:0] luma_a_base;
  logic [31:0] luma_b_base;
  logic [31:0] vec_in_base;
  logic [31:0] vec_out_base;
  logic [31:0] out_base;
  logic [7:0]  width_blocks;
  logic [7:0]  height_blocks;
  logic [7:0]  t0;
  logic [7:0]  t1;
  logic [3:0]  tsim;
  logic [5:0]  tlow;
  logic        temporal_on;
  logic [17:0] plane_beats;
  logic        shown_valid;
  logic        newest_set;
  logic [31:0] newest_base;
  logic [17:0] newest_plane_beats;

  logic engines_done = 1'b0;
  logic rd_port_ready = 1'b0;
  logic rd_error = 1'b0;
  logic reading_valid = 1'b0;
  logic reading_set = 1'b0;

  int errors = 0;
  int starts = 0;
  int aborts = 0;

  ring_node u_ring (
    .clk                  (clk_ring),
    .rst_n                (rst_ring_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .shadow_frame_a_base  (shadow_frame_a_base),
    .shadow_frame_b_base  (shadow_frame_b_base),
    .shadow_luma_a_base   (shadow_luma_a_base),
    .shadow_luma_b_base   (shadow_luma_b_base),
    .shadow_vec_in_base   (shadow_vec_in_base),
    .shadow_vec_out_base  (shadow_vec_out_base),
    .shadow_out_set0_base (shadow_out_set0_base),
    .shadow_out_set1_base (shadow_out_set1_base),
    .shadow_width_blocks  (shadow_width_blocks),
    .shadow_height_blocks (shadow_height_blocks),
    .shadow_t0            (shadow_t0),
    .shadow_t1            (shadow_t1),
    .shadow_tsim          (shadow_tsim),
    .shadow_tlow          (shadow_tlow),
    .shadow_temporal_on   (shadow_temporal_on),
    .commit_toggle        (commit_toggle),
    .h_active             (h_active),
    .h_total              (h_total),
    .v_active             (v_active),
    .v_total              (v_total),
    .core_alive           (core_alive),
    .core_ready           (core_ready),
    .pass_busy            (pass_busy),
    .error_flag           (error_flag),
    .abandoned_flag       (abandoned_flag),
    .underrun_flag        (underrun_flag),
    .ack_toggle           (ack_toggle),
    .done_toggle          (done_toggle)
  );

  pass_control u_pass (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .shadow_frame_a_base  (shadow_frame_a_base),
    .shadow_frame_b_base  (shadow_frame_b_base),
    .shadow_luma_a_base   (shadow_luma_a_base),
    .shadow_luma_b_base   (shadow_luma_b_base),
    .shadow_vec_in_base   (shadow_vec_in_base),
    .shadow_vec_out_base  (shadow_vec_out_base),
    .shadow_out_set0_base (shadow_out_set0_base),
    .shadow_out_set1_base (shadow_out_set1_base),
    .shadow_width_blocks  (shadow_width_blocks),
    .shadow_height_blocks (shadow_height_blocks),
    .shadow_t0            (shadow_t0),
    .shadow_t1            (shadow_t1),
    .shadow_tsim          (shadow_tsim),
    .shadow_tlow          (shadow_tlow),
    .shadow_temporal_on   (shadow_temporal_on),
    .commit_toggle        (commit_toggle),
    .rst_ring_n           (rst_ring_n),
    .ack_toggle           (ack_toggle),
    .done_toggle          (done_toggle),
    .core_alive           (core_alive),
    .core_ready           (core_ready),
    .pass_busy            (pass_busy),
    .error_flag           (error_flag),
    .abandoned_flag       (abandoned_flag),
    .underrun_flag        (underrun_flag),
    .panel_underrun       (1'b0),
    .pass_start           (pass_start),
    .pass_abort           (pass_abort),
    .frame_a_base         (frame_a_base),
    .frame_b_base         (frame_b_base),
    .luma_a_base          (luma_a_base),
    .luma_b_base          (luma_b_base),
    .vec_in_base          (vec_in_base),
    .vec_out_base         (vec_out_base),
    .out_base             (out_base),
    .width_blocks         (width_blocks),
    .height_blocks        (height_blocks),
    .t0                   (t0),
    .t1                   (t1),
    .tsim                 (tsim),
    .tlow                 (tlow),
    .temporal_on          (temporal_on),
    .plane_beats          (plane_beats),
    .matcher_done         (engines_done),
    .lanes_done           (engines_done),
    .writes_done          (engines_done),
    .rd_port_ready        (rd_port_ready),
    .rd_error             (rd_error),
    .wr_error             (1'b0),
    .reading_valid        (reading_valid),
    .reading_set          (reading_set),
    .shown_valid          (shown_valid),
    .newest_set           (newest_set),
    .newest_base          (newest_base),
    .newest_plane_beats   (newest_plane_beats)
  );

  always #(CORE_HALF) clk = ~clk;
  always #(RING_HALF) clk_ring = ~clk_ring;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
  endtask

  // Engines: done drops at every pass start
  always @(negedge clk) begin
    if (pass_start) begin
      starts++;
      engines_done = 1'b0;
    end
    if (pass_abort) aborts++;
  end

  // One message: header and data flit, optionally with a gap between them.
  // The response must leave one cycle after each flit.
  task automatic message(input logic [1:0] op, input logic [5:0] node, input logic [7:0] addr,
                         input logic [15:0] data, input bit gap,
                         output logic [15:0] header_out, output logic [15:0] data_out);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = {op, node, addr};
    @(negedge clk_ring);
    if (!ring_out_valid) fail("header flit not passed on");
    header_out = ring_out_data;
    if (gap) begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'hdead;
      @(negedge clk_ring);
      if (ring_out_valid) fail("flit out of an empty slot");
    end
    ring_in_valid = 1'b1;
    ring_in_data = data;
    @(negedge clk_ring);
    if (!ring_out_valid) fail("data flit not passed on");
    data_out = ring_out_data;
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [15:0] value);
    logic [15:0] header_out;
    message(2'd2, 6'd5, addr, 16'h0000, 1'b0, header_out, value);
    if (header_out != {2'd3, 6'd5, addr}) fail($sformatf("read header %h", header_out));
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] value, input bit expect_taken);
    logic [15:0] header_out;
    logic [15:0] data_out;
    message(2'd1, 6'd5, addr, value, 1'b0, header_out, data_out);
    if (header_out != {2'd3, 6'd5, addr}) fail($sformatf("write header %h", header_out));
    if (data_out != {15'd0, expect_taken}) begin
      fail($sformatf("write of %h to %h answered %h", value, addr, data_out));
    end
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [15:0] expected);
    logic [15:0] value;
    ring_read(addr, value);
    if (value != expected) fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    logic [15:0] header_out;
    logic [15:0] data_out;
    logic [15:0] value;
    int count;

    wait_ring(3);
    rst_ring_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring(20);

    // Identity and reset values
    expect_read(8'h00, 16'h5346);
    expect_read(8'h20, 16'd240);
    expect_read(8'h21, 16'd135);
    expect_read(8'h22, 16'd64);
    expect_read(8'h23, 16'd192);
    expect_read(8'h24, 16'h1401);
    expect_read(8'h25, 16'd0);
    expect_read(8'h30, 16'd480);
    expect_read(8'h31, 16'd550);
    expect_read(8'h32, 16'd1080);
    expect_read(8'h33, 16'd1125);
    expect_read(8'h02, 16'h0000);

    // Writes, with and without a gap inside the message
    ring_write(8'h10, 16'h1200, 1'b1);
    message(2'd1, 6'd5, 8'h11, 16'habcd, 1'b1, header_out, data_out);
    if (header_out != 16'hc511 || data_out != 16'h0001) fail("write with a gap");
    expect_read(8'h10, 16'h1200);
    expect_read(8'h11, 16'habcd);
    ring_write(8'h1c, 16'h4000, 1'b1);
    ring_write(8'h24, 16'hff3f, 1'b1);
    expect_read(8'h24, 16'h3f0f);

    // Other nodes, responses and reserved operations pass unchanged
    message(2'd1, 6'd3, 8'h10, 16'h7777, 1'b0, header_out, data_out);
    if (header_out != 16'h4310 || data_out != 16'h7777) fail("message to node 3 changed");
    message(2'd3, 6'd5, 8'h10, 16'h1234, 1'b0, header_out, data_out);
    if (header_out != 16'hc510 || data_out != 16'h1234) fail("response to node 5 changed");
    message(2'd0, 6'd5, 8'h10, 16'h4321, 1'b1, header_out, data_out);
    if (header_out != 16'h0510 || data_out != 16'h4321) fail("reserved operation changed");
    expect_read(8'h10, 16'h1200);

    // Unlisted and read-only addresses
    expect_read(8'h40, 16'h0000);
    ring_write(8'h40, 16'h1111, 1'b0);
    ring_write(8'h00, 16'h1111, 1'b0);
    expect_read(8'h00, 16'h5346);

    // Commit held by a port that is not ready
    // Seen to fail against a copy of the RTL whose setting writes ignored the
    // pending flag.
    wait (core_alive);
    wait_ring(4);
    expect_read(8'h02, 16'h0000);
    ring_write(8'h01, 16'h0001, 1'b1);
    expect_read(8'h01, 16'h0001);
    ring_write(8'h10, 16'h5500, 1'b0);
    ring_write(8'h25, 16'h0001, 1'b0);
    ring_write(8'h01, 16'h0001, 1'b0);
    expect_read(8'h10, 16'h1200);
    expect_read(8'h25, 16'h0000);
    ring_write(8'h30, 16'd16, 1'b1);
    expect_read(8'h30, 16'd16);
    if (starts != 0) fail("pass started while the port was not ready");

    // Port ready: the core takes the committed set
    rd_port_ready = 1'b1;
    wait_ring(4);
    if (starts != 1) fail("committed pass did not start");
    if (frame_a_base != 32'habcd_1200) fail($sformatf("frame_a_base %h", frame_a_base));
    if (out_base != 32'h0000_4000) fail($sformatf("out_base %h", out_base));
    if (plane_beats != 18'(240 * 135 * 8)) fail($sformatf("plane_beats %0d", plane_beats));
    if (tsim != 4'hf || tlow != 6'h3f) fail("vote thresholds not copied");
    expect_read(8'h01, 16'h0000);
    expect_read(8'h02, 16'h0006);
    ring_write(8'h10, 16'h3300, 1'b1);
    if (frame_a_base != 32'habcd_1200) fail("setting changed under a running pass");

    // A commit taken while the pass runs starts the next pass at completion
    ring_write(8'h01, 16'h0001, 1'b1);
    wait_ring(4);
    if (starts != 1) fail("second pass started while the first ran");
    expect_read(8'h01, 16'h0001);
    @(negedge clk);
    engines_done = 1'b1;
    wait_ring(4);
    if (starts != 2) fail("second pass did not follow the first");
    if (!shown_valid || newest_set != 1'b0 || newest_base != 32'h0000_4000) fail("completed set not reported");
    if (frame_a_base != 32'habcd_3300) fail("second pass settings");
    expect_read(8'h01, 16'h0000);
    ring_read(8'h02, value);
    if (value[15:8] != 8'd1) fail($sformatf("passes completed %0d", value[15:8]));

    // Panel reader on the set the next pass would write holds the start
    @(negedge clk);
    engines_done = 1'b1;
    wait_ring(3);
    reading_valid = 1'b1;
    reading_set = 1'b0;
    ring_write(8'h01, 16'h0001, 1'b1);
    wait_ring(6);
    if (starts != 2) fail("pass started on the set being shown");
    reading_set = 1'b1;
    wait_ring(4);
    if (starts != 3) fail("pass held after the panel moved");
    reading_valid = 1'b0;

    // Fabric reset mid-pass abandons it
    rd_port_ready = 1'b0;
    wait_ring(4);
    if (aborts != 1) fail("no abort on a fabric reset");
    ring_read(8'h02, value);
    if (!value[5] || value[2]) fail($sformatf("status after abort %h", value));
    if (value[15:8] != 8'd2) fail("abandoned pass counted");

    // Core reset cancels a pending commit, and counts no pass
    ring_write(8'h01, 16'h0001, 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    wait_ring(2);
    expect_read(8'h01, 16'h0000);
    ring_write(8'h01, 16'h0001, 1'b0);
    ring_write(8'h10, 16'h6600, 1'b1);
    wait (core_alive);
    wait_ring(5);
    ring_read(8'h02, value);
    if (value[15:8] != 8'd2) fail($sformatf("count after a core reset %0d", value[15:8]));
    if (value[5] != 1'b1) fail("abandoned bit lost in a core reset");
    count = starts;
    rd_port_ready = 1'b1;
    wait_ring(4);
    if (starts != count) fail("cancelled commit started a pass");
    ring_write(8'h01, 16'h0001, 1'b1);
    wait_ring(4);
    if (starts != count + 1) fail("commit after a core reset did not start");
    if (frame_a_base != 32'habcd_6600) fail("settings after a core reset");
    if (out_base != 32'h0000_4000) fail("first pass after a core reset not on set 0");

    // Ring reset mid-pass: the pass keeps its settings, nothing restarts
    wait_ring(2);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    wait_ring(4);
    rst_ring_n = 1'b1;
    wait_ring(6);
    if (starts != count + 1) fail("ring reset started a pass");
    if (frame_a_base != 32'habcd_6600) fail("ring reset changed the running settings");
    expect_read(8'h10, 16'h0000);
    expect_read(8'h20, 16'd240);
    ring_read(8'h02, value);
    if (value != 16'h0006) fail($sformatf("status after ring reset %h", value));
    @(negedge clk);
    engines_done = 1'b1;
    wait_ring(4);
    ring_read(8'h02, value);
    if (value[15:8] != 8'd1) fail("pass completed across a ring reset not counted");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
