Integration notes
=================

The splitter is one hard block with its own clock trees, power grid and
scan chains. The SoC's top level places it as a macro and connects its AXI
manager, panel output, settings ring, clocks, resets, test controls and
supplies. This page gives what the top receives and what it must provide.

Every figure below comes from the routed layout of run 30 (release 1.1,
built by ``make gds layout_picture views`` from a clean checkout of commit
1cb38a2) unless it says otherwise. Each is given once, with its run.
Release 1.1.1 (commit e037461, run 32) has the same layout cell for cell and
place for place; only the names of the clock gate copies differ
(``clone_<n>_<gate>`` for ``clock_gate_region_<n>`` and
``clock_gate_macro_<n>``), and its views check gave the same figures.

These notes are for the 1.475 GHz grade. Release 1.3, which changes the
register interface by an ECO, is in its own section below. Release 1.4, a
second ECO on release 1.3's layout, changes behaviour at the ports and the
fetch budget, and the rows of AXI and Resets that say "from release 1.4"
give what the top must know; its layout's figures are in its own section
below. The 1.6 GHz grade has the same
abstract (outline, pins and supply shapes); what differs for it is in the
last section, The 1.6 GHz grade.

Release 1.3
-----------

Release 1.3 changes the register interface only: a write to STATUS clears
each of its sticky bits 3 to 5 that the written data holds at 1 (interface
specification, Status flags). It is an ECO on release 1.2's routed layout,
so the top sees the same block. ``make eco_views`` writes release 1.3's
hand-off views into ``build/eco1/backend/views`` (``GRADE=fast``:
``build/fast/eco1/backend/views``), and their abstract equals release
1.2's (``make eco_check_lef``): outline, pins, pin order and supply shapes
are unchanged. The standard grade's figures below come from run 39; the
fast grade's ECO is not signed off yet.

* Cells: 137 added (108 gates and 15 flops of the change, 14 repair
  cells) and 35 removed, no start cell moved or resized; 153,029 standard
  cells, 10,394 of them SLVT (6.8%).
* Scan: chain 11 holds 2,464 flops (15 more, the three flag holds of pass
  control), and its parity is now 0, so a bit shifted through it comes out
  as it went in. The longest chain is 24.6 us of shift at the test clock.
  ``build/eco1/backend/scan_chains_ordered.txt`` lists the chains.
* Clock tree: the new flops hang on the leaf nets of their flag registers;
  no clock cell was added, moved or resized. Skew and insertion delay are
  release 1.2's (core 53.8 ps at SS, 51.5 ps at FF, latest arrival 297.2
  ps).
* Timing: sign-off setup +23.8 ps at SS (release 1.2: +25.2 ps) and hold
  +4.7 ps at FF, both modes. The ring port ``ring_in_data[0]`` and the
  nets that the new cones read gain loads inside the block; the port
  budgets are met as before (``constrained`` 19 of 19).
* Hold cells: five more, from the ECO's routed repair. By repair and scene
  (``make hold_area`` on the ECO layout, each cell charged to the repair
  that inserted it): func SS 1.79%, func FF 3.32%, shift SS 1.57%, shift FF
  1.63%, and 3.64% with each hold cell counted once, of 24,821.9 um2. The
  scene figures are upper bounds, since the global-route and routed repairs
  work on all four scenes at once and their 4,091 cells, with the 1,371
  hold cells of the slew repair behind the tree, are charged to each.
* The drop and the power: 0.727% on VSS and 375.4 mW on the workload at
  TT, release 1.2's figures (estimates, typical-only memory views).

The other sections' figures are release 1.2's and hold for release 1.3
unless this section gives another.

Release 1.4
-----------

Release 1.4 is an ECO on release 1.3's routed layout (``eco/eco2``), so
the top again sees the same block: ``make eco_views`` writes its views
into ``build/eco2/backend/views``, and their abstract equals release
1.2's (``make eco_check_lef``). What changes at the ports is in the rows
that say "from release 1.4". The standard grade's figures below come from
run 42, whose sign-off is open only on the planned size; the fast grade's
release 1.4 layout is not signed off.

* Cells: 848 added (70 registers, 521 gates of the changed cones and the
  repair's cells) and 385 removed (the old cones, and the vote registers
  ``left_zero`` and ``own_zero``, which the new budget leaves without
  effect), no start cell moved or resized; 153,492 standard cells, 10,461
  of them SLVT (6.8%).
* Scan: chain 11 holds 2,467 flops at parity 1 (five core registers more,
  the two vote registers less), and chain 14, the panel's, 302 at parity 0
  (the 64 timing copies and the FIFO's start level).
  ``build/eco2/backend/scan_chains_ordered.txt`` lists the chains.
* Clock tree: the added registers hang on the nearest leaf net of their
  clock, at most six to a leaf; no clock cell was added, moved or resized.
  Core skew 54.2 ps at SS and 51.8 ps at FF, latest arrival 297.6 ps; panel
  skew 36.2 ps at SS.
* Timing: sign-off setup +22.2 ps at SS and hold +4.7 ps at FF, both
  modes; the port budgets are met as before (``constrained`` 19 of 19). The
  new ``rst_ring_n`` synchronizer in pass control takes that pin behind
  its input buffer and release 1.2's hold cells, so the pin's load is
  unchanged.
* Hold cells: 3.64% of 24,878.6 um2 with each counted once; func FF 3.32%
  (an upper bound, as above).
* Views: the timing models are within 1.0 ps (SS) and 0.5 ps (FF) of the
  block in the functional mode.
* The drop and the power: 0.727% and 375.4 mW on the workload at TT
  (estimates, typical-only memory views).

Views
-----

``make views`` writes the views into ``build/backend/views`` from the
routed database, one session for each mode and corner, and ``make
check_views`` holds them against each other.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``splitter.gds``
     - the merged GDS that sign-off reads (a link to
       ``build/backend/6_final.gds``; copy it with ``cp -L``)
   * - ``splitter.lef``
     - abstract: outline, signal pins, VDD and VSS pins on M7, and
       obstructions on M1 to M7 (M7 is left open around the supply pins)
   * - ``splitter.v``, ``splitter_physical.v``
     - routed netlist without fill and tap cells, and with them and their
       supply connections
   * - ``splitter_ss.spef``, ``splitter_ff.spef``
     - extracted parasitics for the SS and FF corners
   * - ``splitter_func.sdc``, ``splitter_shift.sdc``
     - the block's constraints as the timer writes them back: every budget
       is a number and no script is sourced
   * - ``splitter_func_ss.lib``, ``splitter_func_ff.lib``,
       ``splitter_shift_ss.lib``, ``splitter_shift_ff.lib``
     - timing models of the routed, extracted block, one for each mode and
       corner

The kit's extraction rules hold one process model, so the SS (max RC) and
FF (min RC) SPEF files carry the same resistance and capacitance. Coupling
capacitance is grounded in both, as in the flow's own timing.

The models are written without the input drivers of the constraints
(``set_driving_cell``), because the model writer would otherwise count the
clock port's driver into every arc. The top's own drivers take their
place, and the block was signed off with ``BUFx4_ASAP7_75t_R`` at every
input and 5 fF at every output. Setup and hold checks in the models
include the block's 5% derate. The clock-to-output arcs do not, so the top
must apply the same ``set_timing_derate -early 0.95 -late 1.05
-cell_delay`` to the splitter's arcs as the block's constraints do.

In the functional models every check and every output arc is related to
the clock port of its own clock, and they match the block's own timing at
zero slew and 5 fF within 1.0 ps at SS and 0.5 ps at FF. In shift mode the
test clock drives all four clock ports, and the model writer then relates
every arc to ``clk_core`` and takes the worst over that port's slew. The
shift models are therefore pessimistic, by up to 34.0 ps at SS and
19.3 ps at FF, mostly on hold.

Outline and pins
----------------

The block is 470.88 um wide and 235.44 um high, with its long side north.
Signal pins are 24 nm wide and sit on the outline.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - Side
     - Layer
     - Pins
     - Ports and span along the edge
   * - North
     - M5
     - 648
     - every ``axi_*`` port, from x = 117.8 to 353.0 um
   * - East
     - M4
     - 124
     - every ``panel_*`` port, from y = 39.9 to 63.5 um, above the panel
       FIFO
   * - South
     - M5
     - 76
     - ``clk_*``, ``rst_*``, ``ring_*``, ``scan_*`` and ``test_mode``, from
       x = 195.6 to 275.3 um
   * - West
     - none
     - 0
     -

Supply
------

VDD and VSS are pins on the block's M7 straps, 0.544 um wide at a 5.4 um
pitch for each rail, 86 for VDD and 87 for VSS, each running from y = 2.151
to 233.289 um. The top's M8 straps must cross them and land vias on them
at least every 20 um for each rail, with M9 above. The block uses no layer
above M7.

The static IR budget is 3% of the supply on each rail. The block takes 1%
and the top's grid 2%, measured at the block's M7 pins. The block itself
drops 0.715% on VDD and 0.727% on VSS (sign-off ``ir``), worst at the
vector-row macros in the middle of the die, with 375.3 mW on the workload
at TT, so each rail carries about 536 mA at 0.70 V. Both figures are
estimates, because the memories have typical views only.

Clocks
------

Every clock enters at the middle of the south edge. The top must balance
its trees against the block's insertion delay, which the flow's clock
report gives as the arrival at each register and memory clock pin of the
extracted block, with the constraints' derate:

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 18 18 18

   * - Clock
     - Corner
     - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
   * - ``clk_core``
     - SS
     - 33,703
     - 243.4
     - 297.2
     - 53.8
   * - ``clk_core``
     - FF
     - 33,703
     - 158.7
     - 210.2
     - 51.5
   * - ``clk_fabric``
     - SS
     - 617
     - 257.7
     - 269.0
     - 11.3
   * - ``clk_fabric``
     - FF
     - 617
     - 175.0
     - 188.5
     - 13.5
   * - ``clk_panel``
     - SS
     - 239
     - 260.5
     - 296.3
     - 35.8
   * - ``clk_panel``
     - FF
     - 239
     - 167.9
     - 205.3
     - 37.4
   * - ``clk_ring``
     - SS
     - 427
     - 250.2
     - 263.1
     - 12.9
   * - ``clk_ring``
     - FF
     - 427
     - 166.9
     - 179.9
     - 13.0

``clk_fabric`` rising edges must be aligned with every second ``clk_core``
rising edge at the block's pins, since the two domains are timed with
each other. ``clk_panel`` and ``clk_ring`` are asynchronous to the core.

Port budgets
------------

The budgets are set against the mean clock arrival of each domain's
registers, so that they hold whatever the tree's insertion delay (see
``splitter_func.sdc`` for the reference pins). They are in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 26 16 14 14 14

   * - Mode
     - Ports
     - Clock
     - Delay
     - Max
     - Min
   * - func
     - ``axi_*`` inputs and outputs
     - ``clk_fabric``
     - input, output
     - 610
     - 0
   * - func
     - ``panel_*`` outputs
     - ``clk_panel``
     - output
     - 2700
     - 0
   * - func
     - ``ring_*`` inputs and outputs
     - ``clk_ring``
     - input, output
     - 5500
     - 0
   * - func
     - ``rst_*``
     - none
     - max delay
     - 677.9
     - no hold
   * - func
     - ``scan_en``, ``scan_in``, ``scan_out``
     - none
     - max delay
     - 5000
     - no hold
   * - shift
     - every data port, resets included
     - ``clk_test``
     - input, output
     - 4000
     - 0

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 5 fF in both
modes.

AXI
---

The splitter is an AXI manager with 256-bit data in the fabric domain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - Read latency
     - At most 400 ns from the address handshake to the first beat at the
       block's port, for every ID
   * - Outstanding reads
     - The splitter holds at most 240 non-panel beats outstanding, which at
       400 ns (295 fabric cycles) keeps the R channel 81% busy
   * - Panel refills
     - ID 0 with ARQOS 15, two beats each (one beat where two would cross
       a 4 KB boundary or pass the end of a subframe), issued ahead of every
       waiting non-panel read. They must not wait behind reads of other IDs
       at the interconnect. The panel FIFO covers 835 ns once a refill is
       issued, against 725 ns for 240 other beats (325 ns) and the latency.
       From release 1.4 a stream starts only when the FIFO holds 124 of its
       128 entries, so after a reset or a flush the first subframe can wait a
       frame more while refills are slow
   * - Other reads
     - ID 1 luma, 2 color, 3 vectors, all with ARQOS 0
   * - R-channel use
     - At the largest vectors the fetch budget holds color to 104 beats a
       block on average from release 1.4 (112 before), 105.7 with the
       advance at full width. With 15 beats of luma and under one of
       vectors, that is about 121 beats in the 190 fabric cycles of a block
       (64%), and the panel refills add 8% (two subframes of 1920 x 1080 at
       120 Hz, eight pixels a beat), so the R channel must accept 72% of
       its 23.6 GB/s on average over a frame
   * - Throughput and fallback
     - At 400 ns of read latency release 1.4 keeps at least 1462 pixels per
       1000 core cycles with two lanes on either grade in every full-width
       case, against the 1350 that 4K at 120 Hz needs (specification,
       Budgets). In fields of large vectors that change from block to block
       most blocks fall back to weight 0 (1826 of the 1920 in
       wide_alternating), and the lanes show the nearer frame's sample there
   * - Tie-offs
     - ARSIZE and AWSIZE 5, ARBURST and AWBURST INCR, AWID 0, cache,
       protection and lock fields at their defaults

Resets
------

Each domain has its own reset pin, synchronized inside the block, and can
be reset alone. While a domain is in reset every valid and ready that the
splitter drives from it is low.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - The pass in progress is lost. The AXI port keeps running, drops the
       data of reads issued before the reset and completes the writes it
       has addressed. From release 1.4 STATUS shows the core ready only
       when each of those writes has its response, so a held B channel
       delays the next pass. The panel FIFO is flushed and the panel shows
       blank frames until the first pass after the reset has completed. The
       ring refuses a write of 1 to COMMIT for at least 128 core cycles
       after the reset, and a commit taken after that waits until STATUS
       shows the core ready
   * - ``rst_fabric_n``
     - The AXI link is reset and open transactions are lost, so the AXI
       target must be reset with it. The core abandons its pass and sets
       the abandoned bit in STATUS
   * - ``rst_panel_n``
     - The panel outputs are low from the first panel clock after the
       reset takes effect, and the first frame after it is blank. The panel
       timing registers may be written over the ring only while it is
       asserted, and from release 1.4 must keep their values until three
       panel cycles after it rises, because the panel copies them in every
       cycle of its reset and runs on the copy
   * - ``rst_ring_n``
     - The shadow settings and panel timing registers return to their reset
       values (from release 1.4 a running panel keeps its copy), and flits
       are dropped up to the third ring cycle after the reset
       rises, and the ring must be idle until then. A pass in progress
       completes with the settings it took

The settings ring is node 5. The host must write the panel timing
registers over the ring before ``rst_panel_n`` is released, and again only
with the panel domain held in reset (``rst_panel_n`` above).

Test access
-----------

``test_mode`` high opens every clock gate and takes every reset straight
from its pin. ``scan_en`` high shifts every scan flop, and the test clock
(100 MHz) is applied to all four clock ports. The chains run from
``scan_in[N]`` to ``scan_out[N]``. A bit shifted through any chain comes
out inverted when the chain holds an odd number of flops (its parity in
``build/backend/scan_chains_ordered.txt``, which lists every chain in shift
order), because the kit's scan flop has only an inverted output. Inside a
domain the flops follow the clock tree from the latest leaf to the
earliest, so a shift path never waits on a later clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Flops each
     - Clock
     - Note
   * - 0 to 12
     - 2,449
     - ``clk_core``
     -
   * - 13
     - 2,438
     - ``clk_core``, ``clk_fabric``
     - one lockup latch (``scan_lockup_13_0``, ``DLLx1_ASAP7_75t_L``)
       where the chain passes from the core to the fabric domain
   * - 14
     - 237
     - ``clk_panel``
     -
   * - 15
     - 427
     - ``clk_ring``
     -

The longest chain holds 2,449 flops, 24.5 us of shift at the test clock.
In the functional mode ``test_mode`` must be tied low and ``scan_en`` held
low.

Hold buffers
------------

The requirement is at most 6% of the standard-cell area in hold delay
cells for each mode and corner. ``make hold_area`` charges each cell to the
repair that inserted it, which the resizer's instance name tells (``hold``
for hold padding, ``rebuffer`` for setup repair, ``load_slew`` for slew
and load repair). Behind the clock tree the hold repair takes the scenes
one at a time (func SS, func FF, shift SS, shift FF), so each of its cells
goes to the first scene that needed it. The hold repairs on the global
routes and on the routed wires work on all four scenes at once, and the
slew repair behind the tree pads hold where its own resizing broke it
(cells that the flow's book misses, found in the layout by name). Each of
these is charged to every scene. Setup and slew buffers are listed but not
counted (run 37).

.. list-table:: Release 1.2's layout (run 35's build), 24,807.8 um2 of standard cells
   :header-rows: 1
   :widths: 52 16 16 16

   * - Repair
     - Cells
     - Area (um2)
     - Share
   * - behind the tree, func SS
     - 904
     - 57.1
     - 0.23%
   * - behind the tree, func FF
     - 5,649
     - 437.1
     - 1.76%
   * - behind the tree, shift SS
     - 61
     - 3.8
     - 0.02%
   * - behind the tree, shift FF
     - 311
     - 18.5
     - 0.07%
   * - global routes, all scenes
     - 2,828
     - 181.9
     - 0.73%
   * - routed wires, all scenes
     - 1,264
     - 93.0
     - 0.37%
   * - behind the tree, not in the book, all scenes
     - 1,371
     - 111.7
     - 0.45%
   * - setup and slew buffers (not counted)
     - 117
     - 12.0
     - 0.05%

A scene's share is its own row plus every all-scene row, an upper bound:
func SS 1.79%, func FF 3.32%, shift SS 1.57% and shift FF 1.63%. Every hold
cell counted once takes 3.64%, so no scene can exceed the limit under any
rule of charging. Release 1.3 adds five cells (see Release 1.3).

The 1.6 GHz grade
-----------------

The 1.6 GHz grade (``make views GRADE=fast``, views in
``build/fast/backend/views``, the same files as above) comes from the
layout of run 33's attempt 6 (a clean fast build of commit ce8e40c), signed
off in run 34. Every figure in this section is from that layout. What is
not named here is as for the 1.475 GHz grade.

* Abstract: equal to the 1.475 GHz grade's, outline, pins and supply
  shapes, the tool's first line aside (``make check_grade_lef
  GRADE=fast``), so the grade drops into the same place at the top.
* Clocks: ``clk_core`` 625.0 ps (1.6 GHz) and ``clk_fabric`` 1250.0 ps
  (800 MHz), still aligned with every second core edge; ``clk_panel``
  6734 ps and ``clk_ring`` 10 ns as before.
* Port budgets: as in the table above, against the 1250.0 ps fabric
  period for the AXI ports (610 ps each way), except the ``rst_*`` pins,
  whose bound is one core period, 625.0 ps.
* Read latency: 400 ns is 320 fabric cycles; with 240 non-panel beats
  outstanding the R channel is 75% busy. A panel refill waits at most
  700 ns against the 835 ns that the panel FIFO holds.
* Supply: 400.7 mW on the workload at TT (sign-off ``power``), so each
  rail carries about 572 mA at 0.70 V. The block drops 0.826% on VDD and
  0.801% on VSS (sign-off ``ir``), worst at a group of clock trunk buffers
  in the western half of the die, not at the memories. Both are estimates
  (typical-only memory views).
* Views: functional models within 0.8 ps (SS) and 0.5 ps (FF) of the
  block's own timing; shift models pessimistic by up to 34.1 ps (SS) and
  19.4 ps (FF) (``make check_views GRADE=fast``).

Insertion delay, as for the 1.475 GHz grade:

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 18 18 18

   * - Clock
     - Corner
     - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
   * - ``clk_core``
     - SS
     - 33,703
     - 255.4
     - 313.8
     - 58.4
   * - ``clk_core``
     - FF
     - 33,703
     - 168.5
     - 225.8
     - 57.3
   * - ``clk_fabric``
     - SS
     - 617
     - 263.1
     - 273.8
     - 10.7
   * - ``clk_fabric``
     - FF
     - 617
     - 173.2
     - 188.5
     - 15.3
   * - ``clk_panel``
     - SS
     - 239
     - 247.4
     - 261.1
     - 13.7
   * - ``clk_panel``
     - FF
     - 239
     - 163.3
     - 175.0
     - 11.7
   * - ``clk_ring``
     - SS
     - 427
     - 250.3
     - 254.5
     - 4.2
   * - ``clk_ring``
     - FF
     - 427
     - 167.1
     - 172.0
     - 4.9

Hold buffers by scene (``make hold_area GRADE=fast``), charged as for the
1.475 GHz grade:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 20 14

   * - Scene
     - Own cells
     - Shared cells
     - Area (um2)
     - Share
   * - func SS
     - 1,617
     - 5,875
     - 508.5
     - 2.02%
   * - func FF
     - 5,877
     - 5,875
     - 855.3
     - 3.39%
   * - shift SS
     - 43
     - 5,875
     - 409.7
     - 1.63%
   * - shift FF
     - 54
     - 5,875
     - 410.3
     - 1.63%
   * - any scene
     - 7,591
     - 5,875
     - 962.8
     - 3.82%

The standard-cell area is 25,194.0 um2. This table is the old charging,
which counted the later repairs' setup and slew buffers and missed the
slew repair's own hold cells. Charged by repair as above (run 37), the
shares are func SS 2.16%, func FF 3.53%, shift SS 1.76% and shift FF
1.77%, and 3.96% with each hold cell once.

Estimates
---------

The memories have typical timing views only, derated by 10% in the
constraints, so timing on paths into and out of memories, the power and
the IR drop are estimates. The sign-off DRC reads a sample of 231 windows
of the layout, not the whole of it.

The block's own hold margin at FF is thin: +4.7 ps at sign-off for the
1.475 GHz grade and +6.9 ps for the 1.6 GHz grade, both on a memory's
write data. Flat timing of a block inside a top can read internal hold a
few picoseconds worse than the block alone (different clock arrivals at
the block's pins, and the top's parasitics at its edge), so a top that
times the block flat should expect its worst internal hold paths near zero
and keep its own repair off them; the block was not timed inside a top.
