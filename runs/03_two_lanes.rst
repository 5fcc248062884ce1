03: two lanes, and the full adder barred
========================================

The first placement with four lanes (run 02) gave 133,392 cells, far above
the plan's 85,000 and above the size at which a whole sign-off run fits this
machine. Two lanes came nearest the plan, so ``LANES`` is 2 from here on. Two
lanes still carry the sustained rate: the bench's workload gives 1407 4K
pixels per 1000 core cycles against the 1350 needed.

The first two-lane placement was worse than the four-lane one::

    cells 110643, registers 31306
    clk_core  setup_wns -666.2  setup_tns -30637.2  failing 513

    _153711_/CON (FAx1_ASAP7_75t_SL)   slew 355.5   193.4 ps
    _154154_/SN  (FAx1_ASAP7_75t_SL)   slew 458.2   364.7 ps

Synthesis had mapped the lanes' multipliers onto ``FAx1``, the kit's only
full adder, which is too weak for the wires between the lane and its
registers, and repair cannot size it up. The synthesis script now bars it, so
adders are built from gates that repair can size.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - clk_core WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - 03a, FAx1 allowed
     - 110,643
     - -666.2
     - -30,637
     - 513
   * - 03b, FAx1 barred
     - 116,285
     - -224.7
     - -21,540
     - 420

After the change 389 of the 420 failing endpoints were in the lanes, with
the horizontal weight register fanning out to 120 gates: the path spent
445 ps in buffering before the first product.
