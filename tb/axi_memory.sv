// AXI4 subordinate memory of 8 MB with programmable latency and gaps
`timescale 1ns/10fs

module axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [1:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [3:0]   arqos,

  output logic         rvalid,
  input  logic         rready,
  output logic [1:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,

  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,

  input  logic         panel_active
);

  localparam int BEATS = 262144;

  typedef struct {
    logic [1:0]  id;
    logic [31:0] addr;
    int          len;
    int          qos;
    longint      due;
    int          beat;
    bit          old;
  } read_burst_t;

  typedef struct {
    logic [31:0] addr;
    int          len;
    int          beat;
  } write_burst_t;

  logic [255:0] mem [0:BEATS-1];

  // Beats the splitter must leave, and beats it may leave, after the run
  logic [255:0] expected_beat [int unsigned];
  logic [255:0] optional_beat [int unsigned];
  bit           written [int unsigned];

  // Knobs, set by the testbench top
  int     latency_cycles = 4;
  int     r_gap_pct = 0;
  int     ar_gap_pct = 0;
  int     aw_gap_pct = 0;
  int     w_gap_pct = 0;
  int     b_latency_max = 8;
  bit     interleave = 0;
  int     mid_burst_stall = 0;
  bit     check_each_write = 0;
  bit     first_cycle_ready = 1;
  int     read_errors = 0;
  int     write_errors = 0;
  bit     panel_hold = 0;
  int     w_hold_at = 0;
  int     w_hold_cycles = 0;
  int unsigned rng = 32'h1234_5678;

  // Buffer sets and forbidden write ranges
  logic [31:0] set_base [2];
  int unsigned set_bytes = 0;
  logic [31:0] forbid_base = 0;
  int unsigned forbid_bytes = 0;

  // Counters read by the testbench top
  longint cycle = 0;
  int     errors = 0;
  int     nonpanel_outstanding = 0;
  int     nonpanel_ar_count = 0;
  int     panel_ar_count = 0;
  int     refills_at_cap = 0;
  int     reads_open = 0;
  int     write_beats = 0;
  bit     write_half_sent = 0;
  bit     drain_check = 0;
  longint rready_stall_cycles = 0;
  int     reader_set = -1;
  int     set_writes_open [2] = '{0, 0};
  int     open_write_set [$];
  int     reader_set_at_last_b = -1;
  realtime first_subframe_write = -1;
  realtime last_subframe_write = -1;
  int     subframe_write_beats = 0;
  int     b_count = 0;
  int     luma_beats = 0;

  read_burst_t  reads [$];
  write_burst_t writes [$];
  longint       responses [$];
  int           current;
  int           stall_left;
  int           w_hold = 0;
  bit           rst_seen_low = 0;

  function automatic int unsigned random_next();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit chance(int pct);
    return (random_next() % 100) < pct;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL axi_memory %0.3f ns: %s", $realtime, message);
  endtask

  // Case files
  task automatic load(string directory);
    int fd;
    string line;
    int unsigned index;
    logic [255:0] value;
    int count;

    for (int i = 0; i < BEATS; i++)
      mem[i] = '0;
    fd = $fopen({directory, "/memory.hex"}, "r");
    if (fd == 0) begin
      fail({"missing case file ", directory, "/memory.hex"});
    end else begin
      $fclose(fd);
      $readmemh({directory, "/memory.hex"}, mem);
    end

    fd = $fopen({directory, "/expected.hex"}, "r");
    if (fd == 0) begin
      fail({"missing case file ", directory, "/expected.hex"});
      return;
    end
    index = 0;
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if (line[0] == "@") begin
        void'($sscanf(line, "@%h", index));
      end else if ($sscanf(line, "%h", value) == 1) begin
        expected_beat[index] = value;
        index++;
        count++;
      end
    end
    $fclose(fd);
    if (count == 0)
      fail("expected.hex lists no beat");
  endtask

  // Copy the expected beats of one range to another, for passes repeated in the other set
  task automatic copy_expected(logic [31:0] from_base, logic [31:0] to_base, int unsigned bytes, bit must);
    int unsigned from_beat;
    int unsigned to_beat;
    logic [255:0] value;
    from_beat = from_base >> 5;
    to_beat = to_base >> 5;
    for (int unsigned i = 0; i < bytes / 32; i++) begin
      if (!expected_beat.exists(from_beat + i))
        continue;
      value = expected_beat[from_beat + i];
      if (must)
        expected_beat[to_beat + i] = value;
      else
        optional_beat[to_beat + i] = value;
    end
  endtask

  task automatic clear_span();
    first_subframe_write = -1;
    last_subframe_write = -1;
    subframe_write_beats = 0;
  endtask

  function automatic int set_of(logic [31:0] address);
    for (int s = 0; s < 2; s++)
      if (set_bytes != 0 && address >= set_base[s] && address - set_base[s] < set_bytes)
        return s;
    return -1;
  endfunction

  function automatic bit eligible(int k);
    for (int j = 0; j < k; j++)
      if (reads[j].id == reads[k].id)
        return 0;
    return reads[k].due <= cycle && !(panel_hold && reads[k].id == 0);
  endfunction

  // Pick the burst of the next read beat, panel refills first and then the oldest
  function automatic int pick_burst();
    int choice;
    int count;
    choice = -1;
    for (int k = 0; k < reads.size(); k++)
      if (eligible(k) && reads[k].qos == 15)
        return k;
    if (!interleave && current >= 0 && current < reads.size() && reads[current].beat > 0)
      return current;
    count = 0;
    for (int k = 0; k < reads.size(); k++)
      if (eligible(k)) begin
        count++;
        if (choice < 0 || (interleave && random_next() % count == 0))
          choice = k;
      end
    return choice;
  endfunction

  task automatic store_beat(logic [31:0] address, logic [255:0] data, logic [31:0] strobe);
    int unsigned index = address >> 5;
    logic [255:0] merged;
    if (index >= BEATS) begin
      fail($sformatf("write beat at 0x%08x lies beyond 8 MB", address));
      return;
    end
    if (strobe == 0)
      return;
    merged = mem[index];
    for (int b = 0; b < 32; b++)
      if (strobe[b])
        merged[8*b +: 8] = data[8*b +: 8];
    mem[index] = merged;
    written[index] = 1;
    write_beats++;
    if (!expected_beat.exists(index) && !optional_beat.exists(index))
      fail($sformatf("write beat at 0x%08x lies outside every buffer of the case", address));
    if (forbid_bytes != 0 && address >= forbid_base && address - forbid_base < forbid_bytes)
      fail($sformatf("write beat at 0x%08x goes to buffer set at 0x%08x, which this pass must not write",
                     address, forbid_base));
    if (set_of(address) >= 0) begin
      if (first_subframe_write < 0)
        first_subframe_write = $realtime;
      last_subframe_write = $realtime;
      subframe_write_beats++;
    end
    // A read of a missing key inserts it in Verilator, so each read sits behind exists()
    if (check_each_write) begin
      logic [255:0] wanted;
      bit known;
      known = 0;
      if (expected_beat.exists(index)) begin
        wanted = expected_beat[index];
        known = 1;
      end else if (optional_beat.exists(index)) begin
        wanted = optional_beat[index];
        known = 1;
      end
      if (known && merged !== wanted)
        fail($sformatf("write beat at 0x%08x: expected %h, seen %h", address, wanted, merged));
    end
  endtask

  // Compare every listed beat with memory
  task automatic compare(output int mismatches);
    int shown;
    mismatches = 0;
    shown = 0;
    foreach (expected_beat[beat]) begin
      if (mem[beat] !== expected_beat[beat]) begin
        mismatches++;
        if (shown < 8) begin
          shown++;
          $display("BENCH FAIL memory %0.3f ns: beat at 0x%08x (set %0d): expected %h, seen %h",
                   $realtime, beat << 5, set_of(beat << 5), expected_beat[beat], mem[beat]);
        end
      end
    end
    foreach (optional_beat[copy]) begin
      if (!written.exists(copy))
        continue;
      if (mem[copy] !== optional_beat[copy]) begin
        mismatches++;
        if (shown < 8) begin
          shown++;
          $display("BENCH FAIL memory %0.3f ns: beat at 0x%08x (repeated pass): expected %h, seen %h",
                   $realtime, copy << 5, optional_beat[copy], mem[copy]);
        end
      end
    end
  endtask

  // Every channel, one fabric cycle at a time
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      responses.delete();
      current = -1;
      stall_left = 0;
      w_hold = 0;
      arready <= 0;
      awready <= 0;
      wready <= 0;
      rvalid <= 0;
      rlast <= 0;
      rid <= 0;
      rdata <= '0;
      rresp <= 0;
      bvalid <= 0;
      bresp <= 0;
      nonpanel_outstanding = 0;
      reads_open = 0;
      set_writes_open = '{0, 0};
      open_write_set.delete();
      write_half_sent = 0;
      rst_seen_low = 1;
    end else begin
      if (rvalid && !rready)
        rready_stall_cycles++;

      // Address and data handshakes of this edge
      if (arvalid && arready) begin
        read_burst_t burst;
        burst.id = arid;
        burst.addr = araddr;
        burst.len = arlen;
        burst.qos = arqos;
        burst.due = cycle + latency_cycles;
        burst.beat = 0;
        burst.old = 0;
        reads.push_back(burst);
        reads_open++;
        if (arid != 0) begin
          if (drain_check && count_old_reads() > 0)
            fail($sformatf("read of stream %0d at 0x%08x issued while %0d bursts from before the core reset are still open",
                           arid, araddr, count_old_reads()));
          nonpanel_outstanding += arlen + 1;
          nonpanel_ar_count++;
        end else begin
          panel_ar_count++;
          if (nonpanel_outstanding >= 224 && panel_active)
            refills_at_cap++;
          if (set_of(araddr) < 0)
            fail($sformatf("panel refill at 0x%08x lies outside both buffer sets", araddr));
          else
            reader_set = set_of(araddr);
          if (reader_set >= 0 && set_writes_open[reader_set] > 0)
            fail($sformatf("panel refill at 0x%08x reads buffer set %0d while %0d write bursts to it are open",
                           araddr, reader_set, set_writes_open[reader_set]));
        end
      end

      if (rvalid && rready) begin
        read_burst_t burst;
        burst = reads[current];
        if (burst.id != 0)
          nonpanel_outstanding--;
        if (burst.id == 1)
          luma_beats++;
        burst.beat++;
        if (burst.beat > burst.len) begin
          reads.delete(current);
          reads_open--;
          current = -1;
        end else begin
          reads[current] = burst;
        end
      end

      if (awvalid && awready) begin
        write_burst_t burst;
        burst.addr = awaddr;
        burst.len = awlen;
        burst.beat = 0;
        if (mid_burst_stall > 0 && awlen == 0 && writes.size() == 0)
          stall_left = mid_burst_stall;
        writes.push_back(burst);
        open_write_set.push_back(set_of(awaddr));
        if (set_of(awaddr) >= 0)
          set_writes_open[set_of(awaddr)]++;
      end

      write_half_sent = 0;
      if (wvalid && wready && writes.size() > 0) begin
        write_burst_t burst;
        burst = writes[0];
        store_beat(burst.addr + 32 * burst.beat, wdata, wstrb);
        burst.beat++;
        if (burst.beat > burst.len) begin
          void'(writes.pop_front());
          responses.push_back(cycle + 2 + random_next() % (b_latency_max + 1));
        end else begin
          writes[0] = burst;
          if (mid_burst_stall > 0 && burst.beat == 1)
            stall_left = mid_burst_stall;
        end
      end
      // Address taken and data not all in, with one beat in already when the burst has more
      if (writes.size() > 0 && (writes[0].beat > 0 || writes[0].len == 0))
        write_half_sent = 1;

      if (bvalid && bready) begin
        void'(responses.pop_front());
        b_count++;
        if (open_write_set[0] >= 0)
          set_writes_open[open_write_set[0]]--;
        void'(open_write_set.pop_front());
        reader_set_at_last_b = reader_set;
      end

      // Next read beat
      if (!rvalid || rready) begin
        int k;
        rvalid <= 0;
        rlast <= 0;
        k = -1;
        if (!chance(r_gap_pct))
          k = pick_burst();
        if (k >= 0) begin
          logic [31:0] address;
          current = k;
          address = reads[k].addr + 32 * reads[k].beat;
          rvalid <= 1;
          rid <= reads[k].id;
          rdata <= (address >> 5) < BEATS ? mem[address >> 5] : '0;
          rresp <= 0;
          if (read_errors > 0) begin
            rresp <= 2;
            read_errors--;
          end
          rlast <= reads[k].beat == reads[k].len;
        end
      end

      // Ready signals and the write response
      if (w_hold_at > 0 && write_beats >= w_hold_at) begin
        w_hold = w_hold_cycles;
        w_hold_at = 0;
      end
      if (rst_seen_low && first_cycle_ready) begin
        arready <= 1;
        awready <= 1;
        wready <= writes.size() > 0;
      end else begin
        arready <= !chance(ar_gap_pct) && reads.size() < 256;
        awready <= !chance(aw_gap_pct) && writes.size() < 4;
        if (stall_left > 0 || w_hold > 0) begin
          stall_left -= stall_left > 0;
          w_hold -= w_hold > 0;
          wready <= 0;
        end else begin
          wready <= writes.size() > 0 && !chance(w_gap_pct);
        end
      end
      rst_seen_low = 0;

      if (!bvalid || bready) begin
        bresp <= 0;
        if (responses.size() > 0 && responses[0] <= cycle) begin
          bvalid <= 1;
          if (write_errors > 0) begin
            bresp <= 2;
            write_errors--;
          end
        end else begin
          bvalid <= 0;
        end
      end
    end
  end

  // Reads issued before a core reset, which the port must drain before a new pass
  task automatic mark_old_reads();
    for (int k = 0; k < reads.size(); k++)
      reads[k].old = 1;
  endtask

  function automatic int count_old_reads();
    int count = 0;
    for (int k = 0; k < reads.size(); k++)
      if (reads[k].old)
        count++;
    return count;
  endfunction

endmodule
