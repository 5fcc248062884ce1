Integration notes
=================

The splitter is one hard block with its own clock trees, grid and scan
chains. This page lists what the SoC's top level must provide and what it
receives.

What the top must provide
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Requirement
   * - AXI read latency
     - At most 400 ns from the address handshake to the first beat at the
       block's port, for every ID. The panel FIFO covers 835 ns of output
       once a refill is issued, and the refill can wait behind 240 other
       beats (325 ns)
   * - AXI read bandwidth
     - The R channel must accept the splitter's reads at 84% of its 23.6
       GB/s on average over a frame. In a still scene the fetch needs about
       56% of it
   * - AXI QoS
     - Reads with ARQOS 15 (panel refills) must not wait behind reads of
       other IDs at the interconnect
   * - AXI tie-offs
     - ARSIZE and AWSIZE 5, ARBURST and AWBURST INCR, AWID 0, cache,
       protection and lock fields at their defaults
   * - Fabric reset
     - The AXI target must be reset with ``rst_fabric_n``, since open
       transactions are lost
   * - Clocks
     - ``clk_fabric`` rising edges aligned with every second ``clk_core``
       rising edge at the block's pins. All clocks enter at the middle of
       the south edge
   * - Supply
     - The block's supply pins are M7 straps in VDD and VSS pairs at a
       5.4 um pitch. The top's M8 straps cross them at least every
       20 um for each rail. The top's grid may drop at most 2% of the supply
       at the block's M7 pins; the block itself is signed off at 1%
   * - Settings ring
     - Node number 5. Panel timing registers are written only while
       ``rst_panel_n`` is asserted

What the top receives
---------------------

GDS, a LEF abstract, Liberty timing models for the slow, typical and fast
corners, the SDC of both modes (``func`` and ``shift``), the routed netlist,
SPEF, and the hold-buffer area by corner and mode. These are built by
``make handoff`` once the block is routed.
