// Two-clock 128 x 64 register file with registers at every macro pin
module regfile_128x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic        ren_q;
  logic [6:0]  raddr_q;
  logic        read_q;
  logic [63:0] macro_rdata;

  // write side
  always_ff @(posedge wclk) begin
    wen_q <= wen;
    waddr_q <= waddr;
    wdata_q <= wdata;
  end

  // read side
  always_ff @(posedge rclk) begin
    ren_q <= ren;
    raddr_q <= raddr;
    read_q <= ren_q;
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (wen_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (ren_q),
    .raddr_in  (raddr_q),
    .rdata_out (macro_rdata)
  );

endmodule
