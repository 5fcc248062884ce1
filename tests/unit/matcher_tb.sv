// Matcher unit test of the motion-estimation units against the model's case dumps
`timescale 1ns/1ps

module matcher_tb;

  localparam int LOOP_LIMIT = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic jitter = 1'b0;

  always #0.339 clk = ~clk;

  // settings
  logic        pass_start = 1'b0;
  logic        pass_abort = 1'b0;
  logic [7:0]  width_blocks;
  logic [7:0]  height_blocks;
  logic [31:0] luma_a_base;
  logic [31:0] luma_b_base;
  logic [31:0] vec_in_base;
  logic [31:0] vec_out_base;
  logic [7:0]  t0;
  logic [7:0]  t1;
  logic [3:0]  tsim;
  logic [5:0]  tlow;
  logic        temporal_on;

  // read port
  logic         luma_req_valid;
  logic         luma_req_ready;
  logic [31:0]  luma_req_addr;
  logic [3:0]   luma_req_len;
  logic         luma_beat_valid;
  logic         vector_req_valid;
  logic         vector_req_ready;
  logic [31:0]  vector_req_addr;
  logic [3:0]   vector_req_len;
  logic         vector_beat_valid;
  logic [255:0] beat_data;
  int           beats_served;

  // fetch to window and matcher
  logic          luma_wr_valid;
  logic          luma_wr_frame;
  logic [9:0]    luma_wr_row;
  logic [10:0]   luma_wr_col;
  logic [255:0]  luma_wr_data;
  logic [7:0]    luma_row_ready;
  logic [10:0]   luma_col_ready;
  logic [7:0]    matcher_row;
  logic [7:0]    matcher_bx;
  logic          matcher_busy;
  logic          temporal_valid;
  logic          temporal_ready;
  logic [31:0]   temporal_word;

  // window
  logic          luma_rd_valid;
  logic          luma_rd_frame;
  logic [4:0]    luma_rd_line;
  logic [5:0]    luma_rd_word;
  logic          luma_rd_stall;
  logic [1023:0] luma_rd_data;

  // vector rows
  logic [5:0]    match_row_ce;
  logic [5:0]    match_row_we;
  logic [47:0]   match_row_addr;
  logic [65:0]   match_row_wdata;
  logic [5:0]    vote_row_ce;
  logic [5:0]    vote_row_we;
  logic [47:0]   vote_row_addr;
  logic [65:0]   vote_row_wdata;
  logic [97:0]   row_rdata;
  logic [7:0]    matcher_rows_done;
  logic [7:0]    vote_rows_done;

  // outputs
  logic          vec_valid;
  logic          vec_ready;
  logic [7:0]    vec_bx;
  logic [7:0]    vec_by;
  logic [31:0]   vec_word;
  logic          matcher_done;
  logic          vote_valid;
  logic          vote_ready;
  logic [7:0]    vote_bx;
  logic [7:0]    vote_by;
  logic [5:0]    vote_vx;
  logic [4:0]    vote_vy;
  logic [4:0]    vote_weight;

  read_server u_server (
    .clk               (clk),
    .rst_n             (rst_n),
    .jitter            (jitter),
    .flush             (pass_abort),
    .luma_req_valid    (luma_req_valid),
    .luma_req_ready    (luma_req_ready),
    .luma_req_addr     (luma_req_addr),
    .luma_req_len      (luma_req_len),
    .luma_beat_valid   (luma_beat_valid),
    .vector_req_valid  (vector_req_valid),
    .vector_req_ready  (vector_req_ready),
    .vector_req_addr   (vector_req_addr),
    .vector_req_len    (vector_req_len),
    .vector_beat_valid (vector_beat_valid),
    .beat_data         (beat_data),
    .beats_served      (beats_served)
  );

  fetch_luma u_fetch_luma (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .pass_start     (pass_start),
    .pass_abort     (pass_abort),
    .luma_a_base    (luma_a_base),
    .luma_b_base    (luma_b_base),
    .width_blocks   (width_blocks),
    .height_blocks  (height_blocks),
    .matcher_row    (matcher_row),
    .matcher_bx     (matcher_bx),
    .matcher_busy   (matcher_busy),
    .rd_req_valid   (luma_req_valid),
    .rd_req_ready   (luma_req_ready),
    .rd_req_addr    (luma_req_addr),
    .rd_req_len     (luma_req_len),
    .rd_beat_valid  (luma_beat_valid),
    .rd_beat_data   (beat_data),
    .luma_wr_valid  (luma_wr_valid),
    .luma_wr_frame  (luma_wr_frame),
    .luma_wr_row    (luma_wr_row),
    .luma_wr_col    (luma_wr_col),
    .luma_wr_data   (luma_wr_data),
    .luma_row_ready (luma_row_ready),
    .luma_col_ready (luma_col_ready)
  );

  fetch_vectors u_fetch_vectors (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .pass_start     (pass_start),
    .pass_abort     (pass_abort),
    .vec_in_base    (vec_in_base),
    .width_blocks   (width_blocks),
    .height_blocks  (height_blocks),
    .temporal_on    (temporal_on),
    .rd_req_valid   (vector_req_valid),
    .rd_req_ready   (vector_req_ready),
    .rd_req_addr    (vector_req_addr),
    .rd_req_len     (vector_req_len),
    .rd_beat_valid  (vector_beat_valid),
    .rd_beat_data   (beat_data),
    .temporal_valid (temporal_valid),
    .temporal_ready (temporal_ready),
    .temporal_word  (temporal_word)
  );

  luma_window u_luma (
    .clk            (clk),
    .rst_n          (rst_n),
    .luma_wr_valid  (luma_wr_valid),
    .luma_wr_frame  (luma_wr_frame),
    .luma_wr_row    (luma_wr_row),
    .luma_wr_col    (luma_wr_col),
    .luma_wr_data   (luma_wr_data),
    .luma_rd_valid  (luma_rd_valid),
    .luma_rd_frame  (luma_rd_frame),
    .luma_rd_line   (luma_rd_line),
    .luma_rd_word   (luma_rd_word),
    .luma_rd_stall  (luma_rd_stall),
    .luma_rd_data   (luma_rd_data)
  );

  matcher u_matcher (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .pass_start        (pass_start),
    .pass_abort        (pass_abort),
    .width_blocks      (width_blocks),
    .height_blocks     (height_blocks),
    .luma_row_ready    (luma_row_ready),
    .luma_col_ready    (luma_col_ready),
    .matcher_row       (matcher_row),
    .matcher_bx        (matcher_bx),
    .matcher_busy      (matcher_busy),
    .luma_rd_valid     (luma_rd_valid),
    .luma_rd_frame     (luma_rd_frame),
    .luma_rd_line      (luma_rd_line),
    .luma_rd_word      (luma_rd_word),
    .luma_rd_stall     (luma_rd_stall),
    .luma_rd_data      (luma_rd_data),
    .match_row_ce      (match_row_ce),
    .match_row_we      (match_row_we),
    .match_row_addr    (match_row_addr),
    .match_row_wdata   (match_row_wdata),
    .row_rdata         (row_rdata[65:0]),
    .matcher_rows_done (matcher_rows_done),
    .vote_rows_done    (vote_rows_done),
    .temporal_valid    (temporal_valid),
    .temporal_ready    (temporal_ready),
    .temporal_word     (temporal_word),
    .vec_valid         (vec_valid),
    .vec_ready         (vec_ready),
    .vec_bx            (vec_bx),
    .vec_by            (vec_by),
    .vec_word          (vec_word),
    .matcher_done      (matcher_done)
  );

  vote u_vote (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .pass_start        (pass_start),
    .pass_abort        (pass_abort),
    .width_blocks      (width_blocks),
    .height_blocks     (height_blocks),
    .t0                (t0),
    .t1                (t1),
    .tsim              (tsim),
    .tlow              (tlow),
    .matcher_rows_done (matcher_rows_done),
    .vote_rows_done    (vote_rows_done),
    .match_row_ce      (match_row_ce),
    .match_row_we      (match_row_we),
    .match_row_addr    (match_row_addr),
    .match_row_wdata   (match_row_wdata),
    .row_ce            (vote_row_ce),
    .row_we            (vote_row_we),
    .row_addr          (vote_row_addr),
    .row_wdata         (vote_row_wdata),
    .row_rdata         (row_rdata[65:0]),
    .vote_valid        (vote_valid),
    .vote_ready        (vote_ready),
    .vote_bx           (vote_bx),
    .vote_by           (vote_by),
    .vote_vx           (vote_vx),
    .vote_vy           (vote_vy),
    .vote_weight       (vote_weight)
  );

  // rows 6 and 7 belong to the lanes and stay idle here
  vector_rows u_vectors (
    .clk       (clk),
    .row_ce    ({2'b00, vote_row_ce}),
    .row_we    ({2'b00, vote_row_we}),
    .row_addr  ({16'd0, vote_row_addr}),
    .row_wdata ({32'd0, vote_row_wdata}),
    .row_rdata (row_rdata)
  );

  // expected results
  logic [31:0] matcher_expected [0:4095];
  logic [31:0] vote_expected [0:4095];
  logic [31:0] ring [0:255];
  logic [15:0] registers [0:255];

  int  errors = 0;
  int  pass_first = 0;
  int  vec_count = 0;
  int  vote_count = 0;
  int  fallbacks = 0;
  int  zero_fallbacks = 0;
  int  write_count [2];
  int  blocks;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // back-pressure from the frame writer and the lanes
  always @(posedge clk) begin
    vec_ready <= jitter ? ($urandom_range(3) != 0) : 1'b1;
    vote_ready <= jitter ? ($urandom_range(2) != 0) : 1'b1;
  end

  // vector words to the frame writer, written back for a later pass
  always @(posedge clk) begin
    if (rst_n && vec_valid && vec_ready) begin
      int index;
      logic [31:0] address;
      index = int'(vec_by) * int'(width_blocks) + int'(vec_bx);
      if (index != vec_count) begin
        fail($sformatf("vector word for block (%0d, %0d) out of order", vec_bx, vec_by));
      end
      if (vec_word !== matcher_expected[pass_first + index][31:0]) begin
        fail($sformatf("vector word (%0d, %0d): %h, expected %h", vec_bx, vec_by, vec_word,
                       matcher_expected[pass_first + index][31:0]));
      end
      address = vec_out_base + 32'(4 * index);
      u_server.memory[address[21:5]][32 * address[4:2] +: 32] = vec_word;
      vec_count++;
    end
  end

  // winners as written to the vector rows
  always @(posedge clk) begin
    for (int r = 0; r < 6; r++) begin
      if (rst_n && vote_row_ce[r] && vote_row_we[r]) begin
        int direction;
        int index;
        logic [10:0] word;
        logic [10:0] vector_expected;
        direction = r / 3;
        index = write_count[direction];
        word = vote_row_wdata[11 * r +: 11];
        if (direction == 0) begin
          vector_expected = matcher_expected[pass_first + index][10:0];
        end else begin
          vector_expected = matcher_expected[pass_first + index][26:16];
        end
        if (int'(vote_row_addr[8 * r +: 8]) != index % int'(width_blocks)) begin
          fail($sformatf("row %0d written at address %0d for block %0d", r, vote_row_addr[8 * r +: 8], index));
        end
        if (word !== vector_expected) begin
          fail($sformatf("block %0d direction %0d: vector %h, expected %h", index, direction, word,
                         vector_expected));
        end
        write_count[direction] = index + 1;
      end
    end
  end

  // Vote results to the lanes, final after the fetch budget. The model's
  // budget choice in bits 25:24 must match the vote's.
  always @(posedge clk) begin
    if (rst_n && vote_valid && vote_ready) begin
      int index;
      logic [31:0] result;
      logic [31:0] expected;
      index = int'(vote_by) * int'(width_blocks) + int'(vote_bx);
      result = {11'd0, vote_weight, 5'd0, vote_vy, vote_vx};
      expected = vote_expected[pass_first + index];
      if (index != vote_count) begin
        fail($sformatf("vote for block (%0d, %0d) out of order", vote_bx, vote_by));
      end
      if (result !== (expected & 32'h001F_07FF)) begin
        fail($sformatf("vote (%0d, %0d): %h, expected %h", vote_bx, vote_by, result, expected & 32'h001F_07FF));
      end
      if (expected[25:24] != 2'd0) begin
        fallbacks++;
      end
      if (expected[25:24] == 2'd2) begin
        zero_fallbacks++;
      end
      vote_count++;
    end
  end

  int budget_count = 0;

  always @(posedge clk) begin
    if (rst_n && u_vote.budget_done) begin
      logic [1:0] choice_expected;
      choice_expected = vote_expected[pass_first + budget_count][25:24];
      if (u_vote.choice !== choice_expected) begin
        fail($sformatf("budget of block %0d took choice %0d, expected %0d", budget_count, u_vote.choice,
                       choice_expected));
      end
      budget_count++;
    end
  end

  // The 14 reads of one block must go out in 14 cycles plus the cycles that
  // fetch writes take.
  int     reads = 0;
  int     unaligned = 0;
  int     block_stalls = 0;
  longint block_first_read;
  int     slow_blocks = 0;
  int     stall_cycles = 0;

  int     pass_reads = 0;
  longint row_first_read;
  longint row_cycles_total = 0;
  int     rows_read = 0;

  always @(posedge clk) begin
    if (pass_start) begin
      pass_reads = 0;
    end
    if (rst_n && luma_rd_valid) begin
      if (luma_rd_stall) begin
        block_stalls++;
        stall_cycles++;
      end else begin
        if (pass_reads % 14 == 0) begin
          block_first_read = cycle;
          block_stalls = 0;
        end
        if (pass_reads % 14 == 13 && cycle - block_first_read != longint'(13) + longint'(block_stalls)) begin
          slow_blocks++;
          fail($sformatf("block read %0d took %0d cycles with %0d stalls", pass_reads / 14,
                         cycle - block_first_read + 1, block_stalls));
        end
        if (pass_reads % (14 * int'(width_blocks)) == 0) begin
          row_first_read = cycle;
        end
        if (pass_reads % (14 * int'(width_blocks)) == 14 * int'(width_blocks) - 1) begin
          row_cycles_total += cycle - row_first_read + 1;
          rows_read++;
        end
        reads++;
        pass_reads++;
      end
    end
  end

  always @(posedge clk) begin
    if (u_matcher.issue_fire && !u_matcher.issue_reference && u_matcher.issue_column[2:0] != 3'd0) begin
      unaligned++;
    end
  end

  // The recursion loop is taken at the compare stage, from the compare of a
  // block's candidate 5 to that of the next block's candidate 4. Cycles
  // between the reads of those two candidates in which no read went out (a
  // fetch write, or the next block waiting for luma or temporal data) are
  // not part of the loop and are taken off. The block read check above makes
  // sure that a block never waits between its own reads, and the check below
  // that candidate 4 really carries the winner of that compare.
  longint winner_cycle [2];
  int     waits [2];
  int     waits_before [2];
  logic   counting [2];
  int     compares_five [2];
  int     loop_max = 0;
  int     loop_min = 1000;
  int     loops = 0;

  always @(posedge clk) begin
    for (int direction = 0; direction < 2; direction++) begin
      if (counting[direction] && (!luma_rd_valid || luma_rd_stall)) begin
        waits[direction]++;
      end
    end
    if (luma_rd_valid && !luma_rd_stall && !u_matcher.tag_reference[0] && u_matcher.tag_index[0] == 3'd4) begin
      counting[int'(u_matcher.tag_direction[0])] = 1'b0;
      waits_before[int'(u_matcher.tag_direction[0])] = waits[int'(u_matcher.tag_direction[0])];
    end
    if (luma_rd_valid && !luma_rd_stall && !u_matcher.tag_reference[0] && u_matcher.tag_index[0] == 3'd5) begin
      waits[int'(u_matcher.tag_direction[0])] = 0;
      counting[int'(u_matcher.tag_direction[0])] = 1'b1;
    end
    if (rst_n && u_matcher.cost_valid) begin
      int direction;
      direction = int'(u_matcher.cost_direction);
      if (u_matcher.cost_index == 3'd5) begin
        winner_cycle[direction] = cycle;
        compares_five[direction]++;
      end
      if (u_matcher.cost_index == 3'd4 && compares_five[direction] % int'(width_blocks) != 0) begin
        int loop;
        loop = int'(cycle - winner_cycle[direction]) - waits_before[direction];
        loops++;
        loop_max = (loop > loop_max) ? loop : loop_max;
        loop_min = (loop < loop_min) ? loop : loop_min;
        if (loop > LOOP_LIMIT) begin
          fail($sformatf("recursion loop of %0d cycles in direction %0d", loop, direction));
        end
      end
    end
  end

  // The loop is closed only if candidates 4 and 5 carry the left block's
  // final winner, so both are rebuilt here from the model's winners.
  logic [15:0] lfsr;
  int          dependent_checks = 0;
  int          blocks_compared [2];

  function automatic int clamp_value(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic logic [10:0] expected_candidate(input int block, input int direction, input logic with_update,
                                                     input logic [15:0] state);
    int bx;
    int m;
    int vx;
    int vy;
    logic [31:0] left;
    logic [10:0] left_vector;
    bx = block % int'(width_blocks);
    m = block / int'(width_blocks);
    vx = 0;
    vy = 0;
    if (bx > 0) begin
      left = matcher_expected[pass_first + block - 1];
      left_vector = (direction == 0) ? left[10:0] : left[26:16];
      vx = int'($signed(left_vector[5:0]));
      vy = int'($signed(left_vector[10:6]));
    end
    if (with_update) begin
      logic [1:0] code_x;
      logic [1:0] code_y;
      code_x = (direction == 0) ? state[1:0] : state[5:4];
      code_y = (direction == 0) ? state[3:2] : state[7:6];
      vx += (code_x == 0) ? 1 : (code_x == 1) ? -1 : (code_x == 2) ? 2 : -2;
      vy += (code_y == 1) ? 1 : (code_y == 3) ? -1 : 0;
    end
    vx = clamp_value(clamp_value(vx, -28, 28), -8 * bx, 8 * (int'(width_blocks) - 1 - bx));
    vy = clamp_value(clamp_value(vy, -11, 11), -8 * m, 8 * (int'(height_blocks) - 1 - m));
    return {5'(vy), 6'(vx)};
  endfunction

  always @(posedge clk) begin
    if (pass_start) begin
      lfsr = 16'hACE1;
      blocks_compared[0] = 0;
      blocks_compared[1] = 0;
    end
    if (rst_n && u_matcher.cost_valid) begin
      int direction;
      int block;
      direction = int'(u_matcher.cost_direction);
      block = blocks_compared[direction];
      if (u_matcher.cost_index >= 3'd4) begin
        logic [10:0] expected;
        expected = expected_candidate(block, direction, u_matcher.cost_index == 3'd5, lfsr);
        dependent_checks++;
        if (u_matcher.cost_vector !== expected) begin
          fail($sformatf("block %0d direction %0d candidate %0d is %h, expected %h from the left winner", block,
                         direction, u_matcher.cost_index, u_matcher.cost_vector, expected));
        end
      end
      if (u_matcher.cost_index == 3'd5) begin
        blocks_compared[direction]++;
      end
      if (direction == 1 && u_matcher.cost_index == 3'd5) begin
        lfsr = (lfsr >> 1) ^ (lfsr[0] ? 16'hB400 : 16'h0000);
      end
    end
  end

  // passes of the case
  string case_dir;
  string case_name;
  longint pass_cycles;
  int     abort_after;

  initial begin
    int line;
    int pass;
    // Plusargs: +case=NAME (a folder of tests/cases), +case_dir=DIR (a case
    // from elsewhere), +jitter (random read gaps and back-pressure) and
    // +abort=N (a first start of pass 0 abandoned after N cycles).
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "large";
    end
    jitter = $test$plusargs("jitter");
    if (!$value$plusargs("abort=%d", abort_after)) begin
      abort_after = 0;
    end
    if ($test$plusargs("dump")) begin
      $dumpfile("matcher_tb.vcd");
      $dumpvars;
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = {"tests/cases/", case_name};
    end
    for (int i = 0; i < 256; i++) begin
      ring[i] = 32'h0300_0000;
      registers[i] = 16'd0;
    end
    $readmemh({case_dir, "/memory.hex"}, u_server.memory);
    $readmemh({case_dir, "/ring.hex"}, ring);
    $readmemh({case_dir, "/matcher.hex"}, matcher_expected);
    $readmemh({case_dir, "/vote.hex"}, vote_expected);

    // Stimulus changes on the falling edge, because the simulator may otherwise
    // let a gated clock's flops see a value set at the same rising edge.
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    line = 0;
    pass = 0;
    while (ring[line][31:24] != 8'h03) begin
      if (ring[line][31:24] == 8'h01) begin
        registers[ring[line][23:16]] = ring[line][15:0];
      end else if (ring[line][31:24] == 8'h02) begin
        width_blocks = registers[8'h20][7:0];
        height_blocks = registers[8'h21][7:0];
        luma_a_base = {registers[8'h15], registers[8'h14]};
        luma_b_base = {registers[8'h17], registers[8'h16]};
        vec_in_base = {registers[8'h19], registers[8'h18]};
        vec_out_base = {registers[8'h1B], registers[8'h1A]};
        t0 = registers[8'h22][7:0];
        t1 = registers[8'h23][7:0];
        tsim = registers[8'h24][3:0];
        tlow = registers[8'h24][13:8];
        temporal_on = registers[8'h25][0];
        blocks = int'(width_blocks) * int'(height_blocks);
        vec_count = 0;
        vote_count = 0;
        budget_count = 0;
        fallbacks = 0;
        zero_fallbacks = 0;
        write_count[0] = 0;
        write_count[1] = 0;
        compares_five[0] = 0;
        compares_five[1] = 0;

        if (pass == 0 && abort_after > 0) begin
          @(negedge clk);
          pass_start = 1'b1;
          @(negedge clk);
          pass_start = 1'b0;
          repeat (abort_after) @(negedge clk);
          pass_abort = 1'b1;
          @(negedge clk);
          pass_abort = 1'b0;
          @(negedge clk);
          if (matcher_busy || vote_valid || vec_valid || temporal_valid || luma_req_valid || vector_req_valid
              || matcher_done || u_vote.phase != 2'd0 || u_fetch_luma.phase != 2'd0 || u_fetch_vectors.active) begin
            fail("a unit is still busy after the abort");
          end
          $display("pass 0 abandoned after %0d cycles, %0d vector words and %0d votes out", abort_after, vec_count,
                   vote_count);
          vec_count = 0;
          vote_count = 0;
          budget_count = 0;
          fallbacks = 0;
          zero_fallbacks = 0;
          write_count[0] = 0;
          write_count[1] = 0;
          compares_five[0] = 0;
          compares_five[1] = 0;
          repeat (10) @(negedge clk);
        end

        @(negedge clk);
        pass_start = 1'b1;
        @(negedge clk);
        pass_start = 1'b0;
        pass_cycles = cycle;
        fork
          begin
            wait (matcher_done && vote_count == blocks);
          end
          begin
            repeat (400 * blocks + 20000) @(posedge clk);
            fail("watchdog: the pass did not finish");
          end
        join_any
        disable fork;
        pass_cycles = cycle - pass_cycles;
        $display("pass %0d: %0d x %0d blocks, %0d cycles, %0d luma and vector beats, %0d fallback blocks (%0d to the zero vector)",
                 pass, width_blocks, height_blocks, pass_cycles, beats_served, fallbacks, zero_fallbacks);
        if (write_count[0] != blocks || write_count[1] != blocks || vec_count != blocks) begin
          fail($sformatf("pass %0d wrote %0d and %0d winners and %0d vector words for %0d blocks", pass,
                         write_count[0], write_count[1], vec_count, blocks));
        end
        pass_first += blocks;
        pass++;
        repeat (20) @(negedge clk);
      end
      line++;
    end

    $display("reads %0d (%0d candidates unaligned), stall cycles %0d, slow blocks %0d", reads, unaligned,
             stall_cycles, slow_blocks);
    if (rows_read > 0) begin
      $display("block rows read in %0d cycles on average, from the first read to the last", row_cycles_total / longint'(rows_read));
    end
    $display("recursion loops %0d, from %0d to %0d cycles; %0d dependent candidates checked", loops, loop_min,
             loop_max, dependent_checks);
    if (reads == 0 || unaligned == 0 || loops == 0 || dependent_checks == 0) begin
      fail("the case did not exercise the reads and the loop");
    end
    if (errors == 0) begin
      $display("MATCHER TEST PASS (%s)", case_name);
    end else begin
      $display("MATCHER TEST FAIL (%s): %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
