32: clock gate copies named after their gate, release 1.1.1
===========================================================

Before
------

``make signoff`` on a clean checkout of commit 382cad8 (release 1.1,
commit 1cb38a2, with its records), with an empty build folder, at the
Makefile's defaults of the time (8 threads, two sign-off checks side by
side), alone on a 15-core, 48 GB machine, took 3 h 57 min and gave
**SIGNOFF FAIL**. Its build had run 30's figures exactly (125,812
synthesized and 152,927 placed cells, setup +25.2 ps at SS, hold +4.7 ps at
FF, 0.727% drop, 375.3 mW, skew 53.8 / 51.5 ps, insertion 297.2 ps, hold
cells 3.24%), ``record`` passed 21 of 21, and every project check passed.
26 sign-off checks passed and three failed:

* ``lock``: a limits file for the next grade was in the lock and not yet in
  the project (it passed alone against the released lock).
* ``equiv`` (5 of 6, after 1,477 s): ``fail macros: 20 of 4632 macro inputs
  differ from the synthesised netlist``, the clock pins of every gated
  macro, and ``12 registers of the final netlist have no partner:
  clock_gate_macro_8 to _11, _38, _39, clock_gate_region_27, _31, _37, _41,
  _73, scan_lockup_13_0``.
* ``rtl`` (4 of 6): the same pins and registers, and ``649 of 35395
  registers' next states are undecided``, all through those registers.

On the same build, run alone, ``--only equiv`` passed 6 of 6 in 173 s and
``--only rtl`` 7 of 7 in 735 s. On this machine, on a rebuild of release
1.1 (the same DEF as run 30), ``--only equiv`` passed alone (123 s) and
with twelve busy loops beside it (``--only equiv,rtl -j 2``, 191 s), and
its list of what is not proved held only ``scan_lockup_13_0`` (a latch in
the scan path, which functional mode does not observe). The failure was
not reproduced.

Cause and change
----------------

The flow makes two kinds of clock gate copy after synthesis: a copy for
each 60 um square that holds a gate's registers, and a copy of a gated
macro's gate as that macro's own clock leaf (``flow/cts.tcl``). They were
named ``clock_gate_region_<n>`` and ``clock_gate_macro_<n>``, names with no
trace of the gate they copy, so the checks could pair them with their gate
only by search, and in the failing run the search left eleven of them
without a partner. The tree builder's own clones of the same gates, named
``clone_<n>_<gate>``, were never among the unpaired: 906 of them in release
1.1, none listed. The copies now take that form,
``clone_<n>_<gate's name with '.', '[' and ']' as '_'>``, numbered from
101 (the builder's numbers start at 1 and reached 17), commit 1033526. A
copy of a copy, or of a builder's clone, is named after the synthesized
gate.

The names are the only change: the placement (every cell's master and
place), the flow's timing at every scene and every clock arrival read the
same as run 30's, and the final DEF differs only in names (MD5
d3f5192c...). With it, on this run's layout alone, ``--only equiv,rtl
-j 2`` passed both (equiv 6 of 6 in 196 s; rtl 7 of 7, 90 of 111,472
compare points resting on random cycles).

The same commit range adds the speed grades (``GRADE``, the standard grade
unchanged, its SDC periods and bounds reading as before), and ``make
signoff`` now runs six sign-off checks side by side by default.

After
-----

``make signoff`` on a clean checkout of commit e037461, build folder empty,
at the Makefile's defaults (8 threads, ``SIGNOFF_JOBS`` 6), alone on the
machine:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 2001 s
   PASS  rtl          7 of 7 items passed, 2305 s
   PASS  slack        36 of 36 items passed, 2398 s
   PASS  ir           2 of 2 items passed, 3388 s
   PASS  clocks       16 of 16 items passed, 3494 s
   PASS  routing      6 of 6 items passed, 4182 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS splitter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole target took 1 h 32 min 51 s (19.1 GB at most) and exited 0.
Every project check after the sign-off run passed, and each failed on its
bad case: floorplan (61.7%), clock tree (core skew 53.8 ps SS and 51.5 ps
FF, insertion at most 297.2 ps, clock network SLVT only with 2,557 cells),
cells (hold cells 3.24%, SLVT 6.8%), scan shift through all 16 chains,
routed layout, reset from X on the RTL and the synthesized netlist, both
equivalence proofs (synthesized against the RTL in 32 s, routed against
synthesized in 8 s), the full-width bench (wide_pan 1488, wide_alternating
1363, wide_swing_x 1457, wide_swing_y 1364), views (functional models
within 1.0 ps at SS and 0.5 ps at FF) and hold area (1.39%, 2.92%, 1.17%,
1.23% by scene).

``signoff run --release -j 6`` on the same build, with the main figures of
runs/signoff.csv unchanged, also gave **SIGNOFF PASS** (29 checks;
``record`` 21 of 21; ``equiv`` 6 of 6 and ``rtl`` 7 of 7) in 1 h 15 min.
This run was not alone on the machine: the fast grade's layouts and a
sign-off run of four of its checks were built and run beside it.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1750 s
   PASS  equiv        6 of 6 items passed, 2572 s
   PASS  clocks       16 of 16 items passed, 3491 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS splitter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Main figures, the same as run 30's
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run 32
   * - Setup at SS, flow / sign-off
     - +20.3 / +25.2 ps
   * - Hold at FF, flow / sign-off
     - +10.2 / +4.7 ps
   * - Static drop, power on the workload at TT (estimates)
     - 0.727%, 375.3 mW
   * - Cells
     - 125,766 synthesized by sign-off's count (125,812 by the synthesis
       report), 152,927 placed
   * - Clock skew (sign-off, all clocks), latest arrival
     - 55.5 ps, 253.4 ps (``clk_panel``, SS)

Not checked
-----------

The failure of the run before could not be made to happen again, so the
change is shown to remove the search only by the names it gives, not by a
run that failed before it and passes after it on the same conditions. Power,
IR drop and every path into or out of a memory rest on typical-only memory
views and are estimates. The DRC deck ran on the command's sample of 231 of
1152 windows.
