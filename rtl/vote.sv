// Forward-backward consistency vote over the 3 x 3 neighbourhood of every block.
// Row m is read one column at a time from the six matcher rows (m-1, m and m+1
// in both directions) once the matcher has finished row m+1, and a window of
// three columns feeds a four-stage pipeline that counts the support of F and
// G and sets the block's vector and weight. The fetch budget then works out
// the color beats of that vector and keeps it, or falls back to the left
// block's vector or the zero vector, so that a stripe of BW blocks reads at
// most 668 + 112*BW beats and every block lies within the color window's 16
// beats together with the final choices of the SPAN_BLOCKS blocks to its
// left. The matcher's own accesses to the vector rows pass through here and
// always win, and a vote read that meets one of them waits a cycle.
module vote (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          pass_start,
  input  logic          pass_abort,
  input  logic [7:0]    width_blocks,
  input  logic [7:0]    height_blocks,
  input  logic [7:0]    t0,
  input  logic [7:0]    t1,
  input  logic [3:0]    tsim,
  input  logic [5:0]    tlow,

  input  logic [7:0]    matcher_rows_done,
  output logic [7:0]    vote_rows_done,

  input  logic [5:0]    match_row_ce,
  input  logic [5:0]    match_row_we,
  input  logic [47:0]   match_row_addr,
  input  logic [65:0]   match_row_wdata,

  output logic [5:0]    row_ce,
  output logic [5:0]    row_we,
  output logic [47:0]   row_addr,
  output logic [65:0]   row_wdata,
  input  logic [65:0]   row_rdata,

  output logic          vote_valid,
  input  logic          vote_ready,
  output logic [7:0]    vote_bx,
  output logic [7:0]    vote_by,
  output logic [5:0]    vote_vx,
  output logic [4:0]    vote_vy,
  output logic [4:0]    vote_weight
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  // A block's budget takes eleven cycles from its support counts to the
  // result queue, and the next block must not reach it before then.
  localparam logic [3:0] READ_GAP = 4'd11;

  // fetch budget in beats
  localparam logic [14:0] BUDGET = 15'd112;
  localparam logic [14:0] ADVANCE = 15'd668;
  localparam logic [7:0]  FLOOR = 8'd89;
  localparam logic [9:0]  ZERO_COST = 10'd102;

  // Blocks to the left whose rectangles must share the window with a
  // block's choice: enough for the fetch to run a read latency ahead of the
  // lanes.
  localparam int SPAN_BLOCKS = 3;

  // clock gate
  logic       unit_clk;
  logic       clock_enable;
  logic [1:0] phase;
  logic [3:0] credit;

  assign clock_enable = (phase != IDLE) | (credit != 4'd8) | pass_start | pass_abort | ~rst_n;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // Settings hold through the pass, so registered copies cost nothing and
  // keep the settings registers out of the control paths.
  logic [7:0] width_held;
  logic [7:0] height_held;
  logic [7:0] width_last;
  logic [7:0] height_last;

  always_ff @(posedge unit_clk) begin
    width_held <= width_blocks;
    height_held <= height_blocks;
    width_last <= width_blocks - 8'd1;
    height_last <= height_blocks - 8'd1;
  end

  // row and column in hand
  logic [7:0] row;
  logic [1:0] row_slot;
  logic [8:0] step;
  logic       row_go;
  logic       step_real;
  logic       top_row;
  logic       bottom_row;

  assign row_go = (matcher_rows_done > row + 8'd1) | (matcher_rows_done == height_held);
  assign step_real = (step < {1'b0, width_held});
  assign top_row = (row == 8'd0);
  assign bottom_row = (row == height_last);

  // read request
  // Rows up, middle and down lie in slots row-1, row and row+1, modulo 3.
  logic       request_valid;
  logic [5:0] request_rows;
  logic [7:0] request_address;
  logic       request_done;
  logic       request_load;
  logic       collision;
  logic [1:0] slot_up;
  logic [1:0] slot_down;
  logic [5:0] rows_wanted;

  assign slot_up = (row_slot == 2'd0) ? 2'd2 : row_slot - 2'd1;
  assign slot_down = (row_slot == 2'd2) ? 2'd0 : row_slot + 2'd1;

  always_comb begin
    rows_wanted = 6'd0;
    rows_wanted[32'(row_slot)] = 1'b1;
    rows_wanted[3 + 32'(row_slot)] = 1'b1;
    if (!top_row) begin
      rows_wanted[32'(slot_up)] = 1'b1;
      rows_wanted[3 + 32'(slot_up)] = 1'b1;
    end
    if (!bottom_row) begin
      rows_wanted[32'(slot_down)] = 1'b1;
      rows_wanted[3 + 32'(slot_down)] = 1'b1;
    end
    if (!step_real) begin
      rows_wanted = 6'd0;
    end
  end

  logic [3:0] read_wait;

  assign collision = |(request_rows & match_row_ce);
  assign request_done = request_valid & ~collision & (read_wait == 4'd0);
  assign request_load = (~request_valid | request_done) & (phase == RUN) & ((step == 9'd0) | (credit != 4'd0));

  // vector-row ports
  always_comb begin
    row_ce = match_row_ce | (request_done ? request_rows : 6'd0);
    row_we = match_row_we;
    row_wdata = match_row_wdata;
    for (int r = 0; r < 6; r++) begin
      row_addr[8 * r +: 8] = match_row_ce[r] ? match_row_addr[8 * r +: 8] : request_address;
    end
  end

  // read tags, three cycles to the data
  logic [3:1] tag_valid;
  logic       tag_first [4];
  logic       tag_block [4];
  logic       tag_real [4];
  logic       tag_up [4];
  logic       tag_down [4];
  logic [1:0] tag_slot [4];
  logic [7:0] tag_x [4];
  logic [7:0] tag_y [4];

  always_ff @(posedge unit_clk) begin
    if (request_load) begin
      request_rows <= rows_wanted;
      request_address <= step[7:0];
      tag_first[0] <= (step == 9'd0);
      tag_block[0] <= (step != 9'd0);
      tag_real[0] <= step_real;
      tag_up[0] <= ~top_row;
      tag_down[0] <= ~bottom_row;
      tag_slot[0] <= row_slot;
      tag_x[0] <= step[7:0] - 8'd1;
      tag_y[0] <= row;
    end
    if (!rst_n) begin
      request_rows <= 6'd0;
      request_address <= 8'd0;
    end
    for (int stage = 1; stage < 4; stage++) begin
      tag_first[stage] <= tag_first[stage - 1];
      tag_block[stage] <= tag_block[stage - 1];
      tag_real[stage] <= tag_real[stage - 1];
      tag_up[stage] <= tag_up[stage - 1];
      tag_down[stage] <= tag_down[stage - 1];
      tag_slot[stage] <= tag_slot[stage - 1];
      tag_x[stage] <= tag_x[stage - 1];
      tag_y[stage] <= tag_y[stage - 1];
    end
  end

  // The window holds three columns, index 0 the left one. Each column has
  // rows up, middle and down, with F, G = -backward and whether it exists.
  logic [5:0] window_x [3][3][2];
  logic [4:0] window_y [3][3][2];
  logic       window_present [3][3];
  logic [5:0] column_x [3][2];
  logic [4:0] column_y [3][2];
  logic [1:0] column_slot [3];

  assign column_slot[0] = (tag_slot[3] == 2'd0) ? 2'd2 : tag_slot[3] - 2'd1;
  assign column_slot[1] = tag_slot[3];
  assign column_slot[2] = (tag_slot[3] == 2'd2) ? 2'd0 : tag_slot[3] + 2'd1;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [10:0] forward_word;
      logic [10:0] backward_word;
      case (column_slot[r])
        2'd1: begin
          forward_word = row_rdata[11 +: 11];
          backward_word = row_rdata[11 * 4 +: 11];
        end
        2'd2: begin
          forward_word = row_rdata[11 * 2 +: 11];
          backward_word = row_rdata[11 * 5 +: 11];
        end
        default: begin
          forward_word = row_rdata[0 +: 11];
          backward_word = row_rdata[11 * 3 +: 11];
        end
      endcase
      column_x[r][0] = forward_word[5:0];
      column_y[r][0] = forward_word[10:6];
      column_x[r][1] = -backward_word[5:0];
      column_y[r][1] = -backward_word[10:6];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (tag_valid[3]) begin
      window_x[0] <= window_x[1];
      window_y[0] <= window_y[1];
      window_present[0] <= window_present[1];
      window_x[1] <= window_x[2];
      window_y[1] <= window_y[2];
      window_present[1] <= window_present[2];
      window_x[2] <= column_x;
      window_y[2] <= column_y;
      window_present[2][0] <= tag_real[3] & tag_up[3];
      window_present[2][1] <= tag_real[3];
      window_present[2][2] <= tag_real[3] & tag_down[3];
      if (tag_first[3]) begin
        window_present[1] <= '{1'b0, 1'b0, 1'b0};
      end
    end
  end

  // distances to both candidates, F and G of the centre block
  logic [5:0] distance_x [3][3][2][2];
  logic [4:0] distance_y [3][3][2][2];
  logic       distance_present [3][3];
  logic [5:0] centre_x [2];
  logic [4:0] centre_y [2];
  logic [7:0] distance_bx;
  logic [7:0] distance_by;
  logic [7:0] window_bx;
  logic [7:0] window_by;

  always_ff @(posedge unit_clk) begin
    window_bx <= tag_x[3];
    window_by <= tag_y[3];
  end

  // The centre block is copied once for each window column, so that its
  // registers do not drive all eighteen distances.
  logic [5:0] centre_copy_x [3][2];
  logic [4:0] centre_copy_y [3][2];

  always_ff @(posedge unit_clk) begin
    if (tag_valid[3]) begin
      for (int q = 0; q < 3; q++) begin
        centre_copy_x[q] <= window_x[2][1];
        centre_copy_y[q] <= window_y[2][1];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int q = 0; q < 3; q++) begin
      for (int r = 0; r < 3; r++) begin
        for (int k = 0; k < 2; k++) begin
          for (int c = 0; c < 2; c++) begin
            logic signed [6:0] delta_x;
            logic signed [5:0] delta_y;
            logic [5:0]        negated_x;
            logic [4:0]        negated_y;

            // both differences at once, chosen by the sign of the first
            delta_x = 7'($signed(window_x[q][r][k])) - 7'($signed(centre_copy_x[q][c]));
            delta_y = 6'($signed(window_y[q][r][k])) - 6'($signed(centre_copy_y[q][c]));
            negated_x = centre_copy_x[q][c] - window_x[q][r][k];
            negated_y = centre_copy_y[q][c] - window_y[q][r][k];
            distance_x[q][r][k][c] <= delta_x[6] ? negated_x : 6'(delta_x);
            distance_y[q][r][k][c] <= delta_y[5] ? negated_y : 5'(delta_y);
          end
        end
      end
    end
    distance_present <= window_present;
    for (int c = 0; c < 2; c++) begin
      centre_x[c] <= window_x[1][1][c];
      centre_y[c] <= window_y[1][1][c];
    end
    distance_bx <= window_bx;
    distance_by <= window_by;
  end

  // neighbours within TSIM
  logic [17:0] near [2];
  logic [5:0]  near_x [2];
  logic [4:0]  near_y [2];
  logic [7:0]  near_bx;
  logic [7:0]  near_by;

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q < 3; q++) begin
        for (int r = 0; r < 3; r++) begin
          for (int k = 0; k < 2; k++) begin
            near[c][6 * q + 2 * r + k] <= distance_present[q][r]
                                          & ((7'(distance_x[q][r][k][c]) + 7'(distance_y[q][r][k][c])) <= 7'(tsim));
          end
        end
      end
      near_x[c] <= centre_x[c];
      near_y[c] <= centre_y[c];
    end
    near_bx <= distance_bx;
    near_by <= distance_by;
  end

  // support counts
  logic [4:0] support [2];
  logic [5:0] support_x [2];
  logic [4:0] support_y [2];
  logic [7:0] support_bx;
  logic [7:0] support_by;

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 2; c++) begin
      logic [4:0] count;
      count = 5'd0;
      for (int n = 0; n < 18; n++) begin
        count = count + 5'(near[c][n]);
      end
      support[c] <= count;
      support_x[c] <= near_x[c];
      support_y[c] <= near_y[c];
    end
    support_bx <= near_bx;
    support_by <= near_by;
  end

  // choice and weight
  // The negated vectors for the budget are formed beside the compare.
  logic              choose_forward;
  logic [4:0]        score;
  logic signed [6:0] weight_raw;
  logic [4:0]        weight;
  logic signed [6:0] negated_x [2];
  logic signed [5:0] negated_y [2];

  assign choose_forward = (support[0] >= support[1]);
  assign score = choose_forward ? support[0] : support[1];
  assign weight_raw = $signed({1'b0, score, 1'b0}) - $signed({1'b0, tlow});

  always_comb begin
    if (weight_raw < 0) begin
      weight = 5'd0;
    end else if (weight_raw > 7'sd16) begin
      weight = 5'd16;
    end else begin
      weight = 5'(weight_raw);
    end
    for (int c = 0; c < 2; c++) begin
      negated_x[c] = -7'($signed(support_x[c]));
      negated_y[c] = -6'($signed(support_y[c]));
    end
  end

  // Fetch budget
  // The block's own vector is held here while its cost settles through the
  // steps below, one adder, compare or small product a step, so that no step
  // carries a copy of the block. Reads are spaced so that the next block
  // arrives only after the decision.
  logic signed [5:0] own_x;
  logic signed [4:0] own_y;
  logic signed [6:0] own_x_negated;
  logic signed [5:0] own_y_negated;
  logic [4:0]        own_weight;
  logic [7:0]        own_bx;
  logic [7:0]        own_by;
  logic [7:0]        instant [2];
  logic [3:0]        result_valid;
  logic [9:0]        budget_valid;

  assign instant[0] = t0;
  assign instant[1] = t1;

  always_ff @(posedge unit_clk) begin
    if (result_valid[3]) begin
      own_x <= choose_forward ? support_x[0] : support_x[1];
      own_y <= choose_forward ? support_y[0] : support_y[1];
      own_x_negated <= choose_forward ? negated_x[0] : negated_x[1];
      own_y_negated <= choose_forward ? negated_y[0] : negated_y[1];
      own_weight <= weight;
      own_bx <= support_bx;
      own_by <= support_by;
    end
  end

  // products -t*v from the nibbles of t, then their sums
  logic signed [10:0] product_x_high [2];
  logic signed [10:0] product_x_low [2];
  logic signed [10:0] product_y_high [2];
  logic signed [10:0] product_y_low [2];
  logic signed [14:0] offset_x [2];
  logic signed [14:0] offset_y [2];
  logic signed [7:0]  whole_x [2];
  logic signed [7:0]  whole_y [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      offset_x[i] = {product_x_high[i], 4'd0} + 15'(product_x_low[i]);
      offset_y[i] = {product_y_high[i], 4'd0} + 15'(product_y_low[i]);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < 2; i++) begin
      product_x_high[i] <= $signed({1'b0, instant[i][7:4]}) * own_x_negated;
      product_x_low[i] <= $signed({1'b0, instant[i][3:0]}) * own_x_negated;
      product_y_high[i] <= $signed({1'b0, instant[i][7:4]}) * own_y_negated;
      product_y_low[i] <= $signed({1'b0, instant[i][3:0]}) * own_y_negated;
      whole_x[i] <= offset_x[i][14:7];
      whole_y[i] <= offset_y[i][14:7];
    end
  end

  // Rectangle in the block's own frame A coordinates, and frame B moved by 2v
  logic signed [7:0] low_x;
  logic signed [7:0] high_x;
  logic signed [7:0] low_y;
  logic signed [7:0] high_y;
  logic signed [8:0] moved_low_x;
  logic signed [8:0] moved_high_x;
  logic signed [7:0] low_x_q;
  logic signed [7:0] high_x_q;
  logic [5:0]        span_y;

  always_ff @(posedge unit_clk) begin
    low_x <= (whole_x[0] < whole_x[1]) ? whole_x[0] : whole_x[1];
    high_x <= (whole_x[0] < whole_x[1]) ? whole_x[1] : whole_x[0];
    low_y <= (whole_y[0] < whole_y[1]) ? whole_y[0] : whole_y[1];
    high_y <= (whole_y[0] < whole_y[1]) ? whole_y[1] : whole_y[0];
    moved_low_x <= 9'(low_x) + {{2{own_x[5]}}, own_x, 1'b0};
    moved_high_x <= 9'(high_x) + {{2{own_x[5]}}, own_x, 1'b0};
    low_x_q <= low_x;
    high_x_q <= high_x;
    span_y <= 6'(high_y - low_y);
  end

  // A row of one frame spans floor(high / 8) - floor(low / 8) + 3 beats.
  // Both frames together take 6 to 20, so five bits hold the sum.
  logic [4:0] beats_sum;
  logic [4:0] beats;
  logic [5:0] rows;

  assign beats_sum = 5'd6 + 5'(high_x_q >>> 3) - 5'(low_x_q >>> 3) + 5'(moved_high_x >>> 3) - 5'(moved_low_x >>> 3);

  always_ff @(posedge unit_clk) begin
    beats <= beats_sum;
    rows <= 6'd17 + span_y;
  end

  // First and last beat of each frame's rectangle, counted from the
  // block's first beat
  logic signed [5:0] own_first [2];
  logic signed [5:0] own_last [2];

  always_ff @(posedge unit_clk) begin
    own_first[0] <= 6'(low_x_q >>> 3);
    own_last[0] <= 6'(high_x_q >>> 3) + 6'sd2;
    own_first[1] <= 6'(moved_low_x >>> 3);
    own_last[1] <= 6'(moved_high_x >>> 3) + 6'sd2;
  end

  // cost = rows * beats, from two partial products, and the shared charge
  // max(4 * rows, F) beside them
  logic [8:0] part_low;
  logic [6:0] part_high;
  logic [7:0] rows_shared;
  logic [7:0] shared_charge;
  logic [9:0] own_cost;

  assign rows_shared = {rows, 2'b00};

  always_ff @(posedge unit_clk) begin
    part_low <= rows * beats[2:0];
    part_high <= rows * beats[4:3];
    shared_charge <= (rows_shared < FLOOR) ? FLOOR : rows_shared;
    own_cost <= 10'(part_low) + {part_high, 3'b000};
  end

  // The left block's final vector and its shared charge, and the stripe's
  // credit
  logic [10:0] left_vector;
  logic [7:0]  left_charge;
  logic        left_zero;
  logic [14:0] fetch_credit;
  logic        first_block;
  logic        same_as_left;

  assign first_block = (own_bx == 8'd0);
  assign same_as_left = !first_block && ({own_y, own_x} == left_vector);

  // Charges of the three choices against the credit with this block's
  // share. An unshared cost is at least 17 rows of 6 beats, above the floor,
  // so only shared charges are raised to it. The credit stays below
  // 668 + 112*240, within 15 bits.
  logic [9:0]         choice_charge [3];
  logic [14:0]        credit_in;
  logic               own_zero;
  logic signed [15:0] remainder [3];

  always_ff @(posedge unit_clk) begin
    choice_charge[0] <= same_as_left ? {2'b00, shared_charge} : own_cost;
    choice_charge[1] <= first_block ? ZERO_COST : {2'b00, left_charge};
    choice_charge[2] <= (!first_block && left_zero) ? {2'b00, FLOOR} : ZERO_COST;
    credit_in <= (first_block ? ADVANCE : fetch_credit) + BUDGET;
    own_zero <= ({own_y, own_x} == 11'd0);
    for (int k = 0; k < 3; k++) begin
      remainder[k] <= $signed({1'b0, credit_in}) - $signed({6'd0, choice_charge[k]});
    end
  end

  // Span history: the final rectangles of the blocks to the left, nearest
  // first, moved into the next block's beats, and their union
  logic signed [5:0] left_first [2];
  logic signed [5:0] left_last [2];
  logic signed [5:0] history_first [SPAN_BLOCKS][2];
  logic signed [5:0] history_last [SPAN_BLOCKS][2];
  logic [SPAN_BLOCKS-1:0] history_valid;
  logic signed [5:0] union_first [2];
  logic signed [5:0] union_last [2];
  logic              union_any;

  // Valid entries always form a prefix, so the first one starts the union.
  always_ff @(posedge unit_clk) begin
    for (int f = 0; f < 2; f++) begin
      logic signed [5:0] first;
      logic signed [5:0] last;
      first = history_first[0][f];
      last = history_last[0][f];
      for (int j = 1; j < SPAN_BLOCKS; j++) begin
        if (history_valid[j] && history_first[j][f] < first) begin
          first = history_first[j][f];
        end
        if (history_valid[j] && history_last[j][f] > last) begin
          last = history_last[j][f];
        end
      end
      union_first[f] <= first;
      union_last[f] <= last;
    end
    union_any <= history_valid[0];
  end

  function automatic logic within_window(logic signed [5:0] last, logic signed [5:0] first);
    logic signed [6:0] difference;
    difference = 7'(last) - 7'(first);
    return difference < 7'sd16;
  endfunction

  // A rectangle alone is at most 11 beats wide, so only the pairs with the
  // union are checked. The first block of a stripe has nothing to its left,
  // and its second choice is the zero vector.
  logic history_used;
  logic own_fits_now;
  logic left_fits_now;
  logic own_fits;
  logic left_fits;

  assign history_used = union_any & !first_block;

  always_comb begin
    own_fits_now = 1'b1;
    left_fits_now = 1'b1;
    for (int f = 0; f < 2; f++) begin
      if (history_used) begin
        own_fits_now = own_fits_now & within_window(own_last[f], union_first[f]) & within_window(union_last[f], own_first[f]) & within_window(union_last[f], union_first[f]);
        left_fits_now = left_fits_now & within_window(left_last[f], union_first[f]) & within_window(union_last[f], left_first[f]) & within_window(union_last[f], union_first[f]);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    own_fits <= own_fits_now;
    left_fits <= left_fits_now;
  end

  // decision: the first choice that both the credit and the window cover
  logic [1:0]  choice;
  logic [10:0] final_vector;
  logic [4:0]  final_weight;
  logic        budget_done;

  assign budget_done = budget_valid[9];

  always_comb begin
    if (!remainder[0][15] && own_fits) begin
      choice = 2'd0;
      final_vector = {own_y, own_x};
      final_weight = own_weight;
    end else if (!remainder[1][15] && left_fits) begin
      choice = 2'd1;
      final_vector = first_block ? 11'd0 : left_vector;
      final_weight = 5'd0;
    end else begin
      choice = 2'd2;
      final_vector = 11'd0;
      final_weight = 5'd0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (budget_done) begin
      fetch_credit <= 15'(remainder[choice]);
      left_vector <= final_vector;
      case (choice)
        2'd0: begin
          left_charge <= shared_charge;
          left_zero <= own_zero;
        end
        2'd1: begin
          left_charge <= first_block ? FLOOR : left_charge;
          left_zero <= first_block | left_zero;
        end
        default: begin
          left_charge <= FLOOR;
          left_zero <= 1'b1;
        end
      endcase
    end
    if (!rst_n || pass_abort) begin
      fetch_credit <= 15'd0;
    end
  end

  // rectangle of the final choice
  logic signed [5:0] final_first [2];
  logic signed [5:0] final_last [2];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      final_first[f] = 6'sd0;
      final_last[f] = 6'sd2;
      if (choice == 2'd0) begin
        final_first[f] = own_first[f];
        final_last[f] = own_last[f];
      end else if (choice == 2'd1 && !first_block) begin
        final_first[f] = left_first[f];
        final_last[f] = left_last[f];
      end
    end
  end

  // The next block lies two beats to the right, so every entry moves two
  // beats down as it shifts.
  always_ff @(posedge unit_clk) begin
    if (budget_done) begin
      left_first <= final_first;
      left_last <= final_last;
      for (int f = 0; f < 2; f++) begin
        history_first[0][f] <= final_first[f] - 6'sd2;
        history_last[0][f] <= final_last[f] - 6'sd2;
        for (int j = 1; j < SPAN_BLOCKS; j++) begin
          history_first[j][f] <= history_first[j - 1][f] - 6'sd2;
          history_last[j][f] <= history_last[j - 1][f] - 6'sd2;
        end
      end
      history_valid[0] <= 1'b1;
      for (int j = 1; j < SPAN_BLOCKS; j++) begin
        history_valid[j] <= history_valid[j - 1] & !first_block;
      end
    end
    if (!rst_n || pass_abort) begin
      history_valid <= '0;
    end
  end

  // result queue
  logic [31:0] result_queue [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_pop;
  logic [31:0] queue_entry;

  assign queue_pop = vote_valid & vote_ready;
  assign queue_entry = result_queue[queue_head];
  assign vote_valid = (queue_count != 4'd0);
  assign vote_bx = queue_entry[7:0];
  assign vote_by = queue_entry[15:8];
  assign vote_vx = queue_entry[21:16];
  assign vote_vy = queue_entry[26:22];
  assign vote_weight = queue_entry[31:27];

  always_ff @(posedge unit_clk) begin
    if (budget_done) begin
      result_queue[queue_tail] <= {final_weight, final_vector, own_by, own_bx};
    end
  end

  // control
  always_ff @(posedge unit_clk) begin
    tag_valid <= {tag_valid[2:1], request_done};
    result_valid <= {result_valid[2:0], tag_valid[3] & tag_block[3]};
    budget_valid <= {budget_valid[8:0], result_valid[3]};
    if (request_done) begin
      request_valid <= 1'b0;
      read_wait <= READ_GAP - 4'd1;
    end else if (read_wait != 4'd0) begin
      read_wait <= read_wait - 4'd1;
    end

    if (budget_done) begin
      queue_tail <= queue_tail + 3'd1;
    end
    if (queue_pop) begin
      queue_head <= queue_head + 3'd1;
    end
    queue_count <= queue_count + {3'd0, budget_done} - {3'd0, queue_pop};
    credit <= credit + {3'd0, queue_pop} - {3'd0, request_load & (step != 9'd0)};

    if (phase == WAIT && row_go) begin
      phase <= RUN;
    end

    if (request_done && request_address == width_last && request_rows != 6'd0) begin
      vote_rows_done <= vote_rows_done + 8'd1;
    end

    if (request_load) begin
      request_valid <= 1'b1;
      if (step_real) begin
        step <= step + 9'd1;
      end else begin
        step <= 9'd0;
        row <= row + 8'd1;
        row_slot <= (row_slot == 2'd2) ? 2'd0 : row_slot + 2'd1;
        phase <= bottom_row ? IDLE : WAIT;
      end
    end

    if (pass_start) begin
      phase <= WAIT;
      row <= 8'd0;
      row_slot <= 2'd0;
      step <= 9'd0;
      vote_rows_done <= 8'd0;
    end

    if (!rst_n || pass_abort) begin
      phase <= IDLE;
      request_valid <= 1'b0;
      tag_valid <= 3'd0;
      result_valid <= 4'd0;
      budget_valid <= 10'd0;
      read_wait <= 4'd0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      credit <= 4'd8;
    end
    if (!rst_n) begin
      vote_rows_done <= 8'd0;
    end
  end

endmodule
