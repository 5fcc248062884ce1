Runs
====

Each row is one run of the flow that decided something. Slacks are in ps at
the slow corner (SS, 0.63 V, 100 C) with 5% derates, the SDC's uncertainty
and ideal clocks, after placement with scan flops. The memories have a
typical view only, so every figure on a path through a macro is an
estimate. Hold is not repaired before the clock tree. From run 10 on the
figures are the back end's: slacks after routing on extracted parasitics,
hold at FF, overflow against the router's 25% reserve, and the router's
violations.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 12 12 12 8 8 10 10

   * - Run
     - RTL
     - Stage
     - WNS clk_core
     - TNS clk_core
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area um2
   * - 01
     - units alone
     - synthesis
     - about 0
     - n/a
     - n/a
     - n/a
     - n/a
     - about 126,000
     - n/a
   * - 02
     - ``LANES`` = 4
     - placement
     - -183.5
     - -53,475
     - -7.0 (fabric)
     - n/a
     - n/a
     - 133,392
     - 62,693
   * - 03a
     - ``LANES`` = 2
     - placement
     - -666.2
     - -30,637
     - -6.8 (fabric)
     - n/a
     - n/a
     - 110,643
     - 59,462
   * - 03b
     - full adder barred
     - placement
     - -224.7
     - -21,540
     - -6.9 (fabric)
     - n/a
     - n/a
     - 116,285
     - 60,240
   * - 04
     - lane products halved
     - placement
     - -320.9
     - -25,781
     - -6.2 (fabric)
     - n/a
     - n/a
     - 111,864
     - 59,587
   * - 05
     - timing fixes, setup repair
     - placement
     - +10.7
     - 0
     - -6.9 (fabric)
     - n/a
     - n/a
     - 124,655
     - 61,584
   * - 10
     - run 04's layout
     - scan stitch
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 31,306 flops
     - n/a
   * - 11
     - same
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,093 clock cells
     - n/a
   * - 12
     - same
     - repair after the tree
     - -301.6
     - -124,047
     - +7.1
     - 0
     - n/a
     - 136,310
     - 21,874
   * - 13
     - same
     - detailed route
     - -323.4
     - -102,959
     - -18.2
     - 348 edges
     - 716
     - 141,693
     - 22,237
   * - 14
     - run 05's layout
     - detailed route
     - -7.9
     - -7.9
     - -2.0
     - 347 edges
     - 704
     - 157,037
     - n/a
   * - 15
     - panel pins above the FIFO
     - detailed route
     - +5.7
     - 0
     - +0.5
     - 367 edges
     - 707
     - 158,518
     - 24,921
   * - 16
     - FIFO keep-out (not kept)
     - detailed route
     - -16.4
     - -41.4
     - +0.2
     - n/a
     - 704
     - n/a
     - n/a
   * - 22
     - kept reset synchronizers (trial)
     - whole sign-off
     - -1.0 (sign-off -30.2)
     - -1.0
     - -3.8
     - n/a
     - 711
     - 156,093
     - 24,760
   * - 23
     - reset bypass from kit cells
     - whole sign-off
     - +19.8 (sign-off +22.9)
     - 0.0
     - +9.7
     - n/a
     - 0
     - 159,130
     - 25,016
   * - 24
     - as run 23
     - sign-off of the layout changes
     - +27.9 (sign-off +33.4)
     - 0.0
     - +5.7
     - n/a
     - 0
     - 159,312
     - 25,051
   * - 25
     - as run 23
     - whole sign-off
     - +21.7 (sign-off +26.6)
     - 0.0
     - +10.2
     - n/a
     - 0
     - 161,537
     - 25,088
   * - 26
     - fetch budget (S3), no SAD or score
     - whole sign-off
     - +25.5 (sign-off +28.4)
     - 0.0
     - +5.4
     - n/a
     - 0
     - 153,474
     - 24,805
   * - 28
     - as run 26
     - sign-off slack, electrical, ir
     - +7.5 (sign-off +16.6)
     - 0.0
     - +5.4 (sign-off -0.8)
     - n/a
     - 0
     - 153,624
     - 24,795
   * - 29
     - window span (T2)
     - whole sign-off
     - +14.5 (sign-off +19.3)
     - 0.0
     - +10.1 (sign-off +3.5)
     - n/a
     - 0
     - 152,126
     - 24,732
   * - 30
     - as run 29
     - whole sign-off
     - +20.3 (sign-off +25.2)
     - 0.0
     - +10.2 (sign-off +4.7)
     - n/a
     - 0
     - 152,927
     - 24,808
   * - 31
     - as run 30, timed at the 1.6 GHz grade's clocks
     - routed, flow extraction
     - -32.6 (251 endpoints; core to fabric -23.4)
     - n/a
     - +10.2
     - n/a
     - 0
     - 152,927
     - 24,808
   * - 32
     - as run 30, clock gate copies renamed
     - make signoff, clean checkout
     - +20.3 (sign-off +25.2)
     - 0.0
     - +10.2 (sign-off +4.7)
     - n/a
     - 0
     - 152,927
     - 24,808
   * - 33
     - frozen, 1.6 GHz grade, own pins (attempt 1)
     - routed
     - +11.7 (sign-off +14.5)
     - 0.0
     - +10.4 (sign-off +6.8)
     - n/a
     - 0
     - 154,521
     - 25,126
   * - 33
     - as above, standard pins, gate leaves sized, refeeds guarded (attempt 4)
     - routed
     - +10.8
     - 0.0
     - +10.3
     - n/a
     - 0
     - 155,838
     - 25,165
   * - 33
     - as attempt 4, three trim levels, early floor at median less 6 (attempt 6)
     - routed
     - +11.6
     - 0.0
     - +10.1
     - n/a
     - 0
     - 156,422
     - 25,194
   * - 34
     - as run 33, attempt 6
     - whole sign-off, 1.6 GHz grade
     - +11.6 (sign-off +14.5)
     - 0.0
     - +10.1 (sign-off +6.9)
     - n/a
     - 0
     - 156,422
     - 25,194
   * - 35
     - as run 32, rebuilt from a clean checkout for release 1.2
     - make signoff, clean checkout
     - +20.3 (sign-off +25.2)
     - 0.0
     - +10.2 (sign-off +4.7)
     - n/a
     - 0
     - 152,927
     - 24,808
   * - 36
     - as run 35
     - CI, serial and side by side
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 37
     - as run 35 and run 33, attempt 6
     - hold-cell book by repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 152,927 / 156,422
     - 24,808 / 25,194
   * - 38
     - release 1.3 patch (commit 0bbd689)
     - make signoff of the ECO, standard grade: failed
     - +15.8
     - 0.0
     - +10.2
     - n/a
     - 0
     - 153,148
     - n/a
   * - 39
     - release 1.3 patch (commit 690b611)
     - make signoff of the ECO, standard grade
     - +9.6 (sign-off +23.8)
     - 0.0
     - +10.2 (sign-off +4.7)
     - n/a
     - 0
     - 153,029
     - n/a
   * - 40
     - release 1.4 patches (commits b9d73d0, 2b69580)
     - make signoff of eco2, standard grade, stopped; fast trial, partial
     - +12.4 (fast: sign-off +14.5)
     - 0.0
     - +10.2
     - n/a
     - 0
     - n/a
     - n/a
   * - 41
     - release 1.4 patches (commit 7314e7f)
     - make signoff of eco2, standard grade: clocks failed at one pin
     - +8.9 (sign-off +16.5)
     - 0.0
     - +10.2 (sign-off +4.7)
     - n/a
     - 0
     - 153,491
     - n/a
   * - 42
     - ECO stage: clock leaves by place, redundant registers removed (commit 7de93e5)
     - make signoff of eco2, standard grade: SIGNOFF OPEN on size alone
     - +14.9 (sign-off +22.2)
     - 0.0
     - +10.2 (sign-off +4.7)
     - n/a
     - 0
     - 153,492
     - n/a
   * - 43
     - release 1.3's and release 1.4's fetch budgets (commit 9f67cc3)
     - full-width bench runs, both grades, two and four lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Cells are synthesized cells up to run 05 (area includes the 42,888 um2 of
macros) and placed standard cells from run 12 on (area without macros).
Records: `01 <01_unit_synthesis.rst>`_, `02 <02_first_placement.rst>`_,
`03 <03_two_lanes.rst>`_, `04 <04_lane_rework.rst>`_, `05 <05_timing_closed_at_placement.rst>`_, `10 <10_scan_chains.rst>`_,
`11 <11_clock_tree.rst>`_, `12 <12_hold_delay_cells.rst>`_, `13 <13_first_route.rst>`_,
`14 <14_route_timing_met.rst>`_, `15 <15_timing_met_after_route.rst>`_, `16 <16_fifo_keepout.rst>`_, `22 <22_whole_signoff.rst>`_,
`23 <23_whole_signoff_bypass_cells.rst>`_, `24 <24_denser_grid.rst>`_, `25 <25_clock_estimates.rst>`_,
`26 <26_budget_hold_gates.rst>`_, `28 <28_test_enable_and_clock_arrivals.rst>`_,
`29 <29_window_span_clock_trim.rst>`_, `30 <30_macro_gate_strength.rst>`_,
`31 <31_fast_grade_first_measurement.rst>`_, `32 <32_gate_copy_names.rst>`_,
`33 <33_fast_grade_attempts.rst>`_, `34 <34_fast_grade_signoff.rst>`_,
`35 <35_standard_grade_rerun.rst>`_, `36 <36_ci_time_by_stage.rst>`_,
`37 <37_hold_book_by_repair.rst>`_, `38 <38_eco_first_signoff.rst>`_,
`39 <39_eco_standard_signoff.rst>`_, `40 <40_eco2_first_signoff.rst>`_,
`41 <41_eco2_standard_signoff.rst>`_, `42 <42_eco2_leaf_by_place.rst>`_,
`43 <43_fetch_budget_full_width.rst>`_.
