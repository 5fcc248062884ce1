10: scan chains by location
===========================

The placed database of run 05's flow (``LANES`` = 2, 31,306 scan flops) was
copied to ``build/backend`` and stitched by ``flow/scan_stitch.tcl``. Each
flop's domain comes from tracing its clock pin back through buffers and
clock gates to a port:

.. list-table::
   :header-rows: 1

   * - Domain
     - Scan flops
   * - ``clk_core``
     - 30,026
   * - ``clk_fabric``
     - 616
   * - ``clk_panel``
     - 237
   * - ``clk_ring``
     - 427

The first version cut one walk over all four domains into 16 chains of
1,957. Chain 15 then held the whole fabric, panel and ring domains with three
lockup latches. Functional timing showed the chain's crossings as timed paths
between asynchronous clocks, since the functional constraints leave
``scan_en`` free and bound only the core crossings::

    scan_lockup_15_1 (clk_fabric) -> u_panel_reset.stages[0]$_DFF_P_/SI   -227.7 ps
    scan_lockup_15_2 (clk_panel)  -> u_ring_reset.stages[2]$_DFF_P_/SI    -252.5 ps

Chains now share only synchronous domains. Core and fabric take 14 chains
of at most 2,189 flops with one lockup latch (``DLLx1``, clocked by
``clk_core``) where the walk passes from core to fabric, and panel and ring
have a chain each. One chain end was moved off a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Stitching
     - Longest chain
     - Lockup latches
     - Asynchronous crossings
   * - one walk, equal lengths
     - 1,957
     - 3
     - 2
   * - synchronous groups
     - 2,189
     - 1
     - 0

``scripts/scan_shift/run`` shifted a 0011 flush and a pseudo-random tail
through all 16 chains, once on the stitched netlist and once on the routed
netlist of run 13, and every chain passed. With the scan input of the middle
flop of chain 5 tied low it failed as it should::

    chain 5 flops 1957 parity 1 compared 1974 mismatches 986 FAIL
    scan shift failed: 15 of 16 chains shift correctly

Not checked: capture, and shift with the test clock's real skew between the
four ports (the bench drives all four from one signal).
