// Color fetch planner: fills both color windows block by block, in raster order.
// For each block we take the bounding rectangle of the samples that both instants
// need in each frame, widened to whole beats, and read it row by row with
// requests that stop at 4 KB boundaries. A block with the same vector as the
// block to its left reads only the beats of each row beyond the left block's
// last one, since the window already holds the rest. A block starts only when
// the full rectangles of every block in flight, its own included, lie within
// 128 columns of each window, and the first block of a stripe waits for the
// lanes to finish the previous stripe. Returning beats are placed by walking
// the rectangles as read.
module fetch_color (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              pass_start,
  input  logic              pass_abort,
  input  logic [31:0]       frame_a_base,
  input  logic [31:0]       frame_b_base,
  input  logic [7:0]        width_blocks,
  input  logic [7:0]        height_blocks,
  input  logic [7:0]        t0,
  input  logic [7:0]        t1,
  input  logic              plan_valid,
  output logic              plan_ready,
  input  logic [7:0]        plan_bx,
  input  logic [7:0]        plan_by,
  input  logic [5:0]        plan_vx,
  input  logic [4:0]        plan_vy,
  output logic              rd_req_valid,
  input  logic              rd_req_ready,
  output logic [31:0]       rd_req_addr,
  output logic [3:0]        rd_req_len,
  input  logic              rd_beat_valid,
  input  logic [255:0]      rd_beat_data,
  output logic [1:0]        color_wr_valid,
  output logic [1:0][11:0]  color_wr_row,
  output logic [1:0][11:0]  color_wr_col,
  output logic [1:0][255:0] color_wr_data,
  output logic              color_block_written,
  input  logic              lanes_block_finished
);

  localparam int DEPTH = 8;

  // pass state
  logic        active;
  logic [11:0] width_last;
  logic [11:0] height_last;
  logic [7:0]  row_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      active <= 1'b0;
    end else if (pass_start) begin
      active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      width_last <= {width_blocks, 4'h0} - 12'd1;
      height_last <= {height_blocks, 4'h0} - 12'd1;
      row_blocks <= width_blocks;
    end
  end

  // Block rectangles
  // Each step below holds at most one adder or compare: the products -t*v
  // from the nibbles of t, their sum, the order of the two instants, the
  // unclamped edges and the clamp.

  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_PRODUCT,
    PLAN_OFFSET,
    PLAN_ORDER,
    PLAN_EDGE,
    PLAN_RANGE,
    PLAN_SHARE,
    PLAN_WAIT
  } plan_state_t;

  plan_state_t        plan_state;
  logic [7:0]         block_stripe;
  logic signed [6:0]  block_vx_negated;
  logic signed [5:0]  block_vy_negated;
  logic signed [10:0] product_x_high [2];
  logic signed [10:0] product_x_low [2];
  logic signed [10:0] product_y_high [2];
  logic signed [10:0] product_y_low [2];
  logic signed [14:0] offset_x [2];
  logic signed [14:0] offset_y [2];
  logic signed [7:0]  whole_x [2];
  logic signed [7:0]  whole_y [2];
  logic signed [7:0]  low_x;
  logic signed [7:0]  high_x;
  logic signed [7:0]  low_y;
  logic signed [7:0]  high_y;
  logic signed [12:0] column_base [2][2];
  logic signed [12:0] row_base [2][2];
  logic [7:0]         instant [2];
  logic               admit;
  logic [10:0]        left_vector;
  logic               block_shared;

  assign instant[0] = t0;
  assign instant[1] = t1;
  assign plan_ready = active && plan_state == PLAN_IDLE;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      offset_x[i] = {product_x_high[i], 4'd0} + 15'(product_x_low[i]);
      offset_y[i] = {product_y_high[i], 4'd0} + 15'(product_y_low[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      plan_state <= PLAN_IDLE;
    end else begin
      case (plan_state)
        PLAN_IDLE: begin
          if (plan_valid && plan_ready) begin
            plan_state <= PLAN_PRODUCT;
          end
        end
        PLAN_PRODUCT: begin
          plan_state <= PLAN_OFFSET;
        end
        PLAN_OFFSET: begin
          plan_state <= PLAN_ORDER;
        end
        PLAN_ORDER: begin
          plan_state <= PLAN_EDGE;
        end
        PLAN_EDGE: begin
          plan_state <= PLAN_RANGE;
        end
        PLAN_RANGE: begin
          plan_state <= PLAN_SHARE;
        end
        PLAN_SHARE: begin
          plan_state <= PLAN_WAIT;
        end
        default: begin
          if (admit) begin
            plan_state <= PLAN_IDLE;
          end
        end
      endcase
    end
  end

  // Frame A spans x + ix to x + 16 + ix over both instants, frame B the same
  // moved by 2v; both are clamped like the samples. Plans come in raster
  // order, so the plan before is the left block unless this one starts a
  // stripe.
  always_ff @(posedge clk) begin
    if (plan_valid && plan_ready) begin
      block_stripe <= plan_by;
      block_shared <= (plan_bx != 8'd0) && ({plan_vy, plan_vx} == left_vector);
      left_vector <= {plan_vy, plan_vx};
      block_vx_negated <= -7'($signed(plan_vx));
      block_vy_negated <= -6'($signed(plan_vy));
      for (int e = 0; e < 2; e++) begin
        column_base[0][e] <= $signed({1'b0, plan_bx, 4'h0}) + 13'(16 * e);
        column_base[1][e] <= $signed({1'b0, plan_bx, 4'h0}) + 13'(16 * e) + 13'(2 * $signed(plan_vx));
        row_base[0][e] <= $signed({1'b0, plan_by, 4'h0}) + 13'(16 * e);
        row_base[1][e] <= $signed({1'b0, plan_by, 4'h0}) + 13'(16 * e) + 13'(2 * $signed(plan_vy));
      end
    end
    if (plan_state == PLAN_PRODUCT) begin
      for (int i = 0; i < 2; i++) begin
        product_x_high[i] <= $signed({1'b0, instant[i][7:4]}) * block_vx_negated;
        product_x_low[i] <= $signed({1'b0, instant[i][3:0]}) * block_vx_negated;
        product_y_high[i] <= $signed({1'b0, instant[i][7:4]}) * block_vy_negated;
        product_y_low[i] <= $signed({1'b0, instant[i][3:0]}) * block_vy_negated;
      end
    end
    if (plan_state == PLAN_OFFSET) begin
      for (int i = 0; i < 2; i++) begin
        whole_x[i] <= offset_x[i][14:7];
        whole_y[i] <= offset_y[i][14:7];
      end
    end
    if (plan_state == PLAN_ORDER) begin
      low_x <= (whole_x[0] < whole_x[1]) ? whole_x[0] : whole_x[1];
      high_x <= (whole_x[0] < whole_x[1]) ? whole_x[1] : whole_x[0];
      low_y <= (whole_y[0] < whole_y[1]) ? whole_y[0] : whole_y[1];
      high_y <= (whole_y[0] < whole_y[1]) ? whole_y[1] : whole_y[0];
    end
  end

  logic signed [12:0] edge_column [2][2];
  logic signed [12:0] edge_row [2][2];
  logic [11:0]        column_clamped [2][2];
  logic [11:0]        row_clamped [2][2];
  logic [8:0]         new_beat_low [2];
  logic [8:0]         new_beat_high [2];
  logic [11:0]        new_row_low [2];
  logic [11:0]        new_row_high [2];

  // An edge adds the signed whole offset to the low byte of its base, and
  // its upper bits move by at most one either way, chosen by the carry.
  function automatic logic signed [12:0] moved_edge(input logic signed [12:0] base, input logic signed [7:0] offset);
    logic [8:0] low;
    logic [4:0] high;
    low = {1'b0, base[7:0]} + {1'b0, offset};
    case ({low[8], offset[7]})
      2'b10: high = base[12:8] + 5'd1;
      2'b01: high = base[12:8] - 5'd1;
      default: high = base[12:8];
    endcase
    return {high, low[7:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_EDGE) begin
      for (int f = 0; f < 2; f++) begin
        edge_column[f][0] <= moved_edge(column_base[f][0], low_x);
        edge_column[f][1] <= moved_edge(column_base[f][1], high_x);
        edge_row[f][0] <= moved_edge(row_base[f][0], low_y);
        edge_row[f][1] <= moved_edge(row_base[f][1], high_y);
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int e = 0; e < 2; e++) begin
        if (edge_column[f][e] < 0) begin
          column_clamped[f][e] = '0;
        end else if (edge_column[f][e][11:0] > width_last) begin
          column_clamped[f][e] = width_last;
        end else begin
          column_clamped[f][e] = edge_column[f][e][11:0];
        end
        if (edge_row[f][e] < 0) begin
          row_clamped[f][e] = '0;
        end else if (edge_row[f][e][11:0] > height_last) begin
          row_clamped[f][e] = height_last;
        end else begin
          row_clamped[f][e] = edge_row[f][e][11:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_RANGE) begin
      for (int f = 0; f < 2; f++) begin
        new_beat_low[f] <= column_clamped[f][0][11:3];
        new_beat_high[f] <= column_clamped[f][1][11:3];
        new_row_low[f] <= row_clamped[f][0];
        new_row_high[f] <= row_clamped[f][1];
      end
    end
  end

  // First beat read in each row: past the left block's last beat when the
  // rectangles are shared, but never past the block's own last beat. The
  // admission check keeps the full rectangle.
  logic [9:0] left_beat_next [2];
  logic [8:0] new_read_low [2];

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_SHARE) begin
      for (int f = 0; f < 2; f++) begin
        if (!block_shared || {1'b0, new_beat_low[f]} > left_beat_next[f]) begin
          new_read_low[f] <= new_beat_low[f];
        end else if (left_beat_next[f] > {1'b0, new_beat_high[f]}) begin
          new_read_low[f] <= new_beat_high[f];
        end else begin
          new_read_low[f] <= left_beat_next[f][8:0];
        end
        left_beat_next[f] <= {1'b0, new_beat_high[f]} + 10'd1;
      end
    end
  end

  // Blocks in flight

  logic [DEPTH-1:0] entry_valid;
  logic [8:0]       entry_beat_low [DEPTH][2];
  logic [8:0]       entry_beat_high [DEPTH][2];
  logic [8:0]       entry_read_low [DEPTH][2];
  logic [11:0]      entry_row_low [DEPTH][2];
  logic [11:0]      entry_row_high [DEPTH][2];
  logic [2:0]       tail;
  logic [2:0]       head;
  logic [7:0]       flight_stripe;
  logic [8:0]       flight_low [2];
  logic [8:0]       flight_high [2];
  logic             flight_any;
  logic [1:0]       span_ok;

  // Span of the blocks in flight, gathered over two register stages and
  // checked in a third. A lagging span can only hold a block that has left,
  // which is safe, and a block admitted now is in the span before the next
  // block's check, which comes at least six cycles later.
  logic [8:0] pair_low [4][2];
  logic [8:0] pair_high [4][2];
  logic [3:0] pair_any;
  logic [1:0] span_ok_q;
  logic       wait_settled;

  // An empty pair holds the highest low bound and the lowest high bound, so
  // that the gather needs no valid bits.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_any[p] <= entry_valid[2*p] || entry_valid[2*p+1];
      for (int f = 0; f < 2; f++) begin
        if (!entry_valid[2*p] && !entry_valid[2*p+1]) begin
          pair_low[p][f] <= '1;
          pair_high[p][f] <= '0;
        end else begin
          if (entry_valid[2*p] && (!entry_valid[2*p+1] || entry_beat_low[2*p][f] < entry_beat_low[2*p+1][f])) begin
            pair_low[p][f] <= entry_beat_low[2*p][f];
          end else begin
            pair_low[p][f] <= entry_beat_low[2*p+1][f];
          end
          if (entry_valid[2*p] && (!entry_valid[2*p+1] || entry_beat_high[2*p][f] > entry_beat_high[2*p+1][f])) begin
            pair_high[p][f] <= entry_beat_high[2*p][f];
          end else begin
            pair_high[p][f] <= entry_beat_high[2*p+1][f];
          end
        end
      end
    end
  end

  logic [8:0] half_low [2][2];
  logic [8:0] half_high [2][2];
  logic [8:0] gather_low [2];
  logic [8:0] gather_high [2];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int h = 0; h < 2; h++) begin
        half_low[f][h] = (pair_low[2*h][f] < pair_low[2*h+1][f]) ? pair_low[2*h][f] : pair_low[2*h+1][f];
        half_high[f][h] = (pair_high[2*h][f] > pair_high[2*h+1][f]) ? pair_high[2*h][f] : pair_high[2*h+1][f];
      end
      gather_low[f] = (half_low[f][0] < half_low[f][1]) ? half_low[f][0] : half_low[f][1];
      gather_high[f] = (half_high[f][0] > half_high[f][1]) ? half_high[f][0] : half_high[f][1];
    end
  end

  always_ff @(posedge clk) begin
    flight_any <= |pair_any;
    flight_low <= gather_low;
    flight_high <= gather_high;
  end

  // The span's highest beat minus its lowest is under 16 exactly when every
  // high bound minus every low bound is, so the four differences are taken
  // side by side instead of after a minimum and a maximum.
  function automatic logic within_window(logic [8:0] high, logic [8:0] low);
    logic signed [9:0] difference;
    difference = $signed({1'b0, high}) - $signed({1'b0, low});
    return difference < 10'sd16;
  endfunction

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      span_ok[f] = within_window(new_beat_high[f], new_beat_low[f]);
      if (flight_any) begin
        span_ok[f] = span_ok[f] & within_window(new_beat_high[f], flight_low[f]) & within_window(flight_high[f], new_beat_low[f]) & within_window(flight_high[f], flight_low[f]);
      end
    end
  end

  always_ff @(posedge clk) begin
    span_ok_q <= span_ok;
    wait_settled <= plan_state == PLAN_WAIT;
  end

  assign admit = plan_state == PLAN_WAIT && wait_settled && !entry_valid[tail] && span_ok_q == 2'b11 && (entry_valid == '0 || flight_stripe == block_stripe);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort || pass_start) begin
      entry_valid <= '0;
      tail <= '0;
      head <= '0;
    end else begin
      if (admit) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 3'd1;
      end
      if (lanes_block_finished) begin
        entry_valid[head] <= 1'b0;
        head <= head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      entry_beat_low[tail] <= new_beat_low;
      entry_beat_high[tail] <= new_beat_high;
      entry_read_low[tail] <= new_read_low;
      entry_row_low[tail] <= new_row_low;
      entry_row_high[tail] <= new_row_high;
      flight_stripe <= block_stripe;
    end
  end

  // Requests

  // Each request takes three steps (its address, its length and the offer),
  // so that no step holds more than one adder or compare. The row product
  // comes from the two nibbles of the width, summed in the next step.
  typedef enum logic [2:0] {
    REQUEST_IDLE,
    REQUEST_LOAD,
    REQUEST_PRODUCT,
    REQUEST_SUM,
    REQUEST_BASE,
    REQUEST_ADDRESS,
    REQUEST_LENGTH,
    REQUEST_OFFER
  } request_state_t;

  request_state_t request_state;
  logic [2:0]     request_pointer;
  logic [3:0]     request_waiting;
  logic [3:0]     request_waiting_kept;
  logic [3:0]     request_waiting_less;
  logic           request_frame;
  logic [11:0]    request_row;
  logic [11:0]    request_row_high;
  logic [8:0]     request_beat;
  logic [8:0]     request_beat_low;
  logic [8:0]     request_beat_high;
  logic [15:0]    request_row_high_product;
  logic [15:0]    request_row_low_product;
  logic [19:0]    request_row_product;
  logic [8:0]     request_sum_low;
  logic [7:0]     request_sum_high;
  logic [7:0]     request_sum_high_carried;
  logic [31:0]    request_frame_base;
  logic [31:0]    request_row_address;
  logic [31:0]    request_next_row_address;
  logic [31:0]    request_address;
  logic [8:0]     request_remaining;
  logic [7:0]     request_to_boundary;
  logic [4:0]     request_beats;
  logic [4:0]     request_beats_q;
  logic           request_row_last;
  logic           request_row_end;
  logic           request_block_done;

  // The row product's sum forms its upper half for both carries of the
  // lower half.
  assign request_sum_low = {1'b0, request_row_high_product[7:0]} + {1'b0, request_row_low_product[11:4]};
  assign request_sum_high = request_row_high_product[15:8] + {4'd0, request_row_low_product[15:12]};
  assign request_sum_high_carried = request_row_high_product[15:8] + {4'd0, request_row_low_product[15:12]} + 8'd1;
  assign request_to_boundary = 8'd128 - {1'b0, request_address[11:5]};
  assign request_waiting_kept = admit ? request_waiting + 4'd1 : request_waiting;
  assign request_waiting_less = admit ? request_waiting : request_waiting - 4'd1;
  assign request_block_done = request_state == REQUEST_OFFER && rd_req_ready && request_row_end && request_row_last && request_frame;

  always_comb begin
    request_beats = 5'd16;
    if (request_remaining < 9'(request_beats)) begin
      request_beats = 5'(request_remaining);
    end
    if ({1'b0, request_to_boundary} < 9'(request_beats)) begin
      request_beats = 5'(request_to_boundary);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort || pass_start) begin
      request_state <= REQUEST_IDLE;
      request_pointer <= '0;
      request_waiting <= '0;
      rd_req_valid <= 1'b0;
    end else begin
      request_waiting <= request_block_done ? request_waiting_less : request_waiting_kept;
      case (request_state)
        REQUEST_IDLE: begin
          if (request_waiting != '0) begin
            request_state <= REQUEST_LOAD;
          end
        end
        REQUEST_LOAD: begin
          request_state <= REQUEST_PRODUCT;
        end
        REQUEST_PRODUCT: begin
          request_state <= REQUEST_SUM;
        end
        REQUEST_SUM: begin
          request_state <= REQUEST_BASE;
        end
        REQUEST_BASE: begin
          request_state <= REQUEST_ADDRESS;
        end
        REQUEST_ADDRESS: begin
          request_state <= REQUEST_LENGTH;
        end
        REQUEST_LENGTH: begin
          request_state <= REQUEST_OFFER;
          rd_req_valid <= 1'b1;
        end
        default: begin
          if (rd_req_ready) begin
            rd_req_valid <= 1'b0;
            if (request_block_done) begin
              request_state <= REQUEST_IDLE;
              request_pointer <= request_pointer + 3'd1;
            end else if (request_row_end && request_row_last) begin
              request_state <= REQUEST_LOAD;
            end else begin
              request_state <= REQUEST_ADDRESS;
            end
          end
        end
      endcase
    end
  end

  // The row address is formed once for each frame of a block and then stepped
  // by one frame row. The next row's address follows it a cycle behind, and
  // an offer comes at least two cycles after the row address changed.
  always_ff @(posedge clk) begin
    request_next_row_address <= request_row_address + {18'd0, row_blocks, 6'd0};
  end

  always_ff @(posedge clk) begin
    case (request_state)
      REQUEST_IDLE: begin
        request_frame <= 1'b0;
      end
      REQUEST_LOAD: begin
        request_row <= entry_row_low[request_pointer][request_frame];
        request_row_high <= entry_row_high[request_pointer][request_frame];
        request_beat <= entry_read_low[request_pointer][request_frame];
        request_beat_low <= entry_read_low[request_pointer][request_frame];
        request_beat_high <= entry_beat_high[request_pointer][request_frame];
        request_frame_base <= request_frame ? frame_b_base : frame_a_base;
      end
      REQUEST_PRODUCT: begin
        request_row_high_product <= request_row * row_blocks[7:4];
        request_row_low_product <= request_row * row_blocks[3:0];
      end
      REQUEST_SUM: begin
        request_row_product <= {request_sum_low[8] ? request_sum_high_carried : request_sum_high, request_sum_low[7:0], request_row_low_product[3:0]};
      end
      REQUEST_BASE: begin
        request_row_address <= request_frame_base + {6'd0, request_row_product, 6'd0};
      end
      REQUEST_ADDRESS: begin
        request_address <= request_row_address + {18'd0, request_beat, 5'd0};
        request_remaining <= request_beat_high - request_beat + 9'd1;
        request_row_last <= request_row == request_row_high;
      end
      REQUEST_LENGTH: begin
        rd_req_addr <= request_address;
        rd_req_len <= 4'(request_beats - 5'd1);
        request_beats_q <= request_beats;
        request_row_end <= 9'(request_beats) == request_remaining;
      end
      default: begin
        if (rd_req_ready) begin
          if (!request_row_end) begin
            request_beat <= request_beat + 9'(request_beats_q);
          end else if (!request_row_last) begin
            request_beat <= request_beat_low;
            request_row <= request_row + 12'd1;
            request_row_address <= request_next_row_address;
          end else begin
            request_frame <= 1'b1;
          end
        end
      end
    endcase
  end

  // Beats
  // A beat is placed in the cycle after its pulse, from a registered pulse and
  // from copies of the entry it belongs to, and reaches the windows a cycle
  // later. Its data stays in beat_data_q until then, since beats come at most
  // every second cycle.

  logic        beat_clk;
  logic        beat_valid_q;
  logic [255:0] beat_data_q;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (rd_beat_valid),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= rd_beat_data;
  end

  logic [2:0]  return_pointer;
  logic        return_fresh;
  logic        return_frame;
  logic [11:0] return_row;
  logic [8:0]  return_beat;
  logic [8:0]  return_beat_low [2];
  logic [8:0]  return_beat_high [2];
  logic [11:0] return_row_low [2];
  logic [11:0] return_row_high [2];
  logic        beat_frame;
  logic [11:0] beat_row;
  logic [8:0]  beat_column;
  logic        beat_row_end;
  logic        beat_frame_end;
  logic        beat_last;
  logic        beat_last_q;

  // The copies follow the pointer a cycle late, in time for the next beat.
  always_ff @(posedge clk) begin
    return_beat_low <= entry_read_low[return_pointer];
    return_beat_high <= entry_beat_high[return_pointer];
    return_row_low <= entry_row_low[return_pointer];
    return_row_high <= entry_row_high[return_pointer];
  end

  always_comb begin
    if (return_fresh) begin
      beat_frame = 1'b0;
      beat_row = return_row_low[0];
      beat_column = return_beat_low[0];
    end else begin
      beat_frame = return_frame;
      beat_row = return_row;
      beat_column = return_beat;
    end
    beat_row_end = beat_column == return_beat_high[beat_frame];
    beat_frame_end = beat_row_end && beat_row == return_row_high[beat_frame];
    beat_last = beat_frame_end && beat_frame;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort || pass_start) begin
      beat_valid_q <= 1'b0;
      return_pointer <= '0;
      return_fresh <= 1'b1;
      color_wr_valid <= '0;
      beat_last_q <= 1'b0;
      color_block_written <= 1'b0;
    end else begin
      beat_valid_q <= rd_beat_valid;
      color_wr_valid[0] <= beat_valid_q && !beat_frame;
      color_wr_valid[1] <= beat_valid_q && beat_frame;
      beat_last_q <= beat_valid_q && beat_last;
      color_block_written <= beat_last_q;
      if (beat_valid_q) begin
        return_fresh <= beat_last;
        if (beat_last) begin
          return_pointer <= return_pointer + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      if (beat_frame_end) begin
        return_frame <= 1'b1;
        return_row <= return_row_low[1];
        return_beat <= return_beat_low[1];
      end else if (beat_row_end) begin
        return_frame <= beat_frame;
        return_row <= beat_row + 12'd1;
        return_beat <= return_beat_low[beat_frame];
      end else begin
        return_frame <= beat_frame;
        return_row <= beat_row;
        return_beat <= beat_column + 9'd1;
      end
    end
  end

  // beat to the windows
  logic [11:0] beat_row_q;
  logic [11:0] beat_col_q;

  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      beat_row_q <= beat_row;
      beat_col_q <= {beat_column, 3'd0};
    end
  end

  assign color_wr_row[0] = beat_row_q;
  assign color_wr_row[1] = beat_row_q;
  assign color_wr_col[0] = beat_col_q;
  assign color_wr_col[1] = beat_col_q;
  assign color_wr_data[0] = beat_data_q;
  assign color_wr_data[1] = beat_data_q;

endmodule
