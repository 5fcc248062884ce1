01: trial synthesis of the landed units
=======================================

The units of the RTL landed before its top module, so each was synthesized
alone at the slow corner against a 677.9 ps clock, with the same libraries
and barred cells as the flow, to see where the design stands against the
plan's 85,000 cells. Figures are the synthesis tool's own estimate,
with the memories' area included where a unit holds them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Registers
     - Slack (ps)
   * - lane
     - 4
     - 8,335
     - 1,282
     - +6
   * - matcher
     - 1
     - 17,568
     - 3,879
     - +1
   * - split_filter
     - 1
     - 11,218
     - 3,799
     - +4
   * - color_window
     - 2
     - 10,072
     - 2,165
     - met
   * - frame_writer
     - 1
     - 7,932
     - 4,305
     - met
   * - fetch_color
     - 1
     - 7,755
     - 1,607
     - +4
   * - luma_window
     - 1
     - 5,291
     - 1,742
     - met
   * - vote
     - 1
     - 4,777
     - 1,238
     - +1
   * - fetch_vectors
     - 1
     - 4,747
     - 1,538
     - met
   * - lane_control
     - 1
     - 3,844
     - 854
     - +1
   * - other nine units
     - 1
     - 9,545
     - 2,830
     - met

The sum is about 126,000 cells at ``LANES`` = 4, against the plan's 85,000
and the sign-off machine's ceiling of about 110,000 on ASAP7 (the locked
``cells`` bar is 170,000, so the size check itself passes). Lanes are
smaller than planned (8,300 cells each against 15,000); the color windows,
the matcher and the frame writer are larger. Flat synthesis of the whole
top may share some logic, so the figure is to be confirmed once
``rtl/splitter.sv`` lands. With ``LANES`` = 2 the estimate is about
109,500.

The standard-cell area of the units is about 15,500 um2, against 12,800 in
the plan. The floorplan script derives the outline from the synthesized
area, so the core grows with it (about 440 x 220 um at this size) and the
macro groups keep their places relative to the core edges.

Not run: the top, which was not yet written, and placement of the real
RTL.
