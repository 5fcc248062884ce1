40: release 1.4's first sign-off runs, stopped on two faults
==========================================================

Two ``make signoff SIGNOFF_ARGS=--record`` runs of the standard grade on
clean clones, and a partial sign-off run of the fast grade's ECO trial,
before the layout of run 41.

Attempt 1, commit b9d73d0. The base and both ECOs built as in the trials
(eco1's DEF 2745f4fa..., release 1.3's; eco2 681 cells added, 378 removed,
1,090 nets touched). Sign-off's gate-level simulation failed to build the
bench against both netlists:

.. code-block:: text

   ERROR gatesim      0 of 2 items passed, 418 s
         error synth/build: the bench does not build: %Error-PINNOTFOUND:
         build/eco2/src/tb/splitter_tb.sv:52:6: Parameter not found: 'LANES'

The testbench patch passed its ``LANES`` parameter to the splitter, and a
synthesized netlist has no parameters. The run was stopped. The bench now
takes its lane count from the macro ``BENCH_LANES`` and gives the splitter
a parameter only then (commits cc7198c and 2b69580). ``signoff run --only
gatesim`` on the trial layout then passed 24 of 24 items.

Attempt 2, commit 2b69580. Before it was stopped it had passed ``lock``,
``design``, ``structure``, ``frozen`` (7 of 7), ``bench`` (18 of 18),
``crossings`` (10 of 10, the ring reset pin's new synchronizer among
them), ``placement``, ``coverage`` and ``lvs``.

Meanwhile ``signoff run signoff/splitter_fast_eco2.toml --only
frozen,goals,slack,electrical,clocks,equiv,rtl`` on the fast grade's trial
(the same sources) passed ``frozen``, ``slack`` (36 of 36, setup +14.5 ps
and hold +6.9 ps), ``electrical`` (13 of 13), ``equiv`` (6 of 6) and
``rtl`` (7 of 7), and failed ``clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 4499 s
         fail slew/func/TT: 65.295 ps (at most 60), u_panel_out.h_active_copy[10]$_DFFE_PP_/CLK; 96 of 35025 pins over

The netlist comparison gave every added register the clock leaf of the
register with the longest common name, so the 32 copies of each timing
pair went onto the leaf of ``u_panel_out.h`` or ``u_panel_out.v``: two
panel leaves carried 48 sinks each, against 16 to 20 on the others, on both
grades. The standard grade's layout had the same two leaves, so attempt 2
was stopped too. The comparison now spreads the added registers of one
clock over its leaf nets, at most six to a leaf where the leaves allow it
(commit 7314e7f). eco1's holds, five to a leaf, keep their leaves and its
DEF is unchanged; on eco2 the largest panel leaf carries 24 sinks, and the
stage adds 840 cells (more hold and slew repair for the copies' longer
clock and data wires), removes 378 and touches 1,271 nets.

Not run on these layouts: ``routing``, ``drc``, ``power``, ``ir``,
``goals`` and the project checks.
