05: core clock met at placement
===============================

Run 04 left 485 core endpoints failing, worst -320.9 ps. The paths were
shortened in the RTL unit by unit, each unit measured in a placement of its
own, with every unit bench and the top-level bench passing after each
change:

* matcher: the search data passes only a 2:1 select while the reference is
  rotated to meet it; the SAD tree keeps carry-save sums to the cost stage;
  candidates are clamped a stage early, outside the 12-cycle loop.
* lanes: the wire from the color windows gets a stage of its own, and
  multipliers and adders sit in separate stages (nine stages in all).
* split filter, lane control, color planner, frame writer, panel reader and
  FIFO: selects and sums precomputed a cycle early, one adder or compare a
  state in the planner, an exact registered free count in the FIFO.

The remaining misses then moved from run to run by up to 100 ps, and the
worst ones were weak cells left on long wires (an ``INVx1`` driving 13.6 fF
with a 211 ps slew on the path from lane control into the color planner).
Placement had only electrical repair, so setup repair by sizing and buffering
was added after global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - clk_core WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - 04
     - 111,864
     - -320.9
     - -25,781
     - 485
   * - 05a, RTL changes
     - 124,655
     - -77.7
     - -788
     - 57
   * - 05b, with setup repair at placement
     - 124,655
     - +10.7
     - 0
     - 0

Run 05b, all clocks at SS with scan flops, 5% derates and uncertainty,
ideal clocks::

    clock           setup_wns    setup_tns    failing     hold_wns     hold_tns
    clk_core             10.7          0.0          0         30.4          0.0
    clk_fabric          102.5          0.0          0         -6.9      -1147.2
    clk_panel           203.8          0.0          0         30.8          0.0
    clk_ring            287.9          0.0          0         41.3          0.0

The extra pipeline registers and copies of select registers took the
design from 111,864 to 124,655 synthesized cells (34,602 registers), and
placement holds 139,346 standard cells besides 8,454 taps, at 62%
utilization on a 470.9 x 235.4 um die. That is 1.64 times the plan's 85,000
placed cells, with the smallest lane count the design supports. The fabric
hold misses are on the fabric-to-core port registers, which hold repair
after the clock tree takes care of.
