Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. A second round on the
plan and the requirements followed, with cases S1 to S5, and a third on the
fetch budget that closed S3 after RTL freeze, with cases T1 to T7. The
window span that closes T2 was reviewed in turn, with cases T8 and T9, and the plan
of the 1.6 GHz grade with cases U1 to U9. The table keeps
each finding, its severity, the fix (or the reason for none) and the bench
run or flow run that covers it. Bench runs are named by their plusargs (see
the test plan in the testbench's README); flow runs are recorded in runs/.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset with four reads open lets 16 stale beats land as the
       next pass's first row; a write burst cut at beat 5 of 8 is finished
       by the next burst's beats; a fabric reset loses beats the core still
       counts, and the pass hangs.
     - high
     - The AXI port and its transaction counts are in the fabric domain. A
       core reset drains old read data and completes writes already
       addressed before the port reports ready; every write is a single
       beat, so no burst can be cut. A fabric reset abandons the pass.
     - bench runs ``test=core_reset`` and ``test=fabric_reset``
   * - R2
     - With write pointer 100 and read pointer 36, a core reset zeroes the
       write pointer and the panel reads 220 stale entries; a panel reset
       replays shown entries.
     - high
     - A core, fabric or panel reset flushes both FIFO pointers through a
       synchronized request and acknowledge. The panel shows blank frames
       until a subframe starts at a frame start.
     - bench runs ``test=core_reset`` and ``test=ring_panel_reset``
   * - R3
     - A pass that starts between the two halves of a 32-bit base address
       uses a torn value; a ring reset flips the toggle and starts a pass
       with default settings.
     - medium-high
     - Shadow registers and a commit register; setting writes are refused
       while a commit is pending; toggle receivers reload while either side
       is in reset.
     - bench runs ``test=commits`` and ``test=ring_panel_reset``
   * - R4
     - At the largest vectors the window's lead needs a read latency under
       209 ns at 1.35 pixels a cycle, and color has only 163 MB a frame.
     - medium
     - Color is fetched block by block, only the rectangle that the block's
       vector needs, into free window columns. The 400 ns latency and the R
       channel efficiency are obligations of the SoC, stated in the
       integration notes.
     - bench run ``test=workload`` (figure ``pixels_per_kcycle``)
   * - R5
     - A panel refill issued behind 1,024 luma beats returns after the FIFO
       has run dry for 300 pixels.
     - high
     - Panel refills use their own ID and QoS 15; non-panel reads hold at
       most 240 beats outstanding.
     - bench run ``test=refill``
   * - R6
     - An early clock at the macros gives -11 ps of hold at FF at every
       macro input.
     - high
     - No offset. Macros are balanced with the flops and share the last
       clock buffer with their input registers; macro hold is met with
       delay cells.
     - run 25, sign-off ``slack``: hold met at every corner in both modes,
       worst +7.7 ps at FF at a color macro's write data; core skew 54.4
       ps at SS with the macros on the flops' tree, hold cells 5.63% of the
       standard-cell area
   * - R7
     - An unaligned candidate needs 16 words but one frame had 8
       single-port banks, so a direction got half a SAD a cycle.
     - high
     - Both frames are spread over all 16 luma macros, banked by line modulo
       8 and word parity. The matcher interleaves the directions.
     - matcher unit test (``tests/unit/matcher_tb.sv``)
   * - R8
     - In a still scene the lanes read 6 of 8 color banks in every cycle, so
       fetch writes would stall RREADY and with it the panel.
     - medium
     - A fetch write wins at its bank and the lanes stall; a two-beat buffer
       per frame keeps RREADY independent of the banks.
     - bench run ``test=still`` (figure ``rready_stall_cycles``)
   * - R9
     - The color array over a luma row is 210 um tall in a 212 um core.
     - medium
     - The color arrays stand alone at full height; the luma macros move
       to the south of the center band.
     - run 05 and the floorplan check (macro halos, legal placement, pin
       sides)
   * - R10
     - The top's M8 and M9 mesh alone drops 2.7 to 4.5%, so a block signed
       off at 3% breaks the limit.
     - medium
     - The block is signed off at 1% and the top gets 2%.
     - run 30, sign-off ``ir``: 0.715% on VDD and 0.727% on VSS, with
       macro buffers and other strong cells kept out of the grid's halo
       beside the macros; run 26 read 1.06% and 1.10% (a macro clock buffer
       in the halo by the panel FIFO), run 25 0.95% and 0.99%, with M7
       straps at 5.4 um and the register files' own M5 straps at 1.35 um
       (run 24 read 0.88% and 0.90%, run 22 1.90% and 1.13% on the sparser
       grid); estimates, since the memories have typical views only
   * - R11
     - The logic budget a stage was 40 ps too generous.
     - medium
     - About 510 ps of logic a stage; the color-to-lane wire is a stage of
       its own.
     - run 05: placed timing at SS with scan flops, clock gates, OCV and
       uncertainty, core clock +10.7 ps
   * - R12
     - The last phase-1 row and column need a line and a column that do not
       exist.
     - low
     - The split filter repeats the last line and column and flushes the
       line buffer after the last stripe.
     - every bench case compares whole subframes; ``test=edges``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - Starts come every 8.33 ms, unrelated to the panel's phase, so a new
       pass can start writing the set whose phase 1 the panel has not shown
       yet.
     - high
     - Fixed in the specification: a committed start is held while the panel
       reader reads the set that the pass would write (interface
       specification, section Pass start).
     - bench run ``test=commits`` (its third pass is held)
   * - S2
     - A core reset alone clears the core's toggle receiver, so a pending
       commit is lost and the ring refuses settings for good, or a stale
       toggle starts a pass.
     - high
     - Fixed in the specification: toggle receivers reload during their own
       reset too, and the ring cancels a pending commit while the core is
       in reset.
     - bench run ``test=core_reset``
   * - S3
     - A field with vx = 14 and vy alternating between 11 and -11 makes
       neighbouring blocks share few rows, and the fetch needs more than the
       R channel carries.
     - medium
     - Fixed in the specification (section Vote, Fetch budget): the vote
       holds a stripe of ``BW`` blocks to ``668 + 112*BW`` color beats,
       charges each block at least 89, and falls back to the left block's
       vector or the zero vector with weight 0, and a block with its left
       neighbour's vector reads only the beats after the left block's last
       clamped beat. Before the fix such a block read about 290 beats
       instead of 102, and a 4K stripe needed about 146,000 core cycles
       against the 91,000 that 1.35 pixels a cycle allows.
     - ``make bench_wide`` case wide_alternating (this field at 3840 x
       128, 400 ns read latency): 1363 pixels per 1000 core cycles with 620
       fallback blocks, against 720 before the budget; the matcher unit
       test checks the budget choice of every block against the model
   * - S4
     - A refill waits behind 300 beats and 400 ns of latency while the FIFO
       holds only what its free-space rule leaves.
     - high
     - Fixed in the specification: non-panel reads hold at most 240 beats,
       and a two-beat refill is issued when four entries are free, so a
       refill waits at most 725 ns while the FIFO holds 835 ns.
     - bench run ``test=refill``
   * - S5
     - A fabric reset alone loses refill beats in flight, and the panel
       stream stays displaced for later subframes.
     - high
     - Fixed in the specification: a fabric reset flushes the panel FIFO and
       restarts the panel reader at the first pixel of a subframe.
     - bench run ``test=fabric_reset``

Fetch budget
------------

The fetch budget that closes S3 changed the architecture after RTL freeze,
so it was reviewed the same way, on the requirements and the changed
specification alone. The reviewer worked the budget at stripe starts and
ends, frame edges, resets in mid-stripe and the vector field the pass
writes, and recomputed the costs and the derivation of ``P`` with a simple
timing model of the R channel. These cases showed no fault: the cost
formula against the lanes' sample offsets (exact), the costs quoted in the
specification (102, 68, 280, at most 780), every edge block at five pairs
of instants (no block reads more than its cost), the range of the credit,
the skipped columns of a shared fetch (present in the window, also when the
left block was itself shared), resets (no stale credit), and the vector
field (the budget never reaches VEC_OUT).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - Blocks 0 to 193 still, then (28, 11) and (28, -11) in turn. The
       still blocks bank 60 beats of credit each while the lanes, not the
       fetch, bound them, and the last 46 blocks spend it as fetch time the
       stripe no longer has: at least 92,627 core cycles against 91,049.
     - high
     - Fixed in the specification (Fetch budget): every choice is charged
       at least ``F = 89`` beats, what the fetch moves while the lanes take
       a block anyway.
     - unit test budget case (every choice against the model); the field
       of the failing case itself is not run
   * - T2
     - Own vectors (28, 0) and (-28, 0) in turn. Frame B of blocks two
       apart spans 18 beats, so admission holds every third block until
       the lanes finish the one before, at about 0.9 pixels a cycle.
     - medium
     - Fixed in the specification (Fetch budget, Window span): the vote
       also refuses a choice whose full rectangles and those of the final
       choices of the ``K = 3`` blocks to its left span more than 16 beats
       in either frame, and the block falls to the next choice. Budgets
       derives ``K`` from the read latency.
     - ``make bench_wide`` case wide_swing_x: 1457 pixels per 1000 core
       cycles with 903 fallback blocks (1166 and 689 before the fix)
   * - T3
     - Every stripe started with ``C = P``, so a smooth pan fell back at
       the left edge of every stripe (blocks 0 to 4 at (28, 11)).
     - medium
     - Fixed in the specification: each stripe starts with the advance
       ``C0``, the largest cost less ``P`` (652, and 668 since ``P`` is
       112).
     - ``make bench_wide`` case wide_pan (no fallback block)
   * - T4
     - With ``|T1 - T0|`` of 175 or more a shared block at ``|vy| = 11``
       costs more than ``P``, so large pans fall back on most blocks.
     - medium-low
     - The interface specification (T1 register) states the range of
       ``|T1 - T0|`` up to 174 that the budget is derived for. Under
       release 1.4's ``P`` of 104 such a block costs more than ``P`` at the
       default instants too, and the T1 row says that fields of large
       vectors fall back on many blocks at any instants.
     - unit test budget case at ``T0`` = 0, ``T1`` = 255 (fallbacks to the
       left vector and the zero vector), and pass 1 of the bench case
       noise at the same instants (3 and 1 such blocks)
   * - T5
     - Read in pixels, "128 consecutive columns" admits a block whose new
       beat overwrites a column that a block in flight still needs.
     - low
     - Fixed in the specification (Windows): admission counts whole beats,
       16 a frame, on the full rectangles.
     - bench runs (no case sets up the overwrite)
   * - T6
     - The two descriptions of the shared fetch differed at the right edge
       of the frame, where the last two beats lie outside it.
     - low
     - Fixed in the specification (Windows): the new beats are those after
       the left block's last clamped beat, or the row's last beat inside
       the frame where there are none.
     - not reached by any bench case (the coverage report lists the right
       edge branch of the shared fetch)
   * - T7
     - Budgets leave out the lane stalls that color writes cause, so the
       floor ``F`` and the lane share rest on 256 lane cycles a block.
     - low
     - Fixed in the specification (Budgets): ``P`` is now derived from the
       lanes' time, 282 cycles a block and 0.82 cycles for every color beat
       written, measured by counters on the full-width case
       wide_alternating, so ``P`` fell from 128 to 112 (advance 668).
     - ``make bench_wide``: wide_alternating 1363 and wide_pan 1488
       pixels per 1000 core cycles (1325 and 1488 at ``P`` = 128)
   * - T8
     - Near the frame edges the window span counts beats outside the
       frame, which the fetch clamps away, so the vote refuses choices that
       the fetch would admit. At ``T0`` = 64 and ``T1`` = 192, blocks 0 to 2
       at (28, 0), (-8, 0) and (28, 0) make block 3 refuse its own (-24, 0),
       whose frame A spans 19 beats before the clamp and 13 after it. The
       review counted 16 such blocks among wide_swing_x's 903 fallback
       blocks, at bx 3 and 239. A replay of the model's budget for that
       case with the fetch's clamp (not committed) counts 17, at bx 3, 4,
       238 and 239.
     - low
     - Not changed in the RTL, which is frozen. The specification (Window
       span) now states that near the frame edges the rule refuses such
       choices, which can happen only at blocks 0 to 6 and the last four
       blocks of a stripe, and that it costs weight-0 blocks there but
       never holds the fetch or gives a wrong pixel.
     - ``model/check_model.py``: the four blocks above, with bx 3 refused
       for its span (fails with ``--wrong``); ``make bench_wide`` case
       wide_swing_x, whose bit-exact compare shows that the RTL makes the
       same choices
   * - T9
     - No committed test drove the RTL's span path over the range of its
       fields. The unit cases gave no span refusal apart from 3 in the
       budget case, and wide_swing_x keeps beats within -6 to 7, so a
       first beat of -7, a last beat of 9, a history reaching beat -13 and
       ``T0`` above ``T1`` were never compared with the model.
     - low
     - Unit test span case: 1024 x 64 with random swings up to 28, five
       passes at (``T0``, ``T1``) = (0, 255), (255, 0), (64, 192), (200, 13)
       and (1, 127), 63 span refusals and 317 fallback blocks. Its
       generator exits 1 if the model refuses no choice for its span or no
       pass has ``T0`` above ``T1``.
     - matcher unit test, runs ``case=span`` and ``case=span +jitter``
       (Verilator), every vote choice against the model

The review of the window span found no fault in these cases:

* The first block of a stripe, a stripe of one block, the last block at
  ``BW`` = 240 (credit below 27,548, 15 bits) and the turn to a new block
  row, where the history of the previous row is dropped.
* The zero vector always fits with ``K`` = 3. Over vx from -28 to 28 and
  ``T0``, ``T1`` from 0 to 255 a rectangle spans at most beats -7 to 9 and
  10 beats, so the history lies within beats -13 to 7. A random search of
  6000 stripes found no zero choice outside the window.
* Smooth pans never fall back (0 of 21,632 settings at ``BW`` = 240 with
  ``|T1 - T0|`` up to 174), and every run of four final choices in the
  model's budget of 6000 random stripes and of wide_swing_x fits the
  fetch's clamped window, so no admitted choice holds the fetch.
* The beat arithmetic and field widths of the RTL against the model, the
  order and charges of the three choices, the left block's final vector in
  the history, the pipeline from one block's decision to the next (no
  hazard at a gap of 11 cycles), and resets in mid-stripe (unit ``+abort``
  runs, bench ``test=core_reset`` and ``test=fabric_reset``).
* ``make bench_wide``: wide_pan 1488, wide_alternating 1363, wide_swing_x
  1457 and wide_swing_y 1364 pixels per 1000 core cycles, all bit-exact,
  and harder swings in cases that are not committed (1378 to 1531, all
  above 1350). With ``K`` = 2 wide_swing_x gives 1387, as Budgets states.

The review did not run synthesis, timing, equivalence or the netlist reset
run on the changed vote, so run 26's cell and timing figures describe the
RTL before the change. It ran the unit test in Verilator only, no bench
runs besides the full-width cases and the two reset runs, and checked
that the fetch is never held while the lanes work on the third block to
the left only as a geometric property, not by counting the fetch's hold
cycles.

The 1.6 GHz grade
-----------------

The plan for the faster speed grade (specification, Speed grades) was
reviewed before any layout work for it, by a reviewer with no part in the
plan, who recomputed its budgets and worked cases through them from the
specification, the constraints, the limits of both grades, run 30's
figures, run 31's class reports of release 1.1's layout at 625.0 ps, and
release 1.1's hold-cell book. Nothing was run for the review beyond sums
over those files, so every slack below is the flow's (run 31), not
sign-off's. The findings are U1 to U9; the fixes to the specification are
made, and the fixes to the flow and the checks are planned against the
runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The plan gave core-to-fabric paths 625.0 - 40 ps less setup. The
       worst path, ``u_frame_writer.beat_slot[3]`` to
       ``u_axi_write.w_data[130]`` (-23.4 ps), launches on the core tree
       late (260.4 ps) and captures on the fabric tree early (226.8 ps),
       and the two trees share no cell, so it has 533.9 ps, not 567.5. Its
       data pin carries four hold cells (119.2 ps) that four different
       hold repairs added, so a Vt or size change on the shared tail
       speeds the hold path as well, and moving the beat registers acts
       only on an 82.5 ps decode with no long wire.
     - high
     - The budget row now subtracts the launch tree's late arrival over
       the capture tree's early one. The plan mends these endpoints on the
       90-load beat-select branch, with their hold cells off the shared
       data pin, and reads setup at SS and hold in all four scenes for each
       of them together.
     - the fast grade's runs: ``make path_classes`` at global route and
       after the routed repair, with a table of the ``w_data`` endpoints;
       sign-off ``slack`` on the fast layout
   * - U2
     - 93 of the 251 core endpoints short at 625.0 ps are clock gate
       enables, checked at the gate's clock pin, 35 to 93 ps before the
       registers behind the gate, so they have about 432 ps or less, not
       the 466 ps of a core stage. Copies of a gate share one enable net
       across every square that holds a copy.
     - medium
     - A budget row of their own; a class of their own in
       ``make path_classes``; a driver beside each gate copy and SLVT on
       the enable cone if sizing is not enough. Moving an enable a cycle
       earlier would need an RTL change, which the plan does not make.
     - ``make path_classes`` with the enable class, at each stage of the
       fast grade's runs
   * - U3
     - The full-width bench ran at the standard grade's period whatever the
       grade: its 400 ns read latency became 295 fabric cycles, where the
       fast grade has 320 (640 core cycles), so wide_alternating (1363) and
       wide_swing_y (1364), 1% above the goal, were never run with the
       fast grade's latency.
     - medium
     - The full-width bench takes the core period of the grade's design
       file, and its report gives the period and the latency in fabric
       cycles.
     - ``make bench_wide GRADE=fast``, each case at least 1350 at 320
       fabric cycles
   * - U4
     - At 1.6 GHz release 1.1's drop of 0.727% becomes about 0.755 to
       0.789%, but layouts of this flow have read up to 0.942% (run 29's
       first layout) and 0.99% (run 25), which scale to 0.98 to 1.02% and
       1.03 to 1.07%. The worst drop sits in the 11.8 um channel between
       the vector-row memories, where a BUFx12f cannot stand 6 um off both
       sides (it needs 12.97 um), and the strong-cell rule leaves out the
       repair's own strong cells (BUFx10, BUFx12, INVx11, INVx13) and does
       not run after the setup repairs; release 1.1 has seven such cells
       3.5 to 5.8 um off a macro.
     - high
     - The fast grade keeps strong cells of strength 10 and up 6 um off
       the macros after every repair and out of the vector-row channel,
       and its drop is judged before detailed routing.
     - sign-off ``power`` and ``ir`` on the fast layout, with the worst
       cells listed
   * - U5
     - The plan said the fast grade keeps the standard grade's trees, but
       closure rebuilds synthesis, placement and the trees. Core skew had
       6.2 ps of margin at SS, and one gate-copy size moved it by 6.9 ps
       between runs 29 and 30.
     - medium
     - The plan now says the trees are built again with the same settings
       and that skew is read at the tree, after the trim and after
       routing; a lower trim target and a trim of ``clk_fabric`` are the
       fallbacks.
     - ``check_clock_tree`` and sign-off ``clocks`` on the fast layout
   * - U6
     - The plan gave no power, current or drop figure at 1.6 GHz, and
       counted only the standard cells' switching as rising with the
       clock, while sign-off adds the memories' fixed figures to their own
       Liberty power, which charges every clock edge. The integration
       figures the top reads (536 mA, the 677.9 ps reset bound, 295 fabric
       cycles) are the standard grade's.
     - low
     - The plan gives the split of release 1.1's sign-off power and the
       estimate at 1.6 GHz; the integration notes get the fast grade's
       figures with its release.
     - sign-off ``power`` and ``ir`` on the fast layout
   * - U7
     - The plan said the AXI read capacity rises with the fabric clock.
       The non-panel reads are held to 240 beats outstanding, 19.2 GB/s at
       400 ns at either grade, so the R channel is 75% busy (81%) and a
       block's color share is 127 beats against the 115 allowed (139 at
       1.475 GHz).
     - low
     - The plan now gives these figures, and notes that ``F`` = 89 is 8
       beats above what 800 MHz would give, on the safe side.
     - ``make bench_wide GRADE=fast``
   * - U8
     - The hold-cell book counts every buffer that the repairs on the
       global routes and on the routed wires add, setup and slew repairs
       too, as hold cells in every scene: 109 setup and 8 slew buffers in
       release 1.1 (12.0 um2). The 6% cap is not at risk (764.5 um2 of
       room at func FF), but the per-scene shares handed to the top grow
       with cells that are not hold cells, and more so at 625.0 ps.
     - low
     - The book is to take only what the hold repair adds, with a failing
       case that books a setup buffer as a hold cell.
     - ``make hold_area`` and its failing case
   * - U9
     - The standard grade's core stage budget, (677.9 - 20 - 25 - 1.05 x
       71) / 1.05 - 15, is 516.8 ps, not the 515 ps that Budgets gave.
     - low
     - Corrected to 517 ps in Budgets and in Speed grades.
     - this document

The review found no fault in these cases: the AXI port budgets at 800 MHz
(600 ps from the mean fabric arrival; hold against the mean arrival, +26.6
and +26.7 ps at FF, independent of the period); shift mode, which does not
read the grade, and its lockup latch between the core and fabric chains;
the reset and crossing bounds at 625.0 ps (worst +205.5 ps at SS); the
edges timed between core and fabric; insertion delay (297.2 ps against
380); hold cells per scene (2.92% at func FF leaves room for about 13,100
HB1 cells); and the frame's cycles, ``K``, ``P`` and the panel refill at
1.6 GHz. Not checked: the hold slack of each ``w_data`` endpoint in each
scene, synchronizer MTBF at 625.0 ps (the specification sets no MTBF
target), the cell count and utilization after more repair, and the
memories' typical-only views.

Where the findings U1 to U9 stand, on the fast grade's signed-off layout
(run 33's attempt 6, sign-off in run 34):

* U1: covered. ``make path_classes GRADE=fast`` tables every
  ``u_axi_write.w_data`` pin. The data pins have +36.8 ps of setup at SS
  and at least +29.4 ps of hold at FF, the scan inputs +14.1 ps of hold at
  FF; sign-off ``slack`` passes. The repair against 625.0 ps closed the
  class without the planned work on the beat-select branch, which was
  therefore not made.
* U2: covered. The enable class's worst setup is +21.6 ps at SS.
* U3: covered, at the limit. ``make bench_wide GRADE=fast`` at 320 fabric
  cycles gives 1350 in ``wide_alternating`` and ``wide_swing_y``, exactly
  the goal, with no margin.
* U4: fix not made. Sign-off ``ir`` reads 0.826% on VDD, inside the 1%
  share but above the 0.755 to 0.789% that the plan estimated, worst at a
  group of clock trunk buffers 85 um from any memory, so the proposed rule
  would not have moved it. ``make drop_cells GRADE=fast`` lists 60 cells of
  strength 10 and up less than 6 um off a memory's side (47 clock buffers at
  4.7 to 6.0 um, 13 setup-repair cells at 3.0 to 5.9 um). The rule for the
  repair's strong cells stays open.
* U5: covered. Core skew took six layouts to reach 58.4 ps at SS and 57.3
  ps at FF (run 33).
* U6: covered. Sign-off power is 400.7 mW (the plan estimated about 390),
  about 572 mA a rail, and the integration notes give the fast grade's
  figures.
* U7: covered by the plan's figures; nothing was run beyond the
  full-width bench.
* U8: open. The hold-cell book still charges the global-route and routed
  repairs' setup and slew buffers to every scene; the fast grade's shares
  (3.39% at func FF at most) are therefore upper bounds, far under 6%.
* U9: fixed in the specification.

STATUS flags cleared by a write (release 1.3)
---------------------------------------------

The plan for the change (specification, "STATUS flags cleared by a write")
was reviewed before the ECO was built for sign-off, by a reviewer with no
part in it, from the specification section, the interface specification,
the RTL patch, the list of changed registers, the netlist comparison and a
first trial of the ECO stage on the standard grade's layout. Nothing was run
for the review beyond small scripts over the release 1.2 netlist and DEF and
that trial's output. The findings are E1 to E12.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - E1
     - The five new flops join a clock leaf net and the stage removes dead
       cells and fill, so the ``[frozen]`` items ``clock_tree`` and
       ``placement`` fail by construction.
     - high
     - Fixed in the sign-off configurations: every such cell is named under
       ``except`` with its reason (fill, the new holds, the renamed
       registers, the dead cells of the netlist comparison). Core skew is
       read again on each ECO layout.
     - ``frozen`` and the clock tree check, runs 38 and 39
   * - E2
     - Fill is removed in 24 um windows around each new cell: about 38,000
       fill cells against a goal of 400.
     - high
     - Fixed in the stage: all fill comes out for the legalization and goes
       back in; fill is named by row and site, so only the gaps beside the
       new cells change. The goals are derived again from the cells per
       new cell.
     - ``goals``, runs 38 and 39
   * - E3
     - The stage looks for the next flop of the chain through cells named
       ``hold*`` only and stops at the two functional inverters behind
       ``abandoned_flag``.
     - high
     - Fixed: the next element comes from the chain listing, and its scan
       input is split there. The listing is copied fresh from the start
       layout before each run.
     - ``scan_shift`` on the ECO layout, runs 38 and 39
   * - E4
     - The locked testbench's ``refill`` run expects the underrun bit to
       survive a ring reset, and no run writes STATUS, so the clear, the
       hold and the event against clear are untested.
     - high
     - Fixed: the testbench patch changes ``refill``'s expectation and adds
       the STATUS clear steps to the ``commits`` run (an error released at
       2.7 ns steps around a clear, clears around each reset, a clear while
       a commit is pending, a burst of errors, a second event after a
       clear). The patched bench fails on release 1.2's RTL.
     - ``bench``, ``coverage`` and ``mutants`` on the ECO configurations
   * - E5
     - An error during a ring reset, or within 32 core cycles before a core
       reset, never reaches STATUS, where release 1.2 reported it.
     - high
     - Fixed in the RTL patch: the flags and holds of pass control ride
       through a core reset and stay loaded while the ring is in reset; only
       both resets together clear them.
     - the reset steps of the ECO bench's ``commits`` run
   * - E6
     - One shared hold keeps every flag up while events of any kind go on,
       so a clear of bit 4 during a burst of AXI errors does not take.
     - medium
     - Fixed: one 5-bit hold for each flag (15 flops).
     - the burst step of the ECO bench's ``commits`` run
   * - E7
     - The new cones tap the reset roots and a port net directly, with
       long nets and no repair step, so the start layout's timing can get
       worse.
     - medium
     - Fixed in the stage: reused leaves come from the copy nearest the
       sink, and setup, slew and hold of the new paths are repaired before
       and after routing with every start cell held. The specification no
       longer claims that timing cannot get worse; the runs give the
       figures.
     - ``slack`` and ``electrical``, runs 38 and 39
   * - E8
     - The eight hold cells on the AXI error inputs go dead with the old
       cones, and the hold budget leaves the new paths out.
     - medium
     - Fixed: the port's own input buffers stay on the new paths, the
       stage's hold repair covers the touched endpoints, and its delay
       cells join the hold-cell book.
     - ``slack`` and ``make hold_area`` on the ECO layouts
   * - E9
     - The table said that error responses of reads drained after a core
       reset are not reported, but they are.
     - medium-low
     - Fixed with E5: they are reported, as in release 1.2, and the table
       says so.
     - the core reset step of the ECO bench's ``commits`` run
   * - E10
     - The interface specification still lists STATUS as read-only.
     - medium
     - Fixed: the register table, a section on the status flags and a row
       under Requests that meet give release 1.3's behaviour.
     - the ECO bench, written from those sections
   * - E11
     - The section's cell and net figures do not match the netlist
       comparison they quote.
     - low
     - Fixed: the figures are those of the comparison on each grade.
     - ``cones.txt`` of each ECO build
   * - E12
     - The stage ended after global routing and wrote no final database.
     - low
     - Fixed: detailed routing, the routed repair, fill, the final
       database, DEF, netlist, reports and the clock tree follow.
     - runs 38 and 39

The review also confirmed, with a sentence each now in the specification or
the sign-off configuration: the hold arithmetic (21.7 ns and 20.0 ns, two
ring periods, every held flag sampled at least half a ring period inside
it); the scan parity flip and the chain that grows by 15 flops; that the
crossings keep one flop into each first stage (the reason text now names
the held event flags, whose width sign-off does not judge); that ports,
pins, pin order and outline are untouched; and that a clear touches only
the ring's flags, so a running pass and the panel are undisturbed.

Port fixes and fetch budget (release 1.4)
-----------------------------------------

Release 1.4 (specification, "Port fixes and fetch budget") fixes five
faults of release 1.3, four at the ports and one in the fetch budget. Each
failing case below is one that release 1.3's RTL allows, and each fix is in
the RTL patches of the ECO. The four port runs belong to release 1.4's
testbench patch, and the full-width figures are those of the runs in the
specification's Budgets section. Release 1.4 has not been signed off. The
findings are P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A pass completes onto a blank panel shortly before a frame start,
       or a flush empties the FIFO. The frame shows the subframe as soon as
       its first entry is in the FIFO, with only the entries that have come
       in by then, so a refill that takes the 725 ns of the refill budget
       finds the FIFO empty and the panel underruns.
     - high
     - Fixed in the RTL patch: a frame after a blank one is shown only when
       the FIFO holds at least 124 entries (``read_filled``), otherwise it
       is blank and the next frame tries again.
     - bench run ``test=empty_start`` (the pass's last write response let
       go 70 to 370 ns before a frame start, later refills at 400 ns)
   * - P2
     - A core reset while writes of the cancelled pass await their
       responses. The read port ends its drain when its open reads reach
       zero, so STATUS shows the core ready and a commit starts a pass
       while those writes are still open, against the interface's rule for
       a core reset.
     - medium
     - Fixed in the RTL patch: the drain also waits for the write port's
       ``wr_idle``, so ``rd_port_ready``, STATUS bit 1 and the pass start
       wait for the responses.
     - bench run ``test=write_drain`` (responses held after each of eight
       core resets, then let go one at a time)
   * - P3
     - An SLVERR read beat, an underrun or an abandoned pass up to 32 core
       cycles before ``rst_ring_n`` falls. The ring's reset synchronizer
       takes three ring edges to assert too, so pass control can learn of
       the ring reset only after the 32-cycle hold has run out, while the
       ring reset clears the ring's copy. STATUS after the reset then does
       not show the event.
     - medium-high
     - Fixed in the RTL patch: pass control synchronizes the pin itself
       (``u_ring_pin_sync``) and loads the holds while either the pin or
       the ring domain's reset is low. The holds have 6 bits and keep a
       flag 36 core cycles.
     - bench run ``test=ring_flags`` (ring and panel resets 0 to 31 core
       cycles after each kind of event, STATUS read after the release)
   * - P4
     - A ring reset alone while the panel runs. The panel domain reads
       registers 0x30 to 0x33 directly, so their return to the reset
       values changes a running panel's line and frame timing in mid-frame,
       and the static crossing that the constraints and the sign-off
       configuration assume does not hold.
     - high
     - Fixed in the RTL patch: the panel output runs on copies (64 flops)
       loaded only in its own reset. The interface specification gives the
       write rule (only while ``rst_panel_n`` is asserted, kept until three
       panel cycles after it rises), and the crossing rests on it.
     - bench run ``test=ring_alone`` (ten ring resets alone while the panel
       runs, then a panel reset that takes the case's timing)
   * - P5
     - wide_alternating_174, own vectors (28, 4) and (-28, -4) in turn at
       ``T0`` = 39 and ``T1`` = 213, gives 1333 pixels per 1000 core cycles
       at 1.475 GHz and 1298 at 1.6 GHz with two lanes, below the goal of
       1350. ``P`` = 112 was derived from wide_alternating alone and left
       out the wait of the beats that a choice costs beyond ``P``, while
       ``F`` = 89 let each shared still block bank 23 beats for such
       choices.
     - high
     - Fixed in the vote and the model: ``P`` = 104, ``F`` = 102 and ``C0``
       = 408 (specification, Fetch budget and Budgets), from the lanes'
       time measured at both grades and a bound that counts every block at
       its whole charge and every banked beat at the worst wait. Fallback
       blocks about double in large-vector fields.
     - ``make eco_bench_wide`` at both grades, cases wide_alternating_174
       (1479 and 1462) and wide_random_174 (1490 and 1476); bench runs
       ``test=large`` and ``test=noise`` on ``tests/cases/release_1_4``

Finding P5 replaces the budget that closes S3, T1, T3 and T7, so the
figures of ``P``, ``F`` and ``C0`` in those findings, in U7 and in the
review of the window span, with the full-width figures quoted beside them,
are those of releases 1.2 and 1.3.
