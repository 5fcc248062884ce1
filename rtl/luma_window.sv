// Luma window of both frames over 16 single-port banks.
// A read names the line and word of an 8 x 8 block's top-left sample and
// reads one word from every bank in the same cycle, each bank at an address
// worked out from them. A fetch beat is written in two cycles, two banks at a
// time, and a write cycle takes every bank, so the reader stalls then.
module luma_window (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           luma_wr_valid,
  input  logic           luma_wr_frame,
  input  logic [9:0]     luma_wr_row,
  input  logic [10:0]    luma_wr_col,
  input  logic [255:0]   luma_wr_data,

  input  logic           luma_rd_valid,
  input  logic           luma_rd_frame,
  input  logic [4:0]     luma_rd_line,
  input  logic [5:0]     luma_rd_word,
  output logic           luma_rd_stall,
  output logic [1023:0]  luma_rd_data
);

  // beat buffer
  logic [1:0]   buffer_full;
  logic         buffer_head;
  logic         buffer_tail;
  logic         buffer_frame [2];
  logic [4:0]   buffer_line [2];
  logic [3:0]   buffer_slot [2];
  logic [255:0] buffer_data [2];
  logic         write_busy;
  logic         write_half;
  logic         write_done;
  logic [1:0]   full_next;

  // Beats are whole 32-sample slots of one line, so only the line and slot
  // within the window are kept.
  logic unused_position;

  assign unused_position = ^{luma_wr_row[9:5], luma_wr_col[10:9], luma_wr_col[4:0]};
  assign write_done = write_busy & write_half;

  // Each entry has a full flag rather than a count, because the beat valid
  // arrives late.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      full_next[e] = (buffer_full[e] & ~(write_done & (buffer_head == 1'(e))))
                     | (luma_wr_valid & (buffer_tail == 1'(e)));
    end
  end

  always_ff @(posedge clk) begin
    if (luma_wr_valid) begin
      buffer_frame[buffer_tail] <= luma_wr_frame;
      buffer_line[buffer_tail] <= luma_wr_row[4:0];
      buffer_slot[buffer_tail] <= luma_wr_col[8:5];
      buffer_data[buffer_tail] <= luma_wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 2'd0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      write_busy <= 1'b0;
      write_half <= 1'b0;
    end else begin
      buffer_full <= full_next;
      if (luma_wr_valid) begin
        buffer_tail <= ~buffer_tail;
      end
      if (write_done) begin
        buffer_head <= ~buffer_head;
      end

      // two write cycles a beat, back to back while beats wait
      if (write_busy && !write_half) begin
        write_half <= 1'b1;
      end else begin
        write_half <= 1'b0;
        write_busy <= (full_next != 2'd0);
      end
    end
  end

  assign luma_rd_stall = write_busy;

  // Write side of the bank ports, prepared a cycle ahead so that the banks
  // see registers only. A beat that arrives for the entry written next is
  // taken from the input.
  logic         next_half;
  logic         next_head;
  logic         next_bypass;
  logic         next_frame;
  logic [4:0]   next_line;
  logic [3:0]   next_slot;
  logic [127:0] next_pair;
  logic [7:0]   write_select;
  logic [7:0]   write_address;
  logic [127:0] write_pair;

  assign next_half = write_busy & ~write_half;
  assign next_head = buffer_head ^ write_done;
  assign next_bypass = luma_wr_valid & (buffer_tail == next_head);

  // The half is chosen before the beat valid, which comes late.
  always_comb begin
    if (next_bypass) begin
      next_frame = luma_wr_frame;
      next_line = luma_wr_row[4:0];
      next_slot = luma_wr_col[8:5];
      next_pair = next_half ? luma_wr_data[255:128] : luma_wr_data[127:0];
    end else begin
      next_frame = buffer_frame[next_head];
      next_line = buffer_line[next_head];
      next_slot = buffer_slot[next_head];
      next_pair = next_half ? buffer_data[next_head][255:128] : buffer_data[next_head][127:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      write_select[k] <= (next_line[2:0] == 3'(k));
    end
    write_address <= {next_frame, next_line[4:3], next_slot, next_half};
    write_pair <= next_pair;
  end

  // bank ports
  logic [2:0] read_low_line;
  logic [1:0] read_group;
  logic [4:0] read_word_even;
  logic [4:0] read_word_odd;

  assign read_low_line = luma_rd_line[2:0];
  assign read_group = luma_rd_line[4:3];
  assign read_word_odd = luma_rd_word[5:1];
  assign read_word_even = luma_rd_word[5:1] + {4'd0, luma_rd_word[0]};

  logic [15:0]  bank_ce;
  logic [15:0]  bank_we;
  logic [7:0]   bank_address [16];

  // Bank 2*k+p holds line k of each group of eight, words of parity p. A
  // line that comes before the block's first line in the group belongs to
  // the next group.
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      if (write_busy) begin
        bank_ce[bank] = write_select[bank / 2];
        bank_we[bank] = 1'b1;
        bank_address[bank] = write_address;
      end else begin
        bank_ce[bank] = luma_rd_valid;
        bank_we[bank] = 1'b0;
        bank_address[bank][7] = luma_rd_frame;
        bank_address[bank][6:5] = read_group + {1'b0, (3'(bank / 2) < read_low_line)};
        bank_address[bank][4:0] = (bank % 2 == 0) ? read_word_even : read_word_odd;
      end
    end
  end

  sram_256x64 u_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (write_pair[63:0]),
    .rdata (luma_rd_data[63:0])
  );

  sram_256x64 u_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (write_pair[127:64]),
    .rdata (luma_rd_data[127:64])
  );

  sram_256x64 u_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_address[2]),
    .wdata (write_pair[63:0]),
    .rdata (luma_rd_data[191:128])
  );

  sram_256x64 u_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_address[3]),
    .wdata (write_pair[127:64]),
    .rdata (luma_rd_data[255:192])
  );

  sram_256x64 u_bank_4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_address[4]),
    .wdata (write_pair[63:0]),
    .rdata (luma_rd_data[319:256])
  );

  sram_256x64 u_bank_5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_address[5]),
    .wdata (write_pair[127:64]),
    .rdata (luma_rd_data[383:320])
  );

  sram_256x64 u_bank_6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_address[6]),
    .wdata (write_pair[63:0]),
    .rdata (luma_rd_data[447:384])
  );

  sram_256x64 u_bank_7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_address[7]),
    .wdata (write_pair[127:64]),
    .rdata (luma_rd_data[511:448])
  );

  sram_256x64 u_bank_8 (
    .clk   (clk),
    .ce    (bank_ce[8]),
    .we    (bank_we[8]),
    .addr  (bank_address[8]),
    .wdata (write_pair[63:0]),
    .rdata (luma_rd_data[575:512])
  );

  sram_256x64 u_bank_9 (
    .clk   (clk),
    .ce    (bank_ce[9]),
    .we    (bank_we[9]),
    .addr  (bank_address[9]),
    .wdata (write_pair[127:64]),
    .rdata (luma_rd_data[639:576])
  );

  sram_256x64 u_bank_10 (
    .clk   (clk),
    .ce    (bank_ce[10]),
    .we    (bank_we[10]),
    .addr  (bank_address[10]),
    .wdata (write_pair[63:0]),
    .rdata (luma_rd_data[703:640])
  );

  sram_256x64 u_bank_11 (
    .clk   (clk),
    .ce    (bank_ce[11]),
    .we    (bank_we[11]),
    .addr  (bank_address[11]),
    .wdata (write_pair[127:64]),
    .rdata (luma_rd_data[767:704])
  );

  sram_256x64 u_bank_12 (
    .clk   (clk),
    .ce    (bank_ce[12]),
    .we    (bank_we[12]),
    .addr  (bank_address[12]),
    .wdata (write_pair[63:0]),
    .rdata (luma_rd_data[831:768])
  );

  sram_256x64 u_bank_13 (
    .clk   (clk),
    .ce    (bank_ce[13]),
    .we    (bank_we[13]),
    .addr  (bank_address[13]),
    .wdata (write_pair[127:64]),
    .rdata (luma_rd_data[895:832])
  );

  sram_256x64 u_bank_14 (
    .clk   (clk),
    .ce    (bank_ce[14]),
    .we    (bank_we[14]),
    .addr  (bank_address[14]),
    .wdata (write_pair[63:0]),
    .rdata (luma_rd_data[959:896])
  );

  sram_256x64 u_bank_15 (
    .clk   (clk),
    .ce    (bank_ce[15]),
    .we    (bank_we[15]),
    .addr  (bank_address[15]),
    .wdata (write_pair[127:64]),
    .rdata (luma_rd_data[1023:960])
  );
endmodule
