26: fetch budget, hold at its causes, clock gates by region
==========================================================

What changed
------------

The RTL changed after freeze for review finding S3: the vote holds every
stripe to a fetch budget (112 beats a block, an advance of 668 and a floor
of 89, derived in the specification's Budgets section), a block with its
left neighbour's vector reads only its new beats, and the winner's SAD and
the vote's stored score are gone, because nothing read them. Synthesis
gives 124,724 cells (61,687 um2) against 122,286 in run 25. The floorplan
now takes the RTL-freeze outline of 470.88 x 235.44 um as fixed numbers.
Built with ``make gds layout_picture backend_checks check_routed views
check_views hold_area`` from commit b962ed8.

Hold cells: where run 25's went
-------------------------------

Run 25 ended with 21,374 delay cells (5.63% of the standard-cell area), of
which 7,292 came from the hold repair on the global routes (2,045 in run
24). We traced every delay cell of run 25 to the pins it feeds and the cell
that drives it, and read the hold slack of the global-route estimate on the
repair stage's netlist, one fast scene at a time::

    endpoint class (cells)        after the trees   on global routes
    scan input of a flop (SI)     7,041             2,746
    macro data and address        4,259             1,084
    flop D from logic             1,564             2,665
    other (ports, gates)            533               797

    hold slack at FF on the global-route estimate, before its repair (endpoints)
                 under 0    0 to 5    5 to 12
    func           158        406      1,400
    shift          310        443      1,511

Three causes showed. First, the scan chains were stitched by location
before the trees, so a chain ran between leaves and clock gates whose
arrivals differ by up to the skew, and wherever the capturing flop came
late its shift path needed delay (a chain step from lane_control at 169 ps
to lane 0 at 225 ps missed by 17.7 ps with one cell already in it). Almost
half of all delay cells sat on scan inputs. Second, in shift the test clock
drives every tree, so the paths from the ring's settings registers into
the core (ring tree about 100 ps, core about 250 ps at SS) missed by up to
110 ps. Third, the repair on the global routes used the 12 ps margin of the
stage before it, and most of its endpoints (1,806 of 1,964 in func) met hold
already and were only padded; a few picoseconds short, each got a whole
cell. The global-route estimate came within 0.4 to 2.5 ps of sign-off's
extraction on the endpoints we sampled, so that stage does not need the
margin the placement estimate needs.

Fixes: the chains are put in clock order once the trees stand (each domain
segment walks its leaves from the latest to the earliest, nearest first
among leaves within 5 ps of the latest left, so a flop is never clocked
more than 5 ps after its feeder; flow/scan_reorder.tcl), the ring and panel
trees are delayed at their roots to the core's mean arrival as the fabric's
was, and the repair on the global routes keeps the routed repair's margin
of 5 ps. On run 25's placement these took the delay cells after global
routing from 20,689 to 10,199, with total wirelength within 0.1% and setup
+13.8 ps at SS.


Core clock skew
---------------

The first build with the new RTL (run 26a) showed 70.0 ps, because the
scan order had moved the lockup latch to the earliest core leaf; the latch
now keeps its leaf from the stitch. The second (run 26b) met 57.6 ps at SS
but 62.0 ps at FF, and the next netlist (the budget at 112 beats, run 26c)
gave 90.1 ps at SS. Three attempts followed, each on its own cause:

#. The early branches of run 26a sat behind clock gates near the root. A
   delay buffer in front of every gate whose registers came more than 15 ps
   before the domain's mean was tried at the clock-tree stage, but on the
   tree's own estimate no gate was that early (the worst at -4.4 ps), so it
   changed nothing and was taken out again.
#. In run 26c one gate fed the 2,898 registers of color window A through a
   root net that spanned 190 x 195 um, and its routed branch came about 40
   ps after the estimate. A buffer every 60 um on every tree wire (run 26d)
   brought skew to 64.0 ps but insertion delay to 419.1 ps, over the 380 ps
   limit, so it was taken out.
#. A clock gate whose registers spread over more than 60 um now gets a copy
   for each 60 um square that holds its registers (84 copies), placed at
   the register nearest the square's centre, and a gate that drives macro
   buffers directly is made the strongest of its class. The first version
   (run 26e) brought the flops to 56.9 ps at SS, but the macro buffers no
   longer found their registers below copies of their gate and chained from
   leaf to leaf (434 ps); with the copies known to the macro logic and the
   strong gates (run 26h) the core reached 74.5 ps at SS and 62.6 ps at FF.

Run 26h is this record's layout. The latest sinks are the east color
window's macros behind their gate copy (321.8 ps at SS) and the earliest the
matcher's registers near the root (247.3 ps). Per gate, the routed arrival
still moves by up to 18 ps from the tree's estimate. The skew target is not
met and stands in ``signoff/pending``.

Flow's figures (``6_final_timing``, extracted, ps)::

    scene       clock        setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    func_slow   clk_core          25.5          0.0        0       31.5          0.0        0
    func_slow   clk_fabric        28.4          0.0        0       36.4          0.0        0
    func_slow   clk_panel        512.4          0.0        0       34.7          0.0        0
    func_slow   clk_ring         509.4          0.0        0       38.3          0.0        0
    func_fast   clk_core         188.3          0.0        0        5.4          0.0        0
    func_fast   clk_fabric       162.0          0.0        0       12.2          0.0        0
    func_fast   clk_panel        601.4          0.0        0       11.3          0.0        0
    func_fast   clk_ring         597.6          0.0        0       13.1          0.0        0
    shift_slow  clk_test        1487.8          0.0        0       31.5          0.0        0
    shift_fast  clk_test        1715.9          0.0        0        5.4          0.0        0

Clock arrivals (``check_clock_tree``, extracted, ps)::

    clock        corner  sinks  earliest    latest    skew
    clk_core     slow    33551     247.3     321.8    74.5
    clk_fabric   slow      617     262.3     285.4    23.1
    clk_panel    slow      239     247.0     259.3    12.3
    clk_ring     slow      427     227.3     232.5     5.2
    clk_core     fast    33551     163.0     225.6    62.6

Hold cells by scene (``make hold_area``)::

    scene         own  shared  area um2   share
    func SS      1900    3736    373.09   1.50%
    func FF      6054    3736    715.09   2.88%
    shift SS       43    3736    254.76   1.03%
    shift FF      274    3736    268.05   1.08%
    any scene    8271    3736    854.90   3.45%

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Run 25
     - Run 26
   * - Insertion delay, worst clock pin (SS)
     - 380 ps
     - 325.1 ps
     - 321.8 ps
   * - Core skew, SS / FF
     - 60 ps
     - 54.4 / 46.0 ps
     - 74.5 / 62.6 ps (fails)
   * - Clock network cells, Vt
     - one class
     - 2,504, SLVT
     - 2,722, SLVT
   * - Hold cells
     - 6% of standard-cell area
     - 5.63% (21,374 cells)
     - 3.45% (12,007 cells)
   * - Delay cells on global routes
     - none set
     - 7,292
     - 3,342
   * - SLVT share
     - 28% of cells
     - 7.9%
     - 7.4% (11,419 of 153,474)
   * - Standard cells after routing
     - corrected plan 161,537
     - 161,537
     - 153,474
   * - Setup / hold after routing (flow)
     - met
     - +21.7 / +10.2 ps
     - +25.5 / +5.4 ps
   * - Scan shift
     - every chain
     - 16 of 16
     - 16 of 16
   * - Unrouted nets, unconnected supply pins
     - none
     - none
     - none (157,360 signal nets, 2,198,706 supply pins)

Not checked in this build: the floorplan check (placement unchanged since
run 26c, checked by ``make signoff``), equivalence and reset (run by ``make
signoff``).

The sign-off run
----------------

``make signoff SIGNOFF_JOBS=3 SIGNOFF_ARGS="--record -v"`` on a clean clone
of commit 02025ff with an empty build folder rebuilt the layout from the RTL
(the routed DEF is identical to this record's build) and ran the sign-off
command in both modes at every corner (2 h 8 min), then every project
check (2 h 29 min in all)::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 34 pins over; worst clone_4_clock_gate_region_1/SE 0.3538 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 1.0603 % (at most 1), 7.42 mV at _148966_ (433.215, 33.75)
          fail drop/VSS: 1.0981 % (at most 1), 7.69 mV at clkbuf_macro_32 (433.134, 34.02)
    PASS  slack        36 of 36 items passed
          pass setup/func/SS: 0.02839 ns
          pass hold/func/FF: 0.001936 ns (a color macro's write data)
    PASS  mutants      2 of 2 items passed (26 of 30, 18 of 20)
    PASS  drc          3 of 3 items passed (231 of 1152 windows)
    PASS  goals        2 of 2 items passed (1457 pixels per 1000 cycles, die 110,864 um2)
    SIGNOFF FAIL splitter (not signed off): 26 passed; failed: ir, electrical

Both failures come from this run's clock changes. The panel FIFO's
write-side macro clock buffer (BUFx16f) found none of its registers within
reach and was placed at the register file's pin edge, inside the supply
grid's halo, where only the M1 and M2 rails feed it. The clock gate copies
by region share the test-enable net of their gate across the die, and the
flow's repair does not see that net because both modes hold it constant.
A build that keeps macro buffers 6 um off the macro (run 27) was made but
its IR drop was not measured, and nothing was changed for the slew. Both
stand in ``signoff/pending``. Project checks: ``check_clock_tree`` failed
(the skew above), and ``equivalence_routed`` with its failing case gave no
answer in 180 s, because the proof's copy kept the lockup latch behind its
new delay cell; after the fix in commit d0b19ec, CI on the identical DEF
proved it in 7 s and the bad copy failed at axi_bready. Every other project
check passed (floorplan 61.6%, cells, scan shift, routed layout, reset,
synthesized equivalence, the full-width runs, views, hold area).

The first ``--release`` run on the same build was stopped by the kernel for
want of memory beside two other runs. The second (``signoff run
signoff/splitter.toml -j 3 --release -v`` from a checkout of 02025ff) gave::

    FAIL  electrical   11 of 13 items passed
    FAIL  ir           0 of 2 items passed
    FAIL  record       16 of 20 items passed
          fail bench_pixels_per_kcycle: 1457, recorded as 1412 (within 28.2)
    SIGNOFF FAIL splitter (not signed off): 26 passed; failed: ir, electrical, record

``record`` failed because that commit still held run 25's
``runs/signoff.csv``; run 26's ``--record`` has renewed it since.

Mutants
-------

The draw moved with the RTL change. On the RTL with the budget at 128 beats
the default draw caught 25 of 30: the vote's own-vector cost could go wrong
unseen (``rtl/vote.sv:401``, ``result_valid[3]`` stuck at 0 where it loads
``own_x_negated``), because no bench case let the budget bind. The noise
case got a second pass at ``T0`` = 0 and ``T1`` = 255, in which four of its
24 blocks fall back (three to the left block's vector, one to the zero
vector), and its run catches that mutant, which brings the draw to 26 of 30
and the control draw to 18 of 20. The winner's SAD mutant left the draw with
the SAD, and the vote's paired-collision mutant is no longer drawn.

For every survivor the report says the same two things. Its proof that a
mutant changes no output did not replace any of them ("0 others proved
equivalent"), and its analysis of differences that no output uses was not
tried ("survivors were not tried for differences that no output uses: the
design is too large"). The testbench README gives, from the RTL, why each
survivor changes no port under any input the interface allows; no formal
proof of ours was run on them.

