// Unit testbench of fetch_color, both color windows, lane_control, the lanes and the split filter
`timescale 1ps/1ps

module lanes_tb;

  parameter int LANES = 4;

  localparam int HALF_PERIOD = 339;
  localparam int MEMORY_BEATS = 131072;
  localparam int OUTSTANDING_LIMIT = 240;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // settings
  logic        pass_start = 1'b0;
  logic        pass_abort = 1'b0;
  logic [31:0] frame_a_base;
  logic [31:0] frame_b_base;
  logic [7:0]  width_blocks;
  logic [7:0]  height_blocks;
  logic [7:0]  t0;
  logic [7:0]  t1;

  // vote stream
  logic       vote_valid = 1'b0;
  logic       vote_ready;
  logic [7:0] vote_bx;
  logic [7:0] vote_by;
  logic [5:0] vote_vx;
  logic [4:0] vote_vy;
  logic [4:0] vote_weight;

  // unit wiring
  logic [1:0]        vote_row_ce;
  logic [1:0]        vote_row_we;
  logic [1:0][7:0]   vote_row_addr;
  logic [1:0][15:0]  vote_row_wdata;
  logic [1:0][15:0]  vote_row_rdata;
  logic              plan_valid;
  logic              plan_ready;
  logic [7:0]        plan_bx;
  logic [7:0]        plan_by;
  logic [5:0]        plan_vx;
  logic [4:0]        plan_vy;
  logic              rd_req_valid;
  logic              rd_req_ready = 1'b0;
  logic [31:0]       rd_req_addr;
  logic [3:0]        rd_req_len;
  logic              rd_beat_valid = 1'b0;
  logic [255:0]      rd_beat_data;
  logic [1:0]        color_wr_valid;
  logic [1:0][11:0]  color_wr_row;
  logic [1:0][11:0]  color_wr_col;
  logic [1:0][255:0] color_wr_data;
  logic              color_block_written;
  logic              lanes_block_finished;
  logic              color_rd_valid;
  logic [1:0][5:0]   color_rd_line;
  logic [1:0][4:0]   color_rd_word;
  logic [1:0][5:0]   color_rd_row_select;
  logic [1:0][8:0]   color_rd_col_select;
  logic [269:0]      region [2];
  logic              lane_valid;
  logic [3:0]        lane_fx;
  logic [3:0]        lane_fy;
  logic [8:0]        lane_alpha;
  logic [LANES-1:0]  lane_out_valid;
  logic [30*LANES-1:0] lane_out_pixels;
  logic              filter_taken;
  logic              filter_done;
  logic              lanes_done;
  logic              sub_valid;
  logic              sub_ready = 1'b0;
  logic              sub_phase;
  logic [10:0]       sub_row;
  logic [10:0]       sub_col;
  logic [29:0]       sub_pixel;

  fetch_color u_fetch_color (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .pass_start           (pass_start),
    .pass_abort           (pass_abort),
    .frame_a_base         (frame_a_base),
    .frame_b_base         (frame_b_base),
    .width_blocks         (width_blocks),
    .height_blocks        (height_blocks),
    .t0                   (t0),
    .t1                   (t1),
    .plan_valid           (plan_valid),
    .plan_ready           (plan_ready),
    .plan_bx              (plan_bx),
    .plan_by              (plan_by),
    .plan_vx              (plan_vx),
    .plan_vy              (plan_vy),
    .rd_req_valid         (rd_req_valid),
    .rd_req_ready         (rd_req_ready),
    .rd_req_addr          (rd_req_addr),
    .rd_req_len           (rd_req_len),
    .rd_beat_valid        (rd_beat_valid),
    .rd_beat_data         (rd_beat_data),
    .color_wr_valid       (color_wr_valid),
    .color_wr_row         (color_wr_row),
    .color_wr_col         (color_wr_col),
    .color_wr_data        (color_wr_data),
    .color_block_written  (color_block_written),
    .lanes_block_finished (lanes_block_finished)
  );

  lane_control #(
    .LANES (LANES)
  ) u_lane_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .pass_start           (pass_start),
    .pass_abort           (pass_abort),
    .width_blocks         (width_blocks),
    .height_blocks        (height_blocks),
    .t0                   (t0),
    .t1                   (t1),
    .vote_valid           (vote_valid),
    .vote_ready           (vote_ready),
    .vote_bx              (vote_bx),
    .vote_by              (vote_by),
    .vote_vx              (vote_vx),
    .vote_vy              (vote_vy),
    .vote_weight          (vote_weight),
    .vote_row_ce          (vote_row_ce),
    .vote_row_we          (vote_row_we),
    .vote_row_addr        (vote_row_addr),
    .vote_row_wdata       (vote_row_wdata),
    .vote_row_rdata       (vote_row_rdata),
    .plan_valid           (plan_valid),
    .plan_ready           (plan_ready),
    .plan_bx              (plan_bx),
    .plan_by              (plan_by),
    .plan_vx              (plan_vx),
    .plan_vy              (plan_vy),
    .color_wr_valid       (color_wr_valid),
    .color_wr_row         (color_wr_row),
    .color_block_written  (color_block_written),
    .lanes_block_finished (lanes_block_finished),
    .color_rd_valid       (color_rd_valid),
    .color_rd_line        (color_rd_line),
    .color_rd_word        (color_rd_word),
    .color_rd_row_select  (color_rd_row_select),
    .color_rd_col_select  (color_rd_col_select),
    .lane_valid           (lane_valid),
    .lane_fx              (lane_fx),
    .lane_fy              (lane_fy),
    .lane_alpha           (lane_alpha),
    .filter_taken         (filter_taken),
    .filter_done          (filter_done),
    .lanes_done           (lanes_done)
  );

  sram_256x34 #(
    .WIDTH (16)
  ) u_row_6 (
    .clk   (clk),
    .ce    (vote_row_ce[0]),
    .we    (vote_row_we[0]),
    .addr  (vote_row_addr[0]),
    .wdata (vote_row_wdata[0]),
    .rdata (vote_row_rdata[0])
  );

  sram_256x34 #(
    .WIDTH (16)
  ) u_row_7 (
    .clk   (clk),
    .ce    (vote_row_ce[1]),
    .we    (vote_row_we[1]),
    .addr  (vote_row_addr[1]),
    .wdata (vote_row_wdata[1]),
    .rdata (vote_row_rdata[1])
  );

  color_window u_color_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .pass_abort    (pass_abort),
    .wr_valid      (color_wr_valid[0]),
    .wr_row        (color_wr_row[0]),
    .wr_col        (color_wr_col[0]),
    .wr_data       (color_wr_data[0]),
    .rd_valid      (color_rd_valid),
    .rd_line       (color_rd_line[0]),
    .rd_word       (color_rd_word[0]),
    .rd_row_select (color_rd_row_select[0]),
    .rd_col_select (color_rd_col_select[0]),
    .rd_region     (region[0])
  );

  color_window u_color_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .pass_abort    (pass_abort),
    .wr_valid      (color_wr_valid[1]),
    .wr_row        (color_wr_row[1]),
    .wr_col        (color_wr_col[1]),
    .wr_data       (color_wr_data[1]),
    .rd_valid      (color_rd_valid),
    .rd_line       (color_rd_line[1]),
    .rd_word       (color_rd_word[1]),
    .rd_row_select (color_rd_row_select[1]),
    .rd_col_select (color_rd_col_select[1]),
    .rd_region     (region[1])
  );

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    lane #(
      .INDEX (k),
      .LANES (LANES)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (1'b0),
      .pass_abort  (pass_abort),
      .in_valid    (lane_valid),
      .in_region_a (region[0]),
      .in_region_b (region[1]),
      .in_fx       (lane_fx),
      .in_fy       (lane_fy),
      .in_alpha    (lane_alpha),
      .out_valid   (lane_out_valid[k]),
      .out_pixel   (lane_out_pixels[30*k +: 30])
    );
  end

  split_filter #(
    .LANES (LANES)
  ) u_split_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .pass_start    (pass_start),
    .pass_abort    (pass_abort),
    .width_blocks  (width_blocks),
    .height_blocks (height_blocks),
    .lane_valid    (lane_out_valid),
    .lane_pixels   (lane_out_pixels),
    .filter_taken  (filter_taken),
    .filter_done   (filter_done),
    .sub_valid     (sub_valid),
    .sub_ready     (sub_ready),
    .sub_phase     (sub_phase),
    .sub_row       (sub_row),
    .sub_col       (sub_col),
    .sub_pixel     (sub_pixel)
  );

  // Case files

  logic [255:0] memory [MEMORY_BEATS];
  logic [255:0] expected [MEMORY_BEATS];
  logic [31:0]  votes [65536];
  logic [31:0]  lanes_t0 [1 << 20];
  logic [31:0]  lanes_t1 [1 << 20];
  string        case_dir;
  int           errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR %0t: %s", $time, message);
    end
  endtask

  // value of an info.txt key, one token for each pass
  function automatic longint info_value(input string key, input int pass);
    int    fd;
    string line;
    string token;
    string tokens [$];
    int    at;
    info_value = -1;
    fd = $fopen({case_dir, "/info.txt"}, "r");
    if (fd == 0) begin
      return -1;
    end
    while ($fgets(line, fd) != 0) begin
      at = 0;
      while (at < line.len() && line.getc(at) != " ") begin
        at++;
      end
      if (line.substr(0, at - 1) != key) begin
        continue;
      end
      tokens.delete();
      token = "";
      for (int i = at + 3; i < line.len(); i++) begin
        if (line.getc(i) == " " || line.getc(i) == "\n") begin
          if (token.len() > 0) begin
            tokens.push_back(token);
          end
          token = "";
        end else begin
          token = {token, string'(line.getc(i))};
        end
      end
      if (token.len() > 0) begin
        tokens.push_back(token);
      end
      token = tokens[(pass < tokens.size()) ? pass : 0];
      if (token.len() > 2 && token.substr(0, 1) == "0x") begin
        info_value = longint'(token.substr(2, token.len() - 1).atohex());
      end else begin
        info_value = longint'(token.atoi());
      end
    end
    $fclose(fd);
  endfunction

  // Geometry of the pass in hand
  int width;
  int height;
  int blocks;
  int pass;
  longint set_base;

  // Vote stream

  int vote_next;
  int vote_base;

  always @(posedge clk) begin
    if (vote_valid && vote_ready) begin
      vote_valid <= 1'b0;
    end
    if ((!vote_valid || vote_ready) && vote_next < blocks && $urandom_range(99) < 30) begin
      vote_valid <= 1'b1;
      vote_bx <= 8'(vote_next % int'(width_blocks));
      vote_by <= 8'(vote_next / int'(width_blocks));
      vote_vx <= votes[vote_base + vote_next][5:0];
      vote_vy <= votes[vote_base + vote_next][10:6];
      vote_weight <= votes[vote_base + vote_next][20:16];
      vote_next <= vote_next + 1;
    end
  end

  // Color reads: requests wait out the latency, then beats return in order

  int     latency;
  longint request_addr [$];
  int     request_beats [$];
  longint request_due [$];
  longint cycle = 0;
  int     outstanding = 0;
  int     beat_index = 0;
  longint last_beat = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    int taken;
    taken = 0;
    rd_beat_valid <= 1'b0;
    if (rd_req_valid && rd_req_ready) begin
      if (rd_req_addr[4:0] != 5'd0) begin
        fail($sformatf("request address %h not 32-byte aligned", rd_req_addr));
      end
      if ((rd_req_addr % 4096) + (int'(rd_req_len) + 1) * 32 > 4096) begin
        fail($sformatf("request at %h of %0d beats crosses 4 KB", rd_req_addr, rd_req_len + 1));
      end
      request_addr.push_back(longint'(rd_req_addr));
      request_beats.push_back(int'(rd_req_len) + 1);
      request_due.push_back(cycle + longint'(latency) + longint'($urandom_range(latency / 4)));
      taken = int'(rd_req_len) + 1;
    end
    if (request_due.size() > 0 && request_due[0] <= cycle && cycle >= last_beat + 2 && $urandom_range(99) < 85) begin
      rd_beat_valid <= 1'b1;
      rd_beat_data <= memory[(request_addr[0] >> 5) + longint'(beat_index)];
      last_beat <= cycle;
      taken -= 1;
      if (beat_index + 1 == request_beats[0]) begin
        beat_index <= 0;
        void'(request_addr.pop_front());
        void'(request_beats.pop_front());
        void'(request_due.pop_front());
      end else begin
        beat_index <= beat_index + 1;
      end
    end
    outstanding <= outstanding + taken;
    rd_req_ready <= (outstanding + taken + 16 <= OUTSTANDING_LIMIT) && $urandom_range(99) < 70;
  end

  // Lane pixels, in issue order

  int lane_count;
  int lane_pixels_checked;

  always @(posedge clk) begin
    int sequence_number;
    int half;
    int instant;
    int quad;
    int pair;
    int block;
    int x;
    int y;
    logic [31:0] want;
    if (rst_n && lane_out_valid != '0) begin
      if (lane_out_valid != '1) begin
        fail("lanes out of step");
      end
      sequence_number = lane_count;
      half = (LANES == 2) ? sequence_number % 2 : 0;
      sequence_number = sequence_number / ((LANES == 2) ? 2 : 1);
      instant = sequence_number % 2;
      sequence_number = sequence_number / 2;
      quad = sequence_number % 8;
      sequence_number = sequence_number / 8;
      pair = sequence_number % 8;
      block = sequence_number / 8;
      for (int k = 0; k < LANES; k++) begin
        x = 16 * (block % int'(width_blocks)) + 2 * pair + (k % 2);
        y = 16 * (block / int'(width_blocks)) + 2 * quad + ((LANES == 4) ? k / 2 : half);
        want = instant == 0 ? lanes_t0[pass * width * height + y * width + x] : lanes_t1[pass * width * height + y * width + x];
        if (lane_out_pixels[30*k +: 30] != want[29:0]) begin
          fail($sformatf("lane %0d t%0d pixel (%0d, %0d) is %h, model %h", k, instant, x, y, lane_out_pixels[30*k +: 30], want[29:0]));
        end
        lane_pixels_checked++;
      end
      lane_count <= lane_count + 1;
    end
  end

  // Subframe pixels

  int  ready_percent;
  bit  seen [2][1080][1920];
  int  sub_count;
  logic [52:0] held;
  logic        holding = 1'b0;

  always @(posedge clk) begin
    longint address;
    logic [255:0] beat;
    logic [31:0] want;
    sub_ready <= $urandom_range(99) < ready_percent;
    if (rst_n && sub_valid) begin
      if (holding && {sub_phase, sub_row, sub_col, sub_pixel} != held) begin
        fail("subframe payload changed while waiting");
      end
      holding <= !sub_ready;
      held <= {sub_phase, sub_row, sub_col, sub_pixel};
    end else begin
      holding <= 1'b0;
    end
    if (rst_n && sub_valid && sub_ready) begin
      if (int'(sub_row) >= height / 2 || int'(sub_col) >= width / 2) begin
        fail($sformatf("subframe pixel (%0d, %0d) outside the frame", sub_row, sub_col));
      end else begin
        address = set_base + longint'(sub_phase) * (width / 2) * (height / 2) * 4 + (longint'(sub_row) * (width / 2) + longint'(sub_col)) * 4;
        beat = expected[address >> 5];
        want = beat[32 * ((address >> 2) % 8) +: 32];
        if (seen[sub_phase][sub_row][sub_col]) begin
          fail($sformatf("phase %0d pixel (%0d, %0d) sent twice", sub_phase, sub_row, sub_col));
        end
        seen[sub_phase][sub_row][sub_col] = 1'b1;
        if (sub_pixel != want[29:0]) begin
          fail($sformatf("phase %0d pixel (%0d, %0d) is %h, model %h", sub_phase, sub_row, sub_col, sub_pixel, want[29:0]));
        end
      end
      sub_count <= sub_count + 1;
    end
  end

  // Subframe order. Phase 0 comes in whole 8 x 8 tiles, left to right and
  // tile row after tile row. A phase-1 tile needs the next stripe for its last
  // row, so there we check only that every 8-pixel row of a tile is complete
  // before that row moves on to the next tile.
  int phase0_count;
  int row_group [1080];
  int row_group_count [1080];

  always @(posedge clk) begin
    int tile;
    if (rst_n && sub_valid && sub_ready) begin
      if (!sub_phase) begin
        tile = phase0_count / 64;
        if (int'(sub_row) / 8 != tile / int'(width_blocks) || int'(sub_col) / 8 != tile % int'(width_blocks)) begin
          fail($sformatf("phase 0 pixel (%0d, %0d) out of tile order", sub_row, sub_col));
        end
        phase0_count <= phase0_count + 1;
      end else if (int'(sub_col) / 8 != row_group[sub_row]) begin
        if (int'(sub_col) / 8 != row_group[sub_row] + 1 || row_group_count[sub_row] != 8) begin
          fail($sformatf("phase 1 pixel (%0d, %0d) leaves a row of a tile unfinished", sub_row, sub_col));
        end
        row_group[sub_row] <= int'(sub_col) / 8;
        row_group_count[sub_row] <= 1;
      end else begin
        row_group_count[sub_row] <= row_group_count[sub_row] + 1;
      end
    end
  end

  // Run

  // plusargs: +case=DIR, +seed=N, +latency=CYCLES, +ready=PERCENT, +pass=N
  initial begin
    int seed;
    int passes;
    int only_pass;
    longint watchdog;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/still";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 60;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 80;
    end
    if (!$value$plusargs("pass=%d", only_pass)) begin
      only_pass = -1;
    end
    $readmemh({case_dir, "/memory.hex"}, memory);
    $readmemh({case_dir, "/expected.hex"}, expected);
    $readmemh({case_dir, "/vote.hex"}, votes);
    $readmemh({case_dir, "/lanes_t0.hex"}, lanes_t0);
    $readmemh({case_dir, "/lanes_t1.hex"}, lanes_t1);
    passes = int'(info_value("passes", 0));
    if (passes < 1) begin
      $display("BENCH FAIL: no case at %s", case_dir);
      $finish;
    end
    width = int'(info_value("W", 0));
    height = int'(info_value("H", 0));
    width_blocks = 8'(info_value("BW", 0));
    height_blocks = 8'(info_value("BH", 0));
    blocks = int'(width_blocks) * int'(height_blocks);
    vote_next = blocks;
    // Inputs from this process change just after an edge, so that no register
    // on a gated clock sees them change at its own edge.
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    for (int p = 0; p < passes; p++) begin
      if (only_pass >= 0 && p != only_pass) begin
        continue;
      end
      pass = p;
      frame_a_base = 32'(info_value("FRAME_A", p));
      frame_b_base = 32'(info_value("FRAME_B", p));
      t0 = 8'(info_value("T0", p));
      t1 = 8'(info_value("T1", p));
      set_base = info_value(info_value("SET", p) == 0 ? "OUT_SET0" : "OUT_SET1", p);
      for (int ph = 0; ph < 2; ph++) begin
        for (int i = 0; i < height / 2; i++) begin
          for (int j = 0; j < width / 2; j++) begin
            seen[ph][i][j] = 1'b0;
          end
        end
      end
      lane_count = 0;
      lane_pixels_checked = 0;
      sub_count = 0;
      phase0_count = 0;
      for (int i = 0; i < 1080; i++) begin
        row_group[i] = 0;
        row_group_count[i] = 0;
      end
      vote_base = p * blocks;
      vote_next = 0;
      @(posedge clk);
      #1;
      pass_start = 1'b1;
      @(posedge clk);
      #1;
      pass_start = 1'b0;
      watchdog = 0;
      while (!lanes_done && watchdog < 2000000) begin
        @(posedge clk);
        watchdog++;
      end
      if (!lanes_done) begin
        fail($sformatf("pass %0d did not finish: %0d lane cycles, %0d subframe pixels", p, lane_count, sub_count));
      end
      if (lane_pixels_checked != 2 * width * height) begin
        fail($sformatf("pass %0d gave %0d lane pixels, not %0d", p, lane_pixels_checked, 2 * width * height));
      end
      if (sub_count != width * height / 2) begin
        fail($sformatf("pass %0d gave %0d subframe pixels, not %0d", p, sub_count, width * height / 2));
      end
      $display("pass %0d of %s: %0d cycles, %0d lane pixels, %0d subframe pixels", p, case_dir, watchdog, lane_pixels_checked, sub_count);
      repeat (20) @(posedge clk);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
