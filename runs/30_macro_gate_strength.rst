30: gated macros' clock gate copy at full strength, release 1.1
================================================================

What changed
------------

Run 29's release run failed one check, ``clocks``: 67.9 ps of clock slew at
TT against 60 ps on 10 register clock pins. They were the pin registers of
the line buffer's bank 2, which the macro hang moved onto the macro's own
clock gate copy (``clock_gate_macro_38``). That copy was an ICGx4 driving
the macro's clock pin and the ten registers. The copies are now ICGx8DC
(``macro_leaf_gate``, commit 1cb38a2), like the BUFx16f of ungated macros.
The RTL and the rest of the flow are those of run 29.

Built with ``make gds layout_picture views`` from a clean checkout of
commit 1cb38a2, with run 29's build folder copied in first, so that the
stages before the clock tree, whose inputs are unchanged, were taken from
it (the stages are redone by content, and the clock tree and everything
after it ran again). ``signoff run --release`` then ran every check on
this build at six jobs, against the main figures that run 29 recorded, and
every project check of ``make signoff`` ran on the same build.

Results
-------

The release run gave **SIGNOFF PASS**: 29 checks passed, none failed, and
frozen, antenna, rebuilt, levels and faults had nothing to judge. Its
record check passed 21 of 21 items against run 29's figures. Every project
check passed (floorplan, clock tree, cells, scan shift through all 16
chains, routed layout, reset from X on the RTL and the netlist, both
equivalence proofs, the full-width bench, views, hold area, and each
one's failing case).

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS splitter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Against run 29
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 29
     - Run 30
   * - Clock slew at register pins, TT
     - 67.9 ps on 10 pins (fails)
     - passes (``clocks`` 16 of 16)
   * - Core skew, SS / FF (ps)
     - 46.9 / 50.4
     - 53.8 / 51.5
   * - Latest clock arrival, SS (ps)
     - 298.2 (``clk_panel``)
     - 297.2 (``clk_core``)
   * - Setup at SS, flow / sign-off (ps)
     - +14.5 / +19.3
     - +20.3 / +25.2
   * - Hold at FF, flow / sign-off (ps)
     - +10.1 / +3.5
     - +10.2 / +4.7
   * - Worst static drop
     - 0.715% VDD, 0.727% VSS
     - 0.715% VDD, 0.727% VSS
   * - Standard cells after routing
     - 152,126
     - 152,927
   * - Hold cells
     - 2.84%
     - 3.24% (1.39% func SS, 2.92% func FF, 1.17% shift SS, 1.23% shift FF)
   * - SLVT share; clock cells
     - 6.8%; 2,522 SLVT
     - 6.8%; 2,557 SLVT
   * - Power on the workload, TT (estimate)
     - 375.3 mW
     - 375.3 mW

The stronger copy brings its macro and registers earlier, and the core's
skew grew by 6.9 ps at SS, still under the 60 ps limit. Utilization at
placement stays 61.7%, and 156,826 signal nets route with no violation.

Not checked
-----------

Power, IR drop and every path into or out of a memory rest on typical-only
memory views and are estimates. The DRC deck ran on the command's sample
of 231 of 1152 windows.
