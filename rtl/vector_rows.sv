// Eight vector rows behind plain single-port ports, one port a row. Rows 0 to 5
// hold a matcher winner (11 bits) and rows 6 and 7 a vote result (16 bits).
module vector_rows (
  input  logic         clk,
  input  logic [7:0]   row_ce,
  input  logic [7:0]   row_we,
  input  logic [63:0]  row_addr,
  input  logic [97:0]  row_wdata,
  output logic [97:0]  row_rdata
);

  sram_256x34 #(
    .WIDTH (11)
  ) u_row_0 (
    .clk   (clk),
    .ce    (row_ce[0]),
    .we    (row_we[0]),
    .addr  (row_addr[7:0]),
    .wdata (row_wdata[10:0]),
    .rdata (row_rdata[10:0])
  );

  sram_256x34 #(
    .WIDTH (11)
  ) u_row_1 (
    .clk   (clk),
    .ce    (row_ce[1]),
    .we    (row_we[1]),
    .addr  (row_addr[15:8]),
    .wdata (row_wdata[21:11]),
    .rdata (row_rdata[21:11])
  );

  sram_256x34 #(
    .WIDTH (11)
  ) u_row_2 (
    .clk   (clk),
    .ce    (row_ce[2]),
    .we    (row_we[2]),
    .addr  (row_addr[23:16]),
    .wdata (row_wdata[32:22]),
    .rdata (row_rdata[32:22])
  );

  sram_256x34 #(
    .WIDTH (11)
  ) u_row_3 (
    .clk   (clk),
    .ce    (row_ce[3]),
    .we    (row_we[3]),
    .addr  (row_addr[31:24]),
    .wdata (row_wdata[43:33]),
    .rdata (row_rdata[43:33])
  );

  sram_256x34 #(
    .WIDTH (11)
  ) u_row_4 (
    .clk   (clk),
    .ce    (row_ce[4]),
    .we    (row_we[4]),
    .addr  (row_addr[39:32]),
    .wdata (row_wdata[54:44]),
    .rdata (row_rdata[54:44])
  );

  sram_256x34 #(
    .WIDTH (11)
  ) u_row_5 (
    .clk   (clk),
    .ce    (row_ce[5]),
    .we    (row_we[5]),
    .addr  (row_addr[47:40]),
    .wdata (row_wdata[65:55]),
    .rdata (row_rdata[65:55])
  );

  sram_256x34 #(
    .WIDTH (16)
  ) u_row_6 (
    .clk   (clk),
    .ce    (row_ce[6]),
    .we    (row_we[6]),
    .addr  (row_addr[55:48]),
    .wdata (row_wdata[81:66]),
    .rdata (row_rdata[81:66])
  );

  sram_256x34 #(
    .WIDTH (16)
  ) u_row_7 (
    .clk   (clk),
    .ce    (row_ce[7]),
    .we    (row_we[7]),
    .addr  (row_addr[63:56]),
    .wdata (row_wdata[97:82]),
    .rdata (row_rdata[97:82])
  );

endmodule
