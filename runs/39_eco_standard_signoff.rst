39: release 1.3 of the standard grade signed off
================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 690b611,
with an empty build folder and the Makefile's defaults, alone on the
machine, took 1 h 53 min: the base build (10 min), the ECO (synthesis of
the patched copy, netlist comparison, stage, GDS and views, 10 min), the
sign-off command on ``signoff/splitter_eco1.toml`` (75 min) and every
project check on the ECO's layout.

* The base's routed DEF is release 1.2's exactly (MD5 d3f5192c...), so the
  ECO starts from release 1.2's layout. A clean build of the fast grade
  from commit de1fc6f gave its release 1.2 DEF exactly as well (MD5
  a3ea20f9..., run 33's attempt 6).
* Sign-off: **SIGNOFF PASS**, 29 checks passed; ``antenna``, ``rebuilt``,
  ``levels``, ``faults`` and ``record`` had nothing to judge (the run
  wrote the record). ``frozen`` passed 7 of 7 (ports, pins, pin order,
  outline, clock tree and placement kept, with the exceptions of the
  configuration), ``goals`` 6 of 6, ``routing`` 6 of 6, ``drc`` 3 of 3, ``equiv`` 6 of 6 against the patched
  netlist and ``rtl`` 7 of 7 against the patched RTL; bench 18 of 18,
  coverage 99.8% of lines and 99.3% of branches, mutants 86.7% (90% in
  control), all on the patched copies.

.. list-table:: Before and after the ECO, standard grade
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 35)
     - Release 1.3 (this run)
   * - Cells added, removed, moved, resized
     - none (the base layout)
     - 146, 44, 0, 0 (goals 3,000, 5,000, 0)
   * - Nets rerouted
     - none (the base layout)
     - 385 (goal 1,000)
   * - Placed standard cells
     - 152,927
     - 153,029
   * - Setup at SS (sign-off)
     - +25.2 ps
     - +23.8 ps
   * - Hold at FF (sign-off)
     - +4.7 ps
     - +4.7 ps
   * - Static drop, VSS
     - 0.727%
     - 0.727%
   * - Power on the workload at TT
     - 375.3 mW
     - 375.4 mW
   * - Core skew at SS and FF (clock tree check)
     - 53.8 and 51.5 ps
     - 53.8 and 51.5 ps
   * - Hold cells, each once
     - 3.64%
     - 3.64% (5 cells more)

The stage's own figures: 137 cells added (108 gates and 15 flops of the
change, 14 repair cells), 35 removed, 313 nets touched, no router
violation, setup +9.6 ps at SS and hold +10.2 ps at FF on the flow's
extraction. Sign-off counts 146 added and 44 removed because the nine
registers that take the new netlist's names count as both. The worst new
path runs from the core's reset synchronizer into the abandoned-flag hold;
sign-off's worst setup path is release 1.2's.

Project checks on the ECO's layout, each with its failing case failing:
floorplan, the abstract equal to release 1.2's, clock tree, cells (SLVT
6.8%), scan shift through all 16 chains (chain 11 now 2,464 flops), routed
layout, reset from X on the patched RTL and netlist, equivalence of the
patched netlist with the patched RTL and of the routed netlist with it,
the full-width runs on the patched RTL (1488, 1363, 1457 and 1364), views
and hold area. All estimates rest on typical-only memory views; DRC reads
the command's sample of windows.

Not run: ``signoff run --release`` on this build, and anything on the fast
grade's ECO beyond its netlist comparison and a stage trial.
