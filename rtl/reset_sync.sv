// Reset release synchronizer, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [2:0] stages;

  // The flops have no asynchronous reset, so the assertion also takes three
  // clock edges to reach the domain.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_async_n};
  end

  assign rst_n = test_mode ? rst_async_n : stages[2];

endmodule
