// Recursive search for a forward and a backward vector of every 8 x 8 luma block.
// Each block takes 14 issue slots, the two reference blocks and then the six
// candidates of each direction, forward and backward alternating, with the
// four that do not depend on the left block's winner first. A candidate reads
// one word from every window bank and goes through alignment, a pipelined SAD
// tree and the compare, and the winner reaches the issue stage just in time
// for the next block's candidate 4, 12 cycles after its own compare began.
module matcher (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           pass_start,
  input  logic           pass_abort,
  input  logic [7:0]     width_blocks,
  input  logic [7:0]     height_blocks,

  input  logic [7:0]     luma_row_ready,
  input  logic [10:0]    luma_col_ready,
  output logic [7:0]     matcher_row,
  output logic [7:0]     matcher_bx,
  output logic           matcher_busy,

  output logic           luma_rd_valid,
  output logic           luma_rd_frame,
  output logic [4:0]     luma_rd_line,
  output logic [5:0]     luma_rd_word,
  input  logic           luma_rd_stall,
  input  logic [1023:0]  luma_rd_data,

  output logic [5:0]     match_row_ce,
  output logic [5:0]     match_row_we,
  output logic [47:0]    match_row_addr,
  output logic [65:0]    match_row_wdata,
  input  logic [65:0]    row_rdata,
  output logic [7:0]     matcher_rows_done,
  input  logic [7:0]     vote_rows_done,

  input  logic           temporal_valid,
  output logic           temporal_ready,
  input  logic [31:0]    temporal_word,

  output logic           vec_valid,
  input  logic           vec_ready,
  output logic [7:0]     vec_bx,
  output logic [7:0]     vec_by,
  output logic [31:0]    vec_word,
  output logic           matcher_done
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SETUP = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam logic [15:0] LFSR_TAPS = 16'hB400;

  // clock gate
  logic unit_clk;
  logic clock_enable;
  logic [1:0] phase;

  assign clock_enable = (phase != IDLE) | pass_start | pass_abort | ~rst_n;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // Settings hold through the pass, so registered copies cost nothing and
  // keep the settings registers out of the control paths.
  logic [7:0] width_held;
  logic [7:0] width_last;
  logic [7:0] height_last;

  always_ff @(posedge unit_clk) begin
    width_held <= width_blocks;
    width_last <= width_blocks - 8'd1;
    height_last <= height_blocks - 8'd1;
  end

  // issue position
  logic [7:0]  block_x;
  logic [7:0]  block_y;
  logic [1:0]  row_slot;
  logic [1:0]  above_slot;
  logic [2:0]  above_forward;
  logic [2:0]  above_backward;
  logic [3:0]  issue_slot;
  logic [15:0] lfsr;
  logic [1:0]  setup_step;
  logic [11:0] luma_need;
  logic [11:0] luma_need_next;
  logic        last_column;
  logic        last_row;

  assign last_column = (block_x == width_last);
  assign last_row = (block_y == height_last);
  assign above_slot = (row_slot == 2'd0) ? 2'd2 : row_slot - 2'd1;
  assign above_forward = {1'b0, above_slot};
  assign above_backward = 3'd3 + {1'b0, above_slot};

  // The matcher starts block bx once the fetch has written every column up to
  // 8*bx+35, so the next block's need is prepared while this one runs.
  always_ff @(posedge unit_clk) begin
    if (block_x + 8'd5 < width_held) begin
      luma_need_next <= {1'b0, block_x + 8'd5, 3'b100};
    end else begin
      luma_need_next <= {1'b0, width_held, 3'b000};
    end
  end

  // clamp bounds of the block in hand
  logic signed [6:0] bound_x_low;
  logic signed [6:0] bound_x_high;
  logic signed [5:0] bound_y_low;
  logic signed [5:0] bound_y_high;
  logic [7:0]        blocks_right;
  logic [7:0]        blocks_below;

  assign blocks_right = width_last - block_x;
  assign blocks_below = height_last - block_y;

  always_ff @(posedge unit_clk) begin
    if (block_x >= 8'd4) begin
      bound_x_low <= -7'sd28;
    end else begin
      bound_x_low <= -$signed({2'b00, block_x[1:0], 3'b000});
    end
    if (blocks_right >= 8'd4) begin
      bound_x_high <= 7'sd28;
    end else begin
      bound_x_high <= $signed({2'b00, blocks_right[1:0], 3'b000});
    end
    if (block_y >= 8'd2) begin
      bound_y_low <= -6'sd11;
    end else begin
      bound_y_low <= -$signed({2'b00, block_y[0], 3'b000});
    end
    if (blocks_below >= 8'd2) begin
      bound_y_high <= 6'sd11;
    end else begin
      bound_y_high <= $signed({2'b00, blocks_below[0], 3'b000});
    end
  end

  // candidate sources, one a direction
  logic [10:0]        above_here [2];
  logic [10:0]        above_right [2];
  logic [10:0]        above_far [2];
  logic [10:0]        temporal_vector [2];
  logic [21:0]        temporal_held;
  logic               temporal_full;
  logic [10:0]        winner_vector [2];
  logic signed [6:0]  update_x [2];
  logic signed [5:0]  update_y [2];
  logic               first_column;

  // clamped candidates, one a direction
  logic signed [6:0]  above_here_x [2];
  logic signed [5:0]  above_here_y [2];
  logic signed [6:0]  above_right_x [2];
  logic signed [5:0]  above_right_y [2];
  logic signed [6:0]  temporal_x [2];
  logic signed [5:0]  temporal_y [2];
  logic signed [6:0]  left_x [2];
  logic signed [5:0]  left_y [2];
  logic signed [6:0]  updated_x [2];
  logic signed [5:0]  updated_y [2];
  logic signed [6:0]  update_low_x [2];
  logic signed [6:0]  update_high_x [2];
  logic signed [5:0]  update_low_y [2];
  logic signed [5:0]  update_high_y [2];

  // Both clamp steps are done at once. The range and the frame interval
  // always overlap, so clamping to their intersection gives the same vector.
  function automatic logic signed [6:0] clamp_x(input logic signed [6:0] value, input logic signed [6:0] low,
                                                input logic signed [6:0] high);
    if (value < low) begin
      clamp_x = low;
    end else if (value > high) begin
      clamp_x = high;
    end else begin
      clamp_x = value;
    end
  endfunction

  function automatic logic signed [5:0] clamp_y(input logic signed [5:0] value, input logic signed [5:0] low,
                                                input logic signed [5:0] high);
    if (value < low) begin
      clamp_y = low;
    end else if (value > high) begin
      clamp_y = high;
    end else begin
      clamp_y = value;
    end
  endfunction

  function automatic logic signed [6:0] update_step_x(input logic [1:0] code);
    case (code)
      2'd0: update_step_x = 7'sd1;
      2'd1: update_step_x = -7'sd1;
      2'd2: update_step_x = 7'sd2;
      default: update_step_x = -7'sd2;
    endcase
  endfunction

  function automatic logic signed [5:0] update_step_y(input logic [1:0] code);
    case (code)
      2'd0: update_step_y = 6'sd0;
      2'd1: update_step_y = 6'sd1;
      2'd2: update_step_y = 6'sd0;
      default: update_step_y = -6'sd1;
    endcase
  endfunction

  assign update_x[0] = update_step_x(lfsr[1:0]);
  assign update_y[0] = update_step_y(lfsr[3:2]);
  assign update_x[1] = update_step_x(lfsr[5:4]);
  assign update_y[1] = update_step_y(lfsr[7:6]);

  // Candidates 1 to 3 are clamped a cycle after their sources and the
  // bounds settle, which is well before slot 4, the first to issue them.
  always_ff @(posedge unit_clk) begin
    for (int d = 0; d < 2; d++) begin
      above_here_x[d] <= clamp_x(7'($signed(above_here[d][5:0])), bound_x_low, bound_x_high);
      above_here_y[d] <= clamp_y(6'($signed(above_here[d][10:6])), bound_y_low, bound_y_high);
      above_right_x[d] <= clamp_x(7'($signed(above_right[d][5:0])), bound_x_low, bound_x_high);
      above_right_y[d] <= clamp_y(6'($signed(above_right[d][10:6])), bound_y_low, bound_y_high);
      temporal_x[d] <= clamp_x(7'($signed(temporal_vector[d][5:0])), bound_x_low, bound_x_high);
      temporal_y[d] <= clamp_y(6'($signed(temporal_vector[d][10:6])), bound_y_low, bound_y_high);
      update_low_x[d] <= bound_x_low - update_x[d];
      update_high_x[d] <= bound_x_high - update_x[d];
      update_low_y[d] <= bound_y_low - update_y[d];
      update_high_y[d] <= bound_y_high - update_y[d];
    end
  end

  // Candidates 4 and 5 follow the left winner a cycle later, already
  // clamped. This register is the last step of the 12-cycle recursion loop.
  // Candidate 5 compares the winner with the bounds less the update, so
  // that its add runs beside the compares.
  always_ff @(posedge unit_clk) begin
    for (int d = 0; d < 2; d++) begin
      logic signed [6:0] winner_x;
      logic signed [5:0] winner_y;

      winner_x = first_column ? 7'sd0 : 7'($signed(winner_vector[d][5:0]));
      winner_y = first_column ? 6'sd0 : 6'($signed(winner_vector[d][10:6]));
      left_x[d] <= clamp_x(winner_x, bound_x_low, bound_x_high);
      left_y[d] <= clamp_y(winner_y, bound_y_low, bound_y_high);
      if (winner_x < update_low_x[d]) begin
        updated_x[d] <= bound_x_low;
      end else if (winner_x > update_high_x[d]) begin
        updated_x[d] <= bound_x_high;
      end else begin
        updated_x[d] <= winner_x + update_x[d];
      end
      if (winner_y < update_low_y[d]) begin
        updated_y[d] <= bound_y_low;
      end else if (winner_y > update_high_y[d]) begin
        updated_y[d] <= bound_y_high;
      end else begin
        updated_y[d] <= winner_y + update_y[d];
      end
    end
  end

  // issue stage, with a one-hot copy of the slot for the candidate choice
  logic              issue_reference;
  logic              issue_direction;
  logic [2:0]        issue_index;
  logic [13:0]       issue_step;
  logic signed [6:0] clamped_x;
  logic signed [5:0] clamped_y;
  logic [4:0]        issue_line;
  logic [8:0]        issue_column;
  logic [3:0]        slot_offset;

  assign slot_offset = issue_slot - 4'd2;
  assign issue_reference = (issue_slot < 4'd2);
  assign issue_direction = issue_slot[0];
  assign issue_index = slot_offset[3:1];

  always_comb begin
    clamped_x = 7'sd0;
    clamped_y = 6'sd0;
    for (int d = 0; d < 2; d++) begin
      clamped_x = clamped_x | ({7{issue_step[4 + d]}} & above_here_x[d]);
      clamped_y = clamped_y | ({6{issue_step[4 + d]}} & above_here_y[d]);
      clamped_x = clamped_x | ({7{issue_step[6 + d]}} & above_right_x[d]);
      clamped_y = clamped_y | ({6{issue_step[6 + d]}} & above_right_y[d]);
      clamped_x = clamped_x | ({7{issue_step[8 + d]}} & temporal_x[d]);
      clamped_y = clamped_y | ({6{issue_step[8 + d]}} & temporal_y[d]);
      clamped_x = clamped_x | ({7{issue_step[10 + d]}} & left_x[d]);
      clamped_y = clamped_y | ({6{issue_step[10 + d]}} & left_y[d]);
      clamped_x = clamped_x | ({7{issue_step[12 + d]}} & updated_x[d]);
      clamped_y = clamped_y | ({6{issue_step[12 + d]}} & updated_y[d]);
    end
  end

  // window line modulo 32 and column modulo 512
  logic unused_issue_bits;

  assign unused_issue_bits = ^{clamped_y[5], slot_offset[0], temporal_word[31:27], temporal_word[15:11]};
  assign issue_line = {block_y[1:0], 3'b000} + 5'(clamped_y);
  assign issue_column = {block_x[5:0], 3'b000} + 9'(clamped_x);

  // issue control
  logic       issue_free;
  logic       issue_fire;
  logic       block_go;
  logic       block_start;
  logic       luma_ready;
  logic       row_match;
  logic       columns_ready;
  logic       next_columns_ready;
  logic       last_slot_seen;
  logic       block_moved;
  logic [2:0] vector_credit;

  // The luma checks are registered and so a cycle late, which only delays
  // a start: within a row they can only turn true, and a new row passes
  // through setup first. The column need changes with the block, so the
  // first cycle of a block uses the check made against the next need.
  always_ff @(posedge unit_clk) begin
    row_match <= (luma_row_ready == block_y);
    columns_ready <= ({1'b0, luma_col_ready} >= luma_need);
    next_columns_ready <= ({1'b0, luma_col_ready} >= luma_need_next);
    last_slot_seen <= issue_step[13];
  end

  assign block_moved = issue_step[0] & last_slot_seen;
  assign luma_ready = row_match & (block_moved ? next_columns_ready : columns_ready);
  assign block_go = luma_ready & temporal_full & (vector_credit != 3'd0);
  assign issue_free = ~luma_rd_valid | ~luma_rd_stall;
  assign issue_fire = issue_free & (phase == RUN) & (~issue_step[0] | block_go);
  assign block_start = issue_fire & issue_step[0];

  // request register and tags of stage 0
  logic              issue_valid;
  logic              tag_reference [4];
  logic              tag_direction [4];
  logic [2:0]        tag_index [4];
  logic [5:0]        tag_x [4];
  logic [4:0]        tag_y [4];
  logic [2:0]        tag_line [2];
  logic [3:0]        tag_column [3];
  logic [3:1]        tag_valid;

  always_ff @(posedge unit_clk) begin
    if (issue_fire) begin
      luma_rd_frame <= issue_reference ? issue_direction : ~issue_direction;
      luma_rd_line <= issue_line;
      luma_rd_word <= issue_column[8:3];
      tag_reference[0] <= issue_reference;
      tag_direction[0] <= issue_direction;
      tag_index[0] <= issue_index;
      tag_x[0] <= clamped_x[5:0];
      tag_y[0] <= clamped_y[4:0];
      tag_line[0] <= issue_line[2:0];
      tag_column[0] <= issue_column[3:0];
    end
    for (int stage = 1; stage < 4; stage++) begin
      tag_reference[stage] <= tag_reference[stage - 1];
      tag_direction[stage] <= tag_direction[stage - 1];
      tag_index[stage] <= tag_index[stage - 1];
      tag_x[stage] <= tag_x[stage - 1];
      tag_y[stage] <= tag_y[stage - 1];
    end

    // line and column only until the alignment selects are decoded
    tag_line[1] <= tag_line[0];
    tag_column[1] <= tag_column[0];
    tag_column[2] <= tag_column[1];
  end

  assign luma_rd_valid = issue_valid;

  // alignment, three cycles after the request
  logic [7:0] reference_block [2][8][8];
  logic [7:0] aligned_search [8][8];
  logic [7:0] aligned_reference [8][8];
  logic       aligned_valid;
  logic       aligned_reference_load;
  logic       aligned_direction;
  logic [2:0] aligned_index;
  logic [5:0] aligned_x;
  logic [4:0] aligned_y;

  // The search words are not shifted. Bank line k holds search row
  // (k - r0) mod 8, and sample p of a bank pair, taken from the even or the
  // odd word, holds search column (p - c0) mod 8. The reference, which is
  // ready early, is rotated to meet them instead: by rows two cycles after
  // the request and by columns three cycles after, so the search data only
  // passes a 2:1 select. The selects are decoded a cycle ahead, one copy a
  // bank line, to keep their fan-out small.
  logic [15:0] row_select [8];
  logic [7:0]  column_select [8];
  logic [7:0]  half_select [8];
  logic [1:0]  reference_load [8];
  logic [7:0]  rotated_rows [8][8];
  logic [7:0]  reference_rows [8][8];
  logic [7:0]  rotated_reference [8][8];
  logic [7:0]  half_search [8][8];

  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < 8; k++) begin
      for (int d = 0; d < 2; d++) begin
        for (int j = 0; j < 8; j++) begin
          row_select[k][8 * d + j] <= (tag_direction[1] == 1'(d)) && (3'(k) - tag_line[1] == 3'(j));
        end
        reference_load[k][d] <= tag_valid[2] && tag_reference[2] && (tag_direction[2] == 1'(d));
      end
      for (int q = 0; q < 8; q++) begin
        column_select[k][q] <= (tag_column[2][2:0] == 3'(q));
      end
      for (int p = 0; p < 8; p++) begin
        half_select[k][p] <= tag_column[2][3] ^ (3'(p) < tag_column[2][2:0]);
      end
      if (!rst_n || pass_abort) begin
        reference_load[k] <= 2'd0;
      end
    end
  end

  // reference rows
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        rotated_rows[k][i] = 8'd0;
        for (int d = 0; d < 2; d++) begin
          for (int j = 0; j < 8; j++) begin
            rotated_rows[k][i] = rotated_rows[k][i]
                                 | ({8{row_select[k][8 * d + j]}} & reference_block[d][j][i]);
          end
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    reference_rows <= rotated_rows;
  end

  // reference columns and search halves
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 8; p++) begin
        rotated_reference[k][p] = 8'd0;
        for (int q = 0; q < 8; q++) begin
          rotated_reference[k][p] = rotated_reference[k][p]
                                    | ({8{column_select[k][q]}} & reference_rows[k][(p + 8 - q) % 8]);
        end
        if (half_select[k][p]) begin
          half_search[k][p] = luma_rd_data[128 * k + 64 + 8 * p +: 8];
        end else begin
          half_search[k][p] = luma_rd_data[128 * k + 8 * p +: 8];
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    aligned_search <= half_search;
    aligned_reference <= rotated_reference;
    aligned_reference_load <= tag_reference[3];
    aligned_direction <= tag_direction[3];
    aligned_index <= tag_index[3];
    aligned_x <= tag_x[3];
    aligned_y <= tag_y[3];
  end

  // Reference blocks are loaded straight from the search halves, a cycle
  // before the first candidate rotates them. A reference read has c0 = 0
  // and r0 = 0, so its halves are the block in row order.
  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < 8; k++) begin
      for (int d = 0; d < 2; d++) begin
        if (reference_load[k][d]) begin
          reference_block[d][k] <= half_search[k];
        end
      end
    end
  end

  // absolute differences
  logic [7:0] difference [64];
  logic       difference_valid;
  logic       difference_direction;
  logic [2:0] difference_index;
  logic [5:0] difference_x;
  logic [4:0] difference_y;

  // both subtractions, chosen by the borrow of the first
  logic [8:0] search_minus [64];
  logic [8:0] reference_minus [64];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        search_minus[8 * k + i] = {1'b0, aligned_search[k][i]} - {1'b0, aligned_reference[k][i]};
        reference_minus[8 * k + i] = {1'b0, aligned_reference[k][i]} - {1'b0, aligned_search[k][i]};
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int n = 0; n < 64; n++) begin
      difference[n] <= search_minus[n][8] ? reference_minus[n][7:0] : search_minus[n][7:0];
    end
    difference_direction <= aligned_direction;
    difference_index <= aligned_index;
    difference_x <= aligned_x;
    difference_y <= aligned_y;
  end

  // SAD tree in carry-save form: each stage turns groups of three rows into
  // a sum row and a carry row, and only the cost stage adds the last two
  // rows, so no stage but that one has a carry chain. Rows never exceed the
  // SAD, which is below 2^14, so 14 bits hold every row.
  localparam int FIRST_ROWS = 14;
  localparam int SECOND_ROWS = 5;
  localparam int THIRD_ROWS = 2;

  typedef logic [13:0] row_set_t [64];

  function automatic row_set_t compress_rows(input row_set_t rows, input int count);
    int groups;

    groups = count / 3;
    compress_rows = '{default: 14'd0};
    for (int g = 0; g < 21; g++) begin
      if (g < groups) begin
        compress_rows[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
        compress_rows[2 * g + 1] = {(rows[3 * g][12:0] & rows[3 * g + 1][12:0])
                                    | (rows[3 * g][12:0] & rows[3 * g + 2][12:0])
                                    | (rows[3 * g + 1][12:0] & rows[3 * g + 2][12:0]), 1'b0};
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (r < count - 3 * groups) begin
        compress_rows[2 * groups + r] = rows[3 * groups + r];
      end
    end
  endfunction

  logic [11:0] penalty;
  logic [11:0] sum_first [FIRST_ROWS];
  logic [13:0] sum_second [SECOND_ROWS];
  logic [13:0] sum_third [THIRD_ROWS];
  logic [2:0]  sum_valid;
  logic        sum_direction [3];
  logic [2:0]  sum_index [3];
  logic [5:0]  sum_x [3];
  logic [4:0]  sum_y [3];
  row_set_t    first_rows;
  row_set_t    second_rows;
  row_set_t    third_rows;

  always_comb begin
    case (sum_index[0])
      3'd3: penalty = 12'd8;
      3'd5: penalty = 12'd32;
      default: penalty = 12'd0;
    endcase
  end

  // 64 differences to 14 rows, 14 rows and the penalty to 5, then 5 to 2
  always_comb begin
    first_rows = '{default: 14'd0};
    for (int n = 0; n < 64; n++) begin
      first_rows[n] = 14'(difference[n]);
    end
    first_rows = compress_rows(first_rows, 64);
    first_rows = compress_rows(first_rows, 43);
    first_rows = compress_rows(first_rows, 29);
    first_rows = compress_rows(first_rows, 20);

    second_rows = '{default: 14'd0};
    for (int r = 0; r < FIRST_ROWS; r++) begin
      second_rows[r] = 14'(sum_first[r]);
    end
    second_rows[FIRST_ROWS] = 14'(penalty);
    second_rows = compress_rows(second_rows, 15);
    second_rows = compress_rows(second_rows, 10);
    second_rows = compress_rows(second_rows, 7);

    third_rows = '{default: 14'd0};
    for (int r = 0; r < SECOND_ROWS; r++) begin
      third_rows[r] = sum_second[r];
    end
    third_rows = compress_rows(third_rows, 5);
    third_rows = compress_rows(third_rows, 4);
    third_rows = compress_rows(third_rows, 3);
  end

  always_ff @(posedge unit_clk) begin
    for (int r = 0; r < FIRST_ROWS; r++) begin
      sum_first[r] <= 12'(first_rows[r]);
    end
    for (int r = 0; r < SECOND_ROWS; r++) begin
      sum_second[r] <= second_rows[r];
    end
    for (int r = 0; r < THIRD_ROWS; r++) begin
      sum_third[r] <= third_rows[r];
    end

    sum_direction[0] <= difference_direction;
    sum_index[0] <= difference_index;
    sum_x[0] <= difference_x;
    sum_y[0] <= difference_y;
    for (int stage = 1; stage < 3; stage++) begin
      sum_direction[stage] <= sum_direction[stage - 1];
      sum_index[stage] <= sum_index[stage - 1];
      sum_x[stage] <= sum_x[stage - 1];
      sum_y[stage] <= sum_y[stage - 1];
    end
  end

  // cost with the penalty
  logic [14:0] cost;
  logic        cost_valid;
  logic        cost_direction;
  logic [2:0]  cost_index;
  logic [10:0] cost_vector;

  always_ff @(posedge unit_clk) begin
    cost <= 15'(sum_third[0]) + 15'(sum_third[1]);
    cost_direction <= sum_direction[2];
    cost_index <= sum_index[2];
    cost_vector <= {sum_y[2], sum_x[2]};
  end

  // compare
  // A tie keeps the lower index, because candidates arrive in index order.
  logic [14:0] best_cost [2];
  logic [10:0] best_vector [2];
  logic        take;
  logic        block_result;

  assign take = (cost_index == 3'd0) | (cost < best_cost[cost_direction]);

  always_ff @(posedge unit_clk) begin
    for (int d = 0; d < 2; d++) begin
      if (cost_valid && int'(cost_direction) == d) begin
        if (take) begin
          best_cost[d] <= cost;
          best_vector[d] <= cost_vector;
        end
        if (cost_index == 3'd5) begin
          winner_vector[d] <= take ? cost_vector : best_vector[d];
        end
      end
    end
  end

  // results
  logic [7:0]  result_x;
  logic [7:0]  result_y;
  logic [1:0]  result_slot;
  logic [2:0]  result_forward;
  logic [2:0]  result_backward;
  logic [21:0] vector_pair;
  logic        result_last_column;

  assign vector_pair = {winner_vector[1], winner_vector[0]};
  assign result_forward = {1'b0, result_slot};
  assign result_backward = 3'd3 + {1'b0, result_slot};
  assign result_last_column = (result_x == width_last);

  // row-above reads, tagged with their target register
  logic [1:0] above_target [4];
  logic [1:0] above_row [4];
  logic [3:0] above_valid;
  logic       above_read;
  logic [1:0] above_read_target;
  logic [7:0] above_read_address;
  logic       above_pending;

  assign above_pending = |above_valid;

  always_comb begin
    above_read = 1'b0;
    above_read_target = 2'd2;
    above_read_address = block_x + 8'd2;
    if (phase == SETUP && setup_step == 2'd1) begin
      above_read = 1'b1;
      above_read_target = 2'd0;
      above_read_address = 8'd0;
    end else if (phase == SETUP && setup_step == 2'd2) begin
      above_read = 1'b1;
      above_read_target = 2'd1;
      above_read_address = 8'd1;
    end else if (block_start) begin
      above_read = (block_y != 8'd0) & (blocks_right >= 8'd2);
    end
  end

  // vector-row port
  // Writes go to the row in hand and reads to the row above, so they never
  // meet at one macro.
  // Each row's port is decoded on its own: two writes through variable part
  // selects in one process are read differently by different tools.
  always_ff @(posedge unit_clk) begin
    for (int r = 0; r < 6; r++) begin
      match_row_ce[r] <= 1'b0;
      match_row_we[r] <= 1'b0;
      if (above_read && (r == int'(above_forward) || r == int'(above_backward))) begin
        match_row_ce[r] <= 1'b1;
        match_row_addr[8 * r +: 8] <= above_read_address;
      end
      if (block_result && r == int'(result_forward)) begin
        match_row_ce[r] <= 1'b1;
        match_row_we[r] <= 1'b1;
        match_row_addr[8 * r +: 8] <= result_x;
        match_row_wdata[11 * r +: 11] <= winner_vector[0];
      end
      if (block_result && r == int'(result_backward)) begin
        match_row_ce[r] <= 1'b1;
        match_row_we[r] <= 1'b1;
        match_row_addr[8 * r +: 8] <= result_x;
        match_row_wdata[11 * r +: 11] <= winner_vector[1];
      end
    end
    if (!rst_n) begin
      match_row_ce <= 6'd0;
      match_row_we <= 6'd0;
    end
  end

  always_ff @(posedge unit_clk) begin
    above_target[0] <= above_read_target;
    above_row[0] <= above_slot;
    for (int stage = 1; stage < 4; stage++) begin
      above_target[stage] <= above_target[stage - 1];
      above_row[stage] <= above_row[stage - 1];
    end
  end

  // vector words to the frame writer
  logic [37:0] vector_queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [37:0] queue_entry;

  assign queue_pop = vec_valid & vec_ready;
  assign queue_entry = vector_queue[queue_head];
  assign vec_valid = (queue_count != 3'd0);
  assign vec_bx = queue_entry[7:0];
  assign vec_by = queue_entry[15:8];
  assign vec_word = {5'd0, queue_entry[37:27], 5'd0, queue_entry[26:16]};

  always_ff @(posedge unit_clk) begin
    if (block_result) begin
      vector_queue[queue_tail] <= {vector_pair, result_y, result_x};
    end
  end

  // control
  logic last_taken;

  assign last_taken = queue_pop & (phase == DRAIN) & (vector_credit == 3'd3);

  always_ff @(posedge unit_clk) begin
    // pipeline valids
    if (issue_free) begin
      issue_valid <= issue_fire;
    end
    tag_valid <= {tag_valid[2:1], issue_valid & ~luma_rd_stall};
    aligned_valid <= tag_valid[3];
    difference_valid <= aligned_valid & ~aligned_reference_load;
    sum_valid <= {sum_valid[1:0], difference_valid};
    cost_valid <= sum_valid[2];
    block_result <= cost_valid & cost_direction & (cost_index == 3'd5);
    above_valid <= {above_valid[2:0], above_read};

    // temporal word for the next block
    if (temporal_valid && temporal_ready) begin
      temporal_full <= 1'b1;
    end else if (block_start) begin
      temporal_full <= 1'b0;
    end

    // vector queue, and credits taken at block start so that it never overflows
    if (block_result) begin
      queue_tail <= queue_tail + 2'd1;
    end
    if (queue_pop) begin
      queue_head <= queue_head + 2'd1;
    end
    queue_count <= queue_count + {2'd0, block_result} - {2'd0, queue_pop};
    vector_credit <= vector_credit + {2'd0, queue_pop} - {2'd0, block_start};

    // Row setup waits for the previous row's results and for the vote, then
    // reads the first two words of the row above.
    if (phase == SETUP) begin
      case (setup_step)
        2'd0: begin
          if ({result_y, result_x} == {block_y, 8'd0}
              && (block_y < 8'd2 || vote_rows_done >= block_y - 8'd1)) begin
            setup_step <= (block_y == 8'd0) ? 2'd3 : 2'd1;
          end
        end
        2'd1: setup_step <= 2'd2;
        2'd2: setup_step <= 2'd3;
        default: begin
          if (!above_pending) begin
            phase <= RUN;
            setup_step <= 2'd0;
          end
        end
      endcase
    end

    // issue position
    if (issue_fire) begin
      if (issue_slot == 4'd13) begin
        issue_slot <= 4'd0;
        issue_step <= 14'd1;
        lfsr <= (lfsr >> 1) ^ (lfsr[0] ? LFSR_TAPS : 16'd0);
        first_column <= last_column;
        if (last_column) begin
          block_x <= 8'd0;
          block_y <= block_y + 8'd1;
          row_slot <= (row_slot == 2'd2) ? 2'd0 : row_slot + 2'd1;
          luma_need <= 12'd36;
          phase <= last_row ? DRAIN : SETUP;
        end else begin
          block_x <= block_x + 8'd1;
          luma_need <= luma_need_next;
        end
      end else begin
        issue_slot <= issue_slot + 4'd1;
        issue_step <= {issue_step[12:0], 1'b0};
      end
    end

    // result position
    if (block_result) begin
      if (result_last_column) begin
        result_x <= 8'd0;
        result_y <= result_y + 8'd1;
        result_slot <= (result_slot == 2'd2) ? 2'd0 : result_slot + 2'd1;
        matcher_rows_done <= matcher_rows_done + 8'd1;
      end else begin
        result_x <= result_x + 8'd1;
      end
    end

    if (last_taken) begin
      phase <= IDLE;
      matcher_done <= 1'b1;
    end

    if (pass_start) begin
      phase <= SETUP;
      matcher_done <= 1'b0;
      block_x <= 8'd0;
      block_y <= 8'd0;
      row_slot <= 2'd0;
      issue_slot <= 4'd0;
      issue_step <= 14'd1;
      first_column <= 1'b1;
      setup_step <= 2'd0;
      lfsr <= LFSR_SEED;
      luma_need <= 12'd36;
      result_x <= 8'd0;
      result_y <= 8'd0;
      result_slot <= 2'd0;
      matcher_rows_done <= 8'd0;
      temporal_full <= 1'b0;
    end

    if (!rst_n || pass_abort) begin
      phase <= IDLE;
      matcher_done <= 1'b0;
      issue_valid <= 1'b0;
      tag_valid <= 3'd0;
      aligned_valid <= 1'b0;
      difference_valid <= 1'b0;
      sum_valid <= 3'd0;
      cost_valid <= 1'b0;
      block_result <= 1'b0;
      above_valid <= 4'd0;
      temporal_full <= 1'b0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      vector_credit <= 3'd4;
    end
    if (!rst_n) begin
      matcher_rows_done <= 8'd0;
      block_x <= 8'd0;
      block_y <= 8'd0;
      first_column <= 1'b1;
    end
  end

  // row-above data, forward from rows 0 to 2 and backward from rows 3 to 5
  logic [10:0] above_returned [2];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      case (above_row[3])
        2'd1: above_returned[d] = row_rdata[11 * (3 * d + 1) +: 11];
        2'd2: above_returned[d] = row_rdata[11 * (3 * d + 2) +: 11];
        default: above_returned[d] = row_rdata[11 * (3 * d) +: 11];
      endcase
    end
  end

  // candidate registers
  always_ff @(posedge unit_clk) begin
    if (temporal_valid && temporal_ready) begin
      temporal_held <= {temporal_word[26:16], temporal_word[10:0]};
    end
    if (block_start) begin
      temporal_vector[0] <= temporal_held[10:0];
      temporal_vector[1] <= temporal_held[21:11];
    end

    if (phase == SETUP && setup_step == 2'd0) begin
      for (int d = 0; d < 2; d++) begin
        above_here[d] <= 11'd0;
        above_right[d] <= 11'd0;
        above_far[d] <= 11'd0;
      end
    end else if (issue_fire && issue_slot == 4'd13) begin
      for (int d = 0; d < 2; d++) begin
        above_here[d] <= above_right[d];
        above_right[d] <= above_far[d];
        above_far[d] <= 11'd0;
      end
    end else if (above_valid[3]) begin
      for (int d = 0; d < 2; d++) begin
        case (above_target[3])
          2'd0: above_here[d] <= above_returned[d];
          2'd1: above_right[d] <= above_returned[d];
          default: above_far[d] <= above_returned[d];
        endcase
      end
    end
  end

  assign temporal_ready = (phase != IDLE) & ~temporal_full;
  // The block in hand for the fetch moves on only when the last read of a
  // block has reached the banks, since a stalled read still needs its data.
  logic       hand_last_read;
  logic [7:0] hand_x;
  logic [7:0] hand_y;

  assign hand_last_read = issue_valid & ~luma_rd_stall & ~tag_reference[0] & tag_direction[0]
                          & (tag_index[0] == 3'd5);

  always_ff @(posedge unit_clk) begin
    if (hand_last_read) begin
      if (hand_x == width_last) begin
        hand_x <= 8'd0;
        hand_y <= hand_y + 8'd1;
      end else begin
        hand_x <= hand_x + 8'd1;
      end
    end
    if (pass_start || !rst_n) begin
      hand_x <= 8'd0;
      hand_y <= 8'd0;
    end
  end

  assign matcher_row = hand_y;
  assign matcher_bx = hand_x;
  assign matcher_busy = (phase != IDLE);

endmodule
