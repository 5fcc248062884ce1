22: first whole sign-off run
============================

What was built
--------------

The sources of commit 663be34 with ``SYNTH_KEEP_HIERARCHY=reset_sync``
(synthesis keeps the four reset synchronizers whole and writes the netlist
flat), then ``make gds layout_picture`` from an empty build folder. The
kept synchronizers were a trial against the ``crossings`` finding of the
earlier, unfinished whole run (the synthesized bypass mux ``test_mode ?
rst_async_n : stages[2]`` let ``rst_ring_n`` reach 382 ring registers raw).
It did not help (see below), so it stays off by default.

123,765 synthesized cells (area 61,551 um2 with macros); 156,093 standard
cells after routing, 24,760 um2.

Flow's own figures (``6_final_timing``, extracted, ps)::

    scene       clock        setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    func_slow   clk_core          -1.0         -1.0        1       22.7          0.0        0
    func_slow   clk_fabric      -110.8      -1113.5       22       34.3          0.0        0
    func_slow   clk_panel        253.1          0.0        0       33.7          0.0        0
    func_slow   clk_ring         183.8          0.0        0       32.5          0.0        0
    func_fast   clk_core         212.7          0.0        0       -3.8         -6.7        3
    func_fast   clk_fabric       -44.1       -210.1        5        9.6          0.0        0
    shift_slow  clk_test        1733.6          0.0        0       22.7          0.0        0
    shift_fast  clk_test        1817.8          0.0        0       -3.8         -6.7        3

Project checks on this layout (scripts run directly on the build):

- clock trees: insertion delay at most 333.4 ps (core, SS); skew 59.4 ps
  core, 13.9 fabric, 12.0 panel, 5.3 ring at SS, 51.8 core at FF; clock
  network SLVT only (2,414 cells). Passes.
- hold cells 4.31% of standard-cell area (1,067.7 of 24,759.5 um2); SLVT
  5.8% (9,085 of 156,093). Passes.
- routed layout: 711 router violations; negative slack as in the table.
  Fails.

The sign-off run
----------------

``signoff run signoff/splitter.toml -j 2 -v`` on this layout, both modes,
every corner. At about 156,000 standard cells it fitted the machine at two
jobs: the least free memory seen was 22.9 GB. Results in the order they
finished (seconds since the start)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 75 s
    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed, 375 s
    PASS  placement    4 of 4 items passed, 934 s
    PASS  equiv        6 of 6 items passed, 1402 s
    FAIL  crossings    8 of 9 items passed, 1866 s
    PASS  coverage     3 of 3 items passed, 1956 s
    PASS  power        6 of 6 items passed, 2277 s
    PASS  bench        18 of 18 items passed, 2289 s
    PASS  rtl          7 of 7 items passed, 2303 s
    FAIL  lvs          6 of 7 items passed, 2387 s
    FAIL  ir           0 of 2 items passed, 2931 s
    FAIL  electrical   10 of 13 items passed, 3279 s
    PASS  parasitics   3 of 3 items passed, 3284 s
    FAIL  slack        30 of 36 items passed, 3289 s
    PASS  corners      11 of 11 items passed, 3289 s
    PASS  macros       19 of 19 items passed, 4587 s
    PASS  gatesim      24 of 24 items passed, 5455 s
    PASS  exceptions   3 of 3 items passed, 5926 s
    PASS  clocks       16 of 16 items passed, 5927 s
    PASS  sdc          23 of 23 items passed, 5928 s
    FAIL  constrained  17 of 19 items passed, 6114 s
    FAIL  routing      4 of 16 items passed, 7601 s

The failing items' lines::

    crossings  unlisted/func: 1367 crossings with no [[crossing]] entry: rst_core_n (asynchronous)
               to u_vote.vote_rows_done[7] (clk_core), rst_fabric_n (asynchronous) to
               u_axi_write.w_valid (clk_core), rst_panel_n (asynchronous) to
               u_panel_out.vsync_stage[2] (clk_panel) and 3 more
    lvs        shorts: 1 shorts: VDD to VSS to _038447_ to _038449_
    ir         drop/VDD: 1.9037 % (at most 1), 13.3 mV at u_panel_fifo.u_half_1.u_macro (464.26, 19.104)
               drop/VSS: 1.1313 % (at most 1), 7.92 mV at u_panel_fifo.u_half_1.u_macro (464.26, 18.72)
    electrical slew/func/SS and slew/shift/SS: 1 pin over; worst hold32985/Y 0.3295 ns (at most 0.32)
               port_buffers: 15 ports meet logic with no buffer or pad between: axi_arqos[0],
               axi_arvalid, axi_awvalid, axi_bready, axi_bresp[0] and 10 more
    slack      output_setup/func/SS: -0.111 ns, rst_fabric_n to axi_arvalid; 5 of 499 endpoints miss
               setup/func/SS: -0.030 ns, u_frame_writer.beat_source[1] to u_axi_write.w_data[188];
               17 of 108681 endpoints miss
               output_setup/func/TT -0.067 ns and FF -0.044 ns, the same path
               hold/func/FF and hold/shift/FF: -0.005 ns, u_split_filter.u_line_3.wdata_q[63] to
               its macro's wd_in[63]; 5 of 73826 endpoints miss
    constrained input_delay/func, output_delay/func: the 16 scan_in and 16 scan_out ports have no
               port budget in the functional mode
    routing    180 shorts and 762 rule markers, all but a few at the panel FIFO's pin edge
               (x 435.9 and 460.1 um, y 2 to 15 um) on M4 to M6, e.g. VSS to _038447_ on M4 at
               435.949 2.220 um

Then ``OPEN mutants`` (21 of 30 caught, 70% against 85%, as listed) at
10,253 s and ``PASS drc`` (3 of 3) at 10,278 s. Verdict: ``SIGNOFF FAIL``,
20 checks passed; failed: crossings, routing, ir, lvs, slack, electrical,
constrained, record; open: mutants. Scan shift through all 16 chains of
this routed netlist passed (project script).

Diagnosis
---------

- Crossings: with the synchronizers kept whole the bypass mux is still
  built as an OA222 with a consensus term, ``(~test_mode | rst) & (test_mode
  | s) & (rst | s)``, so with ``test_mode`` held at 0 the raw reset still
  reaches the mux output through the third term, and now every domain's
  registers count as reached (1,367, against 382 on the ring alone before).
  The cure is a bypass whose raw-reset input is blocked by the held
  ``test_mode`` alone (an AND-OR cell instantiated like the clock-gate
  wrapper), an RTL change that is not made yet.
- Slack: the kept synchronizers' outputs now drive each domain's reset
  logic through one port, and the fabric reset into ``axi_arvalid`` (output
  budget) and the frame writer's data into the write register miss at SS;
  run 15's netlist met these. Five hold misses of up to 5 ps sit at the line
  store's macro inputs at FF.
- LVS short, routing shorts and IR drop all sit at the panel FIFO's register
  file (x 435.9 to 464.3 um): its M4 pins lie 24 nm in front of its supply
  rails, and the drop peaks at the same macro in the die's south-east
  corner, far from the M7 supply pins.
- Constrained: the scan ports have budgets in the shift mode only; the
  functional mode needs them bounded too (they are quiet outside shift).
- Port buffers: 15 AXI ports meet logic directly, since the flow's port
  buffering skipped them.

Next: the reset bypass as an AND-OR cell, the panel FIFO pin access (a
blockage over its pin columns on M5 is drafted), functional-mode budgets on
the scan ports, buffers on every port, and a supply strap closer to the
panel FIFO; then the whole run again on one layout.
