21: equivalence of the netlists with the RTL
============================================

``make equivalence`` proves the synthesized netlist against a reference
written from the same RTL, with the inner stages of the same synthesis as
hints; ``make equivalence_routed`` does the same for the back end's
netlist. Both take ``scan_out`` off the reference and off a copy of the
netlist, hold ``scan_en`` at 0, list the four clocks and turn the control
rule off. All runs used 4 threads.

Synthesis with stages
---------------------

The RTL engineers' working tree, copied aside (the runs in the tables
below), synthesized with the stages in 44 s: 125,117 cells, 34,471 registers, 219 MB of stages. The netlist
with stages is the netlist without them: the RTL of the routed netlist
(below) gave a file byte for byte equal to the back end's copy of its
synthesis, with and without ``-stages``.

Jobs tried on the synthesized netlist
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Job
     - Exit
     - Wall time
     - Outcome
   * - ``mode: replace``, ``golden_x: free`` (the reference's template)
     - 2
     - 9 min 35 s
     - no relation between the registers was found; 913 register bits
       of the reference have no partner (unread bits that synthesis
       dropped, such as the five low bits of each base address)
   * - ``registers: paired``, ``golden_x: free``
     - 2
     - about 4 min
     - 9,312 points apart with registers paired by name or behaviour,
       55,117 registers without partner
   * - ``mode: reset``, all four resets low together for 16 ticks,
       ``golden_x: dont_care``
     - 0
     - 36 s (32 s in the checker, 3.7 GB)
     - EQUIVALENT, 5,651 compare points, certificate accepted

``golden_x: dont_care`` is taken because the reference's findings name x:
two reads in ``split_filter.sv`` and ``frame_writer.sv`` that can pass the
end of their arrays. With ``registers: paired``, both ``golden_x:
dont_care`` and ``unread: spare`` are refused (exit 4). The job in
``tools/equivalence.yaml`` is the third. It passed again on commit
``dea136c`` (124,655 cells) in 36 s.

Bad case
--------

The first bad netlist turned the first ``AND2x2`` of the file into an
``OR2x2``, a gate deep in the data path. The check did not pass it, but
ended with no answer (exit 2) after 1,466 s, when the search used up its
share of the budget. ``make equivalence_bad`` now turns the ``AND2x2``
that drives ``axi_bready`` into an ``OR2x2``: exit 1 in 238 s, difference
on ``axi_bready`` with a witness of 33 frames, and the checker names that
gate as the suspect. The target passes only on exit 1.

Routed netlist
--------------

``build/backend/6_final.v`` is not of the current RTL. Its copy of the
synthesized netlist was re-made byte for byte from the RTL of commit
``eb768ab`` with the synthesis script of ``90bc0bc`` and the constraints
of ``c44801a``, so the routed netlist was proved against that RTL, with
stages from a synthesis of the same RTL by the current script:

.. list-table::
   :header-rows: 1

   * - Hints
     - Exit
     - Wall time
     - Outcome
   * - stages of the current script on that RTL
       (``make equivalence_routed``)
     - 2
     - 23 min (1,379 s in the checker, 6.5 GB)
     - no answer: the search for a relation used up its share at
       1,374 s; 7,757 registers without partner, 26,243 points apart
       with registers paired by name or behaviour, among them
       ``axi_arvalid`` and ``axi_awvalid``
   * - stages of the synthesis that made the netlist, 900 s budget
     - 1
     - 13 min (792 s in the checker, 3.5 GB)
     - NOT-EQUIVALENT on ``ring_out_valid``, with a witness of 34
       frames that the checker marks incomplete and that leans on a race
       between clock edges (``$race`` = 1); 11,406 registers without
       partner

The routed netlist has 131,828 compare points against 74,593 in the
synthesized one. The checker points at copies and cloned clock gates;
which of the scan flops, lockup latches, clock tree cells or hold cells
keep it from pairing the registers is not yet known. The difference on
``ring_out_valid`` needs edges of two clocks at once and is not yet shown
to be a fault of the layout; run 13 already times a path from
``rst_ring_n`` to that port. The routed netlist is not proved.

A fresh back end on the current RTL stopped at scan stitching: "chain
ending on u_ring_node.u_error_sync.stage_1$_DFF_P_ could not be
reordered". The placement before it ran.

Routed netlist of run 15
------------------------

After run 15 made a routed netlist of the current RTL, ``make
equivalence_routed`` ran on it with the stages of the current synthesis::

    FAIL no answer for build/backend/6_final.v (1341 s)

It stays out of CI and open in ``signoff/pending``.
