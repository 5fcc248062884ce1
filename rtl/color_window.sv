// Color window of one frame: 64 lines of 128 pixels in eight single-port banks.
// A fetch beat waits exactly three cycles in a two-entry buffer and then writes
// its two banks, taking them from any lane read. lane_control sees the beat when
// we do and never lets a quad read meet it. A read returns the 3 x 3 source region
// of one quad at one instant five cycles after the request.
module color_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         pass_abort,
  input  logic         wr_valid,
  // The window keeps a row modulo 64 and a column modulo 128.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  wr_row,
  input  logic [11:0]  wr_col,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] wr_data,
  input  logic         rd_valid,
  input  logic [5:0]   rd_line,
  input  logic [4:0]   rd_word,
  input  logic [5:0]   rd_row_select,
  input  logic [8:0]   rd_col_select,
  output logic [269:0] rd_region
);

  // control state
  logic [1:0] entry_valid;
  logic [1:0] entry_age [2];
  logic       entry_next;
  logic       request_valid;
  logic [2:0] select_valid;
  logic       write_trail;
  logic       due_valid;
  logic       due_entry;

  always_comb begin
    due_valid = 1'b0;
    due_entry = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (entry_valid[e] && entry_age[e] == 2'd2) begin
        due_valid = 1'b1;
        due_entry = 1'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      entry_valid <= '0;
      entry_age[0] <= '0;
      entry_age[1] <= '0;
      entry_next <= 1'b0;
      request_valid <= 1'b0;
      select_valid <= '0;
      write_trail <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (wr_valid && entry_next == 1'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_age[e] <= 2'd0;
        end else if (entry_valid[e]) begin
          entry_valid[e] <= entry_age[e] != 2'd2;
          entry_age[e] <= entry_age[e] + 2'd1;
        end
      end
      if (wr_valid) begin
        entry_next <= ~entry_next;
      end
      request_valid <= rd_valid;
      select_valid <= {select_valid[1:0], request_valid};
      write_trail <= due_valid;
    end
  end

  // Beats arrive at most every second cycle, so the slot for a new beat is free.
  always_ff @(posedge clk) begin
    if (rst_n && wr_valid) begin
      assert (!(entry_valid[entry_next] && entry_age[entry_next] != 2'd2))
        else $error("color_window: write buffer overrun");
    end
  end

  // window clock
  logic window_clk;
  logic window_enable;

  assign window_enable = !rst_n || rd_valid || wr_valid || request_valid || (|select_valid) || (|entry_valid) || write_trail;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (window_enable),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  // write buffer
  logic [1:0]   entry_pair [2];
  logic [7:0]   entry_address [2];
  logic [255:0] entry_data [2];

  always_ff @(posedge window_clk) begin
    for (int e = 0; e < 2; e++) begin
      if (wr_valid && entry_next == 1'(e)) begin
        entry_pair[e] <= wr_row[1:0];
        entry_address[e] <= {wr_row[5:2], wr_col[6:3]};
        entry_data[e] <= wr_data;
      end
    end
  end

  // read request
  logic [5:0] request_line;
  logic [4:0] request_word;
  logic [5:0] request_row_select;
  logic [8:0] request_col_select;

  always_ff @(posedge window_clk) begin
    request_line <= rd_line;
    request_word <= rd_word;
    request_row_select <= rd_row_select;
    request_col_select <= rd_col_select;
  end

  // bank ports
  logic         bank_ce [8];
  logic         bank_we [8];
  logic [7:0]   bank_addr [8];
  logic [127:0] bank_wdata [8];
  logic [127:0] bank_rdata [8];
  logic [1:0]   read_offset [4];
  logic [5:0]   read_line [4];
  logic [4:0]   read_word [2];
  logic [4:0]   request_word_next;

  assign request_word_next = request_word + 5'd1;

  always_comb begin
    for (int lc = 0; lc < 4; lc++) begin
      read_offset[lc] = 2'(lc) - request_line[1:0];
      read_line[lc] = request_line + {4'd0, read_offset[lc]};
    end
    for (int wp = 0; wp < 2; wp++) begin
      read_word[wp] = (request_word[0] == 1'(wp)) ? request_word : request_word_next;
    end
    for (int b = 0; b < 8; b++) begin
      if (due_valid && entry_pair[due_entry] == 2'(b / 2)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = entry_address[due_entry];
      end else begin
        bank_ce[b] = request_valid && read_offset[b / 2] != 2'd3;
        bank_we[b] = 1'b0;
        bank_addr[b] = {read_line[b / 2][5:2], read_word[b % 2][4:1]};
      end
      bank_wdata[b] = entry_data[due_entry][128*(b % 2) +: 128];
    end
  end

  // lane_control holds back every read that meets a write
  always_ff @(posedge clk) begin
    if (rst_n && due_valid && request_valid) begin
      assert (read_offset[entry_pair[due_entry]] == 2'd3)
        else $error("color_window: lane read meets a fetch write");
    end
  end

  sram_256x128 u_bank_0 (
    .clk   (window_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank_1 (
    .clk   (window_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_256x128 u_bank_2 (
    .clk   (window_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_256x128 u_bank_3 (
    .clk   (window_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  sram_256x128 u_bank_4 (
    .clk   (window_clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  sram_256x128 u_bank_5 (
    .clk   (window_clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  sram_256x128 u_bank_6 (
    .clk   (window_clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  sram_256x128 u_bank_7 (
    .clk   (window_clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // Region pixel (i, j) comes from bank {line class, word parity} at pixel
  // position p; the index {lc, wp, p} is formed here and waits for the data.
  logic [4:0] pick [9];
  logic [4:0] pick_q [3][9];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        pick[3*i+j] = {request_line[1:0] + request_row_select[2*i +: 2], request_word[0] ^ request_col_select[3*j+2], request_col_select[3*j +: 2]};
      end
    end
  end

  always_ff @(posedge window_clk) begin
    pick_q[0] <= pick;
    pick_q[1] <= pick_q[0];
    pick_q[2] <= pick_q[1];
  end

  // region
  // The last select stage is kept once for each pixel, so that no one
  // register enables all 270 bits.
  logic [8:0] region_load;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      region_load <= '0;
    end else begin
      region_load <= {9{select_valid[1]}};
    end
  end

  always_ff @(posedge window_clk) begin
    for (int k = 0; k < 9; k++) begin
      if (region_load[k]) begin
        rd_region[30*k +: 30] <= bank_rdata[pick_q[2][k][4:2]][32*pick_q[2][k][1:0] +: 30];
      end
    end
  end

endmodule
