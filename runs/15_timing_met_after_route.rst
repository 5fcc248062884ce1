15: timing met after routing
============================

The panel pins moved up the east edge to start above the panel FIFO, where
they had crossed the FIFO's own pin field, and the flow ran again from the
floorplan through routing (``make flow``, then the back end).

Final timing on extracted parasitics now meets at both corners in both
modes (``6_final_timing``, ps)::

    scene       clock        setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    func_slow   clk_core           5.7          0.0        0       18.0          0.0        0
    func_slow   clk_fabric        38.7          0.0        0       36.1          0.0        0
    func_slow   clk_panel        532.6          0.0        0       30.5          0.0        0
    func_slow   clk_ring         265.0          0.0        0       26.3          0.0        0
    func_fast   clk_core         172.9          0.0        0        0.5          0.0        0
    func_fast   clk_fabric       231.3          0.0        0       11.4          0.0        0
    func_fast   clk_panel        607.2          0.0        0        8.9          0.0        0
    func_fast   clk_ring         464.2          0.0        0        7.2          0.0        0
    shift_slow  clk_test        1629.0          0.0        0       18.0          0.0        0
    shift_fast  clk_test        1777.3          0.0        0        0.5          0.0        0

These are the flow's own figures; the sign-off command's timing check has not
been run on this layout.

Clock trees: insertion delay at most 337.8 ps (core, SS); skew 73.9 ps on
``clk_core`` at SS (48.3 at FF), 13.9, 8.6 and 9.9 ps on the other domains.
The core skew runs between the color macros' clock pins and their own input
and output registers (``u_color_a.u_bank_1.u_macro/clk`` to
``u_color_a.u_bank_3.rdata[80]``), which the tree builder does not balance
against each other. Hold cells are 4.23% of the standard-cell area and SLVT
is 5.5% of 158,518 cells; all 16 chains shift.

Detailed routing still leaves 707 violations, 706 of them at the panel
FIFO's pin edges (x 435.9 to 460.2 um, y 2.2 to 34 um), 600 on M4. Moving
the panel pins did not change them, so they come from the macro itself: its
270 pins stand on every third M4 track, half the pitch of the other
memories. One more (M4 spacing at 18.9, 93.7 um) lies elsewhere.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS core SS
     - Hold WNS FF
     - Skew core SS
     - Router violations
   * - 14
     - -7.9
     - -2.0
     - 72.1
     - 704
   * - 15
     - +5.7
     - +0.5
     - 73.9
     - 707
