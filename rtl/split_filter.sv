// Split filter: averages the lanes' quads onto the two subframe lattices.
// A t0 quad is one phase-0 pixel. A phase-1 pixel straddles the quad above and
// the column pair to the left, so we keep the previous pair's right column in
// registers and the last t1 line of the stripe above in the line buffer. At the
// last column pair and in the last stripe the t1 result is repeated beyond the
// frame, so those quads emit up to four phase-1 pixels, including the last
// subframe row straight from the quads instead of from the line buffer.
module split_filter #(
  parameter int LANES = 4,
  parameter int FILTER_SLOTS = 16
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

  logic        stage_valid;
  logic [4:0]  stage_mask;
  logic [4:0]  stage_kind;
  logic [29:0] stage_pixel [4];
  logic [29:0] stage_up_left;
  logic [29:0] stage_up_right;
  logic [29:0] stage_down_left;
  logic [29:0] stage_edge_up;
  logic [29:0] stage_edge_left;
  logic [10:0] stage_row;
  logic [10:0] stage_col;
  logic [4:0]  quad_mask;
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
  end

  // The kind in hand is kept one-hot beside the mask, so that the pixel
  // multiplexer needs no priority logic in front of the adders.
  logic [4:0] emit_kind;
  logic [4:0] mask_after;
  logic       output_free;
  logic       emit;

  assign output_free = !sub_valid || sub_ready;
  assign emit = stage_valid && output_free;
  assign emit_kind = stage_kind;
  assign mask_after = stage_mask & ~stage_kind;
  assign stage_free = !stage_valid || (emit && mask_after == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      stage_valid <= 1'b0;
      stage_mask <= '0;
      stage_kind <= '0;
    end else if (take_quad) begin
      stage_valid <= quad_mask != '0;
      stage_mask <= quad_mask;
      stage_kind <= quad_mask & -quad_mask;
    end else if (emit) begin
      stage_valid <= mask_after != '0;
      stage_mask <= mask_after;
      stage_kind <= mask_after & -mask_after;
    end
  end

  always_ff @(posedge clk) begin
    if (take_quad) begin
      stage_pixel <= quad;
      stage_up_left <= (position_quad == 3'd0) ? line_left : left_bottom_q;
      stage_up_right <= (position_quad == 3'd0) ? line_right : above_bl_q;
      stage_down_left <= right_top[position_quad];
      stage_edge_up <= (position_quad == 3'd0) ? line_extra : above_br_q;
      stage_edge_left <= right_bottom[position_quad];
      stage_row <= 11'({position_stripe, position_quad});
      stage_col <= position_pair;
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

  logic [29:0] corner [4];
  logic [11:0] channel_sum [3];
  logic [10:0] emit_row;
  logic [10:0] emit_col;
  logic        emit_last;

  always_comb begin
    corner[0] = ({30{emit_kind[0]}} & stage_pixel[TL]) | ({30{emit_kind[1]}} & stage_up_left) | ({30{emit_kind[2]}} & stage_edge_up) | ({30{emit_kind[3]}} & stage_edge_left) | ({30{emit_kind[4]}} & stage_pixel[BR]);
    corner[1] = ({30{emit_kind[0]}} & stage_pixel[TR]) | ({30{emit_kind[1]}} & stage_up_right) | ({30{emit_kind[2]}} & stage_edge_up) | ({30{emit_kind[3]}} & stage_edge_left) | ({30{emit_kind[4]}} & stage_pixel[BR]);
    corner[2] = ({30{emit_kind[0]}} & stage_pixel[BL]) | ({30{emit_kind[1]}} & stage_down_left) | ({30{emit_kind[2]}} & stage_pixel[TR]) | ({30{emit_kind[3]}} & stage_pixel[BL]) | ({30{emit_kind[4]}} & stage_pixel[BR]);
    corner[3] = ({30{emit_kind[0]}} & stage_pixel[BR]) | ({30{emit_kind[1]}} & stage_pixel[TL]) | ({30{emit_kind[2]}} & stage_pixel[TR]) | ({30{emit_kind[3]}} & stage_pixel[BL]) | ({30{emit_kind[4]}} & stage_pixel[BR]);
    emit_row = stage_row - 11'(emit_kind[1] | emit_kind[2]);
    emit_col = stage_col - 11'(emit_kind[1] | emit_kind[3]);
    emit_last = emit_kind[4];
    for (int ch = 0; ch < 3; ch++) begin
      channel_sum[ch] = 12'(corner[0][10*ch +: 10]) + 12'(corner[1][10*ch +: 10]) + 12'(corner[2][10*ch +: 10]) + 12'(corner[3][10*ch +: 10]) + 12'd2;
    end
  end

  logic sub_last;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      sub_valid <= 1'b0;
      sub_last <= 1'b0;
    end else if (output_free) begin
      sub_valid <= stage_valid;
      sub_last <= stage_valid && emit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      sub_phase <= !emit_kind[0];
      sub_row <= emit_row;
      sub_col <= emit_col;
      for (int ch = 0; ch < 3; ch++) begin
        sub_pixel[10*ch +: 10] <= channel_sum[ch][11:2];
      end
    end
  end

  // done from the cycle after the pass's last pixel is taken
  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort || pass_start) begin
      filter_done <= 1'b0;
    end else if (sub_valid && sub_ready && sub_last) begin
      filter_done <= 1'b1;
    end
  end

endmodule
