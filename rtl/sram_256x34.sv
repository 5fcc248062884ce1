// 34-bit single-port memory with registers at every macro pin
module sram_256x34 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [33:0] wdata_q;
  logic [33:0] macro_rdata;
  logic        read_q;

  // input registers
  always_ff @(posedge clk) begin
    ce_q <= ce;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // output register, loaded only by a read
  always_ff @(posedge clk) begin
    read_q <= ce_q & ~we_q;
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
