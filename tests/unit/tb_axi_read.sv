// Unit bench of axi_read: routing, priority, the outstanding cap, errors,
// the drain after a core reset with reads open, and a fabric reset.
`timescale 1ns/1ps

module tb_axi_read;

  localparam real CORE_HALF = 0.339;

  logic clk = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic pass_start = 1'b0;
  logic pass_abort = 1'b0;

  logic [3:0]       rd_req_valid = '0;
  logic [3:0]       rd_req_ready;
  logic [3:0][31:0] rd_req_addr = '0;
  logic [3:0][3:0]  rd_req_len = '0;
  logic [3:0]       rd_beat_valid;
  logic [255:0]     rd_beat_data;
  logic             rd_port_ready;
  logic             rd_error;
  logic             fabric_mid;

  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [1:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [3:0]   axi_arqos;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [1:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;

  int errors = 0;

  axi_read dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .test_mode     (1'b0),
    .pass_start    (pass_start),
    .pass_abort    (pass_abort),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_req_len    (rd_req_len),
    .rd_beat_valid (rd_beat_valid),
    .rd_beat_data  (rd_beat_data),
    .rd_port_ready (rd_port_ready),
    .rd_error      (rd_error),
    .fabric_mid    (fabric_mid),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arqos     (axi_arqos),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast)
  );

  // Clocks: the fabric edge falls in the same time step as every second
  // core edge, with no delta between them.
  always begin
    #(CORE_HALF);
    clk = 1'b1;
    clk_fabric = ~clk_fabric;
    #(CORE_HALF);
    clk = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
  endtask

  // Target model
  // Bursts are answered in the order taken, after a set latency, with the
  // beat's address in the low word of its data.
  int latency = 4;
  logic error_beat = 1'b0;
  logic [31:0] burst_addr [$];
  logic [3:0]  burst_len [$];
  logic [1:0]  burst_id [$];
  longint      burst_time [$];
  longint      fabric_cycle = 0;
  int          open_nonpanel = 0;
  int          max_nonpanel = 0;
  int          beats_sent = 0;

  always @(posedge clk_fabric) begin
    fabric_cycle <= fabric_cycle + 1;
    if (!rst_fabric_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      burst_addr.delete();
      burst_len.delete();
      burst_id.delete();
      burst_time.delete();
      open_nonpanel = 0;
    end else begin
      axi_arready <= 1'b1;
      if (axi_arvalid && axi_arready) begin
        burst_addr.push_back(axi_araddr);
        burst_len.push_back(axi_arlen[3:0]);
        burst_id.push_back(axi_arid);
        burst_time.push_back(fabric_cycle + latency);
        if (axi_arid != 2'd0) begin
          open_nonpanel += axi_arlen + 1;
        end
        if (axi_arqos != ((axi_arid == 2'd0) ? 4'd15 : 4'd0)) fail("wrong ARQOS");
        if (axi_araddr[4:0] != 5'd0) fail("unaligned ARADDR");
      end
      if (open_nonpanel > max_nonpanel) max_nonpanel = open_nonpanel;
      if (axi_rvalid && axi_rready) begin
        beats_sent++;
        if (axi_rid != 2'd0) open_nonpanel--;
        if (axi_rlast) begin
          burst_addr.pop_front();
          burst_len.pop_front();
          burst_id.pop_front();
          burst_time.pop_front();
        end else begin
          burst_addr[0] = burst_addr[0] + 32;
          burst_len[0] = burst_len[0] - 1;
        end
      end
      axi_rvalid <= 1'b0;
      if (burst_addr.size() > 0 && burst_time[0] <= fabric_cycle) begin
        axi_rvalid <= 1'b1;
        axi_rid <= burst_id[0];
        axi_rdata <= {224'd0, burst_addr[0]};
        axi_rlast <= burst_len[0] == 4'd0;
        axi_rresp <= error_beat ? 2'b10 : 2'b00;
      end
    end
  end

  // Client model
  logic [31:0] expected [4][$];
  int beats_seen [4] = '{0, 0, 0, 0};
  logic expect_none = 1'b0;

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst_n && rd_beat_valid[k]) begin
        beats_seen[k]++;
        if (expect_none) begin
          fail($sformatf("beat for client %0d while none is due", k));
        end else if (expected[k].size() == 0) begin
          fail($sformatf("unexpected beat for client %0d", k));
        end else begin
          if (rd_beat_data[31:0] != expected[k][0]) begin
            fail($sformatf("client %0d got %h, expected %h", k, rd_beat_data[31:0], expected[k][0]));
          end
          void'(expected[k].pop_front());
        end
      end
    end
    if (rd_beat_valid != 4'd0 && !fabric_mid) fail("beat pulse outside the first core cycle");
  end

  // Requests are driven with blocking writes at the falling edge and their
  // ready is sampled just after, away from the flops' updates.
  task automatic request(input int client, input logic [31:0] addr, input int len);
    @(negedge clk);
    rd_req_valid[client] = 1'b1;
    rd_req_addr[client] = addr;
    rd_req_len[client] = len[3:0];
    #0.05;
    while (!rd_req_ready[client]) begin
      @(negedge clk);
      #0.05;
    end
    @(negedge clk);
    rd_req_valid[client] = 1'b0;
    for (int b = 0; b <= len; b++) begin
      expected[client].push_back(addr + 32 * b);
    end
  endtask

  task automatic wait_clean(input int cycles);
    int waited = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()) != 0) begin
      @(negedge clk);
      waited++;
      if (waited > cycles) begin
        fail("beats missing");
        return;
      end
    end
  endtask

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    // Reset and a pass
    repeat (10) @(negedge clk);
    rst_fabric_n = 1'b1;
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    if (!rd_port_ready) fail("port not ready after reset");
    @(negedge clk);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;

    // Routing by ID
    fork
      request(1, 32'h0001_0000, 3);
      request(2, 32'h0002_0000, 1);
      request(3, 32'h0003_0000, 0);
      request(0, 32'h0000_1000, 1);
    join
    wait_clean(200);
    $display("routing checked");

    // Panel ahead of waiting requests: two requests wait together.
    latency = 2;
    @(negedge clk);
    rd_req_valid[1] = 1'b1;
    rd_req_addr[1] = 32'h0001_1000;
    rd_req_len[1] = 4'd0;
    rd_req_valid[0] = 1'b1;
    rd_req_addr[0] = 32'h0000_2000;
    rd_req_len[0] = 4'd1;
    #0.05;
    while (!(rd_req_ready[0] || rd_req_ready[1])) begin
      @(negedge clk);
      #0.05;
    end
    if (!rd_req_ready[0] || rd_req_ready[1]) fail("panel request not granted first");
    @(negedge clk);
    rd_req_valid[0] = 1'b0;
    expected[0].push_back(32'h0000_2000);
    expected[0].push_back(32'h0000_2020);
    #0.05;
    while (!rd_req_ready[1]) begin
      @(negedge clk);
      #0.05;
    end
    @(negedge clk);
    rd_req_valid[1] = 1'b0;
    expected[1].push_back(32'h0001_1000);
    wait_clean(200);
    $display("priority checked");

    // Cap of 240 beats: 20 requests of 16 beats against a slow target
    latency = 300;
    for (int n = 0; n < 20; n++) begin
      request(2, 32'h0010_0000 + 512 * n, 15);
    end
    wait_clean(4000);
    if (max_nonpanel > 240) fail($sformatf("%0d non-panel beats open", max_nonpanel));
    if (max_nonpanel < 200) fail($sformatf("cap too tight, %0d beats open", max_nonpanel));
    $display("cap checked, %0d beats open at most", max_nonpanel);

    // Drain after a core reset with four 4-beat reads open
    // Seen to fail against a copy of the RTL that never started the drain:
    // the port was ready at once and the stale beats reached the client.
    latency = 60;
    beats_sent = 0;
    for (int n = 0; n < 4; n++) begin
      request(1, 32'h0020_0000 + 128 * n, 3);
    end
    repeat (8) @(negedge clk);
    if (beats_sent != 0) fail("beats came back too early for the drain test");
    rst_n = 1'b0;
    expect_none = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < 4; k++) expected[k].delete();
    @(negedge clk);
    if (rd_port_ready) fail("port ready right after a core reset");
    while (!rd_port_ready) @(negedge clk);
    if (beats_sent != 16) fail($sformatf("port ready after %0d of 16 stale beats", beats_sent));
    expect_none = 1'b0;
    latency = 3;
    @(negedge clk);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    request(1, 32'h0030_0000, 1);
    request(0, 32'h0000_3000, 0);
    wait_clean(200);
    $display("drain checked");

    // Sticky error
    if (rd_error) fail("error before any bad response");
    error_beat = 1'b1;
    request(3, 32'h0040_0000, 0);
    wait_clean(200);
    error_beat = 1'b0;
    repeat (4) @(negedge clk);
    if (!rd_error) fail("error response not seen");

    // Fabric reset
    latency = 40;
    request(1, 32'h0050_0000, 3);
    repeat (4) @(negedge clk);
    rst_fabric_n = 1'b0;
    @(negedge clk);
    pass_abort = 1'b1;
    @(negedge clk);
    pass_abort = 1'b0;
    expected[1].delete();
    repeat (6) @(negedge clk);
    if (rd_port_ready) fail("port ready in fabric reset");
    if (axi_arvalid || axi_rready) fail("link active in fabric reset");
    if (rd_error) fail("error kept through a fabric reset");
    rst_fabric_n = 1'b1;
    latency = 3;
    repeat (6) @(negedge clk);
    if (!rd_port_ready) fail("port not ready after fabric reset");
    request(0, 32'h0000_4000, 1);
    wait_clean(200);
    $display("fabric reset checked");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
