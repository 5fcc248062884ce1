Runs
====

Each row is one run of the flow that decided something. Slacks are in ps at
the slow corner (SS, 0.63 V, 100 C) with 5% derates, the SDC's uncertainty
and ideal clocks, after placement with scan flops. The memories have a
typical view only, so every figure on a path through a macro is an
estimate. Hold is not repaired before the clock tree. Overflow and DRC come
with routing, which no run has reached yet.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 12 12 12 8 8 10 10

   * - Run
     - RTL
     - Stage
     - WNS clk_core
     - TNS clk_core
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area um2
   * - 01
     - units alone
     - synthesis
     - about 0
     - n/a
     - n/a
     - n/a
     - n/a
     - about 126,000
     - n/a
   * - 02
     - ``LANES`` = 4
     - placement
     - -183.5
     - -53,475
     - -7.0 (fabric)
     - n/a
     - n/a
     - 133,392
     - 62,693
   * - 03a
     - ``LANES`` = 2
     - placement
     - -666.2
     - -30,637
     - -6.8 (fabric)
     - n/a
     - n/a
     - 110,643
     - 59,462
   * - 03b
     - full adder barred
     - placement
     - -224.7
     - -21,540
     - -6.9 (fabric)
     - n/a
     - n/a
     - 116,285
     - 60,240
   * - 04
     - lane products halved
     - placement
     - -320.9
     - -25,781
     - -6.2 (fabric)
     - n/a
     - n/a
     - 111,864
     - 59,587
   * - 05
     - timing fixes, setup repair
     - placement
     - +10.7
     - 0
     - -6.9 (fabric)
     - n/a
     - n/a
     - 124,655
     - 61,584

Cells are synthesized cells (area includes the 42,888 um2 of macros).
Records: `01 <01_unit_synthesis.rst>`_, `02 <02_first_placement.rst>`_,
`03 <03_two_lanes.rst>`_, `04 <04_lane_rework.rst>`_, `05 <05_timing_closed_at_placement.rst>`_.
