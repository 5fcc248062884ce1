42: release 1.4 of the standard grade, clock leaves chosen by place
==================================================================

Commit 7de93e5 mends the two faults of run 41 in the ECO machinery:

* the stage gives each added register the leaf net of its clock whose
  buffer lies nearest to where it placed the register (at most six added
  registers a leaf), and draws the register towards that buffer when it
  lies further than the leaf's own farthest sink (at least 10 um);
  ``eco/cones.py --leaf-by-place`` asks for it, for eco2 only;
* registers of the routed layout that the patched netlist lacks
  (``u_vote.left_zero`` and ``own_zero``, redundant since the floor equals
  the zero vector's cost) are removed with the five gates of their cones,
  and their scan links are closed, each chain's count and parity changed
  with it.

Trials before the run, on the main build (``make eco`` and ``make
GRADE=fast eco``, then partial sign-off runs with ``--only`` and their own
``--out``), both grades:

* eco1's DEF stayed release 1.3's exactly on both grades (2745f4fa...
  standard, 30956b40... fast): its comparison gets no
  ``--leaf-by-place`` and has no register to remove.
* The ring pin synchronizer's first flop moved to ``clknet_leaf_403``,
  7.9 um from its buffer (126 um from its leaf's buffer in run 41). On the
  standard grade six ``H_TOTAL`` copies were drawn in from 23 um to 16.7 um
  of their leaf's buffer; on the fast grade one ``V_ACTIVE`` copy from
  117.7 um to 33.9 um of ``clknet_macro_33``, and ``error_hold[5]`` from
  13.4 to 10.9 um.
* ``make eco_check CHECK=equivalence_routed`` on the standard trial: PASS,
  35,025 registers paired, the routed netlist equal to the patched netlist.
* Fast grade, ``--only frozen,goals,slack,clocks,electrical`` and then
  ``--only equiv,rtl,routing``: frozen 7/7, electrical 13/13, slack 36/36
  (setup +14.5 ps at SS, hold +5.4 ps at FF, where run 40's trial missed
  one scan link's hold by 2.0 ps), clocks 16/16 (slew figure 52.1 ps), equiv
  6/6, rtl 7/7 and routing 6/6 passed. ``goals`` failed on
  ``nets_rerouted``: 2,087 against 2,000, with 893 cells added and 387
  removed. The other checks of the fast configuration were not run on this
  layout.

The run: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
7de93e5, with an empty build folder and the Makefile's defaults, took
2 h 22 min in all (a CI dry run ran beside its first 18 minutes, and the
fast grade's second partial run, at two jobs, beside 33 minutes of its
sign-off step).

* The base's routed DEF is release 1.2's exactly (MD5 d3f5192c...), eco1's
  is release 1.3's exactly (2745f4fa...), and eco2's equals the standard
  trial's (cd366e67...).
* eco2's stage: 848 cells added, 385 removed, 1,301 nets touched, no
  router violation; the flow's timer after its routed repair gives setup
  +14.9 ps at SS and hold +10.2 ps at FF.
* Sign-off: **SIGNOFF OPEN**, on the size row that ``signoff/pending``
  lists, and nothing else: 28 checks passed and antenna, rebuilt, levels,
  faults and record had nothing to judge.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 52 s
   PASS  frozen       7 of 7 items passed, 807 s
   PASS  equiv        6 of 6 items passed, 1621 s
   PASS  lvs          7 of 7 items passed, 2316 s
   PASS  gatesim      24 of 24 items passed, 2742 s
   PASS  slack        36 of 36 items passed, 3177 s
   PASS  rtl          7 of 7 items passed, 3291 s
   PASS  drc          3 of 3 items passed, 4107 s
   PASS  clocks       16 of 16 items passed, 4590 s
   PASS  routing      6 of 6 items passed, 5268 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN splitter_eco2 (not signed off): 28 passed; open: size; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.4, standard grade, runs 41 and 42
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 41 (7314e7f)
     - Run 42 (7de93e5)
   * - Cells added, removed, moved, resized
     - 840, 378, 0, 0
     - 848, 385, 0, 0 (goals 3,000, 5,000, 0)
   * - Nets rerouted
     - 1,959
     - 1,957 (goal 2,000)
   * - Placed standard cells
     - 153,491
     - 153,492
   * - Clock slew over the limit
     - 1 pin, 62.4 ps at TT
     - none (clocks 16 of 16)
   * - Setup at SS (sign-off)
     - +16.5 ps
     - +22.2 ps
   * - Hold at FF (sign-off)
     - +4.7 ps
     - +4.7 ps
   * - Static drop
     - 0.727%
     - 0.727%
   * - Power on the workload at TT
     - 375.5 mW
     - 375.4 mW
   * - Test clock spread in shift (``clock_skew_ns``)
     - 57.3 ps
     - 57.2 ps

The figures are in ``runs/signoff.csv`` (``--record``). Memory paths,
power and the drop rest on typical-only memory views and are estimates;
the DRC reads the command's sample of windows.

Project checks on eco2's layout, after the sign-off command in the same
make, all passed, each with its failing case failing as required:

* floorplan; the abstract equal to release 1.2's;
* the four port runs at LANES 2 and 4 (empty_start, write_drain,
  ring_flags, ring_alone) and their failure on release 1.3's RTL;
* clock tree: core skew 54.2 ps at SS and 51.8 ps at FF, latest arrival
  297.6 ps, 2,557 clock network cells, all SLVT;
* cells: SLVT 6.8% of 153,492; hold cells 3.64% of the standard-cell area
  (each once; func FF's share 3.32%, an upper bound);
* scan shift through all 16 chains, no mismatch (chain 11, which held the
  two removed registers, went from 2,464 flops at parity 0 to 2,467 at
  parity 1 with five added core registers; chain 14, the panel's, from
  237 to 302 with the 65 added panel registers);
* routed layout; reset from X on the patched RTL and netlist;
* equivalence of the patched netlist with the patched RTL, and of the
  routed netlist with the patched netlist (the check that ended with no
  answer in run 41);
* full-width runs at 400 ns: 1488, 1518, 1528, 1511, 1479 and 1490 pixels
  per 1000 core cycles; ``bench_wide_bad`` (its expected message mended
  after run 41);
* views: the timing models within 1.0 ps (SS) and 0.5 ps (FF) of the
  block in the functional mode;
* hold area.

The CI dry run (``.ci/run`` on a clean clone of the commit after 7de93e5,
which changes only the specification, with an empty HOME) gave EXIT 0 in
17 min 39 s; its fast-grade full-width runs gave 1477, 1507, 1514, 1499,
1462 and 1476.

Still open on this layout: the planned size, as ``signoff/pending``
lists it, so no SIGNOFF PASS and no release run. The fast grade's
``make signoff GRADE=fast`` was not run; its trial above misses its
``nets_rerouted`` goal.
