// Eight vector rows behind plain single-port ports, one port a row
module vector_rows (
  input  logic          clk,
  input  logic [7:0]    row_ce,
  input  logic [7:0]    row_we,
  input  logic [63:0]   row_addr,
  input  logic [271:0]  row_wdata,
  output logic [271:0]  row_rdata
);

  sram_256x34 u_row_0 (
    .clk   (clk),
    .ce    (row_ce[0]),
    .we    (row_we[0]),
    .addr  (row_addr[7:0]),
    .wdata (row_wdata[33:0]),
    .rdata (row_rdata[33:0])
  );

  sram_256x34 u_row_1 (
    .clk   (clk),
    .ce    (row_ce[1]),
    .we    (row_we[1]),
    .addr  (row_addr[15:8]),
    .wdata (row_wdata[67:34]),
    .rdata (row_rdata[67:34])
  );

  sram_256x34 u_row_2 (
    .clk   (clk),
    .ce    (row_ce[2]),
    .we    (row_we[2]),
    .addr  (row_addr[23:16]),
    .wdata (row_wdata[101:68]),
    .rdata (row_rdata[101:68])
  );

  sram_256x34 u_row_3 (
    .clk   (clk),
    .ce    (row_ce[3]),
    .we    (row_we[3]),
    .addr  (row_addr[31:24]),
    .wdata (row_wdata[135:102]),
    .rdata (row_rdata[135:102])
  );

  sram_256x34 u_row_4 (
    .clk   (clk),
    .ce    (row_ce[4]),
    .we    (row_we[4]),
    .addr  (row_addr[39:32]),
    .wdata (row_wdata[169:136]),
    .rdata (row_rdata[169:136])
  );

  sram_256x34 u_row_5 (
    .clk   (clk),
    .ce    (row_ce[5]),
    .we    (row_we[5]),
    .addr  (row_addr[47:40]),
    .wdata (row_wdata[203:170]),
    .rdata (row_rdata[203:170])
  );

  sram_256x34 u_row_6 (
    .clk   (clk),
    .ce    (row_ce[6]),
    .we    (row_we[6]),
    .addr  (row_addr[55:48]),
    .wdata (row_wdata[237:204]),
    .rdata (row_rdata[237:204])
  );

  sram_256x34 u_row_7 (
    .clk   (clk),
    .ce    (row_ce[7]),
    .we    (row_we[7]),
    .addr  (row_addr[63:56]),
    .wdata (row_wdata[271:238]),
    .rdata (row_rdata[271:238])
  );

endmodule
