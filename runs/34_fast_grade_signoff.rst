34: the 1.6 GHz grade signed off
================================

The layout is run 33's attempt 6: a clean fast build (``make GRADE=fast``)
of commit ce8e40c, from the frozen RTL synthesized against the 625.0 ps
clock. Every path into or out of a memory, the power and the drop rest on
typical-only memory views and are estimates. DRC ran on the command's sample
of 231 of the die's 1152 windows.

Whole run with --record
-----------------------

``signoff run signoff/splitter_fast.toml --record -j 6``, alone on the
15-core, 48 GB machine, from a checkout of commit ce8e40c, took 1 h 27 min
(``routing``, the last check, ended after 5,219 s) and gave **SIGNOFF
PASS**: 28 checks passed; ``frozen``, ``antenna``, ``rebuilt``, ``levels``
and ``faults`` had nothing to judge, and ``record`` wrote 19 figures to
``runs/signoff.csv`` (commit 7b8b22d) without comparing. The figures:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``slack`` (36 of 36)
     - setup +14.5 ps at SS (``gen_lane[1].u_lane.fx_q`` to
       ``across_product_q``, inside a lane), +96.4 ps at TT, +125.3 ps at
       FF; hold +6.9 ps at FF (color window B bank 2's write data
       register to its memory's ``wd_in[99]``), +20.7 ps at TT, +32.6 ps at
       SS; both modes the same. Output hold at FF +48.9 ps
       (``axi_wdata[167]``)
   * - ``clocks`` (16 of 16)
     - clock slew 52.1 ps at TT against 60; port-register skew 9.7 ps
       (``clk_fabric``, FF) against 62.5, 5.9 ps panel, 2.2 ps ring,
       33.3 ps for ``clk_test``
   * - ``electrical`` (13 of 13)
     - no pin over: worst slew 298.5 ps at SS (``hold36618/Y``) against
       320, worst load 12.57 fF against 23.04
   * - ``ir`` (2 of 2)
     - 0.826% on VDD (5.78 mV) and 0.801% on VSS (5.61 mV), both worst at
       ``clkbuf_6_4__f_clk_core`` (166.2, 91.5 um); static, ideal supplies
       on the M7 pins (estimate)
   * - ``power`` (6 of 6)
     - 400.7 mW on the workload at TT (340.2 mW of it in the memories,
       26.0 mW in the clock network); about 572 mA a rail at 0.70 V
       (estimate)
   * - ``equiv`` (6 of 6), ``rtl`` (7 of 7)
     - 521 outputs, 35,171 registers, 4,632 macro inputs proved equal to
       the synthesized netlist; the RTL comparison with scan_en = 0, 89
       of 111,475 compare points resting on 20,000 random cycles
   * - ``routing`` (6 of 6), ``lvs`` (7 of 7), ``drc`` (3 of 3)
     - 0 of 160,717 signal nets open, 0 shorts, 0 rule violations, nothing
       above M7; LVS clean; DRC 0 violations on the sample
   * - ``gatesim`` (24 of 24), ``bench`` (18 of 18), ``coverage``,
       ``mutants``
     - every run on the synthesized netlist passes from four start
       states; the workload gives 1441 pixels per 1000 core cycles;
       coverage 99.8% of lines, 99.3% of branches; mutants 86.7% and 90%
       (control), the six survivors as release 1.1's
   * - ``crossings`` (9 of 9), ``constrained`` (19 of 19), ``sdc``
       (23 of 23), ``exceptions`` (3 of 3), ``macros`` (19 of 19),
       ``grid`` (7 of 7), ``corners``, ``parasitics``, ``placement``,
       ``structure``, ``size``, ``design``, ``lock``, ``goals``
     - pass; 125,515 synthesized cells; die 110,864 um2

The command also reports ``clock_skew_ns`` = 0.066 (a figure it does not
judge); the specification's per-domain skew is read by
``check_clock_tree`` from the flow's clock report: 58.4 ps for ``clk_core``
at SS and 57.3 ps at FF (run 33, attempt 6).

Release run
-----------

``signoff run signoff/splitter_fast.toml --release -j 5 --out
build/signoff/fast_release`` on the same build, from a checkout of commit
7b8b22d (run 33's commit with the figures above), started beside the
standard grade's rebuild (run 35). After about 23 minutes the kernel's
out-of-memory killer ended a 13 GB process of it (``lvs``, ``crossings``
and seven other checks had passed), and the run stopped without a
verdict. It was started again alone, at six jobs (``-j 6``), and took
1 h 23 min: **SIGNOFF PASS** with the release bars, 29 checks passed
(``record`` 21 of 21 against the figures above); ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge. Every figure
equals the whole run's: setup +14.5 ps at SS, hold +6.9 ps at FF, drop
0.826%, 400.7 mW.

AXI write data endpoints (design review U1)
-------------------------------------------

``make path_classes GRADE=fast`` (commit c3cda08) now tables each
``u_axi_write.w_data`` register pin with its setup and hold slack in both
modes, one corner a session. On this layout, with extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins (256 each)
     - Setup, func, SS
     - Hold, func, SS
     - Hold, func, FF
   * - ``D``
     - +36.8 ps worst (``w_data[197]``, from ``u_frame_writer.beat_slot[3]``)
     - +66.7 ps worst (``w_data[223]``)
     - +29.4 ps worst (``w_data[223]``, from ``beat_source[1]``)
   * - ``SI``
     - over +1 ns
     - +39.7 ps worst
     - +14.1 ps worst (``w_data[6]``, from ``w_data[14]``)

Shift mode gives the same hold figures (the same paths), and its setup
has over 9 ns. The ``SE`` pins are timed for setup by the scan enable's
bound alone and have no hold check in either mode. The core-to-fabric
class, -23.4 ps on release 1.1's layout at these clocks (run 31), has
+36.8 ps here, with every ``w_data`` endpoint's hold at least +29.4 ps at
FF on its data pin.

Cells with the worst drop and strong cells beside the macros (U4)
-----------------------------------------------------------------

``make drop_cells GRADE=fast`` (commit c3cda08) on this layout and the
voltage tables of the whole run:

* The worst VDD cells are clock trunk buffers in the middle of the
  die's western half: ``clkbuf_6_4__f_clk_core`` (BUFx16f, 5.78 mV),
  ``clkbuf_4_1__f_clk_core`` (BUFx16f, 5.74 mV, 5.9 um off luma bank 4),
  ``clkbuf_leaf_3`` and ``clkbuf_leaf_2`` (BUFx12f, 5.58 mV), then
  vector rows 5, 2, 1 and 6 (5.16 to 5.24 mV). On VSS the worst are the
  fill and logic cells around the same trunk buffers (5.42 to 5.61 mV).
  The worst cell stands 85 um from the nearest macro side, so the
  finding's fix (strong cells 6 um off the macros) does not reach it.
* 60 cells of strength 10 and up stand less than 6 um off a macro's side:
  47 clock buffers (BUFx12f and BUFx16f) at 4.7 to 6.0 um, and 13
  setup-repair cells (BUFx10, BUFx12, BUFx16f, INVx11), which the
  strong-cell rule does not cover, at 3.0 to 5.9 um. The rule sets the
  clock buffers 6 um off after the tree and each trim round, so a later
  step moved them; which one (legalization after a repair is the likely
  one) was not traced.

The fix that U4 proposed (strength 10 and up kept off the macros after
every repair, and out of the vector-row channel) is not made. The drop
is 0.826%, inside the 1% share, but above the specification's estimate of
0.755 to 0.789% for release 1.1's layout at these clocks; its worst point
is a cluster of trunk buffers, not the macro sides.

Hand-off views
--------------

``make views GRADE=fast`` and ``make check_views GRADE=fast``: every
port of the netlist (45 ports, 848 signal pins, 173 supply shapes) in the
abstract and all four models; functional models within 0.8 ps (SS) and
0.5 ps (FF) of the block; shift models bound the block, pessimistic by up
to 34.1 ps (SS) and 19.4 ps (FF). ``check_grade_lef``: the abstract
equals the standard grade's, the tool's first line aside.

Hold cells by scene (``make hold_area GRADE=fast``): 2.02% func SS, 3.39%
func FF, 1.63% shift SS, 1.63% shift FF, 3.82% in all (962.8 of 25,194.0
um2). The shared column (5,875 cells) holds the cells of the repairs on
the global routes and the routed wires, setup buffers among them (finding
U8, still open).
