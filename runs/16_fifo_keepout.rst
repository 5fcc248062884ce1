16: a keep-out in front of the panel FIFO (not kept)
====================================================

To give the router room at the register file's dense pin edge, a soft
placement blockage 8 um wide was put in front of each panel FIFO half (a
hard one failed detailed placement, because the row end caps lie under it).
Scan stitching then stopped on this placement::

    chain ending on u_ring_node.u_error_sync.stage_1 could not be reordered

Two synchronizer first stages had come to the end of one chain, and the
reorder only traded their places. The stitch script now moves such flops to
the head of their chain when trading places does not help; placements where
the old reorder worked are stitched as before.

The routed result did not improve, so the keep-out was taken out again:

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Setup WNS core SS
     - Skew core SS
   * - 15
     - 707
     - +5.7
     - 73.9
   * - 16, keep-out
     - 704
     - -16.4 (9 endpoints)
     - 61.7

The violations stay at the pin edges, so they come from the pins' pitch, not
from cells in front of them. Next to try: routing the FIFO pins with a
layer restriction or pin-access settings of the router, or a register file
built from two half-height macros.
