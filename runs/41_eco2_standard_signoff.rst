41: release 1.4 of the standard grade, one clock pin over its slew
==================================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 7314e7f,
with an empty build folder and the Makefile's defaults, took about 2 h (the
CI dry run below ran beside its first 20 minutes): the base build, both
ECOs, GDS and views, the sign-off command on ``signoff/splitter_eco2.toml``
and the project checks on eco2's layout.

* The base's routed DEF is release 1.2's exactly (MD5 d3f5192c...) and
  eco1's is release 1.3's exactly (MD5 2745f4fa...), so eco2 starts from
  release 1.3's layout.
* eco2's stage: 840 cells added, 378 removed, 1,271 nets touched, no
  router violation.
* Sign-off: **SIGNOFF FAIL** on ``clocks`` alone, with ``size`` open as
  ``signoff/pending`` lists it; 27 checks passed, among them ``frozen`` (7
  of 7), ``goals`` (6 of 6), ``routing`` (6 of 6), ``drc``, ``lvs``,
  ``equiv`` (6 of 6) and ``rtl`` (7 of 7) against the patched netlist and
  RTL, ``gatesim`` (24 of 24), ``crossings`` (10 of 10), ``bench`` (18 of
  18), ``coverage`` and ``mutants``.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 4604 s
         fail slew/func/TT: 62.384 ps (at most 60), u_pass_control.u_ring_pin_sync.stage_1$_DFF_P_/CLK; 1 of 35025 pins over
   OPEN  size         1 of 2 items passed, 51 s
         fail cells: 1.252e+05 cells (at most 82500), buffers and ties aside; 55000 planned [open: ...]
   SIGNOFF FAIL splitter_eco2 (not signed off): 27 passed; failed: clocks; open: size

.. list-table:: Release 1.3 and release 1.4, standard grade
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (run 39)
     - Release 1.4 (this run)
   * - Cells added, removed, moved, resized
     - 146, 44, 0, 0
     - 840, 378, 0, 0 (goals 3,000, 5,000, 0)
   * - Nets rerouted
     - 385
     - 1,959 (goal 2,000)
   * - Placed standard cells
     - 153,029
     - 153,491
   * - Setup at SS (sign-off)
     - +23.8 ps
     - +16.5 ps
   * - Hold at FF (sign-off)
     - +4.7 ps
     - +4.7 ps
   * - Static drop
     - 0.727%
     - 0.727%
   * - Power on the workload at TT
     - 375.4 mW
     - 375.5 mW
   * - Test clock spread in shift (``clock_skew_ns``)
     - 55.5 ps
     - 57.3 ps

Cause of the clock miss. The netlist comparison hands each added register
the clock leaf of a register near it in the hierarchy, and the stage places
the register at the middle of the cells that its data pins connect to.
``u_ring_pin_sync.stage_1`` takes its D input from the ``rst_ring_n`` input
buffer at the die's edge, so it sits far from the pass control leaf that
drives its clock, and the leaf's wire to it gives 62.4 ps at TT. The fast
grade's trial of the same commit shows the same fault worse: four timing
copies 258 to 287 um from their leaf's buffer give 257 ps (run 40). The
fix is to weigh the leaf's place: an added register should take the
nearest leaf of its clock that has room, or be placed beside its leaf's
sinks. It was not made in this session, so the layout is not signed off.

The CI dry run (``.ci/run`` on a clean clone of 7314e7f with an empty
HOME) gave EXIT 0 in 19 min 41 s, among its parts the eco2 quick sign-off
of both grades, the full-width runs of both grades (1462 to 1528 pixels
per 1000 cycles) and the four port runs at two lanes on both grades.

Project checks on eco2's layout, after the sign-off command in the same
make: the floorplan, the abstract equal to release 1.2's, the four port
runs at LANES 2 and 4 (all pass) and on release 1.3's RTL (all four fail,
as required), clock tree, cells, scan shift through all 16 chains, routed
layout, reset from X on the patched RTL and netlist and the equivalence of
the patched netlist with the patched RTL passed, each with its failing
case failing. The routed equivalence check ended with no answer, which
counts as a failure:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): unmatched-registers
   registers without partner (none found): candidate u_vote.left_zero$_DFFE_PP_, candidate u_vote.own_zero$_DFF_P_

With the floor equal to the zero vector's cost (102), the vote's charge
of a zero choice no longer depends on ``left_zero``, so synthesis of the
patched RTL drops it and ``own_zero``, which fed only it. The ECO stage
removes the dead gates of the old cones but kept these two registers of
release 1.3's layout, which now drive nothing that matters. Sign-off's own
``equiv`` passed 6 of 6 on the same netlists. The mend is to drop the two
registers from the RTL patch, which the budget has made redundant, or to
let the stage remove registers that the patched netlist lacks. The
full-width runs passed (1488, 1518, 1528, 1511, 1479 and 1490 pixels per
1000 cycles) and the hold-area check passed with its bad case failing.
``bench_wide_bad`` failed: under eco2's make it named the ECO's case
folder, so the missing case's message no longer matched the expected
``build/cases/missing_case`` (fixed after this run in flow/verify.mk, not
run again). The views check had not finished when this record was
written.
