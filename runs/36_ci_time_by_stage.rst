36: where CI's time goes
========================

CI took 37.7 to 40 minutes against an aim of 30. We ran ``.ci/run`` on a
clean clone of de1fc6f with an empty HOME, timestamped every output line
and sampled the processes, with another layout job beside it. It took
38.1 minutes and kept about 3 of the 15 cores busy on average, because
``make ci`` ran its parts one after another.

.. list-table:: By stage, serial run of de1fc6f
   :header-rows: 1
   :widths: 52 12 12 24

   * - Stage
     - Minutes
     - Threads
     - Needs
   * - Sign-off on the sources: design, bench 35 s, coverage 44 s, mutants
       544 s
     - 9.07
     - 8 jobs
     - the sources
   * - Synthesis
     - 1.02
     - 8
     - the sources
   * - Floorplan, scan swap, placement, placed timing
     - 0.55
     - 8
     - synthesis
   * - Early sign-off on the stitched placement
     - 10.27
     - 8 jobs (2.2 cores used)
     - the scan stitch
   * - Clock tree, repair, global and detailed route, routed repair,
       finish
     - 5.52
     - 8
     - the scan stitch
   * - GDS merge and picture
     - 3.05
     - 1
     - the routed layout
   * - Checks on the routed layout and their bad cases
     - 0.63
     - 1 to 8
     - the routed layout
   * - Equivalence proofs and their bad cases
     - 6.51
     - 4
     - synthesis; the routed ones the routed layout
   * - Reset simulations, full-width bench runs and their bad cases
     - 1.37
     - 4
     - synthesis or the sources
   * - Floorplan, grade-design, pin and view checks
     - 0.15
     - 1
     - placement or nothing
   * - Total
     - 38.13
     -
     -

The two longest stages need nothing from the layout: the sign-off run on
the sources, which made synthesis wait, and the early sign-off run, which
made the whole back end wait and is mostly the sign-off command's own
single-threaded work. Little work was repeated.

``make ci`` now runs its parts side by side (``make -j 8``, ``CI_JOBS``),
with the same recipes. The routed equivalence proofs, which read the routed
netlist without listing it, wait for it when ``ci`` is the goal, and the
routed checks no longer wait for the GDS merge. The critical path is
synthesis, placement, the scan stitch and the early run, 11.9 minutes.

.. list-table:: CI before and after
   :header-rows: 1
   :widths: 34 14 14 18 20

   * - Run
     - Commit
     - Wall
     - CPU
     - Peak memory
   * - Serial, as before
     - de1fc6f
     - 38.1 min
     - 112.5 min
     - about 12 GB (estimate)
   * - Side by side
     - de1fc6f
     - 14.5 min
     - 111.5 min
     - 25.5 GB
   * - Side by side, with both ECO configurations' lock, design and bench
     - 268aabe
     - 13.7 min
     - 109.3 min
     - 26.6 GB

Every run printed the same 44 verdict and "fails as expected" lines. The
ECO bench runs took 36 s each and failed at that commit (``refill``, whose
expectation the testbench patch had not yet changed), so that run was made
with ``make -k``. The load beside the side-by-side runs reached 26 to 31,
so their times are on the safe side. What the change costs: CI's memory
peak doubles, output of each part appears when the part ends, and a
failure can take up to about 12 minutes more to report while the parts in
flight finish. ``make ci CI_JOBS=1`` gives the old order.
