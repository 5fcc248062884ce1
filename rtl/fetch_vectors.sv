// Previous-pair vector stream for the matcher's temporal candidates.
// The field at VEC_IN is read in raster order into an eight-beat buffer, with
// requests only into free space, and handed out one block word at a time.
// With temporal candidates off nothing is read and every word is zero.
module fetch_vectors (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          pass_start,
  input  logic          pass_abort,
  input  logic [31:0]   vec_in_base,
  input  logic [7:0]    width_blocks,
  input  logic [7:0]    height_blocks,
  input  logic          temporal_on,

  output logic          rd_req_valid,
  input  logic          rd_req_ready,
  output logic [31:0]   rd_req_addr,
  output logic [3:0]    rd_req_len,
  input  logic          rd_beat_valid,
  input  logic [255:0]  rd_beat_data,

  output logic          temporal_valid,
  input  logic          temporal_ready,
  output logic [31:0]   temporal_word
);

  // clock gate
  logic unit_clk;
  logic clock_enable;
  logic active;

  assign clock_enable = active | pass_start | pass_abort | ~rst_n;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // Settings hold through the pass, so registered copies cost nothing and
  // keep the settings registers out of the control paths.
  logic [4:0] beats_per_row;
  logic [7:0] width_last;
  logic [7:0] height_last;

  always_ff @(posedge unit_clk) begin
    beats_per_row <= width_blocks[7:3];
    width_last <= width_blocks - 8'd1;
    height_last <= height_blocks - 8'd1;
  end

  // request sizing
  logic [7:0] request_row;
  logic [4:0] request_beat;
  logic       requests_done;
  logic [4:0] beats_left;
  logic [3:0] reserved;
  logic [3:0] space;
  logic [7:0] to_boundary;
  logic [3:0] length;
  logic       request_take;
  logic       request_sent;
  logic       request_last_row;

  assign beats_left = beats_per_row - request_beat;
  assign space = 4'd8 - reserved;
  assign to_boundary = 8'd128 - {1'b0, rd_req_addr[11:5]};
  assign request_last_row = (request_row == height_last);

  always_comb begin
    length = space;
    if (beats_left < {1'b0, length}) begin
      length = beats_left[3:0];
    end
    if (to_boundary < {4'd0, length}) begin
      length = to_boundary[3:0];
    end
  end

  // Short requests are held back while the buffer is nearly full, so most
  // bursts are four beats or more.
  assign request_take = active & temporal_on & ~requests_done & ~rd_req_valid & ~request_sent
                        & (space != 4'd0) & ((space >= 4'd4) | ({1'b0, space} >= beats_left));

  // beat buffer, the 22 used bits of each word
  logic [175:0] buffer [8];
  logic [2:0]   buffer_tail;
  logic [2:0]   buffer_head;
  logic [3:0]   buffer_count;
  logic         word_ready;
  logic [21:0]  buffered_word;
  logic         word_take;
  logic         beat_used;

  always_ff @(posedge unit_clk) begin
    if (rd_beat_valid) begin
      for (int w = 0; w < 8; w++) begin
        buffer[buffer_tail][22 * w +: 22] <= {rd_beat_data[32 * w + 16 +: 11], rd_beat_data[32 * w +: 11]};
      end
    end
  end

  // The word is chosen by one-hot copies of the head and the word position,
  // with a copy of the head for each position to keep fan-out low.
  logic [7:0] head_select [8];
  logic [7:0] word_select;

  always_comb begin
    buffered_word = 22'd0;
    for (int w = 0; w < 8; w++) begin
      logic [21:0] position_word;

      position_word = 22'd0;
      for (int e = 0; e < 8; e++) begin
        position_word = position_word | ({22{head_select[w][e]}} & buffer[e][22 * w +: 22]);
      end
      buffered_word = buffered_word | ({22{word_select[w]}} & position_word);
    end
  end

  assign word_ready = temporal_on ? (buffer_count != 4'd0) : 1'b1;

  // Stream position. Whether the column is the row's last is kept in a
  // register of its own, set as the column moves, so that the compare is
  // not in the path of the position update.
  logic [7:0] stream_x;
  logic [7:0] stream_y;
  logic       stream_x_last;
  logic       stream_done;
  logic       stream_last;

  assign stream_last = stream_x_last & (stream_y == height_last);
  assign word_take = active & ~stream_done & word_ready & (~temporal_valid | temporal_ready);
  assign beat_used = word_take & temporal_on & word_select[7];

  always_ff @(posedge unit_clk) begin
    if (word_take) begin
      temporal_word <= temporal_on ? {5'd0, buffered_word[21:11], 5'd0, buffered_word[10:0]} : 32'd0;
    end
  end

  // the words carry 22 bits of vectors in 32
  logic unused_beat_bits;

  always_comb begin
    unused_beat_bits = 1'b0;
    for (int w = 0; w < 8; w++) begin
      unused_beat_bits = unused_beat_bits ^ (^rd_beat_data[32 * w + 11 +: 5]) ^ (^rd_beat_data[32 * w + 27 +: 5]);
    end
  end

  // control
  always_ff @(posedge unit_clk) begin
    // The address moves on a cycle after the handshake, which keeps the
    // ready, late from the port, off all but one register.
    request_sent <= rd_req_valid & rd_req_ready;
    if (rd_req_valid && rd_req_ready) begin
      rd_req_valid <= 1'b0;
    end
    if (request_sent) begin
      rd_req_addr <= rd_req_addr + {23'd0, rd_req_len + 4'd1, 5'd0};
    end
    if (request_take) begin
      rd_req_valid <= 1'b1;
      rd_req_len <= length - 4'd1;
      if (length == beats_left[3:0] && beats_left[4] == 1'b0) begin
        request_beat <= 5'd0;
        request_row <= request_row + 8'd1;
        requests_done <= request_last_row;
      end else begin
        request_beat <= request_beat + {1'b0, length};
      end
    end
    reserved <= reserved + (request_take ? length : 4'd0) - {3'd0, beat_used};

    if (rd_beat_valid) begin
      buffer_tail <= buffer_tail + 3'd1;
    end
    if (beat_used) begin
      buffer_head <= buffer_head + 3'd1;
      for (int w = 0; w < 8; w++) begin
        head_select[w] <= {head_select[w][6:0], head_select[w][7]};
      end
    end
    buffer_count <= buffer_count + {3'd0, rd_beat_valid} - {3'd0, beat_used};

    if (word_take) begin
      temporal_valid <= 1'b1;
      word_select <= {word_select[6:0], word_select[7]};
      if (stream_x_last) begin
        stream_x <= 8'd0;
        stream_x_last <= (width_last == 8'd0);
        stream_y <= stream_y + 8'd1;
      end else begin
        stream_x <= stream_x + 8'd1;
        stream_x_last <= (stream_x + 8'd1 == width_last);
      end
      stream_done <= stream_last;
    end else if (temporal_ready) begin
      temporal_valid <= 1'b0;
      if (stream_done) begin
        active <= 1'b0;
      end
    end

    if (pass_start) begin
      active <= 1'b1;
      rd_req_addr <= vec_in_base;
      request_row <= 8'd0;
      request_beat <= 5'd0;
      requests_done <= 1'b0;
      stream_x <= 8'd0;
      stream_x_last <= (width_blocks == 8'd1);
      stream_y <= 8'd0;
      stream_done <= 1'b0;
      word_select <= 8'd1;
    end
    if (!rst_n || pass_abort) begin
      active <= 1'b0;
      rd_req_valid <= 1'b0;
      temporal_valid <= 1'b0;
      reserved <= 4'd0;
      buffer_tail <= 3'd0;
      buffer_head <= 3'd0;
      for (int w = 0; w < 8; w++) begin
        head_select[w] <= 8'd1;
      end
      buffer_count <= 4'd0;
    end
  end

endmodule
