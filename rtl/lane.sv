// One interpolation lane: one 4K pixel a cycle at one instant.
// The lane takes its 2 x 2 samples of each frame out of the 3 x 3 regions that
// both color windows broadcast, interpolates them bilinearly and blends the two
// frames with alpha. The bilinear weights are applied first across and then
// down, which gives exactly the four-product sum because nothing is rounded in
// between. Multipliers and adders sit in separate stages, and the blend is
// formed from frame A plus alpha times the step to frame B.
module lane #(
  parameter int INDEX = 0,
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         pass_abort,
  input  logic         in_valid,
  // Each lane uses four of the nine broadcast pixels of a region.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [269:0] in_region_a,
  input  logic [269:0] in_region_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   in_fx,
  input  logic [3:0]   in_fy,
  input  logic [8:0]   in_alpha,
  output logic         out_valid,
  output logic [29:0]  out_pixel
);

  // Four lanes make a whole quad, so the lower pair takes the lower region rows.
  // Two lanes make one quad row a cycle, and lane_control moves the region down
  // for the second row.
  localparam int ROW = (LANES == 4) ? INDEX / 2 : 0;
  localparam int COLUMN = INDEX % 2;
  localparam int P00 = 3 * ROW + COLUMN;
  localparam int P01 = P00 + 1;
  localparam int P10 = P00 + 3;
  localparam int P11 = P00 + 4;

  // stage valids
  logic [8:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[7:0], in_valid};
    end
  end

  assign out_valid = valid_q[8];

  // datapath clock
  logic pipe_clk;
  logic pipe_enable;

  assign pipe_enable = in_valid | (|valid_q[7:0]);

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .test_mode (test_mode),
    .gated_clk (pipe_clk)
  );

  // Each bilinear pair is written as base * 16 + weight * (next - base),
  // which equals (16 - weight) * base + weight * next exactly, and the blend
  // likewise as 256 * A + alpha * (B - A), with that product split at bit 4
  // of alpha and summed in the last stage.

  // Weights are registered once for each multiplier group, so that no
  // weight bit fans out across the whole lane.
  logic [3:0] fx_delay;
  logic [3:0] fx_q [2][3][2];
  logic [3:0] fy_delay [3];
  logic [3:0] fy_q [2][3];
  logic [8:0] alpha_delay [6];
  logic [8:0] alpha_q [3];

  always_ff @(posedge pipe_clk) begin
    fx_delay <= in_fx;
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        for (int r = 0; r < 2; r++) begin
          fx_q[f][ch][r] <= fx_delay;
        end
      end
    end

    fy_delay[0] <= in_fy;
    for (int s = 1; s < 3; s++) begin
      fy_delay[s] <= fy_delay[s-1];
    end
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        fy_q[f][ch] <= fy_delay[2];
      end
    end

    alpha_delay[0] <= in_alpha;
    for (int s = 1; s < 6; s++) begin
      alpha_delay[s] <= alpha_delay[s-1];
    end
    for (int ch = 0; ch < 3; ch++) begin
      alpha_q[ch] <= alpha_delay[5];
    end
  end

  // Stage 0: samples
  // The regions come from registers in the windows, some way off, so they are
  // only registered here, frame-major: [frame][corner], corner = 2*row + column.
  logic [29:0] sample_q [2][4];

  always_ff @(posedge pipe_clk) begin
    sample_q[0][0] <= in_region_a[30*P00 +: 30];
    sample_q[0][1] <= in_region_a[30*P01 +: 30];
    sample_q[0][2] <= in_region_a[30*P10 +: 30];
    sample_q[0][3] <= in_region_a[30*P11 +: 30];
    sample_q[1][0] <= in_region_b[30*P00 +: 30];
    sample_q[1][1] <= in_region_b[30*P01 +: 30];
    sample_q[1][2] <= in_region_b[30*P10 +: 30];
    sample_q[1][3] <= in_region_b[30*P11 +: 30];
  end

  // Stage 1: differences
  // Each difference forms its upper half for both borrows of the lower half,
  // so that only half a carry chain is in series. Stage 6 does the same.
  function automatic logic signed [10:0] difference(input logic [9:0] next, input logic [9:0] base);
    logic [5:0] low;
    logic [5:0] high;
    logic [5:0] high_borrow;
    low = {1'b0, next[4:0]} - {1'b0, base[4:0]};
    high = {1'b0, next[9:5]} - {1'b0, base[9:5]};
    high_borrow = {1'b0, next[9:5]} + {1'b1, ~base[9:5]};
    return {low[5] ? high_borrow : high, low[4:0]};
  endfunction

  logic [9:0]         base_q [2][3];
  logic signed [10:0] step_q [2][3][2];
  logic signed [10:0] rise_q [2][3];

  always_ff @(posedge pipe_clk) begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        base_q[f][ch] <= sample_q[f][0][10*ch +: 10];
        step_q[f][ch][0] <= difference(sample_q[f][1][10*ch +: 10], sample_q[f][0][10*ch +: 10]);
        step_q[f][ch][1] <= difference(sample_q[f][3][10*ch +: 10], sample_q[f][2][10*ch +: 10]);
        rise_q[f][ch] <= difference(sample_q[f][2][10*ch +: 10], sample_q[f][0][10*ch +: 10]);
      end
    end
  end

  // Stage 2: horizontal products
  logic [9:0]         left_q [2][3];
  logic signed [10:0] left_rise_q [2][3];
  logic signed [14:0] across_product_q [2][3][2];

  always_ff @(posedge pipe_clk) begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        left_q[f][ch] <= base_q[f][ch];
        left_rise_q[f][ch] <= rise_q[f][ch];
        for (int r = 0; r < 2; r++) begin
          across_product_q[f][ch][r] <= $signed({1'b0, fx_q[f][ch][r]}) * step_q[f][ch][r];
        end
      end
    end
  end

  // Stage 3: top row and vertical difference, at most 16 x 1023 each
  logic [13:0]        top_q [2][3];
  logic signed [14:0] down_q [2][3];

  always_ff @(posedge pipe_clk) begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        top_q[f][ch] <= {left_q[f][ch], 4'd0} + 14'(across_product_q[f][ch][0]);
        down_q[f][ch] <= {left_rise_q[f][ch], 4'd0} + across_product_q[f][ch][1] - across_product_q[f][ch][0];
      end
    end
  end

  // Stage 4: vertical products
  // The row for bit 3 of fy is only selected here and added with the
  // rounding, which has the time for it.
  logic [13:0]        upper_q [2][3];
  logic signed [17:0] down_product_q [2][3];
  logic signed [14:0] down_row_q [2][3];

  always_ff @(posedge pipe_clk) begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        upper_q[f][ch] <= top_q[f][ch];
        down_product_q[f][ch] <= $signed({1'b0, fy_q[f][ch][2:0]}) * down_q[f][ch];
        down_row_q[f][ch] <= fy_q[f][ch][3] ? down_q[f][ch] : 15'sd0;
      end
    end
  end

  // Stage 5: rounded samples
  logic [17:0] sample_sum [2][3];
  logic [9:0]  bilinear_q [2][3];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        sample_sum[f][ch] = {upper_q[f][ch], 4'd0} + 18'(down_product_q[f][ch]) + 18'({down_row_q[f][ch], 3'd0}) + 18'd128;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        bilinear_q[f][ch] <= sample_sum[f][ch][17:8];
      end
    end
  end

  // Stage 6: step from frame A to frame B, one copy for each product
  logic [9:0]         start_q [3];
  logic signed [10:0] change_q [3][2];

  always_ff @(posedge pipe_clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      start_q[ch] <= bilinear_q[0][ch];
      for (int h = 0; h < 2; h++) begin
        change_q[ch][h] <= difference(bilinear_q[1][ch], bilinear_q[0][ch]);
      end
    end
  end

  // Stage 7: blend products
  logic [9:0]         blend_start_q [3];
  logic signed [10:0] blend_change_q [3];
  logic               blend_whole_q [3];
  logic signed [14:0] blend_high_q [3];
  logic signed [14:0] blend_low_q [3];

  always_ff @(posedge pipe_clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      blend_start_q[ch] <= start_q[ch];
      blend_change_q[ch] <= change_q[ch][1];
      blend_whole_q[ch] <= alpha_q[ch][8];
      blend_high_q[ch] <= $signed({1'b0, alpha_q[ch][7:4]}) * change_q[ch][1];
      blend_low_q[ch] <= $signed({1'b0, alpha_q[ch][3:0]}) * change_q[ch][0];
    end
  end

  // Stage 8: blend sum
  // Alpha is at most 256, so bit 8 is set only with the low bits clear and
  // the high product zero. It then stands for 16 times the step, which is
  // ORed in instead of added.
  logic signed [14:0] blend_high [3];
  logic [18:0]        blend_sum [3];

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      blend_high[ch] = blend_high_q[ch] | ({blend_change_q[ch], 4'd0} & {15{blend_whole_q[ch]}});
      blend_sum[ch] = {1'b0, blend_start_q[ch], 8'd0} + {blend_high[ch], 4'd0} + 19'(blend_low_q[ch]) + 19'd128;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      out_pixel[10*ch +: 10] <= blend_sum[ch][17:8];
    end
  end

endmodule
