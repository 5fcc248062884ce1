// Panel output checker: sync timing, blanking and the subframes shown
`timescale 1ns/10fs

module panel_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  input  logic [119:0] data,
  input  logic         hsync,
  input  logic         vsync,
  input  logic         phase,
  output logic         active_shown
);

  localparam int RESET_LATENCY = 6;

  // Order rules for the next subframe shown
  localparam int STRICT = 0;
  localparam int ANY = 1;
  localparam int PHASE0 = 2;

  int errors = 0;

  // Timing, set by the testbench top
  int h_active = 0;
  int h_total = 0;
  int v_active = 0;
  int v_total = 0;
  bit enabled = 0;

  // Expected subframes in display order
  logic [119:0] words [$];
  int           first_word [$];
  int           sub_pass [$];
  int           sub_phase [$];

  // Display state
  bit      locked = 0;
  int      h = 0;
  int      v = 0;
  int      unlocked_cycles = 0;
  int      reset_cycles = 0;
  bit      first_after_reset = 1;
  bit      shown = 0;
  bit      cut = 0;
  logic    frame_phase = 0;
  bit      candidate [$];
  int      mismatch_at [$];
  logic [119:0] mismatch_seen [$];
  int      order = STRICT;
  int      min_pass = 0;
  int      last_index = -1;
  realtime cut_allowed_until = 0;

  // Counts read by the testbench top
  int      frames = 0;
  int      blank_frames = 0;
  int      shown_frames = 0;
  int      cut_frames = 0;
  int      matched [$];

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL panel %0.3f ns: %s", $realtime, message);
  endtask

  task automatic load(string path);
    int fd;
    string line;
    logic [119:0] word;
    int per_frame;
    int number;
    int pass;
    int frame_phase_read;
    words.delete();
    first_word.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"missing case file ", path});
      return;
    end

    // Subframe markers are comments of the form "// subframe K: pass P phase H"
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2 || line[0] == "@")
        continue;
      if (line.substr(0, 1) == "//") begin
        if ($sscanf(line, "// subframe %d: pass %d phase %d", number, pass, frame_phase_read) == 3) begin
          if (number != first_word.size())
            fail($sformatf("%s: subframe %0d follows subframe %0d", path, number, first_word.size() - 1));
          first_word.push_back(words.size());
          sub_pass.push_back(pass);
          sub_phase.push_back(frame_phase_read);
        end
      end else if ($sscanf(line, "%h", word) == 1) begin
        if (first_word.size() == 0)
          fail({path, ": panel words before the first subframe marker"});
        words.push_back(word);
      end
    end
    $fclose(fd);

    per_frame = h_active * v_active;
    for (int k = 0; k < first_word.size(); k++) begin
      int size;
      size = (k + 1 < first_word.size() ? first_word[k + 1] : words.size()) - first_word[k];
      if (size != per_frame)
        fail($sformatf("subframe %0d of %s has %0d words, expected %0d x %0d", k, path, size, h_active, v_active));
      if (sub_phase[k] != k % 2)
        fail($sformatf("subframe %0d of %s has phase %0d", k, path, sub_phase[k]));
      candidate.push_back(0);
      mismatch_at.push_back(-1);
      mismatch_seen.push_back(0);
      matched.push_back(0);
    end
    if (first_word.size() == 0)
      fail({path, " holds no subframe"});
  endtask

  // The top lets a reset cut the frame in progress, and loosens the order after it
  task automatic allow_cut(realtime end_time, int next_order, int pass);
    cut_allowed_until = end_time;
    order = next_order;
    min_pass = pass;
  endtask

  function automatic int passes();
    return first_word.size() / 2;
  endfunction

  function automatic bit allowed(int k, logic frame_phase_now);
    if (sub_phase[k] != frame_phase_now)
      return 0;
    case (order)
      ANY: return 1;
      PHASE0: return sub_phase[k] == 0 && sub_pass[k] >= min_pass;
      default: begin
        if (last_index < 0)
          return sub_phase[k] == 0;
        if (sub_phase[last_index] == 0)
          return k == last_index + 1;
        return sub_phase[k] == 0 && sub_pass[k] >= sub_pass[last_index];
      end
    endcase
  endfunction

  task automatic start_frame();
    int count;
    frames++;
    frame_phase = phase;
    shown = valid === 1;
    cut = 0;
    count = 0;
    if (first_after_reset && shown)
      fail("the first frame after a panel reset shows a subframe, expected a blank frame");
    first_after_reset = 0;
    if (!shown) begin
      blank_frames++;
      return;
    end
    for (int k = 0; k < candidate.size(); k++) begin
      candidate[k] = allowed(k, frame_phase);
      mismatch_at[k] = -1;
      if (candidate[k])
        count++;
    end
    // Out of order: report it, then compare with every subframe of the phase shown
    if (count == 0) begin
      fail($sformatf("frame %0d shows phase %0d, which no subframe allowed next has (last shown %0d)",
                     frames, frame_phase, last_index));
      for (int k = 0; k < candidate.size(); k++)
        candidate[k] = sub_phase[k] == frame_phase;
    end
  endtask

  task automatic end_frame();
    int choice;
    if (!shown || cut)
      return;
    shown_frames++;
    choice = -1;
    for (int k = 0; k < candidate.size(); k++)
      if (candidate[k] && mismatch_at[k] < 0 && choice < 0)
        choice = k;
    if (choice >= 0) begin
      matched[choice]++;
      last_index = choice;
      order = STRICT;
      return;
    end
    for (int k = 0; k < candidate.size(); k++)
      if (candidate[k]) begin
        int index;
        index = mismatch_at[k];
        fail($sformatf("frame %0d differs from subframe %0d (pass %0d phase %0d) first at line %0d clock %0d: expected %h, seen %h",
                       frames, k, sub_pass[k], sub_phase[k], index / h_active, index % h_active,
                       words[first_word[k] + index], mismatch_seen[k]));
        last_index = k;
        break;
      end
  endtask

  always @(posedge clk) begin
    active_shown <= 0;
    if (!rst_n) begin
      reset_cycles++;
      locked = 0;
      shown = 0;
      unlocked_cycles = 0;
      first_after_reset = 1;
      if (reset_cycles > RESET_LATENCY && {valid, data, hsync, vsync, phase} !== '0)
        fail($sformatf("panel outputs in reset: valid %b hsync %b vsync %b phase %b data %h, expected all low",
                       valid, hsync, vsync, phase, data));
    end else if (!enabled) begin
      reset_cycles = 0;
      locked = 0;
      shown = 0;
      unlocked_cycles = 0;
    end else begin
      reset_cycles = 0;
      if (!locked) begin
        unlocked_cycles++;
        if (vsync === 1) begin
          locked = 1;
          h = 0;
          v = 0;
        end else begin
          if (valid !== 0)
            fail("panel_valid high before the first vsync");
          if (unlocked_cycles == h_total * v_total + 16)
            fail("no vsync within a panel frame");
        end
      end else begin
        h++;
        if (h == h_total) begin
          h = 0;
          v++;
          if (v == v_total)
            v = 0;
        end
      end

      if (locked) begin
        bit active;
        int index;
        active = h < h_active && v < v_active;
        index = v * h_active + h;

        if (h == 0 && v == 0) begin
          if (frames > 0)
            end_frame();
          start_frame();
        end

        if ($isunknown({valid, hsync, vsync, phase}))
          fail($sformatf("unknown panel control: valid %b hsync %b vsync %b phase %b", valid, hsync, vsync, phase));
        if (hsync !== (h == 0))
          fail($sformatf("panel_hsync %b at clock %0d of line %0d", hsync, h, v));
        if (vsync !== (h == 0 && v == 0))
          fail($sformatf("panel_vsync %b at clock %0d of line %0d", vsync, h, v));
        if (phase !== frame_phase)
          fail($sformatf("panel_phase changed to %b at clock %0d of line %0d", phase, h, v));
        if (valid !== 1 && data !== '0)
          fail($sformatf("panel_data %h while panel_valid is low, at clock %0d of line %0d", data, h, v));

        if (!active) begin
          if (valid !== 0)
            fail($sformatf("panel_valid high outside the active area, at clock %0d of line %0d", h, v));
        end else if (!shown) begin
          if (valid !== 0)
            fail($sformatf("panel_valid high at clock %0d of line %0d of a blank frame", h, v));
        end else if (cut) begin
          if (valid !== 0)
            fail($sformatf("panel_valid high again at clock %0d of line %0d after it dropped in this frame", h, v));
        end else if (valid !== 1) begin
          cut = 1;
          cut_frames++;
          if ($realtime > cut_allowed_until)
            fail($sformatf("panel_valid dropped at clock %0d of active line %0d of frame %0d", h, v, frames));
        end else begin
          active_shown <= 1;
          for (int k = 0; k < candidate.size(); k++)
            if (candidate[k] && mismatch_at[k] < 0 && data !== words[first_word[k] + index]) begin
              mismatch_at[k] = index;
              mismatch_seen[k] = data;
            end
        end
      end
    end
  end

endmodule
