13: first routed layout
=======================

The back end ran from the copied placement of run 05's flow (``LANES`` = 2)
through scan stitching, clock trees, repair, global and detailed routing,
fill and the GDS merge (``make backend``). The placement still misses
``clk_core`` by about 0.3 ns while the RTL is being shortened, so this run
tests the scripts and finds the layout's own faults; its timing is not a
result.

Global route (M2 to M7 for signals, M4 to M7 for clocks, 25% reserve on
every layer) ended with 348 gcell edges one track over the reduced capacity
and none over the real one, on 1.86 m of wire. A second hold repair on the
routes added 3,979 delay cells.

Detailed routing left 716 violations after four rounds, and 714 of them lie
in x 415 to 462 um, y 0 to 45 um on M4, M5 and V5. That is the panel FIFO.
Its two ``fakeregfile_128x64`` halves stand side by side with their pins
(about 270 on the left edge, M4) facing west, so the eastern half's pins
open into the 4 um channel behind the western half::

    Metal Spacing 355, Short 189, Lef58EolKeepOut 172, ...
    bbox = (439.3440, 13.1840) - (439.3680, 13.2160) on Layer V5
    DRT-9910 violations are left after 4 rounds; this layout does not close

The floorplan must give the eastern half's pin edge room. For example, its
channel can be widened to the width of a row of cells, or the two halves can
be stacked.

Final timing on extracted parasitics (ps):

.. list-table::
   :header-rows: 1

   * - Scene
     - Clock
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func SS
     - ``clk_core``
     - -323.4
     - -102,959
     - 15.4
   * - func SS
     - ``clk_fabric``
     - 40.7
     - 0
     - 29.7
   * - func SS
     - ``clk_panel``
     - 571.4
     - 0
     - 32.5
   * - func SS
     - ``clk_ring``
     - -5,037.6
     - -5,037.6
     - 34.2
   * - func FF
     - ``clk_core``
     - 150.1
     - 0
     - -18.2 (12 ends)
   * - func FF
     - ``clk_fabric``
     - 240.2
     - 0
     - 9.2
   * - shift SS
     - ``clk_test``
     - 1,083.7
     - 0
     - 15.4
   * - shift FF
     - ``clk_test``
     - 1,516.6
     - 0
     - -18.2 (12 ends)

The ``clk_ring`` figure is one path, ``rst_ring_n`` to ``ring_out_valid``. It
is timed against the reset's 677.9 ps bound minus the 5.5 ns output budget,
and the false path that the functional constraints set between those two
ports does not remove it in the timer. The 12 hold misses at FF appeared in
detailed routing (global route left -0.4 ps at one end). No repair runs
after detailed routing yet.

Checks on the final layout: insertion delay at most 316.3 ps, skew 68.2 ps
on ``clk_core`` at SS (40.4 ps at FF, the other clocks under 19 ps), SLVT in
the clock network only, hold cells 4.68% of standard-cell area, SLVT 7.7%
of cells, all 16 chains shift. ``make check_clock_tree`` fails on the skew.
Three slew misses remain on delay cells. Not run: the sign-off command,
equivalence, IR drop, and the GDS decks.
