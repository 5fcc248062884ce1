// Read port stand-in for the luma and vector fetch, serving a memory image
module read_server #(
  parameter int LATENCY = 40
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          jitter,
  input  logic          flush,

  input  logic          luma_req_valid,
  output logic          luma_req_ready,
  input  logic [31:0]   luma_req_addr,
  input  logic [3:0]    luma_req_len,
  output logic          luma_beat_valid,

  input  logic          vector_req_valid,
  output logic          vector_req_ready,
  input  logic [31:0]   vector_req_addr,
  input  logic [3:0]    vector_req_len,
  output logic          vector_beat_valid,

  output logic [255:0]  beat_data,
  output int            beats_served
);

  logic [255:0] memory [0:131071];

  typedef struct {
    logic        client;
    logic [31:0] address;
    longint      due;
  } pending_beat_t;

  pending_beat_t pending [$];
  longint        cycle;
  longint        last_pulse;

  always_ff @(posedge clk) begin
    luma_beat_valid <= 1'b0;
    vector_beat_valid <= 1'b0;
    if (!rst_n || flush) begin
      pending.delete();
      cycle <= 0;
      last_pulse <= 0;
      luma_req_ready <= 1'b0;
      vector_req_ready <= 1'b0;
      beats_served <= 0;
    end else begin
      cycle <= cycle + 1;

      // requests stay inside one 4 KB page
      if (luma_req_valid && luma_req_ready) begin
        assert ({1'b0, luma_req_addr[11:5]} + {4'd0, luma_req_len} < 8'd128 && luma_req_addr[4:0] == 5'd0)
          else $error("luma request %h length %0d crosses 4 KB", luma_req_addr, luma_req_len);
      end
      if (vector_req_valid && vector_req_ready) begin
        assert ({1'b0, vector_req_addr[11:5]} + {4'd0, vector_req_len} < 8'd128 && vector_req_addr[4:0] == 5'd0)
          else $error("vector request %h length %0d crosses 4 KB", vector_req_addr, vector_req_len);
      end

      // requests
      if (luma_req_valid && luma_req_ready) begin
        for (int beat = 0; beat <= int'(luma_req_len); beat++) begin
          pending.push_back('{1'b0, luma_req_addr + 32'(32 * beat), cycle + longint'(LATENCY)});
        end
      end
      if (vector_req_valid && vector_req_ready) begin
        for (int beat = 0; beat <= int'(vector_req_len); beat++) begin
          pending.push_back('{1'b1, vector_req_addr + 32'(32 * beat), cycle + longint'(LATENCY)});
        end
      end
      luma_req_ready <= jitter ? ($urandom_range(3) != 0) : 1'b1;
      vector_req_ready <= jitter ? ($urandom_range(3) != 0) : 1'b1;

      // beats
      if (pending.size() != 0 && pending[0].due <= cycle && cycle - last_pulse >= 2
          && (!jitter || $urandom_range(4) != 0)) begin
        pending_beat_t beat;
        beat = pending.pop_front();
        beat_data <= memory[beat.address[21:5]];
        if (beat.client) begin
          vector_beat_valid <= 1'b1;
        end else begin
          luma_beat_valid <= 1'b1;
        end
        last_pulse <= cycle;
        beats_served <= beats_served + 1;
      end
    end
  end

endmodule
