23: whole sign-off with the reset bypass cells
=============================================

What was built
--------------

The sources of commit 3785128 with the default settings, ``make gds
layout_picture`` in one build folder (every stage whose inputs had changed
was run again). Against run 22 this layout has:

- reset synchronizers whose test-mode bypass is an inverter and an AND-OR
  cell that synthesis keeps, so a held ``test_mode`` blocks the raw reset;
- synthesis with late cell delays derated by 1.10 (1.05 in the layout);
- a buffer at every switching port, and a buffer tree on ``test_mode``;
- 10% slew margin in electrical repair, 20 ps setup margin after the tree,
  setup repair on the global routes, 12 ps hold margin;
- M5 closed over the panel FIFO's pin columns before global routing;
- a repair stage on the routed, extracted design (``flow/eco.tcl``);
- functional-mode bounds on ``scan_in`` and ``scan_out``.

122,286 synthesized cells; 159,130 standard cells after routing.

Flow's own figures (``6_final_timing``, extracted, ps)::

    scene       clock        setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    func_slow   clk_core          19.8          0.0        0       29.7          0.0        0
    func_slow   clk_fabric        29.7          0.0        0       34.8          0.0        0
    func_fast   clk_core         192.4          0.0        0        9.7          0.0        0
    shift_slow  clk_test        1610.5          0.0        0       29.7          0.0        0
    shift_fast  clk_test        1774.4          0.0        0        9.7          0.0        0

The router left no violations. Project checks on this layout: clock
insertion delay at most 327.6 ps, skew 68.5 ps on ``clk_core`` at SS (fails
against 60), hold cells 5.29% of the standard-cell area, SLVT 6.7%, clock
network SLVT only, all 16 scan chains shift, utilization 61.5%, reset from
X and equivalence of the synthesized netlist pass.

The sign-off run
----------------

``signoff run signoff/splitter.toml -j 2 -v --record`` on this layout, both
modes, every corner, from a checkout beside the locked limits. Results in
the order they finished (seconds since the start)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 74 s
    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 476 s
    PASS  equiv        6 of 6 items passed, 557 s
    PASS  crossings    9 of 9 items passed, 1004 s
    PASS  grid         7 of 7 items passed, 1382 s
    PASS  placement    4 of 4 items passed, 1569 s
    PASS  bench        18 of 18 items passed, 1690 s
    PASS  coverage     3 of 3 items passed, 1848 s
    PASS  rtl          7 of 7 items passed, 2509 s
    PASS  macros       19 of 19 items passed, 3244 s
    FAIL  electrical   12 of 13 items passed, 4091 s
    PASS  parasitics   3 of 3 items passed, 4096 s
    PASS  slack        36 of 36 items passed, 4102 s
    PASS  corners      11 of 11 items passed, 4102 s
    PASS  power        6 of 6 items passed, 4870 s
    OPEN  ir           0 of 2 items passed, 5632 s
    PASS  exceptions   3 of 3 items passed, 6262 s
    PASS  clocks       16 of 16 items passed, 6263 s
    PASS  sdc          23 of 23 items passed, 6265 s
    PASS  gatesim      24 of 24 items passed, 6300 s
    PASS  constrained  19 of 19 items passed, 6385 s
    PASS  routing      6 of 6 items passed, 7468 s
    PASS  drc          3 of 3 items passed, 9970 s
    OPEN  mutants      1 of 2 items passed, 9998 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL splitter (not signed off): 25 passed; failed: electrical; open: mutants, ir

The run took 2 h 47 min at two jobs; the largest resident size that
time reported was 16.0 GB. Mutants: 24 of 30 caught (80%, 85% needed), control
17 of 20. The record file was written by this run and is committed as it
came.

Lines from the reports::

    slack      setup/func/SS: 0.022912 ns, gen_lane[1].u_lane.step_q[0][2][0][0] to
               gen_lane[1].u_lane.across_product_q[0][2][0][13]
               hold/func/FF: 0.00725 ns, u_color_a.u_bank_2.wdata_q[60] to its macro's wd_in[60]
    electrical port_buffers: 2 ports meet logic with no buffer or pad between:
               scan_in[14], scan_in[15]
               slew/func/SS: 0 pins over; worst hold40223/Y 0.2985 ns (at most 0.32)
    ir         drop/VDD: 1.904 % (at most 1), 13.3 mV at u_panel_fifo.u_half_1.u_macro
               drop/VSS: 1.1314 % (at most 1), 7.92 mV at u_panel_fifo.u_half_1.u_macro
    power      total: 373.2 mW on the run test=workload, mode func, corner TT

Every macro has a typical view only, so the slack and power figures on
paths through the memories are estimates.

Diagnosis
---------

- Crossings, LVS, slack and constrained now pass. The reset crossings of
  run 22 are gone with the AND-OR bypass; the 226 ring-to-core crossings
  that then showed up come from the base-address halves behind the shadow
  base outputs, which the qualified settings entry now names.
- Electrical: repair after the tree took out 12 of the 16 buffers that the
  scan stitch puts on ``scan_in``; two chains were left with the port
  straight on a scan flop. The stitch now marks its port buffers
  ``dont_touch`` (run 24).
- IR drop is unchanged from run 22, since this layout still has the old
  grid; the denser grid of run 24 is the fix.
- Mutants stay open: the six survivors of the first group change no output
  (testbench README). A bench sweep of fabric resets over the matcher,
  added after this run, catches one more control mutant (18 of 20).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS core SS (flow)
     - Hold WNS FF (flow)
     - Sign-off setup / hold
     - Router violations
     - Checks failed
   * - 22
     - -1.0
     - -3.8
     - -30 / -5 ps
     - 711
     - crossings, routing, ir, lvs, slack, electrical, constrained, record
   * - 23
     - +19.8
     - +9.7
     - +22.9 / +7.3 ps
     - 0
     - electrical; open: mutants, ir
