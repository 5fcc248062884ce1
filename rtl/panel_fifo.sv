// Panel FIFO of 128 entries, written on the core clock and read on the
// panel clock, with Gray pointers through two-flop synchronizers.
// A flush returns both pointers to 0 without either side seeing the other's
// pointer jump. The core raises a request, the panel zeroes its pointer and
// acknowledges, and the core then zeroes its own and drops the request.
module panel_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_panel,
  input  logic         rst_panel_n,

  input  logic         write_enable,
  input  logic [121:0] write_data,
  input  logic         flush_request,
  output logic         write_ready,
  output logic [7:0]   free_entries,

  input  logic         read_enable,
  input  logic         read_advance,
  input  logic         read_flush,
  output logic [121:0] read_data,
  output logic         read_available,
  output logic         read_flushing
);

  // core side
  logic [7:0] write_ptr;
  logic [7:0] write_gray;
  logic [7:0] read_gray_sync;
  logic       flush_req;
  logic [1:0] zero_step;
  logic       ack_sync;
  logic       want_sync;

  // panel side
  logic [7:0] read_ptr;
  logic [7:0] read_gray;
  logic [7:0] write_gray_sync;
  logic [7:0] write_bin;
  logic       ack;
  logic       want;
  logic       req_sync;

  logic [63:0] half_0_rdata;
  logic [63:0] half_1_rdata;

  // Each bit is the parity of the bits above it, formed as its own tree
  // rather than down a chain.
  function automatic logic [7:0] gray_to_bin(input logic [7:0] gray);
    logic [7:0] bin;
    for (int i = 0; i < 8; i++) begin
      bin[i] = ^(gray >> i);
    end
    return bin;
  endfunction

  // Storage
  regfile_128x64 u_half_0 (
    .wclk  (clk),
    .wen   (write_enable & write_ready),
    .waddr (write_ptr[6:0]),
    .wdata (write_data[63:0]),
    .rclk  (clk_panel),
    .ren   (read_enable),
    .raddr (read_ptr[6:0]),
    .rdata (half_0_rdata)
  );

  regfile_128x64 u_half_1 (
    .wclk  (clk),
    .wen   (write_enable & write_ready),
    .waddr (write_ptr[6:0]),
    .wdata ({6'd0, write_data[121:64]}),
    .rclk  (clk_panel),
    .ren   (read_enable),
    .raddr (read_ptr[6:0]),
    .rdata (half_1_rdata)
  );

  assign read_data = {half_1_rdata[57:0], half_0_rdata};

  // Core side: flush request
  // The write pointer has no reset of its own. It changes only when the
  // panel side has acknowledged, so a core reset never makes it jump under
  // the reader.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_req <= 1'b1;
      zero_step <= 2'd0;
    end else begin
      flush_req <= flush_request | (want_sync & ~ack_sync) | (flush_req & ~zero_step[1]);
      zero_step <= {zero_step[0], flush_req & ack_sync & ~zero_step[0] & ~zero_step[1]};
    end
  end

  assign write_ready = ~flush_req & ~ack_sync;

  always_ff @(posedge clk) begin
    if (flush_req && ack_sync) begin
      write_ptr <= 8'd0;
    end else if (write_enable && write_ready) begin
      write_ptr <= write_ptr + 8'd1;
    end
    write_gray <= write_ptr ^ (write_ptr >> 1);
  end

  for (genvar i = 0; i < 8; i++) begin : gen_read_sync
    sync_bit u_sync (
      .clk (clk),
      .d   (read_gray[i]),
      .q   (read_gray_sync[i])
    );
  end

  sync_bit u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_bit u_want_sync (
    .clk (clk),
    .d   (want),
    .q   (want_sync)
  );

  // Free entries are registered, from the pointers they will have: 128
  // ahead of the read pointer is the read pointer with its top bit flipped,
  // and the write pointer's step is chosen last, since the write comes late
  // from the read port.
  logic [7:0] read_bin_next;
  logic [7:0] read_limit;
  logic [7:0] free_kept;
  logic [7:0] free_written;

  assign read_bin_next = gray_to_bin(read_gray_sync);
  assign read_limit = {~read_bin_next[7], read_bin_next[6:0]};
  assign free_kept = read_limit - write_ptr;
  assign free_written = read_limit + ~write_ptr;

  always_ff @(posedge clk) begin
    if (flush_req && ack_sync) begin
      free_entries <= read_limit;
    end else if (write_enable && write_ready) begin
      free_entries <= free_written;
    end else begin
      free_entries <= free_kept;
    end
  end

  // Panel side
  sync_bit u_req_sync (
    .clk (clk_panel),
    .d   (flush_req),
    .q   (req_sync)
  );

  for (genvar i = 0; i < 8; i++) begin : gen_write_sync
    sync_bit u_sync (
      .clk (clk_panel),
      .d   (write_gray[i]),
      .q   (write_gray_sync[i])
    );
  end

  always_ff @(posedge clk_panel) begin
    write_bin <= gray_to_bin(write_gray_sync);
  end

  // The acknowledge stays up until the zeroed write pointer has come
  // through its synchronizers, so reading resumes against a valid pointer.
  always_ff @(posedge clk_panel) begin
    if (!rst_panel_n) begin
      read_ptr <= 8'd0;
      ack <= 1'b0;
      want <= 1'b1;
    end else begin
      ack <= req_sync | (ack & (write_gray_sync != 8'd0));
      if (req_sync) begin
        want <= 1'b0;
      end else if (read_flush) begin
        want <= 1'b1;
      end
      if (req_sync) begin
        read_ptr <= 8'd0;
      end else if (read_advance) begin
        read_ptr <= read_ptr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_panel) begin
    if (!rst_panel_n) begin
      read_gray <= 8'd0;
    end else begin
      read_gray <= read_ptr ^ (read_ptr >> 1);
    end
  end

  assign read_flushing = req_sync | ack | want;
  assign read_available = ~read_flushing & (write_bin != read_ptr);

endmodule
