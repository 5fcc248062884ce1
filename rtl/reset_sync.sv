// Reset release synchronizer, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [2:0] stages;
  logic       test_mode_n;

  // The flops have no asynchronous reset, so the assertion also takes three
  // clock edges to reach the domain.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_async_n};
  end

  // rst_n = test_mode ? rst_async_n : stages[2], built from kit cells that
  // synthesis keeps: an AND-OR whose bypass term is an AND with test_mode, so
  // that with test_mode at 0 the raw reset reaches no register. A mux left to
  // synthesis was mapped with a consensus term (rst_async_n | stages[2]),
  // which kept a structural path from the raw reset in the functional mode.
  INVx1_ASAP7_75t_L u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass_ao (
    .A1 (test_mode),
    .A2 (rst_async_n),
    .B1 (test_mode_n),
    .B2 (stages[2]),
    .Y  (rst_n)
  );

endmodule
