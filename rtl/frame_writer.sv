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
  logic [SLOTS-1:0] pending_taken [2];
  logic        taken [2];
  logic        group_active [2];
  logic [7:0]  group_index [2];
  logic [10:0] group_first_row [2];
  logic [10:0] group_start_row [2];
  logic [10:0] group_last_row [2];
  logic        group_rows [2];
  logic [15:0] pending_row [2];
  logic [10:0] stripe_row [2];
  logic [31:0] stripe_base [2];
  logic [31:0] group_base [2];
  logic        plane_step;
  logic        caught_up [2];
  logic [31:0] drain_addr [2];
  logic        last_marked [2];
  logic [3:0]  last_slot [2];
  logic        phase_done [2];
  logic        new_group [2];
  logic [3:0]  pixel_slot [2];
  logic        blocked [2];
  logic        next_ready_held [2];
  logic [3:0]  next_slot_held [2];
  logic        next_ready_taken [2];
  logic [3:0]  next_slot_taken [2];
  logic [SLOTS-1:0] next_select_held [2];
  logic [SLOTS-1:0] next_select_taken [2];

  logic [7:0][31:0] vec_slots;
  logic        vec_full;
  logic        vec_last;
  logic        vec_done;
  logic [31:0] vec_addr;

  logic        presenting;
  logic [1:0]  offer_phase;
  logic        offer_vector;
  logic        beat_first;
  logic [3:0]  present_slot;
  logic [1:0]  beat_source;
  logic [3:0]  beat_slot;
  logic [SLOTS-1:0] present_select;
  logic [31:0] phase_addr [2];
  logic [255:0] phase_beat [2];
  logic [239:0] present_pixels [2];

  assign row_stride = {19'd0, width_blocks, 5'd0};
  assign last_row = {height_blocks, 3'd0} - 11'd1;
  assign last_group = width_blocks - 8'd1;

  // Pixel intake
  // A pixel outside the current group starts the next one at its own row.
  // sub_ready must settle early, so the row is checked against both ends of
  // the group's rows instead of through the difference, and the pending slots
  // are turned into a vector indexed by the row's low bits beforehand.
  assign pixel_col = sub_col[2:0];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      new_group[p] = ~group_active[p] | (sub_col[10:3] != group_index[p]);
      group_rows[p] = (sub_row >= group_first_row[p]) & (sub_row <= group_last_row[p]);
      pixel_slot[p] = new_group[p] ? 4'd0 : sub_row[3:0] - group_first_row[p][3:0];
      pending_row[p] = 16'({7'd0, pending[p]} << group_first_row[p][3:0]) | 16'({7'd0, pending[p]} >> (5'd16 - {1'b0, group_first_row[p][3:0]}));
      blocked[p] = new_group[p] ? pending[p][0] : pending_row[p][sub_row[3:0]] | ~group_rows[p];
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

    assign present_pixels[p] = slot_pixels[p][beat_slot];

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
        if (wr_ready && offer_phase[p] && last_marked[p] && present_slot == last_slot[p]) begin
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
        group_start_row[p] <= sub_row;
        group_last_row[p] <= sub_row + 11'(SLOTS - 1);
      end
      if (pixel_take && sub_phase == p[0] && pixel_col == 3'd7 && sub_row == last_row) begin
        last_slot[p] <= pixel_slot[p];
      end
    end
  end

  // Row addresses
  // The stripe base follows the first row of the group one row a cycle, so
  // no multiplier is needed. It is done long before the group's first row is
  // complete, and the first beat waits for it all the same. Phase 1 adds the
  // plane size in the cycle after the start, through the same adder. The
  // stepping compares with group_start_row, a copy of group_first_row kept
  // apart from the pixel intake.
  always_ff @(posedge clk) begin
    plane_step <= pass_start;
    for (int p = 0; p < 2; p++) begin
      if (pass_start) begin
        stripe_row[p] <= 11'd0;
        stripe_base[p] <= out_base;
      end else if (p == 1 && plane_step) begin
        stripe_base[p] <= stripe_base[p] + {9'd0, plane_beats, 5'd0};
      end else if (group_active[p] && !caught_up[p]) begin
        stripe_row[p] <= stripe_row[p] + 11'd1;
        stripe_base[p] <= stripe_base[p] + row_stride;
      end
    end
  end

  // The group base is registered. It is needed only for the first row's
  // beat, which waits until the stripe base has caught up and comes at least
  // 8 cycles after the group starts.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      group_base[p] <= stripe_base[p] + {19'd0, group_index[p], 5'd0};
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      caught_up[p] = stripe_row[p] == group_start_row[p];
      phase_addr[p] = beat_first ? group_base[p] : drain_addr[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (wr_ready && offer_phase[p]) begin
        drain_addr[p] <= phase_addr[p] + row_stride;
      end
    end
  end

  // Drain order
  // The lowest pending slot is found in groups of three, flat instead of
  // as a priority chain; with none pending it is slot 0.
  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] slots);
    logic [2:0] group_any;
    for (int g = 0; g < 3; g++) begin
      group_any[g] = |slots[3*g +: 3];
    end
    for (int r = 0; r < SLOTS; r++) begin
      lowest_slot[r] = slots[r] & ~|(slots[3*(r/3) +: 3] & 3'((1 << (r % 3)) - 1)) & ~|(group_any & 3'((1 << (r / 3)) - 1));
    end
    if (slots == '0) begin
      lowest_slot = SLOTS'(1);
    end
  endfunction

  function automatic logic [3:0] slot_number(input logic [SLOTS-1:0] select);
    slot_number = 4'd0;
    for (int r = 0; r < SLOTS; r++) begin
      slot_number = slot_number | ({4{select[r]}} & 4'(r));
    end
  endfunction

  // Rows of a group complete in order and a later group's rows only after
  // them, so the lowest pending slot is always the next beat. The next beat
  // is found both for the slots as they are and for the slots without the
  // beat on offer, and wr_ready picks one at the end.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      taken[p] = wr_ready && offer_phase[p];
      pending_taken[p] = pending[p] & ~present_select;
      pending_after[p] = taken[p] ? pending_taken[p] : pending[p];
      next_select_held[p] = lowest_slot(pending[p]);
      next_select_taken[p] = lowest_slot(pending_taken[p]);
      next_slot_held[p] = slot_number(next_select_held[p]);
      next_slot_taken[p] = slot_number(next_select_taken[p]);
      next_ready_held[p] = (pending[p][0] & caught_up[p]) | (~pending[p][0] & (|pending[p][SLOTS-1:1]));
      next_ready_taken[p] = (pending_taken[p][0] & caught_up[p]) | (~pending_taken[p][0] & (|pending_taken[p][SLOTS-1:1]));
    end
  end

  // Vector words, eight to a beat
  assign vec_ready = running & ~vec_full;
  assign vector_take = vec_valid & vec_ready;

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
      end else if (wr_ready && offer_vector) begin
        vec_full <= 1'b0;
      end
      if (wr_ready && offer_vector && vec_last) begin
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
    end else if (wr_ready && offer_vector) begin
      vec_addr <= vec_addr + 32'd32;
    end
  end

  // Beat selection
  // A chosen beat stays on wr_* until wr_ready, and the next one is chosen in
  // the same cycle, so a drain keeps one beat a fabric cycle. The choice is
  // made both with the beat on offer kept (0) and gone (1), and wr_ready,
  // which comes late from the fabric side, only picks one.
  logic             choice_vector [2];
  logic             choice_ready [2][2];
  logic             choice_valid [2];
  logic [1:0]       choice_source [2];
  logic [3:0]       choice_slot [2];
  logic [SLOTS-1:0] choice_select [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      choice_vector[n] = vec_full & ~(n == 1 && offer_vector);
      for (int p = 0; p < 2; p++) begin
        choice_ready[n][p] = (n == 1 && offer_phase[p]) ? next_ready_taken[p] : next_ready_held[p];
      end
      choice_valid[n] = choice_vector[n] | choice_ready[n][0] | choice_ready[n][1];
      choice_source[n] = SOURCE_PHASE_1;
      choice_slot[n] = (n == 1 && offer_phase[1]) ? next_slot_taken[1] : next_slot_held[1];
      choice_select[n] = (n == 1 && offer_phase[1]) ? next_select_taken[1] : next_select_held[1];
      if (choice_vector[n]) begin
        choice_source[n] = SOURCE_VECTOR;
        choice_slot[n] = present_slot;
        choice_select[n] = present_select;
      end else if (choice_ready[n][0]) begin
        choice_source[n] = SOURCE_PHASE_0;
        choice_slot[n] = (n == 1 && offer_phase[0]) ? next_slot_taken[0] : next_slot_held[0];
        choice_select[n] = (n == 1 && offer_phase[0]) ? next_select_taken[0] : next_select_held[0];
      end
    end
  end

  // The source is kept one-hot in offer_phase and offer_vector for the control
  // above, and again in beat_source for the wide beat multiplexers, as are
  // the slot in beat_slot and its first-row flag in beat_first.
  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort || pass_start) begin
      presenting <= 1'b0;
      offer_phase <= 2'b01;
      offer_vector <= 1'b0;
      beat_first <= 1'b1;
      present_slot <= 4'd0;
      present_select <= SLOTS'(1);
      beat_source <= SOURCE_PHASE_0;
      beat_slot <= 4'd0;
    end else if (!presenting || wr_ready) begin
      presenting <= choice_valid[wr_ready];
      offer_phase[0] <= choice_source[wr_ready] == SOURCE_PHASE_0;
      offer_phase[1] <= choice_source[wr_ready] == SOURCE_PHASE_1;
      offer_vector <= choice_source[wr_ready] == SOURCE_VECTOR;
      beat_first <= choice_select[wr_ready][0];
      present_slot <= choice_slot[wr_ready];
      present_select <= choice_select[wr_ready];
      beat_source <= choice_source[wr_ready];
      beat_slot <= choice_slot[wr_ready];
    end
  end

  assign wr_valid = presenting;

  always_comb begin
    case (beat_source)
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

  // Registered, since wr_idle comes from the fabric side; it rises a cycle
  // late and still falls in the cycle after a start.
  always_ff @(posedge clk) begin
    if (!rst_n || pass_abort || pass_start) begin
      writes_done <= 1'b0;
    end else begin
      writes_done <= running & phase_done[0] & phase_done[1] & vec_done & ~presenting & wr_idle;
    end
  end

endmodule
