// Panel timing and output.
// The h and v counters time the FIFO reads, and sync, valid and phase pass
// three stages to meet the register file's data. In the last line the head
// entry is read without advancing, so that it arrives at the next frame's
// first clock, and the frame is shown only when that entry begins a subframe.
module panel_out (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  h_active,
  input  logic [15:0]  h_total,
  input  logic [15:0]  v_active,
  input  logic [15:0]  v_total,

  output logic         fifo_read,
  output logic         fifo_advance,
  output logic         fifo_flush,
  input  logic [121:0] fifo_data,
  input  logic         fifo_available,
  input  logic         fifo_flushing,

  output logic [119:0] panel_data,
  output logic         panel_valid,
  output logic         panel_hsync,
  output logic         panel_vsync,
  output logic         panel_phase,

  output logic         underrun_flag
);

  logic [15:0] h;
  logic [15:0] v;
  logic        line_end;
  logic        frame_start;
  logic        active;
  logic        peek;
  logic [2:0]  peek_stage;
  logic        frame_show;
  logic        showing;
  logic        show_now;
  logic        phase;
  logic        phase_now;
  logic        issue;
  logic        underrun;
  logic [2:0]  hsync_stage;
  logic [2:0]  vsync_stage;
  logic [2:0]  valid_stage;
  logic [2:0]  phase_stage;

  // Counters
  assign line_end = h == h_total - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h <= 16'd0;
      v <= 16'd0;
    end else if (line_end) begin
      h <= 16'd0;
      if (v == v_total - 16'd1) begin
        v <= 16'd0;
      end else begin
        v <= v + 16'd1;
      end
    end else begin
      h <= h + 16'd1;
    end
  end

  assign frame_start = (h == 16'd0) & (v == 16'd0);
  assign active = (h < h_active) & (v < v_active);

  // Look at the head entry
  // The last line is always blank, so this read never meets a pixel read.
  assign peek = (v == v_total - 16'd1) & (h == h_total - 16'd3) & fifo_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_stage <= 3'd0;
    end else begin
      peek_stage <= {peek_stage[1:0], peek};
    end
  end

  assign frame_show = peek_stage[2] & fifo_data[120] & fifo_available;

  // Frame state
  // An empty FIFO at a shown active clock is an underrun, and the rest of
  // the frame stays blank.
  assign show_now = frame_start ? frame_show : showing;
  assign phase_now = (frame_start && frame_show) ? fifo_data[121] : phase;
  assign issue = active & show_now & fifo_available;
  assign underrun = active & show_now & ~fifo_available & ~fifo_flushing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      showing <= 1'b0;
      phase <= 1'b0;
      underrun_flag <= 1'b0;
    end else begin
      showing <= show_now & ~fifo_flushing & ~(active & ~fifo_available);
      phase <= phase_now;
      if (underrun) begin
        underrun_flag <= 1'b1;
      end
    end
  end

  assign fifo_read = issue | peek;
  assign fifo_advance = issue;
  assign fifo_flush = underrun;

  // Output stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hsync_stage <= 3'd0;
      vsync_stage <= 3'd0;
      valid_stage <= 3'd0;
      phase_stage <= 3'd0;
    end else begin
      hsync_stage <= {hsync_stage[1:0], h == 16'd0};
      vsync_stage <= {vsync_stage[1:0], frame_start};
      valid_stage <= {valid_stage[1:0], issue};
      phase_stage <= {phase_stage[1:0], phase_now};
    end
  end

  // Outputs come straight from registers, which the synchronized reset
  // clears, so no path runs from the reset pin to an output.
  assign panel_hsync = hsync_stage[2];
  assign panel_vsync = vsync_stage[2];
  assign panel_valid = valid_stage[2];
  assign panel_phase = phase_stage[2];
  assign panel_data = panel_valid ? fifo_data[119:0] : 120'd0;

endmodule
