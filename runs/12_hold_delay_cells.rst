12: hold repair with delay cells
================================

``flow/repair_post_cts.tcl`` repairs hold with one scene joining at a time
(functional SS, functional FF, shift SS, shift FF), so each cell is booked to
the first mode and corner that needed it (``build/backend/hold_buffers.txt``).

Left to its own choice, the repair strung ``BUFx2`` and ``BUFx4`` cells.
Most of them sat in front of the memories' inputs, which need 50 ps of
hold at every corner, and a BUFx2 gives about 11 ps at FF for 0.073 um2
where an HB4xp67 gives 29 ps for 0.102 um2. With only the HB delay cells
(RVT) offered during hold repair, the total halved:

.. list-table::
   :header-rows: 1

   * - Hold cells
     - Cells
     - Area
     - Share of standard-cell area
   * - BUFx2 and BUFx4 (repair's choice)
     - 18,974
     - 1,579.6 um2
     - 6.97%
   * - HB1 to HB4 only
     - 11,373
     - 785.4 um2
     - 3.59%

A second hold repair on the global routes (margin 5 ps) added 3,979 cells,
which raised the routed total to 4.68% (run 13). Most of them pad ends that
met hold by less than the margin. A margin of 0 on the routes was not
tried. Delay cells that the repair put on wide nets broke the slew limit
(479 pins, up to 926 ps against 320 ps), so slew and load repair now follows
each hold repair, and 3 pins remain.
