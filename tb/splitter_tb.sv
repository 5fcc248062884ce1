// Top-level testbench of the splitter
`timescale 1ns/10fs

module splitter_tb;

  localparam real PANEL_PERIOD = 6.734;
  localparam real RING_PERIOD = 10.0;
  localparam int  MEMORY_BYTES = 32'h0080_0000;
  localparam int  ORDER_ANY = 1;
  localparam int  ORDER_PHASE0 = 2;

  // Clocks and resets
  logic clk_core = 0;
  logic clk_fabric = 0;
  logic clk_panel = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_fabric_n = 0;
  logic rst_panel_n = 0;
  logic rst_ring_n = 0;

  // Splitter ports
  logic         axi_arvalid, axi_arready;
  logic [1:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [3:0]   axi_arqos;
  logic         axi_rvalid, axi_rready;
  logic [1:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid, axi_awready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid, axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid, axi_bready;
  logic [1:0]   axi_bresp;
  logic [119:0] panel_data;
  logic         panel_valid, panel_hsync, panel_vsync, panel_phase;
  logic         ring_in_valid, ring_out_valid;
  logic [15:0]  ring_in_data, ring_out_data;
  logic [15:0]  scan_out;
  logic         panel_active_shown;

  splitter dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .clk_panel     (clk_panel),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .rst_panel_n   (rst_panel_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arqos     (axi_arqos),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .panel_data    (panel_data),
    .panel_valid   (panel_valid),
    .panel_hsync   (panel_hsync),
    .panel_vsync   (panel_vsync),
    .panel_phase   (panel_phase),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  axi_memory memory (
    .clk         (clk_fabric),
    .rst_n       (rst_fabric_n),
    .arvalid     (axi_arvalid),
    .arready     (axi_arready),
    .arid        (axi_arid),
    .araddr      (axi_araddr),
    .arlen       (axi_arlen),
    .arqos       (axi_arqos),
    .rvalid      (axi_rvalid),
    .rready      (axi_rready),
    .rid         (axi_rid),
    .rdata       (axi_rdata),
    .rresp       (axi_rresp),
    .rlast       (axi_rlast),
    .awvalid     (axi_awvalid),
    .awready     (axi_awready),
    .awaddr      (axi_awaddr),
    .awlen       (axi_awlen),
    .wvalid      (axi_wvalid),
    .wready      (axi_wready),
    .wdata       (axi_wdata),
    .wstrb       (axi_wstrb),
    .wlast       (axi_wlast),
    .bvalid      (axi_bvalid),
    .bready      (axi_bready),
    .bresp       (axi_bresp),
    .panel_active(panel_active_shown)
  );

  axi_protocol_checker protocol (
    .clk         (clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .rst_core_n  (rst_core_n),
    .arvalid     (axi_arvalid),
    .arready     (axi_arready),
    .arid        (axi_arid),
    .araddr      (axi_araddr),
    .arlen       (axi_arlen),
    .arqos       (axi_arqos),
    .rvalid      (axi_rvalid),
    .rready      (axi_rready),
    .rid         (axi_rid),
    .rlast       (axi_rlast),
    .awvalid     (axi_awvalid),
    .awready     (axi_awready),
    .awaddr      (axi_awaddr),
    .awlen       (axi_awlen),
    .wvalid      (axi_wvalid),
    .wready      (axi_wready),
    .wdata       (axi_wdata),
    .wstrb       (axi_wstrb),
    .wlast       (axi_wlast),
    .bvalid      (axi_bvalid),
    .bready      (axi_bready)
  );

  ring_host ring (
    .clk      (clk_ring),
    .rst_n    (rst_ring_n),
    .in_valid (ring_in_valid),
    .in_data  (ring_in_data),
    .out_valid(ring_out_valid),
    .out_data (ring_out_data)
  );

  panel_monitor panel (
    .clk         (clk_panel),
    .rst_n       (rst_panel_n),
    .valid       (panel_valid),
    .data        (panel_data),
    .hsync       (panel_hsync),
    .vsync       (panel_vsync),
    .phase       (panel_phase),
    .active_shown(panel_active_shown)
  );

  // Run selection
  string   test_name = "workload";
  string   case_name = "";
  string   case_root = "tests/cases";
  string   case_path = "";
  int      seed = 1;
  real     core_period = 0.6779;
  int      errors = 0;
  realtime deadline = 200_000.0;
  int      latency_override = -1;

  // Case settings taken from the ring script
  int          width = 0;
  int          height = 0;
  int          passes = 0;
  int unsigned settings [256];
  int          timing_words = 0;
  logic [31:0] set_base [2];
  int unsigned set_bytes = 0;
  real         frame_ns = 0;
  real         pass_ns = 0;

  // Results
  int      pass_count = 0;
  real     subframe_cycles = 0;
  int      measured_passes = 0;
  int      held_starts = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL bench %0.3f ns: %s", $realtime, message);
  endtask

  // Core and fabric clocks from one process, so the fabric edges fall on every second core edge
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2);
      {clk_core, clk_fabric} = {1'b1, ~clk_fabric};
      #(core_period / 2);
      clk_core = 0;
    end
  end

  // The asynchronous clocks start at offsets that follow the seed
  initial begin
    int offset;
    offset = 1;
    void'($value$plusargs("seed=%d", offset));
    #(1.234 + (offset % 7) * 0.5);
    forever #(PANEL_PERIOD / 2) clk_panel = ~clk_panel;
  end

  initial begin
    int offset;
    offset = 1;
    void'($value$plusargs("seed=%d", offset));
    #(2.345 + (offset % 5) * 1.1);
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: run %s still going at %0.3f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  // Case loading
  string info_keys [string];

  function automatic logic [31:0] base(int address);
    return {settings[address + 1][15:0], settings[address][15:0]};
  endfunction

  task automatic read_settings();
    bit set_written [2];
    passes = 0;
    timing_words = 0;
    set_written = '{0, 0};
    for (int a = 0; a < 256; a++)
      settings[a] = ring.reset_value(a);
    foreach (ring.script[i]) begin
      logic [31:0] word;
      word = ring.script[i];
      if (word[31:24] == 8'h01) begin
        settings[word[23:16]] = word[15:0];
        if (passes == 0 && word[23:16] >= 8'h30 && word[23:16] <= 8'h33 && timing_words == i)
          timing_words = i + 1;
      end else if (word[31:24] == 8'h02) begin
        set_base[passes % 2] = base(passes % 2 == 0 ? 'h1C : 'h1E);
        set_written[passes % 2] = 1;
        passes++;
      end
    end
    if (!set_written[1])
      set_base[1] = base('h1E);
    width = settings['h20] * 16;
    height = settings['h21] * 16;
    set_bytes = 2 * width * height;
    frame_ns = settings['h31] * settings['h33] * PANEL_PERIOD;
    pass_ns = (2.0 * width * height + 30_000) * core_period;
    if (passes == 0)
      fail({case_path, "/ring.hex starts no pass"});
    if (settings['h30] * 8 != width || settings['h32] * 2 != height)
      fail($sformatf("panel timing %0d x %0d does not fit a %0d x %0d frame", settings['h30], settings['h32], width, height));
  endtask

  task automatic read_info();
    int fd;
    string line;
    string key;
    fd = $fopen({case_path, "/info.txt"}, "r");
    if (fd == 0) begin
      fail({"missing case file ", case_path, "/info.txt"});
      return;
    end
    while (!$feof(fd)) begin
      int split;
      line = "";
      void'($fgets(line, fd));
      split = -1;
      for (int i = 0; i + 2 < line.len() && split < 0; i++)
        if (line.substr(i, i + 2) == " = ")
          split = i;
      if (split <= 0)
        continue;
      key = line.substr(0, split - 1);
      info_keys[key] = line.substr(split + 3, line.len() - 1);
    end
    $fclose(fd);
  endtask

  // Sum of a per-pass key of info.txt, or -1 when the key is missing or holds no number
  function automatic longint info_sum(string key);
    string text;
    longint sum;
    int value;
    int digits;
    if (!info_keys.exists(key))
      return -1;
    text = info_keys[key];
    sum = 0;
    digits = 0;
    value = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value = value * 10 + (text[i] - "0");
        digits++;
      end else if (i == text.len() || text[i] == " " || text[i] == "\n" || text[i] == "\r") begin
        sum += value;
        value = 0;
      end else begin
        return -1;
      end
    end
    return digits > 0 ? sum : -1;
  endfunction

  task automatic load_case();
    case_path = {case_root, "/", case_name};
    read_info();
    ring.load_script({case_path, "/ring.hex"});
    read_settings();
    panel.h_active = settings['h30];
    panel.h_total = settings['h31];
    panel.v_active = settings['h32];
    panel.v_total = settings['h33];
    panel.load({case_path, "/panel.hex"});
    memory.load(case_path);
    memory.set_base[0] = set_base[0];
    memory.set_base[1] = set_base[1];
    memory.set_bytes = set_bytes;
    if (errors + ring.errors + panel.errors + memory.errors > 0)
      finish_run();
    $display("bench: run %s, case %s, %0d x %0d, %0d passes, seed %0d", test_name, case_name, width, height, passes, seed);
  endtask

  // Ring accesses
  task automatic read_status(output int unsigned status);
    ring.read_register('h02, status);
  endtask

  task automatic write_setting(int address, int unsigned value);
    bit taken;
    ring.write_register(address, value, 1, taken);
  endtask

  task automatic commit(int expected_taken, output bit taken);
    ring.write_register('h01, 1, expected_taken, taken);
  endtask

  // Poll STATUS until (STATUS & mask) == value
  task automatic wait_status(int unsigned mask, int unsigned value, real timeout_ns, string what, output int unsigned status);
    realtime limit;
    limit = $realtime + timeout_ns;
    read_status(status);
    while ((status & mask) != value) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS 0x%04x after %0.0f ns", what, status, timeout_ns));
        finish_run();
      end
      #(200);
      read_status(status);
    end
  endtask

  task automatic commit_and_wait();
    int unsigned status;
    int unsigned previous;
    bit taken;
    read_status(status);
    previous = status[15:8];
    memory.clear_span();
    commit(1, taken);
    wait_status('hFF00, ((previous + 1) % 256) << 8, pass_ns + 3 * frame_ns, "pass did not complete", status);
    pass_count++;
    held_starts += memory.reader_set_at_last_b == pass_count % 2;
    if (memory.subframe_write_beats > 0) begin
      real cycles;
      cycles = (memory.last_subframe_write - memory.first_subframe_write) / core_period;
      subframe_cycles += cycles;
      measured_passes++;
      $display("bench: pass %0d done at %0.3f ns, %0d subframe beats in %0.0f core cycles", pass_count, $realtime,
               memory.subframe_write_beats, cycles);
    end
  endtask

  // Play the script from word first to its end, or to just before the commit numbered stop_at
  task automatic play(int first, int stop_at, output int next);
    int commits;
    commits = 0;
    next = first;
    while (next < ring.script.size()) begin
      logic [31:0] word;
      word = ring.script[next];
      if (word[31:24] == 8'h01) begin
        write_setting(word[23:16], word[15:0]);
      end else if (word[31:24] == 8'h02) begin
        if (commits == stop_at)
          return;
        commits++;
        commit_and_wait();
      end else if (word == 32'h0300_0000) begin
        return;
      end else begin
        fail($sformatf("ring.hex word %0d is 0x%08x", next, word));
      end
      next++;
    end
  endtask

  // Reset release and the panel timing
  task automatic start_run();
    deadline = 20_000.0 + (passes + 3) * (pass_ns + 4 * frame_ns) + 12 * frame_ns;
    #(100);
    @(negedge clk_fabric);
    rst_core_n = 1;
    rst_fabric_n = 1;
    @(negedge clk_ring);
    rst_ring_n = 1;
    ring.idle(8);
    ring.resync();
    ring.check_all_registers();
    ring.check_passthrough();

    for (int i = 0; i < timing_words; i++)
      write_setting(ring.script[i][23:16], ring.script[i][15:0]);
    @(negedge clk_panel);
    rst_panel_n = 1;
    panel.enabled = 1;
  endtask

  task automatic wait_shown(int pass, real timeout_ns);
    int before0;
    int before1;
    realtime limit;
    before0 = panel.matched[2 * pass];
    before1 = panel.matched[2 * pass + 1];
    limit = $realtime + timeout_ns;
    while (panel.matched[2 * pass] == before0 || panel.matched[2 * pass + 1] == before1) begin
      if ($realtime > limit) begin
        fail($sformatf("pass %0d was not shown in both phases within %0.0f ns (%0d frames, %0d blank)",
                       pass, timeout_ns, panel.frames, panel.blank_frames));
        return;
      end
      #(1000);
    end
  endtask

  task automatic wait_active_shown(real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (panel_active_shown !== 1) begin
      if ($realtime > limit) begin
        fail("the panel shows no subframe");
        finish_run();
      end
      @(posedge clk_panel);
    end
  endtask

  // Settings and buffers for a pass repeated in the other set
  function automatic bit overlaps(logic [31:0] a, int unsigned a_bytes, logic [31:0] b, int unsigned b_bytes);
    return a < b + b_bytes && b < a + a_bytes;
  endfunction

  task automatic plan_repeat(bit must);
    logic [31:0] bases [7];
    int unsigned sizes [7];
    logic [31:0] top;
    bit clash;
    if (passes != 1)
      fail($sformatf("run %s needs a case with one pass, %s has %0d", test_name, case_name, passes));
    bases = '{base('h10), base('h12), base('h14), base('h16), base('h18), base('h1A), set_base[0]};
    sizes = '{width * height * 4, width * height * 4, width * height / 4, width * height / 4,
              width * height / 64, width * height / 64, set_bytes};
    clash = set_base[1] == set_base[0];
    top = 0;
    foreach (bases[i]) begin
      clash |= overlaps(set_base[1], set_bytes, bases[i], sizes[i]);
      if (bases[i] + sizes[i] > top)
        top = bases[i] + sizes[i];
    end
    if (clash) begin
      set_base[1] = (top + 4095) & ~32'hFFF;
      if (set_base[1] + set_bytes > MEMORY_BYTES)
        fail("no free memory for a second buffer set");
      write_setting('h1E, set_base[1][15:0]);
      write_setting('h1F, set_base[1][31:16]);
      memory.set_base[1] = set_base[1];
    end
    memory.copy_expected(set_base[0], set_base[1], set_bytes, must);
    memory.check_each_write = 1;
  endtask

  // Wait for a write burst half sent with reads outstanding while the panel shows an active line
  task automatic wait_mid_traffic(real timeout_ns);
    realtime limit;
    int half_sent;
    int reading;
    int showing;
    limit = $realtime + timeout_ns;
    half_sent = 0;
    reading = 0;
    showing = 0;
    forever begin
      @(posedge clk_fabric);
      half_sent += memory.write_half_sent;
      reading += memory.reads_open > 0;
      showing += panel_active_shown === 1;
      if (memory.write_half_sent && memory.reads_open > 0 && panel_active_shown === 1)
        return;
      if ($realtime > limit) begin
        fail($sformatf("no write burst half sent with reads outstanding during an active line within %0.0f ns (fabric cycles with a burst half sent %0d, with reads open %0d, in a shown line %0d)",
                       timeout_ns, half_sent, reading, showing));
        finish_run();
      end
    end
  endtask

  // Final checks and verdict
  task automatic check_memory();
    int mismatches;
    memory.compare(mismatches);
    if (mismatches > 0)
      fail($sformatf("%0d beats of external memory differ from expected.hex", mismatches));
  endtask

  task automatic check_status(int unsigned mask, int unsigned value);
    int unsigned status;
    read_status(status);
    if ((status & mask) != value)
      fail($sformatf("STATUS 0x%04x, expected 0x%04x under mask 0x%04x", status, value, mask));
  endtask

  task automatic finish_run();
    int total;
    $display("bench: %0d frames, %0d shown, %0d blank, %0d cut; %0d write beats; %0d refills, %0d at the read cap",
             panel.frames, panel.shown_frames, panel.blank_frames, panel.cut_frames, memory.write_beats,
             memory.panel_ar_count, memory.refills_at_cap);
    $display("bench: at most %0d read beats outstanding, %0d cycles with rvalid waiting for rready",
             protocol.max_outstanding, memory.rready_stall_cycles);
    $display("bench: longest read burst %0d beats, longest write burst %0d beats, %0d beats with strobes low",
             protocol.longest_read, protocol.longest_write, protocol.strobe_low_beats);
    $display("FIGURE cycles %0d", longint'($realtime / core_period));
    total = errors + memory.errors + protocol.errors + ring.errors + panel.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, memory %0d, protocol %0d, ring %0d, panel %0d)",
               total, errors, memory.errors, protocol.errors, ring.errors, panel.errors);
    end
    $finish;
  endtask

  // Runs
  task automatic run_case();
    int next;
    start_run();
    play(timing_words, -1, next);
    wait_shown(passes - 1, 6 * frame_ns);
    check_status('h3F, 'h02);
    check_memory();
  endtask

  task automatic run_workload();
    longint fallbacks;
    run_case();
    if (measured_passes > 0)
      $display("FIGURE pixels_per_kcycle %0d", longint'(2.0 * width * height * 1000 * measured_passes / subframe_cycles));
    else
      fail("no subframe write was seen");

    // The model counts the vote's fallback blocks, and the memory compare shows that the splitter took the same ones
    fallbacks = info_sum("fallbacks");
    if (fallbacks >= 0)
      $display("FIGURE fallback_blocks %0d", fallbacks);
    else if (info_keys.exists("fallbacks"))
      fail({"info.txt: fallbacks holds no count: ", info_keys["fallbacks"]});
  endtask

  task automatic run_still();
    run_case();
    $display("FIGURE rready_stall_cycles %0d", memory.rready_stall_cycles);
    if (memory.rready_stall_cycles != 0)
      fail($sformatf("axi_rready was low in %0d cycles with axi_rvalid high", memory.rready_stall_cycles));
  endtask

  // A repeated pass runs while the first one is on display
  task automatic run_refill();
    int next;
    int cuts;
    int unsigned status;
    realtime limit;
    start_run();
    play(timing_words, -1, next);
    plan_repeat(1);
    wait_active_shown(3 * frame_ns);
    // WREADY held low for a while in the repeated pass, so the filter fills
    memory.w_hold_at = memory.write_beats + 256;
    memory.w_hold_cycles = 2000;
    commit_and_wait();
    wait_shown(0, 6 * frame_ns);
    check_status('h3F, 'h02);
    check_memory();
    $display("FIGURE refills_at_cap %0d", memory.refills_at_cap);
    if (memory.refills_at_cap == 0)
      fail("no panel refill was issued during an active line with the non-panel reads at their cap");

    // Underrun: refill data held from an active line until valid drops
    wait_active_shown(3 * frame_ns);
    cuts = panel.cut_frames;
    panel.allow_cut($realtime + 2 * frame_ns, ORDER_ANY, 0);
    memory.panel_hold = 1;
    limit = $realtime + frame_ns;
    while (panel.cut_frames == cuts && $realtime < limit)
      @(posedge clk_panel);
    memory.panel_hold = 0;
    if (panel.cut_frames == cuts) begin
      fail("panel_valid stayed high through a frame with the refill data held");
      finish_run();
    end
    $display("bench: panel underrun at %0.3f ns", $realtime);
    wait_status('h10, 'h10, 2000, "underrun bit not set after the panel ran dry", status);
    wait_shown(0, 6 * frame_ns);
    check_status('h3F, 'h12);

    // Neither a panel reset nor a ring reset clears the underrun bit. The ring
    // reset comes while the panel is held, which then takes its timing again.
    @(negedge clk_panel);
    rst_panel_n = 0;
    panel.allow_cut(0, ORDER_PHASE0, 0);
    repeat (20)
      @(negedge clk_panel);
    @(negedge clk_ring);
    rst_ring_n = 0;
    ring.idle(12);
    rst_ring_n = 1;
    ring.idle(8);
    ring.reset_model();
    ring.resync();
    $display("bench: panel and ring resets released at %0.3f ns", $realtime);
    check_status('h10, 'h10);
    for (int i = 0; i < timing_words; i++)
      write_setting(ring.script[i][23:16], ring.script[i][15:0]);
    @(negedge clk_panel);
    rst_panel_n = 1;
    wait_shown(0, 6 * frame_ns);
    check_status('h3F, 'h12);
  endtask

  // Core reset with a pass in flight and the panel showing
  task automatic run_core_reset();
    int next;
    int unsigned status;
    bit taken;
    realtime limit;
    start_run();
    play(timing_words, -1, next);
    plan_repeat(0);
    wait_active_shown(3 * frame_ns);

    commit(1, taken);
    wait_status('h05, 'h04, 3 * frame_ns, "repeated pass did not start", status);
    commit(1, taken);
    wait_status('h01, 'h01, 1000, "second commit is not pending", status);
    memory.mid_burst_stall = 40;
    wait_mid_traffic(pass_ns);

    @(negedge clk_core);
    rst_core_n = 0;
    panel.allow_cut($realtime + 2 * frame_ns, ORDER_ANY, 0);
    $display("bench: core reset at %0.3f ns with %0d reads open, wvalid %b", $realtime, memory.reads_open, axi_wvalid);
    wait_status('h01, 'h00, 400, "commit still pending in core reset", status);
    write_setting('h22, settings['h22]);
    memory.mid_burst_stall = 0;

    // Release just before a ring edge, so the commit lands in the first ring cycle after it
    @(posedge clk_ring);
    #(RING_PERIOD * 0.4);
    memory.mark_old_reads();
    memory.drain_check = 1;
    memory.forbid_base = set_base[1];
    memory.forbid_bytes = set_bytes;
    rst_core_n = 1;
    commit(-1, taken);
    limit = $realtime + 20 * RING_PERIOD * 20;
    while (!taken) begin
      int unsigned value;
      ring.read_register('h01, value);
      $display("bench: commit right after the core reset was refused (COMMIT reads %0d), repeated", value);
      if ($realtime > limit) begin
        fail("commits after the core reset are refused");
        finish_run();
      end
      commit(-1, taken);
    end
    wait_status('h04, 'h04, pass_ns, "no pass after the commit that followed the core reset", status);
    wait_status('h05, 'h00, pass_ns, "pass after the core reset did not complete", status);
    wait_shown(0, 6 * frame_ns);
    check_status('h2F, 'h02);
    check_memory();
  endtask

  // Fabric reset with a pass in flight
  task automatic run_fabric_reset();
    int next;
    int unsigned status;
    int reads_before;
    int pass_luma_beats;
    longint released;
    bit taken;
    start_run();
    play(timing_words, -1, next);
    pass_luma_beats = memory.luma_beats;
    plan_repeat(1);
    wait_active_shown(3 * frame_ns);

    commit(1, taken);
    wait_status('h05, 'h04, 3 * frame_ns, "repeated pass did not start", status);
    memory.mid_burst_stall = 40;
    wait_mid_traffic(pass_ns);

    @(negedge clk_fabric);
    rst_fabric_n = 0;
    panel.allow_cut($realtime + 2 * frame_ns, ORDER_ANY, 0);
    $display("bench: fabric reset at %0.3f ns", $realtime);
    repeat (30)
      @(negedge clk_fabric);
    memory.mid_burst_stall = 0;
    memory.forbid_base = set_base[0];
    memory.forbid_bytes = set_bytes;
    released = memory.cycle;
    reads_before = memory.panel_ar_count + memory.nonpanel_ar_count;
    rst_fabric_n = 1;
    while (memory.panel_ar_count + memory.nonpanel_ar_count == reads_before && memory.cycle < released + 5000)
      @(posedge clk_fabric);
    $display("bench: first read address taken %0d fabric cycles after the fabric reset", memory.cycle - released);

    wait_status('h20, 'h20, 2000, "abandoned bit not set after the fabric reset", status);
    reads_before = memory.nonpanel_ar_count;
    #(3000);
    if (memory.nonpanel_ar_count != reads_before)
      fail("a pass started after the fabric reset without a commit");
    wait_status('h05, 'h00, 1000, "core not idle after the fabric reset", status);
    check_status('h08, 'h00);

    // One SLVERR read beat and one SLVERR write response, with good data, must only set the error bit
    memory.read_errors = 1;
    memory.write_errors = 1;
    commit_and_wait();
    sweep_aborts(pass_luma_beats);
    wait_shown(0, 6 * frame_ns);
    check_status('h2F, 'h2A);
    check_memory();
  endtask

  // A fabric reset at each fabric cycle of a window in the matcher's last
  // block row, which begins once the pass has read all its luma, and a whole
  // pass after each. Without gaps the window moves by two core cycles a step,
  // so it covers two 14-cycle block periods.
  localparam int SWEEP_FIRST = 16;
  localparam int SWEEP_STEPS = 14;

  task automatic sweep_aborts(int pass_luma_beats);
    int unsigned status;
    int target;
    int first_beat;
    bit taken;
    realtime limit;
    set_memory(100, 0, 0);
    deadline += SWEEP_STEPS * 2 * (pass_ns + 4 * frame_ns);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      target = pass_count % 2;
      memory.forbid_base = set_base[1 - target];
      first_beat = memory.luma_beats;
      commit(1, taken);
      limit = $realtime + pass_ns + 3 * frame_ns;
      while (memory.luma_beats < first_beat + pass_luma_beats) begin
        if ($realtime > limit) begin
          fail($sformatf("sweep step %0d: %0d of %0d luma beats read", step, memory.luma_beats - first_beat,
                         pass_luma_beats));
          finish_run();
        end
        @(posedge clk_fabric);
      end
      repeat (SWEEP_FIRST + step)
        @(posedge clk_fabric);
      @(negedge clk_fabric);
      rst_fabric_n = 0;
      panel.allow_cut($realtime + 2 * frame_ns, ORDER_ANY, 0);
      repeat (12)
        @(negedge clk_fabric);
      rst_fabric_n = 1;
      wait_status('h05, 'h00, 2000, $sformatf("sweep step %0d: core not idle after the fabric reset", step), status);
      commit_and_wait();
    end
    $display("bench: %0d fabric resets swept, each followed by a whole pass, done at %0.3f ns", SWEEP_STEPS, $realtime);
  endtask

  // Panel reset while showing, then a ring reset in the middle of a pass
  task automatic run_ring_panel_reset();
    int next;
    int unsigned status;
    int reads_before;
    int beats;
    bit answered;
    bit taken;
    logic [15:0] header;
    logic [15:0] data;
    start_run();
    play(timing_words, -1, next);
    plan_repeat(1);

    wait_active_shown(3 * frame_ns);
    @(negedge clk_panel);
    rst_panel_n = 0;
    panel.allow_cut(0, ORDER_PHASE0, 0);
    repeat (20)
      @(negedge clk_panel);
    rst_panel_n = 1;
    $display("bench: panel reset released at %0.3f ns", $realtime);
    wait_shown(0, 6 * frame_ns);

    beats = memory.write_beats;
    commit(1, taken);
    wait_status('h05, 'h04, 3 * frame_ns, "repeated pass did not start", status);
    while (memory.write_beats < beats + 16)
      #(100);
    @(negedge clk_ring);
    rst_ring_n = 0;
    panel.enabled = 0;
    $display("bench: ring reset at %0.3f ns, %0d beats of the repeated pass written", $realtime, memory.write_beats - beats);
    ring.idle(4);
    ring.message(16'h8500, 16'h0000, answered, header, data);
    ring.idle(16);
    @(posedge clk_ring);
    #(RING_PERIOD * 0.4);
    rst_ring_n = 1;
    ring.first_access(answered);
    ring.reset_model();
    ring.resync();
    ring.check_all_registers();

    // The timing comes back with other blanking, which the panel must follow
    rst_panel_n = 0;
    write_setting('h30, settings['h30]);
    write_setting('h31, settings['h30] + 13);
    write_setting('h32, settings['h32]);
    write_setting('h33, settings['h32] + 5);
    panel.h_total = settings['h30] + 13;
    panel.v_total = settings['h32] + 5;
    frame_ns = panel.h_total * panel.v_total * PANEL_PERIOD;
    @(negedge clk_panel);
    rst_panel_n = 1;
    panel.allow_cut(0, ORDER_PHASE0, 0);
    panel.enabled = 1;

    wait_status('h05, 'h00, pass_ns, "pass did not complete after the ring reset", status);
    reads_before = memory.nonpanel_ar_count;
    wait_shown(0, 6 * frame_ns);
    #(frame_ns);
    if (memory.nonpanel_ar_count != reads_before)
      fail("a pass started after the ring reset without a commit");
    check_status('h05, 'h00);
    check_memory();
  endtask

  // Commits against a running pass, refused writes and a start held by the panel reader
  task automatic run_commits();
    int next;
    int unsigned status;
    int unsigned value;
    bit taken;
    start_run();

    // Unnamed bits and unlisted registers
    ring.write_register('h22, 'hAB40, 1, taken);
    ring.write_register('h24, 'hFFFF, 1, taken);
    ring.write_register('h25, 'hFFFE, 1, taken);
    ring.read_check('h22, value);
    ring.read_check('h24, value);
    ring.read_check('h25, value);
    ring.write_register('h26, 'h1234, 0, taken);
    ring.write_register('h03, 'h1234, 0, taken);
    ring.write_register('h00, 'h1234, -1, taken);
    ring.read_check('h00, value);
    for (int a = 'h22; a <= 'h25; a++)
      write_setting(a, ring.reset_value(a));

    play(timing_words, 0, next);
    plan_repeat(1);
    commit(1, taken);
    wait_status('h05, 'h04, 3 * frame_ns, "pass did not start", status);

    // A commit while the pass runs stays pending, and refuses a second commit and setting writes
    commit(1, taken);
    ring.read_register('h01, value);
    if (value !== 1)
      fail($sformatf("COMMIT reads 0x%04x while a commit waits for the running pass, expected 1", value));
    commit(0, taken);
    ring.write_register('h11, 'h003F, 0, taken);
    ring.write_register('h1C, 'h1000, 0, taken);
    ring.read_check('h11, value);
    ring.read_check('h1C, value);
    wait_status('hFF00, 'h0100, pass_ns, "first pass did not complete", status);
    held_starts += memory.reader_set_at_last_b == 1;

    // Once the second pass has its settings, new writes are taken and do not reach it
    wait_status('h05, 'h04, 3 * frame_ns, "pass of the waiting commit did not start", status);
    ring.write_register('h11, 'h003F, 1, taken);
    ring.write_register('h1C, 'h1000, 1, taken);
    ring.write_register('h1D, 'h003E, 1, taken);
    write_setting('h11, settings['h11]);
    write_setting('h1C, settings['h1C]);
    write_setting('h1D, settings['h1D]);

    // Third pass goes to set 0, which the panel shows until it turns to set 1
    commit(1, taken);
    wait_status('hFF00, 'h0200, pass_ns, "second pass did not complete", status);
    held_starts += memory.reader_set_at_last_b == 0;
    wait_status('hFF05, 'h0300, pass_ns + 3 * frame_ns, "third pass did not complete", status);
    wait_shown(0, 6 * frame_ns);
    check_status('h3F, 'h02);
    check_memory();
    $display("FIGURE held_starts %0d", held_starts);
    if (held_starts == 0)
      fail("no commit met the panel reader on its target set");
  endtask

  // Knobs of the memory for each run
  task automatic set_memory(int latency_ns, int gap_pct, bit interleave);
    if (latency_override >= 0)
      latency_ns = latency_override;
    memory.latency_cycles = int'(latency_ns / (2 * core_period));
    memory.r_gap_pct = gap_pct;
    memory.ar_gap_pct = gap_pct;
    memory.aw_gap_pct = gap_pct;
    memory.w_gap_pct = gap_pct;
    memory.interleave = interleave;
    memory.b_latency_max = 8 + gap_pct;
  endtask

  function automatic string default_case(string name);
    case (name)
      "refill": return "workload";
      "core_reset": return "pan";
      "fabric_reset", "commits": return "still";
      "ring_panel_reset": return "edges";
      default: return name;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case_name = default_case(test_name);
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("latency_ns=%d", latency_override));
    memory.rng = 32'h9E37_79B9 ^ seed;
    ring.rng = 32'h7F4A_7C15 ^ (seed << 3);
    ring.random_gaps = seed % 2;
    load_case();

    case (test_name)
      "workload": begin
        set_memory(400, 10, 1);
        run_workload();
      end
      "still": begin
        set_memory(100, 0, 0);
        run_still();
      end
      "refill": begin
        set_memory(400, 35, 1);
        run_refill();
      end
      "core_reset": begin
        set_memory(400, 5, 1);
        run_core_reset();
      end
      "fabric_reset": begin
        set_memory(400, 5, 1);
        run_fabric_reset();
      end
      "ring_panel_reset": begin
        set_memory(200, 10, 1);
        run_ring_panel_reset();
      end
      "commits": begin
        set_memory(200, 10, 1);
        run_commits();
      end
      default: begin
        set_memory(100 + 100 * (seed % 4), 5 + 5 * (seed % 3), 1);
        run_case();
      end
    endcase
    finish_run();
  end

endmodule
