38: the release 1.3 ECO's first sign-off, stopped on three faults
=================================================================

``make signoff`` on a clean clone of commit 0bbd689 (standard grade), alone
on the machine. The base build rebuilt release 1.2's routed DEF exactly
(MD5 d3f5192c...), the ECO stage added 264 cells (232 copied gates, 15
flops, the rest repair cells) and removed 43, and the stage's own figures
were setup +15.8 ps at SS and hold +10.2 ps at FF on the flow's extraction,
with no router violation. The sign-off run then failed:

.. code-block:: text

   FAIL  electrical   8 of 13 items passed
         fail slew/func/SS: 25 pins over; worst eco1_cell126/A1 0.4738 ns (at most 0.32)
         fail port_buffers: 5 ports meet logic with no buffer or pad between:
              axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1], axi_rvalid
   FAIL  parasitics   0 of 3 items passed
         fail SS: 39 of 157047 loaded nets have no or partial parasitics (unrouted or open?):
              _068854_, _075780_, clknet_leaf_461_clk_core, clknet_leaf_467_clk_core, ...
   ERROR power        the parasitics do not fit the layout
         (net u_pass_control.error_hold\[4\]$_DFF_P_ not found)
   ERROR ir           (the same)

Everything else that had run passed, among them ``frozen`` (7 of 7,
with 33 clock-tree and 52 placement changes allowed by the exceptions),
``equiv``, ``rtl``, ``bench``, ``coverage``, ``mutants``, ``slack``,
``lvs`` and ``drc``. The run was stopped before ``routing``, ``goals`` and
the project checks.

Causes, each fixed in the stage (commit 690b611):

* The 15 new flops were created with plain brackets in their names, where
  the database keeps the synthesized names' brackets escaped. The DEF then
  wrote them as bus bits, so sign-off's extraction lost every net that
  touches them (their clock leaves, scan links and outputs) and its power
  run found a net where the layout has a cell. They are now created with
  escaped names.
* The cones were copied whole down to registers and ports, so each copy of
  a synchronous reset brought its own copy of the reset bypass multiplexer,
  loading the test-mode buffer net with a branch 180 um long (0.47 ns of
  slew at SS). The stage now reuses a routed net wherever both cones rest
  on the same 16 leaves or fewer and agree on all their combinations, which
  shares the bypasses, decodes and the like and is exact. The copied gates
  went from 232 to 108.
* Whole-cone copies also started at the raw port nets, in front of the
  ports' input buffers. Ports now come last among equal nets, behind their
  buffers.

An earlier trial, before this run, reused routed nets by equal values on
random vectors alone. Its routed netlist differed from the patched
netlist at ``u_panel_out.underrun_flag`` on a comparator pattern that
random vectors miss, which the routed equivalence check found; that is why
reuse now needs the exhaustive check.
