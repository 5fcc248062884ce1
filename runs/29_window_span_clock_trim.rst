29: window span, clock trim on the global routes, release 1.1
==============================================================

What changed
------------

The RTL changed after freeze for review finding T2: the vote refuses a
choice whose rectangles would not fit the color window's 16 beats beside
the final choices of the three blocks to its left (specification, Window
span). ``make bench_wide`` case ``wide_swing_x`` went from 1166 to 1457
pixels per 1000 core cycles (903 fallback blocks), and the other full-width
cases kept their figures. The review of the change (T8, T9 in the design
review) changed only the specification's text and the tests. Synthesis
gives 125,812 cells (61,797 um2) against 124,724 in run 26.

The layout flow took run 28's two fixes (test-enable repair, macro buffers
6 um off their macro) and four more, each at a cause found in run 28 or in
the first layouts of this netlist:

* A macro behind a clock gate gets a copy of the gate as its leaf cell,
  fed where the gate is fed (``flow/cts.tcl``). Its leaf buffer used to
  hang behind the gate, a level below the gate's registers.
* The clock trim (``flow/clock_trim.tcl``) evens the leaves of
  ``clk_core`` on the global routes, whose arrivals came within -6 to +1 ps
  of extraction in run 28: stronger cells or a higher feed for late leaves,
  delay cells ahead of early ones. On this layout it added 28 delay cells
  and changed no driver.
* Strong cells (BUFx12f, BUFx16f and the largest clock gates, clock or
  not) are kept 6 um off every macro in x after the tree and after each
  round of the trim (``flow/strong_cells.tcl``; 104 moved after the tree).
  The worst drop of runs 26 to 28 was always such a cell at a row end in
  the grid's halo beside a macro.
* The routed repair aims 10 ps past the hold limit, not 5. With 5, sign-off
  read one color macro's write data 0.04 ps short at FF where the flow read
  more than 6 ps to spare.

Layouts of this netlist
-----------------------

``signoff run --only slack,electrical,ir`` on each, before the last:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Layout
     - Core skew SS / FF (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
     - Worst drop
     - Slew
   * - gate copies and trim, hold margin 5
     - 44.4 / 53.1
     - +24.1
     - -0.04 (1 endpoint)
     - 0.942%
     - pass
   * - as above, hold margin 10
     - 44.4 / 53.1
     - +24.1
     - +4.0
     - 0.942%
     - pass
   * - as above, strong cells off the macros (released)
     - 46.9 / 50.4
     - +19.3
     - +3.5
     - 0.727%
     - pass

The worst drop of the second layout was ``clkbuf_leaf_0_clk_core``, a
BUFx12f of the trunk at a row end beside a vector-row macro (232.2,
104.0 um). The strong-cell rule moved it to 235.9 um, and the worst cells
are now the vector-row macros themselves:

.. code-block:: text

   rail  cell                           place (um)        drop
   VDD   u_vectors.u_row_5.u_macro      (258.48, 118.37)  5.00 mV 0.715%
   VDD   u_vectors.u_row_2.u_macro      (211.82, 118.37)  4.99 mV 0.713%
   VDD   clkbuf_leaf_0_clk_core         (235.93, 104.49)  4.99 mV 0.713%
   VSS   u_vectors.u_row_5.u_macro      (258.48, 117.98)  5.09 mV 0.727%
   VSS   u_vectors.u_row_1.u_macro      (198.87, 117.98)  5.07 mV 0.725%
   VSS   clkbuf_leaf_0_clk_core         (235.93, 104.22)  4.94 mV 0.705%

The release candidate
---------------------

Built with ``make gds layout_picture views`` from a clean checkout of
commit 1dcb1d8 (its DEF has the same MD5 as that of the layout above,
bd30fa6a...). ``signoff run --record`` with ``--only bench, size,
placement, routing, power, slack, constrained, exceptions`` wrote the 19
main figures into ``runs/signoff.csv`` (commit 56d0a7c), and ``signoff run
--release`` then ran every check on the same build. It gave SIGNOFF FAIL
with 28 checks passing: ``clocks`` read 67.9 ps of clock slew at TT
against 60 ps on 10 register clock pins behind one gated macro's ICGx4
gate copy, which run 30 fixed. Every project check passed on this build,
and CI rebuilt the identical DEF.

.. list-table:: Against runs 25 and 26
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 25
     - Run 26
     - Run 29
   * - Core skew, SS / FF (ps)
     - 54.4 / 46.0
     - 74.5 / 62.6
     - 46.9 / 50.4
   * - Latest clock arrival, SS (ps)
     - 325.1
     - 321.8
     - 298.2 (``clk_panel``; ``clk_core`` 290.3)
   * - Worst static drop
     - 0.95% VDD, 0.99% VSS
     - 1.06% VDD, 1.10% VSS
     - 0.715% VDD, 0.727% VSS
   * - Slew, SS
     - pass
     - 0.354 ns on 34 SE pins
     - pass
   * - Setup at SS, flow / sign-off (ps)
     - +21.7 / +26.6
     - +25.5 / +28.4
     - +14.5 / +19.3
   * - Hold at FF, flow / sign-off (ps)
     - +10.2 / n/a
     - +5.4 / +1.9
     - +10.1 / +3.5
   * - Standard cells after routing
     - 161,537
     - 153,474
     - 152,126
   * - Hold cells, share of standard-cell area
     - 5.63%
     - 3.45%
     - 2.84%
   * - SLVT share; clock cells
     - n/a; 2,504 SLVT
     - 7.4%; 2,722 SLVT
     - 6.8%; 2,522 SLVT
   * - Power on the workload, TT (estimate)
     - 373.7 mW
     - 375.8 mW
     - 375.3 mW

Hold cells by scene (``make hold_area``): 1.04% func SS, 2.62% func FF,
0.92% shift SS, 0.97% shift FF, 2.84% in all. Utilization at placement is
61.7%, and 156,027 signal nets route with no violation.

Not checked
-----------

The sign-off figures for paths into and out of the memories, power and IR
drop rest on typical-only memory views and are estimates. The clock trim
was judged on this netlist's layout only. The FF skew (50.4 ps) is above
the 50 ps aimed at, though under the 60 ps limit.
