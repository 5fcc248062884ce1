// Unit bench of frame_writer and axi_write: pixels of both phases, in the
// split filter's order, and vector words go out as beats at the subframe and
// vector field addresses, and writes_done waits for the last response.
`timescale 1ns/1ps

module tb_frame_writer;

  localparam real CORE_HALF = 0.339;
  localparam int BW = 8;
  localparam int BH = 3;
  localparam int COLUMNS = BW * 8;
  localparam int ROWS = BH * 8;
  localparam logic [31:0] SET_BASE = 32'h0001_0fe0;
  localparam logic [31:0] VEC_BASE = 32'h0003_0000;

  logic clk = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic pass_start = 1'b0;

  logic        sub_valid = 1'b0;
  logic        sub_ready;
  logic        sub_phase = 1'b0;
  logic [10:0] sub_row = '0;
  logic [10:0] sub_col = '0;
  logic [29:0] sub_pixel = '0;
  logic        vec_valid = 1'b0;
  logic        vec_ready;
  logic [7:0]  vec_bx = '0;
  logic [7:0]  vec_by = '0;
  logic [31:0] vec_word = '0;

  logic         wr_valid;
  logic         wr_ready;
  logic [31:0]  wr_addr;
  logic [255:0] wr_data;
  logic         wr_idle;
  logic         wr_error;
  logic         writes_done;
  logic         fabric_mid;

  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;

  logic [3:0]  unused_ready;
  logic [3:0]  unused_beats;
  logic [255:0] unused_data;
  logic        unused_port;
  logic        unused_error;
  logic        unused_arvalid;
  logic [1:0]  unused_arid;
  logic [31:0] unused_araddr;
  logic [7:0]  unused_arlen;
  logic [3:0]  unused_arqos;
  logic        unused_rready;

  int errors = 0;

  // The read port supplies the fabric phase.
  axi_read u_axi_read (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .test_mode     (1'b0),
    .pass_start    (1'b0),
    .pass_abort    (1'b0),
    .rd_req_valid  (4'd0),
    .rd_req_ready  (unused_ready),
    .rd_req_addr   ('0),
    .rd_req_len    ('0),
    .rd_beat_valid (unused_beats),
    .rd_beat_data  (unused_data),
    .rd_port_ready (unused_port),
    .rd_error      (unused_error),
    .fabric_mid    (fabric_mid),
    .axi_arvalid   (unused_arvalid),
    .axi_arready   (1'b0),
    .axi_arid      (unused_arid),
    .axi_araddr    (unused_araddr),
    .axi_arlen     (unused_arlen),
    .axi_arqos     (unused_arqos),
    .axi_rvalid    (1'b0),
    .axi_rready    (unused_rready),
    .axi_rid       (2'd0),
    .axi_rdata     ('0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0)
  );

  frame_writer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .pass_start    (pass_start),
    .pass_abort    (1'b0),
    .out_base      (SET_BASE),
    .vec_out_base  (VEC_BASE),
    .width_blocks  (8'(BW)),
    .height_blocks (8'(BH)),
    .plane_beats   (18'(BW * BH * 8)),
    .sub_valid     (sub_valid),
    .sub_ready     (sub_ready),
    .sub_phase     (sub_phase),
    .sub_row       (sub_row),
    .sub_col       (sub_col),
    .sub_pixel     (sub_pixel),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_bx        (vec_bx),
    .vec_by        (vec_by),
    .vec_word      (vec_word),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_idle       (wr_idle),
    .writes_done   (writes_done)
  );

  axi_write u_axi_write (
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .test_mode    (1'b0),
    .fabric_mid   (fabric_mid),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_idle      (wr_idle),
    .wr_error     (wr_error),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (2'b00)
  );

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

  function automatic logic [29:0] pixel_value(input int phase, input int i, input int j);
    return {8'(i * 7 + j * 3 + phase * 5), 1'(phase), 10'(i), 11'(j)};
  endfunction

  function automatic logic [31:0] vector_value(input int bx, input int by);
    return {8'h5a, 8'(by), 8'(bx), 8'hc3};
  endfunction

  // Target model
  // Write addresses and data are paired in order, whichever comes first;
  // the response comes a few cycles later.
  logic [31:0] memory [logic [31:0]];
  logic [31:0] aw_queue [$];
  logic [255:0] w_queue [$];
  int          open_writes = 0;
  int          beats_written = 0;
  int          b_delay = 0;

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      axi_awready <= ($urandom % 4) != 0;
      axi_wready <= ($urandom % 4) != 0;
      if (axi_awvalid && axi_awready) begin
        aw_queue.push_back(axi_awaddr);
        if (axi_awlen > 8'd15) fail("burst longer than 16 beats");
        if ({1'b0, axi_awaddr[11:5]} + axi_awlen[7:0] > 8'd127) fail("burst crosses 4 KB");
      end
      if (axi_wvalid && axi_wready) begin
        if (axi_wstrb != '1) fail("strobes not all set");
        if (!axi_wlast) fail("single beat without WLAST");
        w_queue.push_back(axi_wdata);
      end
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        for (int w = 0; w < 8; w++) begin
          memory[aw_queue[0] + 4 * w] = w_queue[0][32 * w +: 32];
        end
        void'(aw_queue.pop_front());
        void'(w_queue.pop_front());
        open_writes++;
        beats_written++;
      end
      if (axi_bvalid && axi_bready) begin
        open_writes--;
      end
      axi_bvalid <= 1'b0;
      if (open_writes > 0) begin
        if (b_delay == 0) begin
          axi_bvalid <= 1'b1;
          b_delay = $urandom % 6;
        end else begin
          b_delay--;
        end
      end
    end
  end

  // Pixel source: groups of 8 columns, column by column and top to bottom,
  // phases interleaved. Phase-1 rows of stripe a are 8a-1 to 8a+6, from row 0
  // in the first stripe and to row 8a+7 in the last.
  // Each call starts at a falling edge and returns at the falling edge after
  // its transfer, so pixels can follow each other every cycle.
  task automatic send_pixel(input int phase, input int i, input int j);
    sub_valid = 1'b1;
    sub_phase = phase[0];
    sub_row = 11'(i);
    sub_col = 11'(j);
    sub_pixel = pixel_value(phase, i, j);
    #0.05;
    while (!sub_ready) begin
      @(negedge clk);
      #0.05;
    end
    @(negedge clk);
  endtask

  task automatic send_vector(input int bx, input int by);
    @(negedge clk);
    vec_valid = 1'b1;
    vec_bx = 8'(bx);
    vec_by = 8'(by);
    vec_word = vector_value(bx, by);
    #0.05;
    while (!vec_ready) begin
      @(negedge clk);
      #0.05;
    end
    @(negedge clk);
    vec_valid = 1'b0;
  endtask

  initial begin
    #40000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    int waited;
    logic [31:0] address;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (4) @(negedge clk);
    @(negedge clk);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;

    fork
      begin
        @(negedge clk);
        for (int a = 0; a < BH; a++) begin
          int first_1;
          int last_1;
          first_1 = (a == 0) ? 0 : 8 * a - 1;
          last_1 = (a == BH - 1) ? 8 * a + 7 : 8 * a + 6;
          for (int j = 0; j < COLUMNS; j++) begin
            for (int k = 0; k < 9; k++) begin
              if (k < 8) send_pixel(0, 8 * a + k, j);
              if (first_1 + k <= last_1) send_pixel(1, first_1 + k, j);
            end
          end
        end
        sub_valid = 1'b0;
      end
      begin
        for (int by = 0; by < BH; by++) begin
          for (int bx = 0; bx < BW; bx++) begin
            repeat ($urandom % 40) @(negedge clk);
            send_vector(bx, by);
          end
        end
      end
    join

    waited = 0;
    while (!writes_done && waited < 2000) begin
      @(negedge clk);
      if (writes_done && open_writes != 0) fail("writes_done before every response");
      waited++;
    end
    if (!writes_done) fail("writes_done never rose");
    if (beats_written != 2 * ROWS * COLUMNS / 8 + BW * BH / 8) begin
      fail($sformatf("%0d beats written", beats_written));
    end

    // Every subframe pixel and vector word in place
    // Seen to fail against a copy of the RTL with half the row stride.
    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < ROWS; i++) begin
        for (int j = 0; j < COLUMNS; j++) begin
          address = SET_BASE + phase * COLUMNS * ROWS * 4 + (i * COLUMNS + j) * 4;
          if (!memory.exists(address)) begin
            fail($sformatf("phase %0d pixel (%0d, %0d) not written", phase, i, j));
          end else if (memory[address] != {2'b00, pixel_value(phase, i, j)}) begin
            fail($sformatf("phase %0d pixel (%0d, %0d) is %h", phase, i, j, memory[address]));
          end
        end
      end
    end
    for (int by = 0; by < BH; by++) begin
      for (int bx = 0; bx < BW; bx++) begin
        address = VEC_BASE + (by * BW + bx) * 4;
        if (!memory.exists(address) || memory[address] != vector_value(bx, by)) begin
          fail($sformatf("vector (%0d, %0d) wrong", bx, by));
        end
      end
    end
    if (memory.size() != 2 * ROWS * COLUMNS + BW * BH) fail($sformatf("%0d words written", memory.size()));

    // A new pass clears writes_done
    @(negedge clk);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    if (writes_done) fail("writes_done held into the next pass");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
