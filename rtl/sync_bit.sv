// Two-flop synchronizer for a level or a toggle
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_1;

  always_ff @(posedge clk) begin
    stage_1 <= d;
    q <= stage_1;
  end

endmodule
