// Reset from an unknown start: every register and memory begins at X, all
// inputs are known, all four resets are held low for a few cycles of every
// clock and then released. Each control output must be 0 or 1 from the last
// cycles of the reset on. Data buses may stay X while their valid is low and
// are not checked.
`timescale 1ns/10fs

module reset_tb;

  localparam real CORE_PERIOD = 0.6779;
  localparam real PANEL_PERIOD = 6.734;
  localparam real RING_PERIOD = 10.0;
  localparam int  RESET_RING_CYCLES = 6;
  localparam int  SETTLED_RING_CYCLES = 3;
  localparam int  RUN_RING_CYCLES = 12;
  localparam int  CONTROLS = 10;

  // Clocks and resets
  logic clk_core = 0;
  logic clk_fabric = 0;
  logic clk_panel = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_fabric_n = 0;
  logic rst_panel_n = 0;
  logic rst_ring_n = 0;

  // Outputs
  logic         axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready;
  logic [1:0]   axi_arid;
  logic [31:0]  axi_araddr, axi_awaddr, axi_wstrb;
  logic [7:0]   axi_arlen, axi_awlen;
  logic [3:0]   axi_arqos;
  logic [255:0] axi_wdata;
  logic         axi_wlast;
  logic [119:0] panel_data;
  logic         panel_valid, panel_hsync, panel_vsync, panel_phase;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data, scan_out;

  splitter dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .clk_panel      (clk_panel),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .rst_panel_n    (rst_panel_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b0),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arqos      (axi_arqos),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rid        (2'b00),
    .axi_rdata      (256'd0),
    .axi_rresp      (2'b00),
    .axi_rlast      (1'b0),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b0),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b0),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bresp      (2'b00),
    .panel_data     (panel_data),
    .panel_valid    (panel_valid),
    .panel_hsync    (panel_hsync),
    .panel_vsync    (panel_vsync),
    .panel_phase    (panel_phase),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'h0000),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Control outputs, in the order of the names below
  wire [CONTROLS-1:0] controls = {axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready,
                                  panel_valid, panel_hsync, panel_vsync, panel_phase, ring_out_valid};
  string names [CONTROLS] = '{"axi_arvalid", "axi_rready", "axi_awvalid", "axi_wvalid", "axi_bready",
                              "panel_valid", "panel_hsync", "panel_vsync", "panel_phase", "ring_out_valid"};

  // Core and fabric clocks from one process: a fabric edge on every second core rising edge
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      {clk_core, clk_fabric} = {1'b1, ~clk_fabric};
      #(CORE_PERIOD / 2);
      clk_core = 0;
    end
  end

  initial begin
    #1.234;
    forever #(PANEL_PERIOD / 2) clk_panel = ~clk_panel;
  end

  initial begin
    #2.345;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Samples on every falling core edge, from the last reset cycles on
  bit          checking = 0;
  string       phase = "reset";
  int          samples = 0;
  int          unknown [CONTROLS];
  realtime     first_seen [CONTROLS];
  logic        first_value [CONTROLS];
  string       first_phase [CONTROLS];

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[CONTROLS-1-i])) begin
          if (unknown[i] == 0) begin
            first_seen[i] = $realtime;
            first_value[i] = controls[CONTROLS-1-i];
            first_phase[i] = phase;
          end
          unknown[i]++;
        end
      end
    end
  end

  initial begin
    int failed;
    int at_start;
    $display("RESET core %0.4f ns, fabric %0.4f ns, panel %0.3f ns, ring %0.1f ns; reset held %0.1f ns",
             CORE_PERIOD, 2 * CORE_PERIOD, PANEL_PERIOD, RING_PERIOD, RESET_RING_CYCLES * RING_PERIOD);

    // An X start shows on the outputs before the first clock edges
    #(CORE_PERIOD / 4);
    at_start = 0;
    for (int i = 0; i < CONTROLS; i++) at_start += $isunknown(controls[i]);
    $display("RESET start %0d of %0d control outputs unknown at %0.3f ns", at_start, CONTROLS, $realtime);

    // Reset held, checked once it has reached every domain
    #((RESET_RING_CYCLES - SETTLED_RING_CYCLES) * RING_PERIOD - CORE_PERIOD / 4);
    checking = 1;
    #(SETTLED_RING_CYCLES * RING_PERIOD);

    // Release between edges of every clock
    @(negedge clk_ring);
    #(CORE_PERIOD / 4);
    {rst_core_n, rst_fabric_n, rst_panel_n, rst_ring_n} = 4'b1111;
    phase = "after release";
    #(RUN_RING_CYCLES * RING_PERIOD);
    checking = 0;

    $write("RESET end values");
    for (int i = 0; i < CONTROLS; i++) $write(" %s=%b", names[i], controls[CONTROLS-1-i]);
    $write("\n");

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        failed++;
        $display("RESET FAIL %s is %b at %0.3f ns (%s), unknown in %0d of %0d samples",
                 names[i], first_value[i], first_seen[i], first_phase[i], unknown[i], samples);
      end else begin
        $display("RESET ok %s known in all %0d samples", names[i], samples);
      end
    end
    if (samples == 0) begin
      $display("RESET FAIL no samples taken");
      failed++;
    end
    if (failed != 0) begin
      $error("%0d control outputs unknown", failed);
      $display("RESET FAIL %0d of %0d control outputs unknown", failed, CONTROLS);
    end else begin
      $display("RESET PASS %0d control outputs known in %0d samples", CONTROLS, samples);
    end
    $finish;
  end

endmodule
