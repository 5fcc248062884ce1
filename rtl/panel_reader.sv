// Panel reader: streams the newest completed buffer set into the panel FIFO,
// phase 0 and then phase 1, and again while no newer set has completed.
// Each beat becomes two FIFO entries, and a refill is requested only when
// the FIFO has room for it beyond the refills in flight. After a flush the
// reader starts over at phase 0 of the newest set.
module panel_reader (
  input  logic         clk,
  input  logic         rst_n,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [31:0]  rd_req_addr,
  output logic [3:0]   rd_req_len,
  input  logic         rd_beat_valid,
  input  logic [255:0] rd_beat_data,
  input  logic         rd_port_ready,

  input  logic         shown_valid,
  input  logic         newest_set,
  input  logic [31:0]  newest_base,
  input  logic [17:0]  newest_plane_beats,
  output logic         reading_valid,
  output logic         reading_set,

  output logic         fifo_write,
  output logic [121:0] fifo_entry,
  output logic         fifo_flush,
  input  logic         fifo_ready,
  input  logic [7:0]   fifo_free
);

  logic        running;
  logic        discarding;
  logic        current_set;
  logic [17:0] current_plane;
  logic [26:0] request_beat;
  logic [17:0] beats_left;
  logic        request_phase;
  logic        phase_begin;
  logic        two_beats;
  logic [17:0] request_beats;
  logic        accept;
  logic        accepted;
  logic        room;
  logic [6:0]  in_flight;
  logic [8:0]  reserved;
  logic        restart;
  logic        start;

  logic        beat;
  logic        first_pending;
  logic [6:0]  first_countdown;
  logic        first_phase;
  logic        arrival_phase;
  logic        beat_first;
  logic        beat_phase;
  logic        second_pending;
  logic        second_phase;

  // Requests
  // A burst never crosses 4 KB, so the last beat of a page goes alone.
  assign two_beats = (request_beat[6:0] != 7'h7f) & (beats_left > 18'd1);
  assign request_beats = two_beats ? 18'd2 : 18'd1;
  assign rd_req_addr = {request_beat, 5'd0};
  assign rd_req_len = {3'd0, two_beats};
  assign rd_req_valid = running & room & ~accepted & fifo_ready & rd_port_ready;
  assign accept = rd_req_valid & rd_req_ready;

  assign restart = ~rd_port_ready | ~fifo_ready;
  assign start = ~running & ~discarding & ~restart & shown_valid & (in_flight == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_set <= newest_set;
      current_plane <= newest_plane_beats;
      request_beat <= newest_base[31:5];
      beats_left <= newest_plane_beats;
      request_phase <= 1'b0;
      phase_begin <= 1'b1;
    end else if (accept) begin
      request_beat <= request_beat + {9'd0, request_beats};
      beats_left <= beats_left - request_beats;
      phase_begin <= 1'b0;
      if (beats_left == request_beats) begin
        phase_begin <= 1'b1;
        if (!request_phase) begin
          request_phase <= 1'b1;
          beats_left <= current_plane;
        end else begin
          current_set <= newest_set;
          current_plane <= newest_plane_beats;
          request_beat <= newest_base[31:5];
          beats_left <= newest_plane_beats;
          request_phase <= 1'b0;
        end
      end
    end
  end

  assign reading_valid = running;
  assign reading_set = current_set;

  // Space in the FIFO
  // The room flag is one cycle old, so the cycle after an accepted request
  // asks for nothing.
  assign reserved = {1'b0, in_flight, 1'b0} + {8'd0, second_pending};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
      accepted <= 1'b0;
    end else begin
      room <= {1'b0, fifo_free} >= reserved + 9'd4;
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rd_port_ready) begin
      in_flight <= 7'd0;
    end else begin
      in_flight <= in_flight + (accept ? request_beats[6:0] : 7'd0) - (rd_beat_valid ? 7'd1 : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rd_port_ready) begin
      discarding <= 1'b0;
    end else if (restart) begin
      discarding <= 1'b1;
    end else if (in_flight == 7'd0) begin
      discarding <= 1'b0;
    end
  end

  // Beats
  // Beats of client 0 return in request order, so the first beat of a phase
  // is found by counting the beats requested ahead of it.
  assign beat = rd_beat_valid & ~discarding & ~restart;
  assign beat_first = first_pending & (first_countdown == 7'd0);
  assign beat_phase = beat_first ? first_phase : arrival_phase;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      first_pending <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      second_pending <= beat;
      if (accept && phase_begin) begin
        first_pending <= 1'b1;
      end else if (beat && beat_first) begin
        first_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && phase_begin) begin
      first_countdown <= in_flight - (rd_beat_valid ? 7'd1 : 7'd0);
      first_phase <= request_phase;
    end else if (beat && first_pending && !beat_first) begin
      first_countdown <= first_countdown - 7'd1;
    end
    if (beat && beat_first) begin
      arrival_phase <= first_phase;
    end
    if (beat) begin
      second_phase <= beat_phase;
    end
  end

  // FIFO entries
  // The beat stays on rd_beat_data in the cycle after its pulse, because the
  // fabric register behind it holds for a whole fabric cycle, so the second
  // entry is written straight from it.
  assign fifo_write = beat | second_pending;

  always_comb begin
    if (second_pending) begin
      fifo_entry = {second_phase, 1'b0,
                    rd_beat_data[253:224], rd_beat_data[221:192],
                    rd_beat_data[189:160], rd_beat_data[157:128]};
    end else begin
      fifo_entry = {beat_phase, beat_first,
                    rd_beat_data[125:96], rd_beat_data[93:64],
                    rd_beat_data[61:32], rd_beat_data[29:0]};
    end
  end

  assign fifo_flush = ~rd_port_ready;

endmodule
