33: the 1.6 GHz grade, first layouts
====================================

Six layouts of the fast grade (``make GRADE=fast``), each from the frozen
RTL synthesized against the 625.0 ps clock, built on this machine at four
to six threads. Figures are the flow's (extracted parasitics, SS for setup
and FF for hold) unless they name sign-off. Every path into or out of a
memory, power and the drop rest on typical-only memory views and are
estimates.

Attempt 1: the standard grade's settings
----------------------------------------

Built from commit 1342771 (synthesis, floorplan and placement) and commit
e037461's back end, with no setting of its own: the closure plan's step 1.

* Synthesis: 125,561 cells (125,812 at 677.9 ps); its own estimate, before
  any repair, -180.9 ps (-268.4 ps at 677.9 ps).
* Placement: -44.0 ps on ``clk_core``, 8 endpoints, TNS -102.4 ps; the
  worst a weakly buffered long wire from ``u_luma.write_pair`` to a luma
  bank's write data (303 ps of slew into the register).
* Global routes: +12.5 ps setup at SS, +6.2 ps hold at FF.
* Routed, after the routed repair: setup +11.7 ps core and +29.9 ps fabric at
  SS, hold +10.4 ps at FF, both modes; 154,521 standard cells; SLVT 11.1%
  (17,114 cells); hold cells 3.01% (1.26%, 2.68%, 0.97%, 0.99% by scene);
  core skew 53.2 ps at SS and 56.7 ps at FF, latest arrival 308.9 ps, clock
  network SLVT only (3,531 cells); utilization 62.0%.
* Sign-off on it (``signoff run signoff/splitter_fast.toml --only
  slack,electrical,ir,clocks``): ``slack`` 36 of 36, ``electrical`` 13 of
  13, ``ir`` 2 of 2 and ``clocks`` 16 of 16 pass: setup +14.5 ps at SS,
  hold +6.8 ps at FF, both modes; static drop 0.761%, inside the
  specification's estimate of 0.755 to 0.789% for release 1.1's layout at
  1.6 GHz.
* Project checks on it: floorplan, clock tree, cells, routed layout, scan
  shift through all 16 chains, reset from X on the netlist, the synthesized
  netlist's equivalence, hold area and views pass. The full-width bench at
  the grade's latency (320 fabric cycles) gives wide_pan 1477,
  wide_alternating 1350, wide_swing_x 1427 and wide_swing_y 1350 pixels per
  1000 core cycles: two cases sit exactly at the goal, as design review
  finding U3 foresaw.
* The routed equivalence ended with no answer: the setup repair had put an
  INVx8 pair behind the lockup latch, which the script followed only
  through buffers and delay cells, so 1,638 registers lost their partners.
  The script now follows inverters too (commit 3479a16); it then passed on
  this layout, and both grades' bad copies still fail.
* Rejected: pin placement ran for the grade's own netlist and moved most of
  the pins (the abstract's first AXI pin from x = 262.4 to 163.9 um), so the
  grade would not drop into the standard grade's place. The fast grade now
  takes the standard grade's pins from ``flow/pins_standard.tcl`` (commit
  56520e5).

Attempt 2: the standard grade's pins
------------------------------------

Attempt 1 with the pins of the standard grade (commit 56520e5). The
abstract now equals the standard grade's, the tool's first line aside.

* Routed: setup +12.6 ps core and +26.8 ps fabric at SS, hold +10.3 ps at
  FF.
* Core skew fails: 71.5 ps at SS (``u_vectors.u_row_5`` pin registers at
  253.2 ps to the line buffer's pin registers at 324.7 ps) and 61.8 ps at
  FF, against 60. The latest 1% of the core's sinks lie past 313.5 ps, in
  the lanes, the vector planner, the matcher, the luma buffer and color
  window A, against a median of 267.1 ps.
* Cause: on the global routes the trim found 139 late leaves (42 in attempt
  1), 74 of them clock gate copies (the lanes', color window A's and the
  fetch's). The trim sizes only buffer leaves, so it could only feed those
  gates a level higher; 47 of them stayed late, and the latest sink stayed
  at 331.6 ps against a median of 272.3 ps, which the delay cells ahead of
  early leaves (floor at the median less 12 ps) cannot follow.

Attempt 3: the trim sizes late clock gate leaves
------------------------------------------------

Attempt 2 with ``clock_trim_gate_sizes`` set for the fast grade (commit
997e6f5): a late gate leaf is sized up within the SLVT gates, then its
parent buffer, while its latest sink gains. The standard grade gives no
list, so its trim is unchanged.

* Routed: setup +7.7 ps core and +44.7 ps fabric at SS, hold +10.1 ps at
  FF.
* Core skew still fails: 70.5 ps at SS and 69.1 ps at FF. The trim resized
  75 cells (53 in attempt 2) and fed 34 leaves higher, and the latest sink
  on the global routes stayed at 331.6 ps.
* Cause, read from the clock paths of the latest and earliest sinks on the
  routed layout: the latest sinks (the line buffer's and the luma buffer's
  pin registers, 320 to 324 ps) hang below ``clkbuf_leaf_10_clk_core``, a
  trunk buffer whose stage takes 68 ps (137.5 to 205.4 ps). Its net had 13
  loads after the tree and 22 after the trim: the refeeds of late gate
  leaves (color window A's and the color planner's copies) moved them onto
  it. Each refeed was kept because its own leaf gained, while it made
  every sink below the loaded buffer later. The earliest sinks (vector row
  5's pin registers, 251.6 ps) sit five levels down another branch.

Attempt 4: refeeds that make the clock's latest sink later are undone
---------------------------------------------------------------------

Attempt 3 with ``clock_trim_refeed_guard`` set for the fast grade (commit
6fd74de): a refeed is also undone where the latest of all the clock's
sinks gets later by more than 1 ps. The standard grade leaves it off.

* Routed: setup +10.8 ps core and +28.5 ps fabric at SS, hold +10.3 ps at
  FF; the trim fed 27 leaves higher (34 before) and its latest sink on the
  global routes fell from 331.6 to 324.5 ps.
* 155,838 standard cells, SLVT 9.9%, hold cells 3.76%; the routed layout
  check passes.
* Core skew still fails, by less: 67.2 ps at SS and 60.9 ps at FF
  (latest sink 318.8 ps, the line buffer's pin registers; earliest 251.6
  ps, vector row 5's).
* Cause of what is left: the latest branch runs through three heavy stages
  below ``clkbuf_2_2__f_clk_core``: ``clkbuf_leaf_10_clk_core`` (18 loads,
  64 ps), ``clkbuf_6_46__f_clk_core`` (66 ps) and the line buffer's gate
  copy (41 ps), where the vector rows' branch below the same buffer takes
  three stages of 31 to 44 ps. The trim sizes only a leaf and its parent,
  two levels, and the third stage up is the one loaded. This is the
  tree's balance after the tree builder, not the trim's, and is the next
  step: a trim that sizes or splits the loaded trunk buffer, or the tree
  built with a tighter skew target for the fast grade.

Attempt 5: the trim sizes three levels above a late leaf
--------------------------------------------------------

Attempt 4 with ``clock_trim_levels`` 3 for the fast grade (commit
9edbbde; 2 for the standard grade, as before).

* Routed: setup +10.2 ps core and +32.2 ps fabric at SS.
* The trim resized 91 cells and fed 24 leaves higher; its latest sink on
  the global routes fell to 318.9 ps.
* Core skew 61.7 ps at SS (latest 313.0 ps at color window A's bank 0
  clock pin, earliest 251.3 ps at vector row 5's pin registers) and 58.4
  ps at FF: 1.7 ps over at SS.
* Cause of what is left: the earliest sinks lie 21 ps under the median
  (272.3 ps on the global routes), below the floor of the median less
  12 ps up to which the trim puts delay cells ahead of early leaves.

Attempt 6: early leaves are lifted to the median less 6 ps
----------------------------------------------------------

Attempt 5 with ``clock_trim_early`` 6 for the fast grade (commit
ce8e40c; 12 for the standard grade).

* The trim put 533 delay cells ahead of leaves under 266.3 ps (25 in
  attempt 5), resized 91 cells and fed 19 leaves higher.
* Routed: setup +11.6 ps core and +13.9 ps fabric at SS, hold +10.1 ps at
  FF, both modes.
* Core skew passes: 58.4 ps at SS (255.4 to 313.8 ps) and 57.3 ps at FF;
  fabric 10.7, panel 13.7, ring 4.2 ps at SS. The latest arrival is 313.8
  ps, against 380. The clock network is SLVT only (3,325 cells, the trim's
  delay cells among them).
* 156,422 standard cells; SLVT 10.2% (15,921); hold cells 3.82% in all,
  2.02%, 3.39%, 1.63% and 1.63% by scene (func SS, func FF, shift SS, shift
  FF); utilization at placement 61.8%.
* Every project check passes on it: floorplan, clock tree, cells, routed
  layout, scan shift through all 16 chains, reset from X on the netlist,
  both equivalence proofs, views (functional models within 0.8 ps at SS and
  0.5 ps at FF), hold area, and the abstract equal to the standard
  grade's. The full-width bench at 320 fabric cycles: wide_pan 1477,
  wide_alternating 1350, wide_swing_x 1427, wide_swing_y 1350 (the same
  RTL as attempt 1).

A whole sign-off run of this layout (``signoff run
signoff/splitter_fast.toml --record -j 6``, alone on the machine) was
started from a clean fast build of commit ce8e40c. When this record was
written, 70 minutes in, 29 checks had passed (among them ``slack`` 36 of 36,
``ir`` 2 of 2, ``clocks`` 16 of 16, ``equiv`` 6 of 6, ``rtl`` 7 of 7,
``power``, ``drc``, ``lvs``, ``gatesim``, ``mutants`` and
``constrained``), none had failed, and ``routing`` was still running, so
the run has no verdict here and its figures are not in runs/signoff.csv.
It ended after 1 h 27 min with SIGNOFF PASS; its record is run 34.

Where the grade stands
----------------------

Setup and hold are met in the flow on every layout of the fast grade (the
best, attempt 1, +14.5 ps and +6.8 ps at sign-off), the drop is inside the
1% share, and the abstract equals the standard grade's from attempt 2 on.
Attempt 6 meets core skew as well (58.4 ps at SS, 57.3 ps at FF) and
passes every project check; its whole sign-off run had passed 29 checks
with only ``routing`` left when this record was written. The grade is not
signed off.

Not run
-------

When this record was written, no whole sign-off run of the fast grade had
a verdict, and no release run had been made; both are in run 34.
