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
  // The weights are registered once for each multiplier group, so that no
  // weight bit fans out across the whole lane.
  logic [29:0] sample_q [2][4];
  logic [3:0]  fx_in_q;
  logic [3:0]  fx_q [2][2];
  logic [3:0]  fy_q [2][2];
  logic [8:0]  alpha_q [5][3];

  always_ff @(posedge pipe_clk) begin
    sample_q[0][0] <= in_region_a[30*P00 +: 30];
    sample_q[0][1] <= in_region_a[30*P01 +: 30];
    sample_q[0][2] <= in_region_a[30*P10 +: 30];
    sample_q[0][3] <= in_region_a[30*P11 +: 30];
    sample_q[1][0] <= in_region_b[30*P00 +: 30];
    sample_q[1][1] <= in_region_b[30*P01 +: 30];
    sample_q[1][2] <= in_region_b[30*P10 +: 30];
    sample_q[1][3] <= in_region_b[30*P11 +: 30];
    fx_in_q <= in_fx;
    for (int f = 0; f < 2; f++) begin
      for (int r = 0; r < 2; r++) begin
        fx_q[f][r] <= fx_in_q;
      end
    end
    for (int ch = 0; ch < 3; ch++) begin
      alpha_q[0][ch] <= in_alpha;
    end
    for (int s = 1; s < 5; s++) begin
      alpha_q[s] <= alpha_q[s-1];
    end
  end

  // fy is used three stages after the samples
  logic [3:0] fy_delay [3];

  always_ff @(posedge pipe_clk) begin
    fy_delay[0] <= in_fy;
    fy_delay[1] <= fy_delay[0];
    fy_delay[2] <= fy_delay[1];
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 2; ch++) begin
        fy_q[f][ch] <= fy_delay[2];
      end
    end
  end

  // Each bilinear pair is written as base * 16 + weight * (next - base),
  // which equals (16 - weight) * base + weight * next exactly and needs one
  // multiplier instead of two. The blend keeps its two products, since its
  // 9-bit weight leaves no time for an add in the same stage.

  // horizontal differences
  logic [9:0]         base_q [2][3][2];
  logic signed [10:0] step_q [2][3][2];

  always_ff @(posedge pipe_clk) begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        for (int r = 0; r < 2; r++) begin
          base_q[f][ch][r] <= sample_q[f][2*r][10*ch +: 10];
          step_q[f][ch][r] <= $signed({1'b0, sample_q[f][2*r+1][10*ch +: 10]}) - $signed({1'b0, sample_q[f][2*r][10*ch +: 10]});
        end
      end
    end
  end

  // horizontal sums, at most 16 x 1023
  logic [13:0] across_q [2][3][2];
  logic signed [15:0] across_sum [2][3][2];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        for (int r = 0; r < 2; r++) begin
          across_sum[f][ch][r] = $signed({2'b00, base_q[f][ch][r], 4'd0}) + $signed({1'b0, fx_q[f][r]}) * step_q[f][ch][r];
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        for (int r = 0; r < 2; r++) begin
          across_q[f][ch][r] <= across_sum[f][ch][r][13:0];
        end
      end
    end
  end

  // vertical differences
  logic [13:0]        top_q [2][3];
  logic signed [14:0] down_q [2][3];

  always_ff @(posedge pipe_clk) begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        top_q[f][ch] <= across_q[f][ch][0];
        down_q[f][ch] <= $signed({1'b0, across_q[f][ch][1]}) - $signed({1'b0, across_q[f][ch][0]});
      end
    end
  end

  // rounded samples
  logic signed [20:0] sample_sum [2][3];
  logic [9:0]         bilinear_q [2][3];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int ch = 0; ch < 3; ch++) begin
        sample_sum[f][ch] = $signed({3'b000, top_q[f][ch], 4'd0}) + $signed({1'b0, fy_q[f][ch / 2]}) * down_q[f][ch] + 21'sd128;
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

  logic [8:0] alpha_rest_q [3];

  always_ff @(posedge pipe_clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      alpha_rest_q[ch] <= 9'd256 - alpha_q[3][ch];
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      blend_a_q[ch] <= alpha_rest_q[ch] * bilinear_q[0][ch];
      blend_b_q[ch] <= alpha_q[4][ch] * bilinear_q[1][ch];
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
