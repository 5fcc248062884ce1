// Split filter: averages the lanes' quads onto the two subframe lattices.
// A t0 quad is one phase-0 pixel. A phase-1 pixel straddles the quad above and
// the column pair to the left, so we keep the previous pair's right column in
// registers and the last t1 line of the stripe above in the line buffer. At the
// last column pair and in the last stripe the t1 result is repeated beyond the
// frame, so those quads emit up to four phase-1 pixels, including the last
// subframe row straight from the quads instead of from the line buffer.
module split_filter #(
  parameter int LANES = 4,
  // One slot for each cycle from an issue to its pop in the split filter,
  // through the window and the lanes, so that quads issue every cycle.
  parameter int FILTER_SLOTS = 18
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                pass_start,
  input  logic                pass_abort,
  input  logic [7:0]          width_blocks,
  input  logic [7:0]          height_blocks,
  input  logic [LANES-1:0]    lane_valid,
  input  logic [30*LANES-1:0] lane_pixels,
  output logic                filter_taken,
  output logic                filter_done,
  output logic                sub_valid,
  input  logic                sub_ready,
  output logic                sub_phase,
  output logic [10:0]         sub_row,
  output logic [10:0]         sub_col,
  output logic [29:0]         sub_pixel
);

  localparam int HALF_LAST = (LANES == 2) ? 1 : 0;
  localparam int POINTER_BITS = $clog2(FILTER_SLOTS);
  localparam int COUNT_BITS = $clog2(FILTER_SLOTS + 1);

  // Quad pixels, top left first
  localparam int TL = 0;
  localparam int TR = 1;
  localparam int BL = 2;
  localparam int BR = 3;

  // pass state
  logic        active;
  logic [10:0] last_pair;
  logic [7:0]  last_stripe;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      last_pair <= {width_blocks, 3'b000} - 11'd1;
      last_stripe <= height_blocks - 8'd1;
    end
  end

  // Input queue

  logic [30*LANES-1:0]   slot [FILTER_SLOTS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic                  push;
  logic                  pop;

  assign push = &lane_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_pointer] <= lane_pixels;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      filter_taken <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(FILTER_SLOTS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(FILTER_SLOTS - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      filter_taken <= pop;
    end
  end

  // lane_control never has more entries in flight than there are slots
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (count != COUNT_BITS'(FILTER_SLOTS) || pop)
        else $error("split_filter: input queue overrun");
    end
  end

  // Quad assembly and position

  logic        position_half;
  logic        position_instant;
  logic [2:0]  position_quad;
  logic [10:0] position_pair;
  logic [7:0]  position_stripe;
  logic        quad_complete;
  logic        stage_free;
  logic [29:0] quad [4];

  assign quad_complete = position_half == 1'(HALF_LAST);
  assign pop = active && count != '0 && (!quad_complete || stage_free);

  // Two lanes give the top row of a quad first and then the bottom row.
  if (LANES == 2) begin : gen_halves
    logic [29:0] half_q [2];

    always_ff @(posedge clk) begin
      if (pop && !quad_complete) begin
        half_q[0] <= slot[read_pointer][29:0];
        half_q[1] <= slot[read_pointer][59:30];
      end
    end

    assign quad[TL] = half_q[0];
    assign quad[TR] = half_q[1];
    assign quad[BL] = slot[read_pointer][29:0];
    assign quad[BR] = slot[read_pointer][59:30];
  end else begin : gen_whole
    assign quad[TL] = slot[read_pointer][29:0];
    assign quad[TR] = slot[read_pointer][59:30];
    assign quad[BL] = slot[read_pointer][89:60];
    assign quad[BR] = slot[read_pointer][119:90];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      active <= 1'b0;
    end else if (pass_start) begin
      active <= 1'b1;
    end else if (filter_done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort || pass_start) begin
      position_half <= '0;
      position_instant <= 1'b0;
      position_quad <= '0;
      position_pair <= '0;
      position_stripe <= '0;
    end else if (pop) begin
      if (!quad_complete) begin
        position_half <= 1'b1;
      end else begin
        position_half <= '0;
        position_instant <= !position_instant;
        if (position_instant) begin
          position_quad <= position_quad + 3'd1;
          if (position_quad == 3'd7) begin
            if (position_pair == last_pair) begin
              position_pair <= '0;
              position_stripe <= position_stripe + 8'd1;
            end else begin
              position_pair <= position_pair + 11'd1;
            end
          end
        end
      end
    end
  end

  // Neighbours of a t1 quad

  logic        quad_t1;
  logic        take_quad;
  logic        first_pair;
  logic        final_pair;
  logic        first_stripe;
  logic        final_stripe;
  logic [29:0] right_top [8];
  logic [29:0] right_bottom [8];
  logic [29:0] left_bottom_q;
  logic [29:0] above_bl_q;
  logic [29:0] above_br_q;
  logic [29:0] line_word [4];
  logic [29:0] line_next [4];
  logic [29:0] line_left;
  logic [29:0] line_right;
  logic [29:0] line_extra;

  assign take_quad = pop && quad_complete;
  assign quad_t1 = position_instant;
  assign first_pair = position_pair == '0;
  assign final_pair = position_pair == last_pair;
  assign first_stripe = position_stripe == '0;
  assign final_stripe = position_stripe == last_stripe;

  // The last t1 line of the stripe above, around this pair's first column.
  // An even pair starts a new line-buffer word, which the odd pair after it
  // uses too.
  always_comb begin
    if (!position_pair[0]) begin
      line_left = line_word[3];
      line_right = line_next[0];
      line_extra = line_next[1];
    end else begin
      line_left = line_word[1];
      line_right = line_word[2];
      line_extra = line_word[3];
    end
  end

  always_ff @(posedge clk) begin
    if (take_quad && quad_t1) begin
      left_bottom_q <= right_bottom[position_quad];
      right_top[position_quad] <= quad[TR];
      right_bottom[position_quad] <= quad[BR];
      above_bl_q <= quad[BL];
      above_br_q <= quad[BR];
    end
  end

  // Emission stage

  // Sources of a corner: the quad, the pixels around it and the edge repeats
  localparam int SOURCES = 9;
  localparam int UP_LEFT = 4;
  localparam int UP_RIGHT = 5;
  localparam int DOWN_LEFT = 6;
  localparam int EDGE_UP = 7;
  localparam int EDGE_LEFT = 8;

  logic        stage_valid;
  logic [4:0]  stage_mask;
  logic [4:0]  stage_kind;
  logic [29:0] stage_source [SOURCES];
  logic [29:0] quad_source [SOURCES];
  logic [10:0] stage_row;
  logic [10:0] stage_col;
  logic [10:0] quad_row;
  logic [4:0]  quad_mask;
  logic [4:0]  quad_kind;
  logic        quad_inside;

  // emissions: 0 phase 0, 1 phase 1 up and left, 2 last column, 3 last row, 4 corner
  assign quad_inside = position_quad != 3'd0 || !first_stripe;

  always_comb begin
    quad_mask = '0;
    if (!quad_t1) begin
      quad_mask[0] = 1'b1;
    end else begin
      quad_mask[1] = !first_pair && quad_inside;
      quad_mask[2] = final_pair && quad_inside;
      quad_mask[3] = final_stripe && position_quad == 3'd7 && !first_pair;
      quad_mask[4] = final_stripe && position_quad == 3'd7 && final_pair;
    end
    quad_kind = quad_mask & -quad_mask;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      quad_source[p] = quad[p];
    end
    quad_source[UP_LEFT] = (position_quad == 3'd0) ? line_left : left_bottom_q;
    quad_source[UP_RIGHT] = (position_quad == 3'd0) ? line_right : above_bl_q;
    quad_source[DOWN_LEFT] = right_top[position_quad];
    quad_source[EDGE_UP] = (position_quad == 3'd0) ? line_extra : above_br_q;
    quad_source[EDGE_LEFT] = right_bottom[position_quad];
  end

  assign quad_row = 11'({position_stripe, position_quad});

  logic [4:0]  kind_after;
  logic [4:0]  mask_after;
  logic        output_free;
  logic        emit;
  logic [29:0] corner_q [4];
  logic [10:0] corner_row_q;
  logic [10:0] corner_col_q;

  assign emit = stage_valid && output_free;
  assign mask_after = stage_mask & ~stage_kind;
  assign kind_after = mask_after & -mask_after;
  assign stage_free = !stage_valid || (emit && mask_after == '0);

  // The four corners of the next emission are picked a cycle ahead, from a
  // new quad or from the stage, so that the adders start from registers.
  logic [4:0]  pick_kind [2];
  logic [29:0] pick_source [2][SOURCES];
  logic [29:0] picked [2][4];

  assign pick_kind[0] = quad_kind;
  assign pick_kind[1] = kind_after;
  assign pick_source[0] = quad_source;
  assign pick_source[1] = stage_source;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      picked[n][0] = ({30{pick_kind[n][0]}} & pick_source[n][TL]) | ({30{pick_kind[n][1]}} & pick_source[n][UP_LEFT]) | ({30{pick_kind[n][2]}} & pick_source[n][EDGE_UP]) | ({30{pick_kind[n][3]}} & pick_source[n][EDGE_LEFT]) | ({30{pick_kind[n][4]}} & pick_source[n][BR]);
      picked[n][1] = ({30{pick_kind[n][0]}} & pick_source[n][TR]) | ({30{pick_kind[n][1]}} & pick_source[n][UP_RIGHT]) | ({30{pick_kind[n][2]}} & pick_source[n][EDGE_UP]) | ({30{pick_kind[n][3]}} & pick_source[n][EDGE_LEFT]) | ({30{pick_kind[n][4]}} & pick_source[n][BR]);
      picked[n][2] = ({30{pick_kind[n][0]}} & pick_source[n][BL]) | ({30{pick_kind[n][1]}} & pick_source[n][DOWN_LEFT]) | ({30{pick_kind[n][2]}} & pick_source[n][TR]) | ({30{pick_kind[n][3]}} & pick_source[n][BL]) | ({30{pick_kind[n][4]}} & pick_source[n][BR]);
      picked[n][3] = ({30{pick_kind[n][0]}} & pick_source[n][BR]) | ({30{pick_kind[n][1]}} & pick_source[n][TL]) | ({30{pick_kind[n][2]}} & pick_source[n][TR]) | ({30{pick_kind[n][3]}} & pick_source[n][BL]) | ({30{pick_kind[n][4]}} & pick_source[n][BR]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      stage_valid <= 1'b0;
      stage_mask <= '0;
      stage_kind <= '0;
    end else if (take_quad) begin
      stage_valid <= quad_mask != '0;
      stage_mask <= quad_mask;
      stage_kind <= quad_kind;
    end else if (emit) begin
      stage_valid <= mask_after != '0;
      stage_mask <= mask_after;
      stage_kind <= kind_after;
    end
  end

  always_ff @(posedge clk) begin
    if (take_quad) begin
      stage_source <= quad_source;
      stage_row <= quad_row;
      stage_col <= position_pair;
      corner_q <= picked[0];
      corner_row_q <= quad_row - 11'(quad_kind[1] | quad_kind[2]);
      corner_col_q <= position_pair - 11'(quad_kind[1] | quad_kind[3]);
    end else if (emit) begin
      corner_q <= picked[1];
      corner_row_q <= stage_row - 11'(kind_after[1] | kind_after[2]);
      corner_col_q <= stage_col - 11'(kind_after[1] | kind_after[3]);
    end
  end

  // Line buffer

  logic        line_read;
  logic        line_write;
  logic [9:0]  line_read_word;
  logic [9:0]  line_write_word;
  logic [29:0] line_hold [2];
  logic [2:0]  line_read_pipe;
  logic [1:0]  line_read_bank [3];
  logic        line_write_trail;
  logic        line_clk;
  logic        line_ce [4];
  logic        line_we [4];
  logic [7:0]  line_addr [4];
  logic [127:0] line_wdata;
  logic [127:0] line_rdata [4];

  assign line_read = take_quad && quad_t1 && position_quad == 3'd0 && !position_pair[0];
  assign line_write = take_quad && quad_t1 && position_quad == 3'd7 && position_pair[0];
  assign line_write_word = position_pair[10:1];

  // The next word is read one word ahead; after the last word we read word 0
  // for the next stripe, whose first word this stripe has already written.
  assign line_read_word = (position_pair == last_pair - 11'd1) ? '0 : position_pair[10:1] + 10'd1;

  always_ff @(posedge clk) begin
    if (line_read) begin
      line_word <= line_next;
    end
    if (take_quad && quad_t1 && position_quad == 3'd7 && !position_pair[0]) begin
      line_hold[0] <= quad[BL];
      line_hold[1] <= quad[BR];
    end
    if (line_read_pipe[2]) begin
      for (int p = 0; p < 4; p++) begin
        line_next[p] <= line_rdata[line_read_bank[2]][32*p +: 30];
      end
    end
    line_read_bank[0] <= line_read_word[1:0];
    line_read_bank[1] <= line_read_bank[0];
    line_read_bank[2] <= line_read_bank[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      line_read_pipe <= '0;
      line_write_trail <= 1'b0;
    end else begin
      line_read_pipe <= {line_read_pipe[1:0], line_read};
      line_write_trail <= line_write;
    end
  end

  assign line_wdata = {2'b00, quad[BR], 2'b00, quad[BL], 2'b00, line_hold[1], 2'b00, line_hold[0]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      line_ce[b] = (line_read && line_read_word[1:0] == 2'(b)) || (line_write && line_write_word[1:0] == 2'(b));
      line_we[b] = line_write;
      line_addr[b] = line_write ? line_write_word[9:2] : line_read_word[9:2];
    end
  end

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n || line_read || line_write || (|line_read_pipe[1:0]) || line_write_trail),
    .test_mode (test_mode),
    .gated_clk (line_clk)
  );

  sram_256x128 u_line_0 (
    .clk   (line_clk),
    .ce    (line_ce[0]),
    .we    (line_we[0]),
    .addr  (line_addr[0]),
    .wdata (line_wdata),
    .rdata (line_rdata[0])
  );

  sram_256x128 u_line_1 (
    .clk   (line_clk),
    .ce    (line_ce[1]),
    .we    (line_we[1]),
    .addr  (line_addr[1]),
    .wdata (line_wdata),
    .rdata (line_rdata[1])
  );

  sram_256x128 u_line_2 (
    .clk   (line_clk),
    .ce    (line_ce[2]),
    .we    (line_we[2]),
    .addr  (line_addr[2]),
    .wdata (line_wdata),
    .rdata (line_rdata[2])
  );

  sram_256x128 u_line_3 (
    .clk   (line_clk),
    .ce    (line_ce[3]),
    .we    (line_we[3]),
    .addr  (line_addr[3]),
    .wdata (line_wdata),
    .rdata (line_rdata[3])
  );

  // Subframe pixels
  // Each sum takes two registered steps, pairs of corners and then the
  // whole, before a four-entry output queue. The emission stage thus runs on
  // registered state alone, and sub_ready only moves the queue's read side.
  // An emission needs room for itself and for both sums on their way.
  localparam int OUT_ENTRIES = 4;

  logic [10:0] pair_sum [3][2];
  logic [10:0] pair_sum_q [3][2];
  logic [23:0] pair_item_q;
  logic        pair_valid_q;
  logic [11:0] channel_sum [3];
  logic [53:0] sum_item_q;
  logic        sum_valid_q;
  logic [53:0] out_entry [OUT_ENTRIES];
  logic [1:0]  out_write;
  logic [1:0]  out_read;
  logic [2:0]  out_count;
  logic        out_take;
  logic        sub_last;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      pair_sum[ch][0] = 11'(corner_q[0][10*ch +: 10]) + 11'(corner_q[1][10*ch +: 10]);
      pair_sum[ch][1] = 11'(corner_q[2][10*ch +: 10]) + 11'(corner_q[3][10*ch +: 10]);
      channel_sum[ch] = 12'(pair_sum_q[ch][0]) + 12'(pair_sum_q[ch][1]) + 12'd2;
    end
  end

  assign output_free = out_count + {2'd0, pair_valid_q} + {2'd0, sum_valid_q} < 3'(OUT_ENTRIES);
  assign out_take = sub_valid && sub_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      pair_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      out_count <= '0;
      out_write <= '0;
      out_read <= '0;
    end else begin
      pair_valid_q <= emit;
      sum_valid_q <= pair_valid_q;
      out_count <= out_count + 3'(sum_valid_q) - 3'(out_take);
      if (sum_valid_q) begin
        out_write <= out_write + 2'd1;
      end
      if (out_take) begin
        out_read <= out_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      pair_sum_q <= pair_sum;
      pair_item_q <= {stage_kind[4], !stage_kind[0], corner_row_q, corner_col_q};
    end
    if (pair_valid_q) begin
      sum_item_q <= {pair_item_q, channel_sum[2][11:2], channel_sum[1][11:2], channel_sum[0][11:2]};
    end
    if (sum_valid_q) begin
      out_entry[out_write] <= sum_item_q;
    end
  end

  assign sub_valid = out_count != 3'd0;
  assign {sub_last, sub_phase, sub_row, sub_col, sub_pixel} = out_entry[out_read];

  // done from the cycle after the pass's last pixel is taken
  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort || pass_start) begin
      filter_done <= 1'b0;
    end else if (sub_valid && sub_ready && sub_last) begin
      filter_done <= 1'b1;
    end
  end

endmodule
