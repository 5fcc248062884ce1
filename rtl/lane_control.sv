// Lane control: walks every stripe in column pairs and quads and feeds the lanes.
// Vote results go into vector rows 6 and 7 (one row a stripe) and on to
// fetch_color. For each block we read its vote back, work out the offsets of
// both instants once, and then issue one quad (or half quad with two lanes) a
// cycle: two pipeline stages form the clamped 3 x 3 regions, and the issue stage
// waits for the block's color data, for a slot in the split filter, and for any
// fetch write that would meet the read in a bank.
module lane_control #(
  parameter int LANES = 4,
  // One slot for each cycle from an issue to its pop in the split filter,
  // through the window and the lanes, so that quads issue every cycle.
  parameter int FILTER_SLOTS = 18
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             pass_start,
  input  logic             pass_abort,
  input  logic [7:0]       width_blocks,
  input  logic [7:0]       height_blocks,
  input  logic [7:0]       t0,
  input  logic [7:0]       t1,
  input  logic             vote_valid,
  output logic             vote_ready,
  input  logic [7:0]       vote_bx,
  input  logic [7:0]       vote_by,
  input  logic [5:0]       vote_vx,
  input  logic [4:0]       vote_vy,
  input  logic [4:0]       vote_weight,
  output logic [1:0]       vote_row_ce,
  output logic [1:0]       vote_row_we,
  output logic [1:0][7:0]  vote_row_addr,
  output logic [1:0][15:0] vote_row_wdata,
  input  logic [1:0][15:0] vote_row_rdata,
  output logic             plan_valid,
  input  logic             plan_ready,
  output logic [7:0]       plan_bx,
  output logic [7:0]       plan_by,
  output logic [5:0]       plan_vx,
  output logic [4:0]       plan_vy,
  input  logic [1:0]       color_wr_valid,
  // A fetch beat meets a lane read only through the row's bank pair.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][11:0] color_wr_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             color_block_written,
  output logic             lanes_block_finished,
  output logic             color_rd_valid,
  output logic [1:0][5:0]  color_rd_line,
  output logic [1:0][4:0]  color_rd_word,
  output logic [1:0][5:0]  color_rd_row_select,
  output logic [1:0][8:0]  color_rd_col_select,
  output logic             lane_valid,
  output logic [3:0]       lane_fx,
  output logic [3:0]       lane_fy,
  output logic [8:0]       lane_alpha,
  input  logic             filter_taken,
  input  logic             filter_done,
  output logic             lanes_done
);

  localparam int HALF_LAST = (LANES == 2) ? 1 : 0;
  localparam int SLOT_BITS = $clog2(FILTER_SLOTS + 1);

  // The color windows give the region five cycles after the request.
  localparam int WINDOW_LATENCY = 5;

  // pass state
  logic       active;
  logic [7:0] last_bx;
  logic [7:0] last_stripe;
  logic [11:0] width_last;
  logic [11:0] height_last;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      active <= 1'b0;
    end else if (pass_start) begin
      active <= 1'b1;
    end else if (filter_done) begin
      active <= 1'b0;
    end
  end

  // settings clock
  logic control_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pass_start | active),
    .test_mode (test_mode),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (pass_start) begin
      last_bx <= width_blocks - 8'd1;
      last_stripe <= height_blocks - 8'd1;
      width_last <= {width_blocks, 4'h0} - 12'd1;
      height_last <= {height_blocks, 4'h0} - 12'd1;
    end
  end

  // Vote intake

  logic        hold_valid;
  logic [7:0]  hold_bx;
  logic [7:0]  hold_by;
  logic [5:0]  hold_vx;
  logic [4:0]  hold_vy;
  logic [4:0]  hold_weight;
  logic [7:0]  intake_bx;
  logic [7:0]  intake_stripe;
  logic [7:0]  stripes_finished;
  logic        vote_take;
  logic        hold_move;
  logic        row_read;
  logic        row_read_select;

  // Rows 6 and 7 take stripes alternately, so a vote for the stripe after next
  // waits until the lanes have left the older stripe.
  assign vote_ready = active && !hold_valid && ({1'b0, intake_stripe} < {1'b0, stripes_finished} + 9'd2);
  assign vote_take = vote_valid && vote_ready;
  assign hold_move = hold_valid && !plan_valid && !(row_read && row_read_select == hold_by[0]);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      hold_valid <= 1'b0;
      plan_valid <= 1'b0;
      intake_bx <= '0;
      intake_stripe <= '0;
    end else begin
      if (pass_start) begin
        intake_bx <= '0;
        intake_stripe <= '0;
      end else if (vote_take) begin
        if (intake_bx == last_bx) begin
          intake_bx <= '0;
          intake_stripe <= intake_stripe + 8'd1;
        end else begin
          intake_bx <= intake_bx + 8'd1;
        end
      end
      if (vote_take) begin
        hold_valid <= 1'b1;
      end else if (hold_move) begin
        hold_valid <= 1'b0;
      end
      if (hold_move) begin
        plan_valid <= 1'b1;
      end else if (plan_ready) begin
        plan_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (vote_take) begin
      hold_bx <= vote_bx;
      hold_by <= vote_by;
      hold_vx <= vote_vx;
      hold_vy <= vote_vy;
      hold_weight <= vote_weight;
    end
    if (hold_move) begin
      plan_bx <= hold_bx;
      plan_by <= hold_by;
      plan_vx <= hold_vx;
      plan_vy <= hold_vy;
    end
  end

  // Vote rows: a read for the block parameters goes first, and a write to the
  // same row waits a cycle.
  logic [7:0] read_bx;
  logic [7:0] read_stripe;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      vote_row_ce[r] = (row_read && row_read_select == 1'(r)) || (hold_move && hold_by[0] == 1'(r));
      vote_row_we[r] = hold_move && hold_by[0] == 1'(r);
      vote_row_addr[r] = (row_read && row_read_select == 1'(r)) ? read_bx : hold_bx;
      vote_row_wdata[r] = {hold_weight, hold_vy, hold_vx};
    end
  end

  // Block parameters

  logic [9:0]  votes_waiting;
  logic        read_busy;
  logic        reads_done;
  logic [2:0]  read_pipe;
  logic        read_row_q [3];
  logic        next_valid;
  logic        next_load;
  logic        params_load;

  logic [9:0]  votes_waiting_kept;
  logic [9:0]  votes_waiting_less;

  // At most two stripes of votes wait, 510, so ten bits hold the count.
  assign row_read = active && !read_busy && !next_valid && !reads_done && votes_waiting != '0;
  assign votes_waiting_kept = hold_move ? votes_waiting + 10'd1 : votes_waiting;
  assign votes_waiting_less = hold_move ? votes_waiting : votes_waiting - 10'd1;
  assign row_read_select = read_stripe[0];

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      votes_waiting <= '0;
      read_busy <= 1'b0;
      reads_done <= 1'b0;
      read_pipe <= '0;
      read_bx <= '0;
      read_stripe <= '0;
      next_valid <= 1'b0;
    end else begin
      if (pass_start) begin
        votes_waiting <= '0;
        reads_done <= 1'b0;
        read_bx <= '0;
        read_stripe <= '0;
      end else begin
        votes_waiting <= row_read ? votes_waiting_less : votes_waiting_kept;
        if (row_read) begin
          if (read_bx == last_bx) begin
            read_bx <= '0;
            read_stripe <= read_stripe + 8'd1;
            reads_done <= read_stripe == last_stripe;
          end else begin
            read_bx <= read_bx + 8'd1;
          end
        end
      end
      read_pipe <= {read_pipe[1:0], row_read};
      if (row_read) begin
        read_busy <= 1'b1;
      end else if (params_load) begin
        read_busy <= 1'b0;
      end
      if (params_load) begin
        next_valid <= 1'b1;
      end else if (next_load) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    read_row_q[0] <= row_read_select;
    read_row_q[1] <= read_row_q[0];
    read_row_q[2] <= read_row_q[1];
  end

  // products of both instants
  // The offsets need -t*v, so the vector is negated as it is read, and each
  // product is formed from the high and low nibbles of t, which are summed
  // with the next stage's adds.
  logic [15:0]        read_word;
  logic signed [6:0]  read_vx_negated;
  logic signed [5:0]  read_vy_negated;
  logic               word_valid;
  logic               product_valid;
  logic signed [5:0]  word_vx;
  logic signed [4:0]  word_vy;
  logic [4:0]         word_weight;
  logic [15:0]        read_data;
  logic signed [10:0] product_x_high_q [2];
  logic signed [10:0] product_x_low_q [2];
  logic signed [10:0] product_y_high_q [2];
  logic signed [10:0] product_y_low_q [2];
  logic [8:0]         weight_high_q [2];
  logic [8:0]         weight_low_q [2];
  logic [4:0]         weight_rest_q [2];
  logic [7:0]         instant [2];
  logic signed [5:0]  vx_q;
  logic signed [4:0]  vy_q;

  assign read_data = vote_row_rdata[read_row_q[2]];
  assign word_vx = read_word[5:0];
  assign word_vy = read_word[10:6];
  assign word_weight = read_word[15:11];
  assign instant[0] = t0;
  assign instant[1] = t1;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      word_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      word_valid <= read_pipe[2];
      product_valid <= word_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    if (read_pipe[2]) begin
      read_word <= read_data;
      read_vx_negated <= -7'($signed(read_data[5:0]));
      read_vy_negated <= -6'($signed(read_data[10:6]));
    end
    if (word_valid) begin
      for (int i = 0; i < 2; i++) begin
        product_x_high_q[i] <= $signed({1'b0, instant[i][7:4]}) * read_vx_negated;
        product_x_low_q[i] <= $signed({1'b0, instant[i][3:0]}) * read_vx_negated;
        product_y_high_q[i] <= $signed({1'b0, instant[i][7:4]}) * read_vy_negated;
        product_y_low_q[i] <= $signed({1'b0, instant[i][3:0]}) * read_vy_negated;
        weight_high_q[i] <= word_weight * instant[i][7:4];
        weight_low_q[i] <= word_weight * instant[i][3:0];
        weight_rest_q[i] <= instant[i][7] ? 5'd16 - word_weight : 5'd0;
      end
      vx_q <= word_vx;
      vy_q <= word_vy;
    end
  end

  // offsets, -t*2v in sixteenths of a sixteenth
  logic signed [14:0] offset_x [2];
  logic signed [14:0] offset_y [2];
  logic signed [14:0] moved_x [2];
  logic signed [14:0] moved_y [2];
  logic [12:0]        weight [2];
  logic signed [7:0]  next_ix_a [2];
  logic signed [7:0]  next_iy_a [2];
  logic signed [7:0]  next_ix_b [2];
  logic signed [7:0]  next_iy_b [2];
  logic [3:0]         next_fx [2];
  logic [3:0]         next_fy [2];
  logic [8:0]         next_alpha [2];

  assign params_load = product_valid;

  // Offsets are kept at half scale, so bit 7 is the first whole pixel. The
  // frame B offset adds 2v there inside the same sum.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      offset_x[i] = {product_x_high_q[i], 4'd0} + 15'(product_x_low_q[i]);
      offset_y[i] = {product_y_high_q[i], 4'd0} + 15'(product_y_low_q[i]);
      moved_x[i] = {product_x_high_q[i], 4'd0} + 15'(product_x_low_q[i]) + {vx_q[5], vx_q, 8'd0};
      moved_y[i] = {product_y_high_q[i], 4'd0} + 15'(product_y_low_q[i]) + {{2{vy_q[4]}}, vy_q, 8'd0};
      weight[i] = {weight_high_q[i], 4'd0} + {4'd0, weight_low_q[i]} + {weight_rest_q[i], 8'd0};
    end
  end

  always_ff @(posedge control_clk) begin
    if (params_load) begin
      for (int i = 0; i < 2; i++) begin
        next_ix_a[i] <= offset_x[i][14:7];
        next_iy_a[i] <= offset_y[i][14:7];
        next_ix_b[i] <= moved_x[i][14:7];
        next_iy_b[i] <= moved_y[i][14:7];
        next_fx[i] <= offset_x[i][6:3];
        next_fy[i] <= offset_y[i][6:3];
        next_alpha[i] <= weight[i][12:4];
      end
    end
  end

  // Quad walk

  logic              current_valid;
  logic signed [7:0] ix_a [2];
  logic signed [7:0] iy_a [2];
  logic signed [7:0] ix_b [2];
  logic signed [7:0] iy_b [2];
  logic [3:0]        fx [2];
  logic [3:0]        fy [2];
  logic [8:0]        alpha [2];
  logic [7:0]        walk_stripe;
  logic [7:0]        walk_bx;
  logic [2:0]        walk_pair;
  logic [2:0]        walk_quad;
  logic              walk_instant;
  logic              walk_half;
  logic              walk_done;
  logic              walk_first;
  logic              walk_last_block;
  logic              walk_last_stripe;
  logic              s1_valid;
  logic              s1_load;
  logic              s2_valid;
  logic              s2_load;
  logic              issue;

  assign walk_first = walk_pair == 3'd0 && walk_quad == 3'd0 && !walk_instant && walk_half == 1'b0;
  assign walk_last_block = walk_pair == 3'd7 && walk_quad == 3'd7 && walk_instant && walk_half == 1'(HALF_LAST);
  assign walk_last_stripe = walk_last_block && walk_bx == last_bx;

  assign s1_load = active && current_valid && !walk_done && (!s1_valid || s2_load);
  assign next_load = next_valid && (!current_valid || (s1_load && walk_last_block));

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      current_valid <= 1'b0;
      walk_done <= 1'b0;
      walk_stripe <= '0;
      walk_bx <= '0;
      walk_pair <= '0;
      walk_quad <= '0;
      walk_instant <= 1'b0;
      walk_half <= 1'b0;
    end else if (pass_start) begin
      current_valid <= 1'b0;
      walk_done <= 1'b0;
      walk_stripe <= '0;
      walk_bx <= '0;
      walk_pair <= '0;
      walk_quad <= '0;
      walk_instant <= 1'b0;
      walk_half <= 1'b0;
    end else begin
      if (next_load) begin
        current_valid <= 1'b1;
      end else if (s1_load && walk_last_block) begin
        current_valid <= 1'b0;
      end
      if (s1_load) begin
        walk_done <= walk_last_stripe && walk_stripe == last_stripe;
        if (walk_half != 1'(HALF_LAST)) begin
          walk_half <= 1'b1;
        end else begin
          walk_half <= 1'b0;
          walk_instant <= !walk_instant;
          if (walk_instant) begin
            walk_quad <= walk_quad + 3'd1;
            if (walk_quad == 3'd7) begin
              walk_pair <= walk_pair + 3'd1;
              if (walk_pair == 3'd7) begin
                if (walk_bx == last_bx) begin
                  walk_bx <= '0;
                  walk_stripe <= walk_stripe + 8'd1;
                end else begin
                  walk_bx <= walk_bx + 8'd1;
                end
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (next_load) begin
      ix_a <= next_ix_a;
      iy_a <= next_iy_a;
      ix_b <= next_ix_b;
      iy_b <= next_iy_b;
      fx <= next_fx;
      fy <= next_fy;
      alpha <= next_alpha;
    end
  end

  // Stage 1: unclamped source columns and rows of the region
  logic [11:0]        walk_x;
  logic [11:0]        walk_y;
  logic signed [12:0] base_x [2];
  logic signed [12:0] base_y [2];
  logic signed [12:0] column_q [2][3];
  logic signed [12:0] row_q [2][3];
  logic [3:0]         s1_fx;
  logic [3:0]         s1_fy;
  logic [8:0]         s1_alpha;
  logic [2:0]         s1_flags;

  assign walk_x = {walk_bx, walk_pair, 1'b0};
  assign walk_y = {walk_stripe, walk_quad, walk_half};
  assign base_x[0] = $signed({1'b0, walk_x}) + 13'(ix_a[walk_instant]);
  assign base_y[0] = $signed({1'b0, walk_y}) + 13'(iy_a[walk_instant]);
  assign base_x[1] = $signed({1'b0, walk_x}) + 13'(ix_b[walk_instant]);
  assign base_y[1] = $signed({1'b0, walk_y}) + 13'(iy_b[walk_instant]);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= 1'b1;
    end else if (s2_load) begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (s1_load) begin
      for (int f = 0; f < 2; f++) begin
        for (int i = 0; i < 3; i++) begin
          column_q[f][i] <= base_x[f] + 13'(i);
          row_q[f][i] <= base_y[f] + 13'(i);
        end
      end
      s1_fx <= fx[walk_instant];
      s1_fy <= fy[walk_instant];
      s1_alpha <= alpha[walk_instant];
      s1_flags <= {walk_last_stripe, walk_last_block, walk_first};
    end
  end

  // Stage 2: clamp and place the region in the window
  logic [11:0] column_clamped [2][3];
  logic [11:0] row_clamped [2][3];
  logic [5:0]  s2_line [2];
  logic [4:0]  s2_word [2];
  logic [5:0]  s2_row_select [2];
  logic [8:0]  s2_col_select [2];
  logic [3:0]  s2_fx;
  logic [3:0]  s2_fy;
  logic [8:0]  s2_alpha;
  logic [2:0]  s2_flags;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int i = 0; i < 3; i++) begin
        if (column_q[f][i] < 0) begin
          column_clamped[f][i] = '0;
        end else if (column_q[f][i][11:0] > width_last) begin
          column_clamped[f][i] = width_last;
        end else begin
          column_clamped[f][i] = column_q[f][i][11:0];
        end
        if (row_q[f][i] < 0) begin
          row_clamped[f][i] = '0;
        end else if (row_q[f][i][11:0] > height_last) begin
          row_clamped[f][i] = height_last;
        end else begin
          row_clamped[f][i] = row_q[f][i][11:0];
        end
      end
    end
  end

  assign s2_load = s1_valid && (!s2_valid || issue);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      s2_valid <= 1'b0;
    end else if (s2_load) begin
      s2_valid <= 1'b1;
    end else if (issue) begin
      s2_valid <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (s2_load) begin
      for (int f = 0; f < 2; f++) begin
        s2_line[f] <= row_clamped[f][0][5:0];
        s2_word[f] <= column_clamped[f][0][6:2];
        for (int i = 0; i < 3; i++) begin
          s2_row_select[f][2*i +: 2] <= row_clamped[f][i][1:0] - row_clamped[f][0][1:0];
          s2_col_select[f][3*i +: 3] <= column_clamped[f][i][2:0] - {column_clamped[f][0][2], 2'b00};
        end
      end
      s2_fx <= s1_fx;
      s2_fy <= s1_fy;
      s2_alpha <= s1_alpha;
      s2_flags <= s1_flags;
    end
  end

  // Issue

  logic [1:0]           write_valid_q;
  logic [1:0]           write_pair_q [2];
  logic [1:0]           write_meets;
  logic [3:0]           blocks_ready;
  logic [SLOT_BITS-1:0] outstanding;
  logic                 block_ok;
  logic                 slot_ok;
  logic [3:0]           blocks_ready_kept;
  logic [3:0]           blocks_ready_less;
  logic [SLOT_BITS-1:0] outstanding_kept;
  logic [SLOT_BITS-1:0] outstanding_more;

  // A beat seen here now writes its bank pair in the cycle that a read issued
  // now reaches the banks. The read misses the pair only when the pair is the
  // line class that the three region lines leave out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= color_wr_valid;
    end
    write_pair_q[0] <= color_wr_row[0][1:0];
    write_pair_q[1] <= color_wr_row[1][1:0];
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      write_meets[f] = write_valid_q[f] && (write_pair_q[f] - s2_line[f][1:0]) != 2'd3;
    end
  end

  // fetch_color keeps at most eight blocks in flight, so four bits hold the
  // count of blocks written and not yet started.
  assign block_ok = !s2_flags[0] || blocks_ready != '0;
  assign slot_ok = outstanding < SLOT_BITS'(FILTER_SLOTS);
  assign issue = active && s2_valid && block_ok && slot_ok && write_meets == 2'b00;

  // counts for both outcomes of issue, which settles late
  assign blocks_ready_kept = color_block_written ? blocks_ready + 4'd1 : blocks_ready;
  assign blocks_ready_less = color_block_written ? blocks_ready : blocks_ready - 4'd1;
  assign outstanding_kept = filter_taken ? outstanding - 1'b1 : outstanding;
  assign outstanding_more = filter_taken ? outstanding : outstanding + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      blocks_ready <= '0;
      outstanding <= '0;
      stripes_finished <= '0;
      lanes_block_finished <= 1'b0;
    end else begin
      if (pass_start) begin
        blocks_ready <= '0;
        stripes_finished <= '0;
      end else begin
        blocks_ready <= (issue && s2_flags[0]) ? blocks_ready_less : blocks_ready_kept;
        if (issue && s2_flags[2]) begin
          stripes_finished <= stripes_finished + 8'd1;
        end
      end
      outstanding <= issue ? outstanding_more : outstanding_kept;
      lanes_block_finished <= issue && s2_flags[1];
    end
  end

  // window requests
  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      color_rd_valid <= 1'b0;
    end else begin
      color_rd_valid <= issue;
    end
  end

  always_ff @(posedge control_clk) begin
    if (issue) begin
      color_rd_line <= {s2_line[1], s2_line[0]};
      color_rd_word <= {s2_word[1], s2_word[0]};
      color_rd_row_select <= {s2_row_select[1], s2_row_select[0]};
      color_rd_col_select <= {s2_col_select[1], s2_col_select[0]};
    end
  end

  // lane inputs, in step with the regions
  logic [WINDOW_LATENCY:0] lane_valid_q;
  logic [16:0]             lane_data_q [WINDOW_LATENCY+1];

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= {lane_valid_q[WINDOW_LATENCY-1:0], issue};
    end
  end

  always_ff @(posedge control_clk) begin
    lane_data_q[0] <= {s2_fx, s2_fy, s2_alpha};
    for (int d = 1; d <= WINDOW_LATENCY; d++) begin
      lane_data_q[d] <= lane_data_q[d-1];
    end
  end

  assign lane_valid = lane_valid_q[WINDOW_LATENCY];
  assign lane_fx = lane_data_q[WINDOW_LATENCY][16:13];
  assign lane_fy = lane_data_q[WINDOW_LATENCY][12:9];
  assign lane_alpha = lane_data_q[WINDOW_LATENCY][8:0];

  assign lanes_done = filter_done;

endmodule
