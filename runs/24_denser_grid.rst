24: denser supply grid and kept scan port buffers
=================================================

This is the default build that CI reproduces. Against run 23 it has two
changes, both in the layout:

- The M7 straps, which are the block's supply pins, stand at 5.4 um
  instead of 10.8 um, and the register files of the panel FIFO get a macro
  grid of their own with M5 straps at 1.35 um. Each register file draws
  its whole current through its M4 rails, and the east half had no VDD
  strap on M7 above it.
- The scan stitch marks the buffers at the 32 scan ports ``dont_touch``,
  since repair after the tree had removed 12 of the 16 ``scan_in``
  buffers.

Built with ``make gds layout_picture`` from the sources of commit 9e3836a
(the stages from the floorplan on ran again). 159,312 standard cells after
routing; the router left no violations.

Flow's own figures (``6_final_timing``, extracted, ps)::

    scene       clock        setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    func_slow   clk_core          27.9          0.0        0       29.9          0.0        0
    func_slow   clk_fabric        53.1          0.0        0       34.7          0.0        0
    func_slow   clk_panel        524.2          0.0        0       34.4          0.0        0
    func_slow   clk_ring         554.7          0.0        0       35.1          0.0        0
    func_fast   clk_core         197.2          0.0        0        5.7          0.0        0
    func_fast   clk_fabric       226.5          0.0        0       11.9          0.0        0
    shift_slow  clk_test        1608.5          0.0        0       29.9          0.0        0
    shift_fast  clk_test        1770.8          0.0        0        5.7          0.0        0

Sign-off on this layout
-----------------------

Only the checks that the two changes can move were run again
(``signoff run --only electrical,ir,routing,lvs,slack,grid -j 2``, then
``--only drc``); the others stand on run 23::

    PASS  grid         7 of 7 items passed, 586 s
    PASS  lvs          7 of 7 items passed, 661 s
    PASS  ir           2 of 2 items passed, 1730 s
    PASS  electrical   13 of 13 items passed, 1868 s
    PASS  slack        36 of 36 items passed, 1871 s
    PASS  routing      6 of 6 items passed, 2850 s
    PASS  drc          3 of 3 items passed, 1885 s (its own run, -j 4)

Static drop is 0.88% on VDD and 0.90% on VSS (6.13 and 6.30 mV), against
1.90% and 1.13% on the grid of run 23. The worst sign-off slacks are
+33.4 ps setup at SS and +3.9 ps hold at FF.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - Insertion delay, worst clock pin
     - 380 ps
     - 329.0 ps (``clk_core``, SS)
   * - Skew per domain, SS
     - 60 ps
     - 70.7 ps ``clk_core`` (fails), 10.6 fabric, 9.4 panel, 7.3 ring
   * - Clock network Vt
     - one class
     - SLVT only, 2,251 cells
   * - Hold cells
     - 6% of standard-cell area
     - 5.33% (1,334.3 um2)
   * - SLVT share
     - 28% of cells
     - 7.0% (11,154 of 159,312)
   * - Utilization
     - 62%
     - 61.5%
   * - Scan shift
     - every chain
     - 16 of 16 pass on the routed netlist
   * - Router violations and flow slack
     - none
     - none; setup and hold met

The core skew still runs between the earliest color macro clock pins
(258 ps) and the split filter's line-store registers (329 ps). It stays
open in ``signoff/pending``.

CI on a clean clone of commit 13c81fa with an empty home folder (``.ci/run``)
passed in 27.7 minutes. Its routed layout gave the flow's timing table above
exactly, and the same hold-cell and SLVT figures. Its sign-off mutants item
read 24 of 30 (80%) and control 18 of 20.
