// Luma fetch, filling the window for each block row of the matcher.
// For block row m it reads source rows 8m-11 to 8m+18 inside the frame, one
// beat a row, slot by slot from the left, frame A and then frame B within a
// slot. A slot is requested only once the matcher's block in hand can no
// longer need the columns that the slot replaces, and a row only once the
// matcher has finished the row before.
module fetch_luma (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          pass_start,
  input  logic          pass_abort,
  input  logic [31:0]   luma_a_base,
  input  logic [31:0]   luma_b_base,
  input  logic [7:0]    width_blocks,
  input  logic [7:0]    height_blocks,

  input  logic [7:0]    matcher_row,
  input  logic [7:0]    matcher_bx,
  input  logic          matcher_busy,

  output logic          rd_req_valid,
  input  logic          rd_req_ready,
  output logic [31:0]   rd_req_addr,
  output logic [3:0]    rd_req_len,
  input  logic          rd_beat_valid,
  input  logic [255:0]  rd_beat_data,

  output logic          luma_wr_valid,
  output logic          luma_wr_frame,
  output logic [9:0]    luma_wr_row,
  output logic [10:0]   luma_wr_col,
  output logic [255:0]  luma_wr_data,

  output logic [7:0]    luma_row_ready,
  output logic [10:0]   luma_col_ready
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ROW_START = 2'd1;
  localparam logic [1:0] REQUEST = 2'd2;
  localparam logic [1:0] ROW_WAIT = 2'd3;

  // clock gate
  logic       unit_clk;
  logic       clock_enable;
  logic [1:0] phase;

  assign clock_enable = (phase != IDLE) | pass_start | pass_abort | ~rst_n;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // Settings hold through the pass, so registered copies cost nothing and
  // keep the settings registers out of the control paths.
  logic [7:0] width_held;
  logic [7:0] height_last;

  always_ff @(posedge unit_clk) begin
    width_held <= width_blocks;
    height_last <= height_blocks - 8'd1;
  end

  // row geometry
  logic [7:0]  block_row;
  logic [10:0] line_first;
  logic [10:0] line_last;
  logic [10:0] line_limit;
  logic [10:0] line_low;
  logic [10:0] line_high;
  logic [10:0] line_top;
  logic [5:0]  slot_last;
  logic [31:0] row_offset;
  logic [31:0] line_stride;

  assign line_stride = {21'd0, width_held, 3'b000};
  assign line_limit = {height_last, 3'b111};
  assign slot_last = width_held[7:2] - 6'd1;
  assign line_top = {block_row, 3'b000};
  assign line_low = (block_row >= 8'd2) ? line_top - 11'd11 : 11'd0;
  assign line_high = (line_top + 11'd18 > line_limit) ? line_limit : line_top + 11'd18;

  // request sequence by slot, frame and line
  logic [5:0]  request_slot;
  logic        request_frame;
  logic [10:0] request_line;
  logic [31:0] slot_offset;
  logic [31:0] request_address;
  logic        slot_allowed;
  logic        request_take;
  logic        request_last_line;
  logic        request_last_slot;

  // Slot j replaces columns 32j-512 to 32j-481, which the block in hand
  // no longer needs once 8*bx-28 lies beyond them. The matcher's position is
  // taken a cycle late, which only delays a request.
  logic [11:0] matcher_limit;
  logic [7:0]  matcher_row_seen;
  logic        matcher_busy_seen;

  always_ff @(posedge unit_clk) begin
    matcher_limit <= {1'b0, matcher_bx, 3'b000} + 12'd453;
    matcher_row_seen <= matcher_row;
    matcher_busy_seen <= matcher_busy;
  end

  assign slot_allowed = (matcher_limit > {1'b0, request_slot, 5'd0});

  // A request is loaded only while the port register is empty. The port
  // takes requests on every second cycle at most, so this costs nothing, and
  // the ready, late from the port, stays off the request state.
  assign request_take = (phase == REQUEST) & ~rd_req_valid
                        & matcher_busy_seen & (matcher_row_seen == block_row) & slot_allowed;

  assign request_last_line = (request_line == line_last);
  assign request_last_slot = (request_slot == slot_last);

  // Slot addresses of both frames, a cycle behind slot_offset. A slot has
  // at least 16 lines a frame, so slot_offset has settled long before either
  // is used.
  logic [31:0] frame_a_address;
  logic [31:0] frame_b_address;

  always_ff @(posedge unit_clk) begin
    frame_a_address <= luma_a_base + slot_offset;
    frame_b_address <= luma_b_base + slot_offset;
  end

  // First address of the row, a cycle behind row_offset. The offset moves
  // on to the next row as soon as its row has started, so it has settled
  // long before the next row starts, and a pass starts from the base itself.
  logic [31:0] row_address;

  always_ff @(posedge unit_clk) begin
    row_address <= luma_a_base + row_offset;
    if (pass_start) begin
      row_address <= luma_a_base;
    end
  end

  // Next line's address, a cycle ahead. Takes are at least two cycles
  // apart, and the row start prepares it for the row's first take. The
  // stride has 11 bits, so the upper part is chosen by the low carry.
  logic [31:0] next_line_address;
  logic [11:0] next_line_low;
  logic [20:0] address_high_plus;

  assign next_line_low = {1'b0, request_address[10:0]} + {1'b0, line_stride[10:0]};
  assign address_high_plus = request_address[31:11] + 21'd1;

  always_ff @(posedge unit_clk) begin
    if (phase == ROW_START) begin
      next_line_address <= row_address + line_stride;
    end else if (next_line_low[11]) begin
      next_line_address <= {address_high_plus, next_line_low[10:0]};
    end else begin
      next_line_address <= {request_address[31:11], next_line_low[10:0]};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rd_req_valid && rd_req_ready) begin
      rd_req_valid <= 1'b0;
    end

    case (phase)
      ROW_START: begin
        line_first <= line_low;
        line_last <= line_high;
        request_slot <= 6'd0;
        request_frame <= 1'b0;
        request_line <= line_low;
        slot_offset <= row_offset;
        request_address <= row_address;
        phase <= REQUEST;
        if (block_row == 8'd1) begin
          row_offset <= row_offset + {line_stride[29:0], 2'b00} + line_stride;
        end else if (block_row >= 8'd2) begin
          row_offset <= row_offset + {line_stride[28:0], 3'b000};
        end
      end

      REQUEST: begin
        if (request_take) begin
          rd_req_valid <= 1'b1;
          rd_req_addr <= request_address;
          if (!request_last_line) begin
            request_line <= request_line + 11'd1;
            request_address <= next_line_address;
          end else if (!request_frame) begin
            // frame B of this slot, and the slot offset moves on to the next slot
            request_frame <= 1'b1;
            request_line <= line_first;
            request_address <= frame_b_address;
            slot_offset <= slot_offset + 32'd32;
          end else if (!request_last_slot) begin
            request_frame <= 1'b0;
            request_line <= line_first;
            request_slot <= request_slot + 6'd1;
            request_address <= frame_a_address;
          end else begin
            phase <= ROW_WAIT;
          end
        end
      end

      ROW_WAIT: begin
        if (matcher_row != block_row) begin
          if (block_row == height_last) begin
            phase <= IDLE;
          end else begin
            phase <= ROW_START;
            block_row <= block_row + 8'd1;
          end
        end
      end

      default: begin
      end
    endcase

    if (pass_start) begin
      phase <= ROW_START;
      block_row <= 8'd0;
      row_offset <= 32'd0;
    end
    if (!rst_n || pass_abort) begin
      phase <= IDLE;
      rd_req_valid <= 1'b0;
    end
    if (!rst_n) begin
      block_row <= 8'd0;
    end
  end

  assign rd_req_len = 4'd0;

  // beats arrive in request order
  logic [5:0] beat_slot;
  logic       beat_frame;
  logic [10:0] beat_line;
  logic [5:0] slots_done;
  logic       beat_last_line;

  assign beat_last_line = (beat_line == line_last);
  assign luma_wr_valid = rd_beat_valid;
  assign luma_wr_frame = beat_frame;
  // the row goes out modulo 1024, which keeps its line in the window
  logic unused_beat_line;

  assign unused_beat_line = beat_line[10];
  assign luma_wr_row = beat_line[9:0];
  assign luma_wr_col = {beat_slot, 5'd0};
  assign luma_wr_data = rd_beat_data;

  always_ff @(posedge unit_clk) begin
    if (rd_beat_valid) begin
      if (!beat_last_line) begin
        beat_line <= beat_line + 11'd1;
      end else if (!beat_frame) begin
        beat_frame <= 1'b1;
        beat_line <= line_first;
      end else begin
        beat_frame <= 1'b0;
        beat_line <= line_first;
        beat_slot <= beat_slot + 6'd1;
        slots_done <= beat_slot + 6'd1;
      end
    end
    if (phase == ROW_START) begin
      beat_slot <= 6'd0;
      beat_frame <= 1'b0;
      beat_line <= line_low;
      slots_done <= 6'd0;
    end
    if (!rst_n) begin
      slots_done <= 6'd0;
    end
  end

  // The window may hold a beat for up to four cycles before it reaches the
  // banks, so the column progress is published that much later. A new row
  // clears it at once.
  logic [5:0] slots_delayed [3];

  always_ff @(posedge unit_clk) begin
    slots_delayed[0] <= slots_done;
    slots_delayed[1] <= slots_delayed[0];
    slots_delayed[2] <= slots_delayed[1];
    luma_col_ready <= {slots_delayed[2], 5'd0};
    if (phase == ROW_START || !rst_n) begin
      slots_delayed[0] <= 6'd0;
      slots_delayed[1] <= 6'd0;
      slots_delayed[2] <= 6'd0;
      luma_col_ready <= 11'd0;
    end
  end

  assign luma_row_ready = block_row;

endmodule
