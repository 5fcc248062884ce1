// Frame writer: turns subframe pixels and vector words into AXI write beats.
// Pixels come in groups of 8 columns, column by column, so the 8 pixels of a
// row are complete when the group's last column reaches that row; each such
// row goes out as one single-beat write. A group holds up to 9 rows, kept in
// 9 row slots per phase, and a slot takes the next group's pixels only once
// its beat has gone. Vector words are gathered eight to a beat.
module frame_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         pass_start,
  input  logic         pass_abort,
  input  logic [31:0]  out_base,
  input  logic [31:0]  vec_out_base,
  input  logic [7:0]   width_blocks,
  input  logic [7:0]   height_blocks,
  input  logic [17:0]  plane_beats,

  input  logic         sub_valid,
  output logic         sub_ready,
  input  logic         sub_phase,
  input  logic [10:0]  sub_row,
  input  logic [10:0]  sub_col,
  input  logic [29:0]  sub_pixel,

  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [7:0]   vec_bx,
  input  logic [7:0]   vec_by,
  input  logic [31:0]  vec_word,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [31:0]  wr_addr,
  output logic [255:0] wr_data,
  input  logic         wr_idle,

  output logic         writes_done
);

  localparam int SLOTS = 9;

  localparam logic [1:0] SOURCE_PHASE_0 = 2'd0;
  localparam logic [1:0] SOURCE_PHASE_1 = 2'd1;
  localparam logic [1:0] SOURCE_VECTOR = 2'd2;

  logic        running;
  logic [31:0] row_stride;
  logic [10:0] last_row;
  logic [7:0]  last_group;
  logic [2:0]  pixel_col;
  logic        pixel_take;
  logic        vector_take;

  // per phase
  logic [SLOTS-1:0][239:0] slot_pixels [2];
  logic [SLOTS-1:0] pending [2];
  logic [SLOTS-1:0] pending_after [2];
  logic        group_active [2];
  logic [7:0]  group_index [2];
  logic [10:0] group_first_row [2];
  logic [10:0] stripe_row [2];
  logic [31:0] stripe_base [2];
  logic [31:0] group_base [2];
  logic        caught_up [2];
  logic [31:0] drain_addr [2];
  logic        last_marked [2];
  logic [3:0]  last_slot [2];
  logic        phase_done [2];
  logic        new_group [2];
  logic [10:0] relative_row [2];
  logic [3:0]  pixel_slot [2];
  logic        blocked [2];
  logic        next_ready [2];
  logic [3:0]  next_slot [2];

  logic [7:0][31:0] vec_slots;
  logic        vec_full;
  logic        vec_last;
  logic        vec_done;
  logic [31:0] vec_addr;
  logic        vec_next;

  logic        presenting;
  logic [1:0]  source;
  logic [3:0]  present_slot;
  logic [31:0] phase_addr [2];
  logic [255:0] phase_beat [2];
  logic [239:0] present_pixels [2];

  assign row_stride = {19'd0, width_blocks, 5'd0};
  assign last_row = {height_blocks, 3'd0} - 11'd1;
  assign last_group = width_blocks - 8'd1;

  // Pixel intake
  // A pixel outside the current group starts the next one at its own row.
  assign pixel_col = sub_col[2:0];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      new_group[p] = ~group_active[p] | (sub_col[10:3] != group_index[p]);
      relative_row[p] = new_group[p] ? 11'd0 : sub_row - group_first_row[p];
      pixel_slot[p] = relative_row[p][3:0];
      blocked[p] = pending[p][pixel_slot[p]] | (relative_row[p] >= 11'(SLOTS));
    end
  end

  assign sub_ready = running & ~blocked[sub_phase];
  assign pixel_take = sub_valid & sub_ready;

  // Row slots, one clock gate per pixel
  for (genvar p = 0; p < 2; p++) begin : gen_phase
    for (genvar r = 0; r < SLOTS; r++) begin : gen_slot
      for (genvar c = 0; c < 8; c++) begin : gen_col
        logic pixel_clk;
        logic [29:0] pixel;

        clock_gate u_gate (
          .clk       (clk),
          .enable    (pixel_take & (sub_phase == p) & (pixel_slot[p] == r) & (pixel_col == c)),
          .test_mode (test_mode),
          .gated_clk (pixel_clk)
        );

        always_ff @(posedge pixel_clk) begin
          pixel <= sub_pixel;
        end

        assign slot_pixels[p][r][30*c +: 30] = pixel;
      end
    end

    assign present_pixels[p] = slot_pixels[p][present_slot];

    for (genvar c = 0; c < 8; c++) begin : gen_beat
      assign phase_beat[p][32*c +: 32] = {2'b00, present_pixels[p][30*c +: 30]};
    end
  end

  // Group and row tracking, per phase
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n || pass_abort || pass_start) begin
        group_active[p] <= 1'b0;
        pending[p] <= '0;
        last_marked[p] <= 1'b0;
        phase_done[p] <= 1'b0;
      end else begin
        pending[p] <= pending_after[p];
        if (pixel_take && sub_phase == p[0]) begin
          if (new_group[p]) begin
            group_active[p] <= 1'b1;
          end
          if (pixel_col == 3'd7) begin
            pending[p][pixel_slot[p]] <= 1'b1;
          end
          if (pixel_col == 3'd7 && sub_row == last_row && sub_col[10:3] == last_group) begin
            last_marked[p] <= 1'b1;
          end
        end
        if (wr_ready && source == p[1:0] && last_marked[p] && present_slot == last_slot[p]) begin
          phase_done[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pixel_take && sub_phase == p[0] && new_group[p]) begin
        group_index[p] <= sub_col[10:3];
        group_first_row[p] <= sub_row;
      end
      if (pixel_take && sub_phase == p[0] && pixel_col == 3'd7 && sub_row == last_row) begin
        last_slot[p] <= pixel_slot[p];
      end
    end
  end

  // Row addresses
  // The stripe base follows the first row of the group one row a cycle, so
  // no multiplier is needed. It is done long before the group's first row is
  // complete, and the first beat waits for it all the same.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pass_start) begin
        stripe_row[p] <= 11'd0;
        stripe_base[p] <= (p == 0) ? out_base : out_base + {9'd0, plane_beats, 5'd0};
      end else if (group_active[p] && !caught_up[p]) begin
        stripe_row[p] <= stripe_row[p] + 11'd1;
        stripe_base[p] <= stripe_base[p] + row_stride;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      caught_up[p] = stripe_row[p] == group_first_row[p];
      group_base[p] = stripe_base[p] + {19'd0, group_index[p], 5'd0};
      phase_addr[p] = (present_slot == 4'd0) ? group_base[p] : drain_addr[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (wr_ready && source == p[1:0]) begin
        drain_addr[p] <= phase_addr[p] + row_stride;
      end
    end
  end

  // Drain order
  // Rows of a group complete in order and a later group's rows only after
  // them, so the lowest pending slot is always the next beat.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pending_after[p] = pending[p];
      if (wr_ready && source == p[1:0]) begin
        pending_after[p][present_slot] = 1'b0;
      end
      next_slot[p] = 4'd0;
      for (int r = SLOTS - 1; r >= 0; r--) begin
        if (pending_after[p][r]) begin
          next_slot[p] = 4'(r);
        end
      end
      next_ready[p] = (pending_after[p] != '0) & ((next_slot[p] != 4'd0) | caught_up[p]);
    end
  end

  // Vector words, eight to a beat
  assign vec_ready = running & ~vec_full;
  assign vector_take = vec_valid & vec_ready;
  assign vec_next = vec_full & ~(wr_ready & (source == SOURCE_VECTOR));

  for (genvar k = 0; k < 8; k++) begin : gen_vec_slot
    logic slot_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (vector_take & (vec_bx[2:0] == k)),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= vec_word;
    end

    assign vec_slots[k] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort || pass_start) begin
      vec_full <= 1'b0;
      vec_done <= 1'b0;
    end else begin
      if (vector_take && vec_bx[2:0] == 3'd7) begin
        vec_full <= 1'b1;
      end else if (wr_ready && source == SOURCE_VECTOR) begin
        vec_full <= 1'b0;
      end
      if (wr_ready && source == SOURCE_VECTOR && vec_last) begin
        vec_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vector_take && vec_bx[2:0] == 3'd7) begin
      vec_last <= (vec_bx == last_group) & (vec_by == height_blocks - 8'd1);
    end
    if (pass_start) begin
      vec_addr <= vec_out_base;
    end else if (wr_ready && source == SOURCE_VECTOR) begin
      vec_addr <= vec_addr + 32'd32;
    end
  end

  // Beat selection
  // A chosen beat stays on wr_* until wr_ready, and the next one is chosen in
  // the same cycle, so a drain keeps one beat a fabric cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort || pass_start) begin
      presenting <= 1'b0;
      source <= SOURCE_PHASE_0;
      present_slot <= 4'd0;
    end else if (!presenting || wr_ready) begin
      presenting <= vec_next | next_ready[0] | next_ready[1];
      if (vec_next) begin
        source <= SOURCE_VECTOR;
      end else if (next_ready[0]) begin
        source <= SOURCE_PHASE_0;
        present_slot <= next_slot[0];
      end else begin
        source <= SOURCE_PHASE_1;
        present_slot <= next_slot[1];
      end
    end
  end

  assign wr_valid = presenting;

  always_comb begin
    case (source)
      SOURCE_PHASE_0: begin
        wr_addr = phase_addr[0];
        wr_data = phase_beat[0];
      end
      SOURCE_PHASE_1: begin
        wr_addr = phase_addr[1];
        wr_data = phase_beat[1];
      end
      default: begin
        wr_addr = vec_addr;
        wr_data = vec_slots;
      end
    endcase
  end

  // Pass state
  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort) begin
      running <= 1'b0;
    end else if (pass_start) begin
      running <= 1'b1;
    end
  end

  assign writes_done = running & phase_done[0] & phase_done[1] & vec_done & ~presenting & wr_idle;

endmodule
