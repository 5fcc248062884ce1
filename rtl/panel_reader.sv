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
  logic        asking;
  logic [6:0]  in_flight;
  logic [7:0]  in_flight_ahead;
  logic [6:0]  in_flight_less;
  logic [6:0]  in_flight_next;
  logic [7:0]  in_flight_ahead_next;
  logic        restart;
  logic        start;

  logic        beat_arrived;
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
  assign rd_req_valid = asking & fifo_ready & rd_port_ready;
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
  // The room check is one cycle old, so the cycle after an accepted request
  // asks for nothing. A request needs two entries for each beat in flight,
  // one for a second entry still to come and four for itself; in_flight_ahead
  // runs two beats ahead of in_flight to cover the last. The check, the run
  // state and the last accept are folded into one register, so that the read
  // port sees the request straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      asking <= 1'b0;
    end else begin
      asking <= (running | start) & ~accept & ({1'b0, fifo_free} >= {in_flight_ahead, second_pending});
    end
  end

  // Counts for every outcome of the request and the beat, which both come
  // late from the read port
  always_comb begin
    in_flight_less = in_flight - 7'd1;
    case ({accept, rd_beat_valid})
      2'b10: begin
        in_flight_next = two_beats ? in_flight + 7'd2 : in_flight + 7'd1;
        in_flight_ahead_next = two_beats ? in_flight_ahead + 8'd2 : in_flight_ahead + 8'd1;
      end
      2'b11: begin
        in_flight_next = two_beats ? in_flight + 7'd1 : in_flight;
        in_flight_ahead_next = two_beats ? in_flight_ahead + 8'd1 : in_flight_ahead;
      end
      2'b01: begin
        in_flight_next = in_flight_less;
        in_flight_ahead_next = in_flight_ahead - 8'd1;
      end
      default: begin
        in_flight_next = in_flight;
        in_flight_ahead_next = in_flight_ahead;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rd_port_ready) begin
      in_flight <= 7'd0;
      in_flight_ahead <= 8'd2;
    end else begin
      in_flight <= in_flight_next;
      in_flight_ahead <= in_flight_ahead_next;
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
  // is found by counting the beats requested ahead of it. The bookkeeping
  // below follows beat_arrived, which leaves out the restart that comes late
  // from the FIFO and the port: a restart clears the pending flags, and every
  // value it lets through is reloaded before its next use.
  assign beat_arrived = rd_beat_valid & ~discarding;
  assign beat_first = first_pending & (first_countdown == 7'd0);
  assign beat_phase = beat_first ? first_phase : arrival_phase;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      first_pending <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      second_pending <= beat_arrived;
      if (accept && phase_begin) begin
        first_pending <= 1'b1;
      end else if (beat_arrived && beat_first) begin
        first_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && phase_begin) begin
      first_countdown <= rd_beat_valid ? in_flight_less : in_flight;
      first_phase <= request_phase;
    end else if (beat_arrived && first_pending && !beat_first) begin
      first_countdown <= first_countdown - 7'd1;
    end
    if (beat_arrived && beat_first) begin
      arrival_phase <= first_phase;
    end
    if (beat_arrived) begin
      second_phase <= beat_phase;
    end
  end

  // FIFO entries
  // The beat stays on rd_beat_data in the cycle after its pulse, because the
  // fabric register behind it holds for a whole fabric cycle, so the second
  // entry is written straight from it.
  // The FIFO takes a write only while it is ready, so the write leaves out the
  // FIFO's own ready, which would otherwise run there and back in a cycle.
  assign fifo_write = (beat_arrived & rd_port_ready) | second_pending;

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
