// Pass control: takes committed settings from the ring and runs passes.
// The ring holds the settings until we acknowledge, so they are copied in
// one cycle once the synchronized commit toggle changes and a pass may
// start. Completed passes alternate between the two buffer sets.
module pass_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [31:0] shadow_frame_a_base,
  input  logic [31:0] shadow_frame_b_base,
  input  logic [31:0] shadow_luma_a_base,
  input  logic [31:0] shadow_luma_b_base,
  input  logic [31:0] shadow_vec_in_base,
  input  logic [31:0] shadow_vec_out_base,
  input  logic [31:0] shadow_out_set0_base,
  input  logic [31:0] shadow_out_set1_base,
  input  logic [7:0]  shadow_width_blocks,
  input  logic [7:0]  shadow_height_blocks,
  input  logic [7:0]  shadow_t0,
  input  logic [7:0]  shadow_t1,
  input  logic [3:0]  shadow_tsim,
  input  logic [5:0]  shadow_tlow,
  input  logic        shadow_temporal_on,
  input  logic        commit_toggle,
  input  logic        rst_ring_n,
  output logic        ack_toggle,
  output logic        done_toggle,

  output logic        core_alive,
  output logic        core_ready,
  output logic        pass_busy,
  output logic        error_flag,
  output logic        abandoned_flag,
  output logic        underrun_flag,
  input  logic        panel_underrun,

  output logic        pass_start,
  output logic        pass_abort,
  output logic [31:0] frame_a_base,
  output logic [31:0] frame_b_base,
  output logic [31:0] luma_a_base,
  output logic [31:0] luma_b_base,
  output logic [31:0] vec_in_base,
  output logic [31:0] vec_out_base,
  output logic [31:0] out_base,
  output logic [7:0]  width_blocks,
  output logic [7:0]  height_blocks,
  output logic [7:0]  t0,
  output logic [7:0]  t1,
  output logic [3:0]  tsim,
  output logic [5:0]  tlow,
  output logic        temporal_on,
  output logic [17:0] plane_beats,

  input  logic        matcher_done,
  input  logic        lanes_done,
  input  logic        writes_done,
  input  logic        rd_port_ready,
  input  logic        rd_error,
  input  logic        wr_error,

  input  logic        reading_valid,
  input  logic        reading_set,
  output logic        shown_valid,
  output logic        newest_set,
  output logic [31:0] newest_base,
  output logic [17:0] newest_plane_beats
);

  typedef enum logic [1:0] {
    IDLE,
    SIZING,
    RUNNING
  } state_t;

  state_t      state;
  logic [6:0]  alive_count;
  logic        ring_alive;
  logic        commit_sync;
  logic        commit_seen;
  logic        commit_event;
  logic        next_set;
  logic        take;
  logic        abort_now;
  logic        complete;
  logic [1:0]  settle;
  logic [7:0]  multiplier;
  logic [17:0] multiplicand;
  logic        settings_clk;
  logic        underrun_sync;

  // Start-up after a core reset
  // The ring must see core_alive low before the toggles return to 0, and
  // the toggles must have settled in the ring before core_alive rises, so
  // that neither side takes the reset for an event. At 10 ns a ring cycle,
  // 64 and 127 core cycles leave two ring cycles either way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive_count <= 7'd0;
      core_alive <= 1'b0;
    end else begin
      if (alive_count != 7'd127) begin
        alive_count <= alive_count + 7'd1;
      end
      core_alive <= alive_count == 7'd127;
    end
  end

  // Commit from the ring
  sync_bit u_commit_sync (
    .clk (clk),
    .d   (commit_toggle),
    .q   (commit_sync)
  );

  sync_bit u_ring_alive_sync (
    .clk (clk),
    .d   (rst_ring_n),
    .q   (ring_alive)
  );

  // The receiver reloads while either side is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_alive || !ring_alive || take) begin
      commit_seen <= commit_sync;
    end
  end

  assign commit_event = (commit_sync != commit_seen) & core_alive & ring_alive;
  assign take = commit_event & (state == IDLE) & rd_port_ready & ~(reading_valid & (reading_set == next_set));

  always_ff @(posedge clk) begin
    if (alive_count == 7'd64) begin
      ack_toggle <= 1'b0;
    end else if (take) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // Settings copy
  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    frame_a_base <= shadow_frame_a_base;
    frame_b_base <= shadow_frame_b_base;
    luma_a_base <= shadow_luma_a_base;
    luma_b_base <= shadow_luma_b_base;
    vec_in_base <= shadow_vec_in_base;
    vec_out_base <= shadow_vec_out_base;
    out_base <= next_set ? shadow_out_set1_base : shadow_out_set0_base;
    width_blocks <= shadow_width_blocks;
    height_blocks <= shadow_height_blocks;
    t0 <= shadow_t0;
    t1 <= shadow_t1;
    tsim <= shadow_tsim;
    tlow <= shadow_tlow;
    temporal_on <= shadow_temporal_on;
  end

  // Pass sequence
  // A drop of the port's ready after the start can only be a fabric reset,
  // since a core reset also resets this unit.
  assign abort_now = (state != IDLE) & ~rd_port_ready;
  assign complete = (state == RUNNING) & (settle == 2'd0) & matcher_done & lanes_done & writes_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_start <= 1'b0;
      pass_abort <= 1'b0;
      settle <= 2'd0;
      next_set <= 1'b0;
      shown_valid <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      pass_abort <= 1'b0;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (abort_now) begin
        state <= IDLE;
        pass_abort <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (take) begin
              state <= SIZING;
            end
          end
          SIZING: begin
            if (multiplier == 8'd0) begin
              state <= RUNNING;
              pass_start <= 1'b1;
              settle <= 2'd2;
            end
          end
          default: begin
            if (complete) begin
              state <= IDLE;
              next_set <= ~next_set;
              shown_valid <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Plane size in beats, BW*BH*8
  // The sum forms its upper half for both carries of the lower half.
  logic [9:0] plane_low;
  logic [8:0] plane_high;
  logic [8:0] plane_high_carried;

  assign plane_low = {1'b0, plane_beats[8:0]} + {1'b0, multiplicand[8:0]};
  assign plane_high = plane_beats[17:9] + multiplicand[17:9];
  assign plane_high_carried = plane_beats[17:9] + multiplicand[17:9] + 9'd1;

  always_ff @(posedge clk) begin
    if (take) begin
      multiplier <= shadow_height_blocks;
      multiplicand <= {7'd0, shadow_width_blocks, 3'd0};
      plane_beats <= 18'd0;
    end else if (state == SIZING && multiplier != 8'd0) begin
      multiplier <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
      if (multiplier[0]) begin
        plane_beats <= {plane_low[9] ? plane_high_carried : plane_high, plane_low[8:0]};
      end
    end
  end

  // Completed set for the panel reader
  always_ff @(posedge clk) begin
    if (complete && !abort_now) begin
      newest_set <= next_set;
      newest_base <= out_base;
      newest_plane_beats <= plane_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (alive_count == 7'd64) begin
      done_toggle <= 1'b0;
    end else if (complete && !abort_now) begin
      done_toggle <= ~done_toggle;
    end
  end

  // Status
  sync_bit u_underrun_sync (
    .clk (clk),
    .d   (panel_underrun),
    .q   (underrun_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      pass_busy <= 1'b0;
      error_flag <= 1'b0;
      abandoned_flag <= 1'b0;
      underrun_flag <= 1'b0;
    end else begin
      core_ready <= core_alive & rd_port_ready;
      pass_busy <= state != IDLE;
      if (rd_error || wr_error) begin
        error_flag <= 1'b1;
      end
      if (abort_now) begin
        abandoned_flag <= 1'b1;
      end
      if (underrun_sync) begin
        underrun_flag <= 1'b1;
      end
    end
  end

endmodule
