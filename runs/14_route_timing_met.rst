14: routed with the core clock met at placement
===============================================

The back end ran on run 05's placement (``make backend``), the first
placement that meets every clock. The panel FIFO's halves now have a 16 um
channel between them.

Final timing on extracted parasitics, worst slack in ps (``6_final_timing``)::

    scene       clock        setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    func_slow   clk_core          -7.9         -7.9        1       20.1          0.0        0
    func_slow   clk_fabric        13.8          0.0        0       33.5          0.0        0
    func_slow   clk_panel        543.0          0.0        0       30.4          0.0        0
    func_slow   clk_ring         298.7          0.0        0       28.4          0.0        0
    func_fast   clk_core         173.7          0.0        0       -2.0         -3.3        3
    shift_slow  clk_test        1609.4          0.0        0       20.1          0.0        0
    shift_fast  clk_test        1774.5          0.0        0       -2.0         -3.3        3

Clock trees (``check_clock_tree``), insertion delay at most 323.2 ps::

    clock        corner  sinks  earliest    latest    skew
    clk_core     slow    33366     251.1     323.2    72.1
    clk_fabric   slow      617     275.6     285.6    10.0
    clk_panel    slow      239     155.9     165.5     9.6
    clk_ring     slow      427     105.6     117.5    11.9
    clk_core     fast    33366     172.7     208.4    35.7
    FAIL skew clk_core slow: 72.1 ps over 60 ps (u_color_b.u_bank_7.u_macro/clk
         to u_color_b.u_bank_2.wdata_q[127]/CLK)

The clock network is 2,480 SLVT cells, one Vt class. Hold cells are 4.18% of
the standard-cell area (func FF 2.27%, func SS 0.39%, shift FF 0.36%, shift
SS 0.36%, after routing 0.81%), and SLVT is 5.1% of 157,037 cells. All 16
scan chains shift correctly on the routed netlist.

Global routing overflowed 353 tracks on 347 gcell edges against the 25%
reserve, and none against the real capacity. Detailed routing left 704
violations, every one of them in x 435.9 to 460.2 um and y 2.2 to 34.0 um,
mostly M4 spacing and shorts::

    Metal Spacing 345, Short 184, Lef58EolKeepOut 150, Cut Spacing 11, ...
    DRT-9910 704 violations are left after 4 rounds; this layout does not close

That is the pin edges of both panel FIFO macros: a ``fakeregfile_128x64``
has its 270 pins on M4 at a 0.144 um pitch, half the pitch of the other
memories, so the wider channel of this run did not help. The next try is a
placement keep-out in front of each FIFO pin edge, so that the router has
free tracks below M4 to step each pin out.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS core SS
     - Hold WNS FF
     - Skew core SS
     - Router violations
   * - 13
     - -323.4
     - -18.2
     - 68.2
     - 716
   * - 14
     - -7.9
     - -2.0
     - 72.1
     - 704
