20: reset from an unknown start
==============================

``tests/reset/reset_tb.sv`` starts the splitter with every register, latch
and memory at X and all inputs known (``test_mode``, ``scan_en``, the AXI
readies and valids and the ring input all 0). The four clocks run at their
periods (core 677.9 ps, fabric 1355.8 ps on every second core rising edge,
panel 6734 ps, ring 10000 ps). All four resets are held low for 60 ns, six
ring cycles, and released together a quarter core period after a falling
ring edge. The bench samples the ten control outputs on every falling core
edge from 30 ns, once the three-stage synchronizers have passed the reset
into every domain, to 120 ns after the release: 225 samples. Data buses are
not checked. ``scripts/check_reset`` fails when the bench shows no X at the
start, when a line is missing or not understood, or when the run ends
otherwise than by the bench.

The table gives the runs on the RTL engineers' working tree, copied aside
so that all of them read the same files. The same targets passed again on
commit ``dea136c`` (124,655 cells), with the bad case failing as expected
and the same values at the end.

.. list-table::
   :header-rows: 1

   * - Design
     - Unknown at 0.17 ns
     - Result
     - Wall time
   * - RTL (``make reset_sim``)
     - 10 of 10
     - all ten known in 225 samples
     - under 1 s
   * - synthesized netlist, 125,117 cells, RVT models of the kit,
       ``-nospecify`` (``make reset_sim_netlist``)
     - 10 of 10
     - all ten known in 225 samples
     - 1.4 s
   * - RTL without the reset of ``aw_valid`` (``make reset_bad``)
     - 10 of 10
     - ``axi_awvalid`` x from 65.756 ns, in 173 of 225 samples
     - under 1 s

At the end of both good runs the outputs read ``axi_rready`` = 1,
``axi_bready`` = 1 and the other eight 0, in the RTL and in the netlist
alike.

In the bad case ``axi_awvalid`` stays known during the reset, because the
port is ``aw_valid`` ANDed with the synchronized reset, and turns X on the
release. A check that only looked during the reset would have passed it.

The check failed as it should when it could not run: with the simulator
off the path ("the bench did not start") and with a 1 s time-out on a
wrapper that sleeps 5 s.

Synthesis warns (FLOW-064) that from power-up the cells give X at
``panel_data`` and 37 more outputs where the RTL has a value, from
selects that start at X, ``u_axi_read.active`` and 146 more. These are
data bits, and their valids are known in the netlist run.
