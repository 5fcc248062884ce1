// One interpolation lane: one 4K pixel a cycle at one instant.
// The lane takes its 2 x 2 samples of each frame out of the 3 x 3 regions that
// both color windows broadcast, interpolates them bilinearly and blends the two
// frames with alpha. The bilinear weights are applied first across and then
// down, which gives exactly the four-product sum because nothing is rounded in
// between. Every multiplier stage is followed by a register of its own.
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
  logic [6:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[5:0], in_valid};
    end
  end

  assign out_valid = valid_q[6];

  // datapath clock
  logic pipe_clk;
  logic pipe_enable;

  assign pipe_enable = in_valid | (|valid_q[5:0]);

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .test_mode (test_mode),
    .gated_clk (pipe_clk)
  );

  // samples, frame-major: [frame][corner], corner = 2*row + column
  logic [29:0] sample_q [2][4];
  logic [3:0]  fx_q;
  logic [4:0]  fx_left_q;
  logic [3:0]  fy_q [3];
  logic [4:0]  fy_top_q [3];
  logic [8:0]  alpha_q [5];
  logic [8:0]  alpha_a_q [5];

  always_ff @(posedge pipe_clk) begin
    sample_q[0][0] <= in_region_a[30*P00 +: 30];
    sample_q[0][1] <= in_region_a[30*P01 +: 30];
    sample_q[0][2] <= in_region_a[30*P10 +: 30];
    sample_q[0][3] <= in_region_a[30*P11 +: 30];
    sample_q[1][0] <= in_region_b[30*P00 +: 30];
    sample_q[1][1] <= in_region_b[30*P01 +: 30];
    sample_q[1][2] <= in_region_b[30*P10 +: 30];
    sample_q[1][3] <= in_region_b[30*P11 +: 30];
    fx_q <= in_fx;
    fx_left_q <= 5'd16 - {1'b0, in_fx};
    fy_q[0] <= in_fy;
    fy_q[1] <= fy_q[0];
    fy_q[2] <= fy_q[1];
    fy_top_q[0] <= 5'd16 - {1'b0, in_fy};
    fy_top_q[1] <= fy_top_q[0];
    fy_top_q[2] <= fy_top_q[1];
    alpha_q[0] <= in_alpha;
    alpha_a_q[0] <= 9'd256 - in_alpha;
    for (int s = 1; s < 5; s++) begin
      alpha_q[s] <= alpha_q[s-1];
      alpha_a_q[s] <= alpha_a_q[s-1];
    end
  end

  // horizontal products
  logic [14:0] left_q [2][3][2];
  logic [13:0] right_q [2][3][2];

  always_ff @(posedge pipe_clk) begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        for (int r = 0; r < 2; r++) begin
          left_q[f][ch][r] <= fx_left_q * sample_q[f][2*r][10*ch +: 10];
          right_q[f][ch][r] <= fx_q * sample_q[f][2*r+1][10*ch +: 10];
        end
      end
    end
  end

  // horizontal sums, at most 16 x 1023
  logic [13:0] across_q [2][3][2];

  always_ff @(posedge pipe_clk) begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        for (int r = 0; r < 2; r++) begin
          across_q[f][ch][r] <= 14'(left_q[f][ch][r] + 15'(right_q[f][ch][r]));
        end
      end
    end
  end

  // vertical products
  logic [17:0] top_q [2][3];
  logic [17:0] bottom_q [2][3];

  always_ff @(posedge pipe_clk) begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        top_q[f][ch] <= fy_top_q[2] * across_q[f][ch][0];
        bottom_q[f][ch] <= fy_q[2] * across_q[f][ch][1];
      end
    end
  end

  // rounded samples
  logic [17:0] sample_sum [2][3];
  logic [9:0]  bilinear_q [2][3];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        sample_sum[f][ch] = top_q[f][ch] + bottom_q[f][ch] + 18'd128;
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

  // blend products
  logic [17:0] blend_a_q [3];
  logic [17:0] blend_b_q [3];

  always_ff @(posedge pipe_clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      blend_a_q[ch] <= alpha_a_q[4] * bilinear_q[0][ch];
      blend_b_q[ch] <= alpha_q[4] * bilinear_q[1][ch];
    end
  end

  // blend sum
  logic [17:0] blend_sum [3];

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      blend_sum[ch] = blend_a_q[ch] + blend_b_q[ch] + 18'd128;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      out_pixel[10*ch +: 10] <= blend_sum[ch][17:8];
    end
  end

endmodule
