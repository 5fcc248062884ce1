02: first placement of the RTL
==============================

The top module landed, and the flow ran on the RTL of ``design.json``
(``LANES`` = 4) from synthesis through detailed placement.

Synthesis::

    Note: [FLOW-040] 133392 cells, 34560 of them registers, area 62692.9
    SLVT 7.6% of cells, 152 clock gates kept

That is 1.57 times the plan's 85,000 cells, and above the size at which a
whole sign-off run fits this machine on ASAP7 (about 110,000).

Outline derived by the floorplan script (all flops counted as scan flops)::

    standard cells (scan)    23211.7 um2
    macros                   42887.7 um2
    taps (estimate)          501.0 um2
    core                     470.880 x 233.280 um
    die                      475.200 x 237.600 um

The first placed timing had one path far out::

    Startpoint: rst_ring_n (input port)
    Endpoint: ring_out_valid (output port clocked by clk_ring)
    -4912.1   slack (VIOLATED)

The ring node gates ``ring_out_valid`` with its synchronized reset, and
the reset synchronizer passes the pin straight through in test mode. With
``test_mode`` held low the bypass is closed, but the mux that synthesis
built does not stop the arc under case analysis, so the reset bound
(677.9 ps, with the 5.5 ns output budget behind it) covered a path that
cannot toggle in this mode. The functional SDC now carries a false path
from ``rst_ring_n`` to ``ring_out_valid`` with that reason. Shift mode still
times it.

After the fix (placed, SS, ideal clocks, 5% derates, uncertainty)::

    clock           setup_wns    setup_tns    failing     hold_wns     hold_tns
    clk_core           -183.5     -53475.1       1243         30.5          0.0
    clk_fabric          147.3          0.0          0         -7.0       -882.9
    clk_panel           110.0          0.0          0         32.3          0.0
    clk_ring            324.3          0.0          0         41.5          0.0

Placement added 306 repair buffers and about 19,000 cells of timing-driven
buffering; 158,978 placed instances with 6,286 taps and end caps, at a
utilization of 61.5%. The floorplan check passes. The worst core paths end
in the color-fetch planner (``u_fetch.u_color_plan.span_ok_q``) and the
lanes' interpolation registers. Not run yet: the clock tree, hold repair,
routing.

The early sign-off check on ``build/flow/3_place.def`` passes (about seven
minutes on eight cores)::

    PASS  exceptions   3 of 3 items passed, 299 s
    PASS  sdc          23 of 23 items passed, 300 s
    PASS  constrained  19 of 19 items passed, 389 s
    figures: timed_endpoints=1.8264e+05 exceptions=18 excepted_endpoints=70577
    SIGNOFF PARTIAL splitter (not signed off)
