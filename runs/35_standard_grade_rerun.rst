35: the 1.475 GHz grade signed off again for release 1.2
========================================================

Shared scripts changed after release 1.1.1 for the fast grade: the grade
hooks (``flow/grade_<GRADE>.tcl``), the clock trim's settings (gate sizes,
refeed guard, levels, early floor, each defaulting to the standard
grade's old behaviour), the full-width bench's period, the routed
equivalence's rule for inverters behind the lockup latch, and two report
targets that the build does not call. So the standard grade was rebuilt
and signed off again.

``make signoff`` on a clean clone of commit c3cda08, with an empty build
folder and the Makefile's defaults (8 threads, six sign-off checks side by
side), on the 15-core, 48 GB machine, took 1 h 41 min. It was not alone:
the fast grade's first release run was started beside it, and after
about 23 minutes the kernel's out-of-memory killer ended a 13 GB process
of that run, which then stopped without a verdict; this run went on.

* The rebuilt routed DEF is release 1.1.1's exactly (MD5 d3f5192c...), so
  the grade hooks and the trim's new settings leave the standard grade's
  layout unchanged.
* Sign-off: **SIGNOFF PASS**, 29 checks passed; ``frozen``, ``antenna``,
  ``rebuilt``, ``levels`` and ``faults`` had nothing to judge; ``record``
  passed 21 of 21 against ``runs/signoff.csv``. Setup +25.2 ps at SS,
  hold +4.7 ps at FF, drop 0.715% on VDD and 0.727% on VSS (worst at
  vector row 5), 375.3 mW on the workload at TT, 125,766 synthesized and
  152,927 placed cells: run 30's figures.
* Project checks, all passed, each with its failing case failing:
  floorplan (utilization 61.7%), clock tree (core skew 53.8 ps at SS and
  51.5 ps at FF, latest arrival 297.2 ps, clock network SLVT only, 2,557
  cells), cells (SLVT 6.8%), scan shift through all 16 chains, routed
  layout, reset from X on the RTL and the netlist, both equivalence proofs
  (routed to synthesized in 11 s), the full-width bench (1488, 1363, 1457,
  1364), views (functional models within 1.0 and 0.5 ps) and hold area
  (3.24%).
* The fast grade's abstract (run 34's layout) equals this build's, the
  tool's first line aside (compared with ``cmp`` as ``check_grade_lef``
  does).

The command also reports ``clock_skew_ns`` = 0.0555 here (0.0662 on the
fast layout), a figure it does not judge and whose span was not
established; the specification's per-domain skew is the clock tree
check's.
