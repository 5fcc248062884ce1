11: clock trees in one Vt class
===============================

``flow/cts.tcl`` builds one tree per domain from its port, with the macro
clock pins taken off their nets during the build and hung back afterwards.
Figures are slow-corner (SS) arrivals at register and macro clock pins with
the SDC's 5% late derate, from placement estimates with clock wires on M5.

An LVT network missed the insertion limit at SS before any routing, whatever
the tree's options:

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels
     - ``clk_core`` registers (tree's estimate)
     - Note
   * - LVT, BUFx4 to BUFx12f, clusters of 24
     - 11
     - 374 to 402 ps
     - clock gates sized into SLVT by the tree until barred
   * - LVT, BUFx12f to BUFx24, clusters of 40
     - 13
     - 372 to 406 ps
     -
   * - LVT, slew target 60 ps
     - 11
     - 346 to 380 ps
     - 61 ps slew at registers
   * - LVT, cloned clock gates, slew target 50 ps
     - 10
     - 334 to 364 ps
     - 855 registers over 380 ps measured, 99th percentile 385 ps
   * - SLVT, cloned clock gates, slew target 50 ps
     - 10
     - 289 to 318 ps
     - 99th percentile 334 ps

The network is therefore SLVT throughout (buffers and every clock gate,
swapped before the build), as the architecture allows when LVT misses the
insertion delay. It adds about 2,100 SLVT cells.

Hanging each macro on the leaf of its input registers, as first written, put
up to 70 um of leaf wire and a 25 fF pin behind one buffer. ``u_color_a``'s
banks then saw 285 ps of clock slew and arrived at 380 to 460 ps. Each macro
clock pin now has its own leaf buffer beside the leaf it shared, and the
input registers within 40 um of its pin move to it. The buffer is fed from
the leaf's parent or one level higher, whichever puts the macro nearest its
domain's mean. The fabric tree was 75 ps earlier than the core tree, so
three buffers at its root delay it to the core's mean.

Routed and extracted (run 13), ``scripts/check_clock_tree``:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS earliest to latest
     - SS skew
     - FF skew
   * - ``clk_core``
     - 248.1 to 316.3 ps
     - 68.2 ps
     - 40.4 ps
   * - ``clk_fabric``
     - 285.0 to 296.0 ps
     - 11.0 ps
     - 7.9 ps
   * - ``clk_panel``
     - 191.5 to 209.9 ps
     - 18.4 ps
     - 15.7 ps
   * - ``clk_ring``
     - 135.4 to 137.3 ps
     - 1.9 ps
     - 3.0 ps

Insertion delay is met everywhere. Core skew at SS misses by 8.2 ps. The
registers alone spread about 60 ps there, and ``u_color_a.u_bank_0`` and
``u_bank_1``, fed one level higher, arrive about 9 ps before the earliest
register, because placement estimates overstate long clock wires. A 10 ps
preference for the parent level did not move them; feeding them from the
parent is the next try. The check failed on its bad case as
it should (``make check_clock_tree_bad``).
