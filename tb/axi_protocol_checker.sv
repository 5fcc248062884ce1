// AXI4 rules at the splitter's manager port
`timescale 1ns/10fs

module axi_protocol_checker (
  input  logic         clk,
  input  logic         rst_fabric_n,
  input  logic         rst_core_n,

  input  logic         arvalid,
  input  logic         arready,
  input  logic [1:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [3:0]   arqos,

  input  logic         rvalid,
  input  logic         rready,
  input  logic [1:0]   rid,
  input  logic         rlast,

  input  logic         awvalid,
  input  logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,

  input  logic         wvalid,
  input  logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,

  input  logic         bvalid,
  input  logic         bready
);

  localparam int OUTSTANDING_LIMIT = 240;
  localparam int RESET_LATENCY = 6;
  localparam int CORE_RESET_LATENCY = 8;
  localparam int MEMORY_BYTES = 32'h0080_0000;

  typedef struct {
    int len;
    int beat;
    bit cut;
    bit dropped;
  } write_burst_t;

  int errors = 0;
  int max_outstanding = 0;
  int strobe_low_beats = 0;
  int longest_write = 0;
  int longest_read = 0;

  logic         ar_held, aw_held, w_held;
  logic [1:0]   ar_id_held;
  logic [31:0]  ar_addr_held, aw_addr_held;
  logic [7:0]   ar_len_held, aw_len_held;
  logic [3:0]   ar_qos_held;
  logic [255:0] w_data_held;
  logic [31:0]  w_strb_held;
  logic         w_last_held;

  int           reset_cycles = 0;
  int           run_cycles = 0;
  int           since_core_reset = 1000;
  int           core_reset_cycles = 0;
  bit           held_beat = 0;
  int           outstanding = 0;
  int           read_len [4][$];
  int           read_beat [4];
  write_burst_t writes [$];

  initial begin
    ar_held = 0;
    aw_held = 0;
    w_held = 0;
    for (int i = 0; i < 4; i++)
      read_beat[i] = 0;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL axi_protocol %0.3f ns: %s", $realtime, message);
  endtask

  function automatic bit crosses_4k(logic [31:0] address, logic [7:0] len);
    return (address & 32'hFFF) + 32 * (len + 1) > 4096;
  endfunction

  always @(posedge clk) begin
    if (!rst_fabric_n) begin
      reset_cycles++;
      run_cycles = 0;
      ar_held = 0;
      aw_held = 0;
      w_held = 0;
      outstanding = 0;
      writes.delete();
      for (int i = 0; i < 4; i++) begin
        read_len[i].delete();
        read_beat[i] = 0;
      end

      // Every valid and ready of the splitter is low in fabric reset
      if (reset_cycles > RESET_LATENCY && (arvalid !== 0 || awvalid !== 0 || wvalid !== 0 || rready !== 0 || bready !== 0))
        fail($sformatf("in fabric reset: arvalid %b awvalid %b wvalid %b rready %b bready %b, expected all low",
                       arvalid, awvalid, wvalid, rready, bready));
    end else begin
      reset_cycles = 0;
      run_cycles++;

      // A core reset takes effect in the fabric logic a few cycles after the pin
      if (!rst_core_n) begin
        core_reset_cycles++;
        if (core_reset_cycles >= CORE_RESET_LATENCY)
          since_core_reset = 0;
        if (core_reset_cycles == CORE_RESET_LATENCY)
          held_beat = wvalid === 1 && wready !== 1;
      end else begin
        core_reset_cycles = 0;
        if (since_core_reset < 1000)
          since_core_reset++;
      end

      // Known control levels once the port is out of reset
      if (run_cycles > RESET_LATENCY && $isunknown({arvalid, awvalid, wvalid, rready, bready}))
        fail($sformatf("unknown control level: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                       arvalid, awvalid, wvalid, rready, bready));

      // Handshake stability
      if (ar_held && (arvalid !== 1 || arid !== ar_id_held || araddr !== ar_addr_held || arlen !== ar_len_held || arqos !== ar_qos_held))
        fail($sformatf("read address changed or withdrawn before arready: was id %0d addr 0x%08x len %0d, now valid %b id %0d addr 0x%08x len %0d",
                       ar_id_held, ar_addr_held, ar_len_held, arvalid, arid, araddr, arlen));
      if (aw_held && (awvalid !== 1 || awaddr !== aw_addr_held || awlen !== aw_len_held))
        fail($sformatf("write address changed or withdrawn before awready: was addr 0x%08x len %0d, now valid %b addr 0x%08x len %0d",
                       aw_addr_held, aw_len_held, awvalid, awaddr, awlen));
      if (w_held && (wvalid !== 1 || wdata !== w_data_held || wstrb !== w_strb_held || wlast !== w_last_held))
        fail($sformatf("write data changed or withdrawn before wready: valid %b strb %h last %b (was strb %h last %b)",
                       wvalid, wstrb, wlast, w_strb_held, w_last_held));

      ar_held = arvalid === 1 && arready !== 1;
      ar_id_held = arid;
      ar_addr_held = araddr;
      ar_len_held = arlen;
      ar_qos_held = arqos;
      aw_held = awvalid === 1 && awready !== 1;
      aw_addr_held = awaddr;
      aw_len_held = awlen;
      w_held = wvalid === 1 && wready !== 1;
      w_data_held = wdata;
      w_strb_held = wstrb;
      w_last_held = wlast;

      // Read address
      if (arvalid === 1 && arready === 1) begin
        if (araddr[4:0] !== 0)
          fail($sformatf("read address 0x%08x is not 32-byte aligned", araddr));
        if (arlen > 15)
          fail($sformatf("read burst at 0x%08x has arlen %0d", araddr, arlen));
        else if (crosses_4k(araddr, arlen))
          fail($sformatf("read burst at 0x%08x, arlen %0d, crosses a 4 KB boundary", araddr, arlen));
        if (araddr >= MEMORY_BYTES)
          fail($sformatf("read address 0x%08x lies beyond 8 MB", araddr));
        if (arqos !== (arid == 0 ? 4'd15 : 4'd0))
          fail($sformatf("read of stream %0d carries arqos %0d", arid, arqos));
        if (arid == 0 && arlen > 1)
          fail($sformatf("panel refill at 0x%08x has arlen %0d, expected at most two beats", araddr, arlen));
        read_len[arid].push_back(arlen);
        if (arlen + 1 > longest_read)
          longest_read = arlen + 1;
        if (arid != 0)
          outstanding += arlen + 1;
      end

      // Read data
      if (rvalid === 1 && rready === 1) begin
        if (read_len[rid].size() == 0) begin
          fail($sformatf("read beat of stream %0d with no burst open", rid));
        end else begin
          if (rlast !== (read_beat[rid] == read_len[rid][0]))
            fail($sformatf("rlast %b on beat %0d of a %0d-beat burst of stream %0d",
                           rlast, read_beat[rid], read_len[rid][0] + 1, rid));
          read_beat[rid]++;
          if (read_beat[rid] > read_len[rid][0]) begin
            read_beat[rid] = 0;
            void'(read_len[rid].pop_front());
          end
        end
        if (rid != 0)
          outstanding--;
      end
      if (outstanding > max_outstanding)
        max_outstanding = outstanding;
      if (outstanding > OUTSTANDING_LIMIT)
        fail($sformatf("%0d non-panel read beats outstanding, more than %0d", outstanding, OUTSTANDING_LIMIT));

      // A core reset cuts the write bursts that are open or still being addressed
      if (since_core_reset < 16)
        foreach (writes[i])
          writes[i].cut = 1;

      // Write address
      if (awvalid === 1 && awready === 1) begin
        write_burst_t burst;
        if (awaddr[4:0] !== 0)
          fail($sformatf("write address 0x%08x is not 32-byte aligned", awaddr));
        if (awlen > 15)
          fail($sformatf("write burst at 0x%08x has awlen %0d", awaddr, awlen));
        else if (crosses_4k(awaddr, awlen))
          fail($sformatf("write burst at 0x%08x, awlen %0d, crosses a 4 KB boundary", awaddr, awlen));
        if (awaddr >= MEMORY_BYTES)
          fail($sformatf("write address 0x%08x lies beyond 8 MB", awaddr));
        burst.len = awlen;
        burst.beat = 0;
        if (awlen + 1 > longest_write)
          longest_write = awlen + 1;
        burst.cut = since_core_reset < 16;
        burst.dropped = 0;
        writes.push_back(burst);
      end

      // Write data
      if (wvalid === 1 && wready === 1 && writes.size() > 0) begin
        write_burst_t burst;
        burst = writes[0];
        if (wlast !== (burst.beat == burst.len))
          fail($sformatf("wlast %b on beat %0d of a %0d-beat write burst", wlast, burst.beat, burst.len + 1));
        // In a cut burst only a beat already waiting on the bus at the reset keeps its strobes
        if (wstrb !== '1) begin
          if (!burst.cut)
            fail($sformatf("write strobes %h outside a burst cut by a core reset", wstrb));
          else if (wstrb !== '0)
            fail($sformatf("write strobes %h in a burst cut by a core reset, expected all low", wstrb));
          else
            burst.dropped = 1;
          strobe_low_beats++;
        end else if (burst.dropped) begin
          fail("write strobes rise again inside a burst cut by a core reset");
        end else if (burst.cut && !held_beat) begin
          fail($sformatf("beat %0d of a write burst cut by a core reset has its strobes high", burst.beat));
        end
        held_beat = 0;
        burst.beat++;
        if (burst.beat > burst.len)
          void'(writes.pop_front());
        else
          writes[0] = burst;
      end
    end
  end

endmodule
