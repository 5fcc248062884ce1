// AXI write port of the frame writer.
// Every write is a single-beat burst, so a core reset never leaves a burst
// half sent. The fabric side takes one beat a fabric cycle, when its AW and W
// registers are both free, and counts the writes that await a response.
module axi_write (
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         test_mode,
  input  logic         fabric_mid,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [31:0]  wr_addr,
  input  logic [255:0] wr_data,
  output logic         wr_idle,
  output logic         wr_error,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  logic         took;
  logic         take;
  logic         aw_valid;
  logic [26:0]  aw_addr;
  logic         w_valid;
  logic [255:0] w_data;
  logic         bready;
  logic [8:0]   open_writes;
  logic         error_seen;
  logic         data_clk;
  logic         response;

  // Core side
  // The frame writer holds its beat until wr_ready, which comes on the
  // mid-cycle edge after the fabric edge that took it.
  assign wr_ready = fabric_mid & took;
  assign wr_idle = open_writes == 9'd0;
  assign wr_error = error_seen;

  // Address and data channels
  // At most 256 writes wait for a response, so the count never wraps.
  assign take = wr_valid & (~aw_valid | axi_awready) & (~w_valid | axi_wready) & ~open_writes[8];

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      took <= 1'b0;
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      took <= take;
      if (take) begin
        aw_valid <= 1'b1;
      end else if (axi_awready) begin
        aw_valid <= 1'b0;
      end
      if (take) begin
        w_valid <= 1'b1;
      end else if (axi_wready) begin
        w_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (take) begin
      aw_addr <= wr_addr[31:5];
    end
  end

  clock_gate u_data_gate (
    .clk       (clk_fabric),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    w_data <= wr_data;
  end

  // Handshakes are low from the first cycle of a fabric reset.
  assign axi_awvalid = aw_valid & rst_fabric_n;
  assign axi_awaddr = {aw_addr, 5'd0};
  assign axi_awlen = 8'd0;
  assign axi_wvalid = w_valid & rst_fabric_n;
  assign axi_wdata = w_data;
  assign axi_wstrb = {32{w_valid}};
  assign axi_wlast = w_valid;

  // Responses
  assign response = axi_bvalid & bready;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      bready <= 1'b0;
      open_writes <= 9'd0;
      error_seen <= 1'b0;
    end else begin
      bready <= 1'b1;
      open_writes <= open_writes + (take ? 9'd1 : 9'd0) - (response ? 9'd1 : 9'd0);
      if (response && axi_bresp != 2'b00) begin
        error_seen <= 1'b1;
      end
    end
  end

  assign axi_bready = bready & rst_fabric_n;

endmodule
