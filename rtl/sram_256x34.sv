// 34-bit single-port memory with registers at every macro pin; WIDTH low bits in use
module sram_256x34 #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  logic             ce_q;
  logic             we_q;
  logic [7:0]       addr_q;
  logic [WIDTH-1:0] wdata_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]      macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             read_q;

  // input registers
  always_ff @(posedge clk) begin
    ce_q <= ce;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // The macro's bits above WIDTH are written 0 and never read.
  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (34'(wdata_q)),
    .rd_out  (macro_rdata)
  );

  // output register, loaded only by a read
  always_ff @(posedge clk) begin
    read_q <= ce_q & ~we_q;
    if (read_q) begin
      rdata <= macro_rdata[WIDTH-1:0];
    end
  end

endmodule
