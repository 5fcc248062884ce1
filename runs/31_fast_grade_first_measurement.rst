31: release 1.1's layout timed at the 1.6 GHz grade's clocks
=============================================================

What was run
------------

The first measurement for the faster speed grade, before any change for
it. Release 1.1's routed database was rebuilt with ``make gds`` from a
clean checkout of commit e179ef3 (release 1.1 with the faster grade's
limits copied in), into an empty build folder. Its final DEF has the same
MD5 as run 30's (bc3d8233...), so this is run 30's layout.

``flow/report_classes.tcl`` (``make path_classes CLASSES_GRADE=fast``)
then timed it with ``constraints/func.sdc`` and ``constraints/shift.sdc``
at ``GRADE=fast``: a 625.0 ps core clock, the fabric at 1250.0 ps, the
crossing bounds at 625.0 ps, and every other constraint as at 1.475 GHz.
One session a corner (SS, then FF), both modes, parasitics extracted
from the routed wires by the flow's extraction rules (not sign-off's), and
each endpoint within 150 ps of failing sorted into the class of its worst
path. A class missing from a row has no endpoint within 150 ps.

Results
-------

Setup at SS (ps; endpoints past 0, -10, -30, -60 ps):

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 10 10 10

   * - Class
     - Worst
     - < 0
     - < -10
     - < -30
     - < -60
   * - Core register to register (``clk_core``), worst at
       ``gen_lane[0].u_lane.across_product_q``
     - -32.6
     - 251
     - 72
     - 1
     - 0
   * - Core to fabric, worst ``u_frame_writer.beat_slot`` to
       ``u_axi_write.w_data``
     - -23.4
     - 24
     - 4
     - 0
     - 0
   * - Fabric to core
     - +1.3
     - 0
     - 0
     - 0
     - 0
   * - Recursion loop (matcher to matcher)
     - +10.2
     - 0
     - 0
     - 0
     - 0
   * - Port registers, AXI inputs at 800 MHz
     - +24.1
     - 0
     - 0
     - 0
     - 0
   * - Macro writes
     - +86.9
     - 0
     - 0
     - 0
     - 0
   * - Macro reads, port outputs, fabric, panel and ring internal,
       crossings (625.0 ps bounds), scan shift
     - above +150
     - 0
     - 0
     - 0
     - 0

Hold is set by the tree and the hold cells, not by the period, and reads
as at 1.475 GHz: the worst at FF is +10.2 ps (a color macro's write data
in both modes, the routed repair's margin), then +12.6 ps on core scan
inputs and +19.5 ps from fabric to core; port registers +26.6 ps (AXI
inputs) and +26.7 ps (AXI outputs).

What it decides
---------------

* 275 endpoints fail setup at SS, all in the core's own paths (251) and
  the core-to-fabric crossing (24), and only one by more than 30 ps. By
  the unit of the endpoint (the report's ``unit`` lines): the enables of
  93 clock gates (the frame writer's tile gates, fed from the split
  filter), the two lanes' interpolation registers (46 and 34), the fetch's
  planners (54), the frame writer (12) and 12 more; the crossing is the
  frame writer's beat slot into the AXI write data register (24).
* Macro reads and writes, the ports, the recursion loop and the crossing
  bounds already meet 625 ps, so neither macro-pin register placement nor
  any RTL change is indicated.
* The first attempt is synthesis and the flow's repair for the tighter
  clock, with no other change: the shortfall (33 ps at most) is about what
  the repair gained between synthesis and routing at 1.475 GHz, and the
  SLVT share (6.8%) leaves room under the 28% cap.

Not checked
-----------

These are the flow's figures, not sign-off's: at 1.475 GHz the flow read
setup 4.9 ps below sign-off (+20.3 against +25.2, run 30) and hold 5.5 ps
above it (+10.2 against +4.7). Every path into or out of a memory rests on
typical-only memory views, so those figures are estimates.
