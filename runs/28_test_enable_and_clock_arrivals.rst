28: test-enable repair, macro buffer setback, clock arrivals by stage
=====================================================================

What changed
------------

Run 26's netlist (commit 02025ff) with two flow changes, built from the
clock tree on:

* The electrical repair after the tree and on the global routes frees
  ``test_mode`` from its case analysis while it runs, as the repair at
  placement already did. Both modes hold ``test_mode`` constant, so the flow
  never saw the slew of its nets, and the tree builder's gate clones hang
  on them. In run 26 one gate's 18 clones and copies shared a net driven by
  an INVx1, whose slew sign-off read as 0.354 ns at SS. On run 26's routed
  layout the flow's timer gives 58 ps at those pins with the case analysis
  and 374 ps without it.
* Macro clock buffers stand at least 6 um off their macro
  (``macro_buffer_setback``), out of the supply grid's halo beside the pin
  edge, where run 26's worst drop sat (the panel FIFO's ``clkbuf_macro_32``,
  1.10% on VSS). This was run 27's build; its drop was not measured then.

Results
-------

``signoff run --only slack,electrical,ir`` on the layout:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row splitter:electrical: remove the row
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000772 ns (at least 0), u_color_a.u_bank_4.wdata_q[106]$_DFF_P_/QN to
                u_color_a.u_bank_4.u_macro/wd_in[106]; 4 of 74673 endpoints miss
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row splitter:ir: remove the row

Slew and IR drop both pass (the only failures are the pending rows that no
longer apply). The drop fell from 1.06% (VDD) and 1.10% (VSS) to 0.78% and
0.90%. The worst cell is now a BUFx12f of the core's trunk
(``clkbuf_leaf_0_clk_core`` at 96.3, 67.0 um), at a row end beside a luma
macro, the same spot that ranked eighth in run 26. Hold missed by 0.8 ps at
FF on four write-data pins of one color macro, where the flow's own timing
read +5.4 ps. Setup was +16.6 ps at SS.

.. list-table:: Worst drop by cell, sign-off ``ir``
   :header-rows: 1
   :widths: 12 40 24 24

   * - Rail
     - Cell
     - Run 26
     - Run 28
   * - VDD
     - ``clkbuf_macro_32`` (433.1, 33.8)
     - 1.060%
     - off the worst ten
   * - VDD
     - ``clkbuf_leaf_0_clk_core``
     - 0.860% (96.3, 67.2)
     - 0.777% (96.3, 67.2)
   * - VSS
     - ``clkbuf_macro_32`` (433.1, 34.0)
     - 1.098%
     - off the worst ten
   * - VSS
     - ``clkbuf_leaf_0_clk_core``
     - 0.873% (96.3, 67.0)
     - 0.903% (96.3, 67.0)

Clock arrivals by stage
-----------------------

Core skew stayed at 75.2 ps (SS) and 63.4 ps (FF). We read the clock
arrival of every register and macro of ``clk_core`` at SS on the tree
stage's database with placement estimates, on the global-route database
with global-route estimates, and on the final layout with extraction, and
grouped them by the cell that drives each sink::

    routed less estimate        1st pct   median   99th pct
    tree stage (placement)        33.7      42.8      66.1
    global routes                 -5.9      -2.9       0.7

The tree builder balanced against estimates whose error spreads over 32 ps,
while the global routes come within a few picoseconds of the final
arrivals. The latest sinks had two causes:

* The four macros of color window B's banks 0 to 3 (318 to 324 ps) were a
  level deeper than their registers. Their leaf buffers hung behind the
  clock gate ``clock_gate_region_38``, which drives the registers directly,
  so each macro had a gate, a BUFx16f and its pin wire after the point where
  the registers end.
* The luma banks' pin registers and macro buffers at the south-west (313 ps)
  hung on one BUFx8 that reached 93 um east to them, with 74 ps of slew at
  their leaf buffers.

The earliest (248 to 256 ps) were leaves that clock gates drive directly,
next to the trunk.

A trial on this layout's global routes then evened the leaves: a stronger
cell for the drivers and parents of leaves more than 25 ps past the median,
a feed one level higher where that won, and delay cells ahead of leaves
more than 12 ps before the median. The luma leaves came from 319 to 266 ps
and their macro from 313 to 282 ps, and the earliest sink moved from 250.3
to 256.3 ps. The color B macros stayed at 328 ps, because a gate stood
between them and any higher feed. That became the flow's clock trim, and
the gated macros got a clock gate copy of their own, both in run 29.

Not checked
-----------

Only the three sign-off checks above ran on this layout. The project checks
and the other sign-off checks were not run, because the netlist was replaced
by run 29's before its layout could be released.
