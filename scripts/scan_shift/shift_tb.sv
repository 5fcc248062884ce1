// Scan shift through every chain of the layout's netlist, in shift mode on one test clock
module shift_tb;

  `include "chains.svh"

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  splitter dut (
    .clk_core(clock),
    .clk_fabric(clock),
    .clk_panel(clock),
    .clk_ring(clock),
    .rst_core_n(1'b1),
    .rst_fabric_n(1'b1),
    .rst_panel_n(1'b1),
    .rst_ring_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // A flush of 0011 as long as the longest chain, then pseudo-random bits that catch a chain of the wrong length
  localparam int CYCLES = 2 * LONGEST + 16;
  logic sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] random_state [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h1234_5678 + chain;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_in;
        if (cycle < LONGEST) begin
          bit_in = cycle[1];
        end else begin
          random_state[chain] = random_state[chain] ^ (random_state[chain] << 13);
          random_state[chain] = random_state[chain] ^ (random_state[chain] >> 17);
          random_state[chain] = random_state[chain] ^ (random_state[chain] << 5);
          bit_in = random_state[chain][0];
        end
        sent[chain][cycle] = bit_in;
        scan_in[chain] = bit_in;
      end
      #5 clock = 1'b1;
      #4;

      // After the edge of cycle k the last flop of a chain of N holds the bit sent at k - N + 1, inverted N times
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - LENGTH[chain] + 1;
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][source] ^ PARITY[chain])) mismatches[chain]++;
        end
      end
      #1 clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d flops %0d parity %0d compared %0d mismatches %0d %s", chain, LENGTH[chain], PARITY[chain],
               compared[chain], mismatches[chain], (mismatches[chain] == 0 && compared[chain] > 0) ? "PASS" : "FAIL");
    end
    $finish;
  end

endmodule
