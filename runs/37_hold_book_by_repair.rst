37: the hold-cell book charged by repair
========================================

The hold-cell book that the flow writes (``hold_buffers.txt``) charged the
later repairs' setup and slew buffers to every scene as hold cells, so the
hold table that goes to the top-level owner gave upper bounds (design
review U8). ``scripts/hold_area`` and ``scripts/check_cells`` now charge
each cell to the repair that inserted it, which the resizer's instance
name tells: ``hold`` for hold padding, ``rebuffer`` for setup repair and
``load_slew`` for slew and load repair, the only prefixes in either
layout; any other name fails the check. The counts of ``hold`` cells
match the repair logs' counts. The flow was not changed.

Two things came to light. The book's master column is out of date for the
1,337 (standard) and 1,139 (fast) hold cells that later repairs resized
into BUFx cells, so the scripts take every area from the final DEF. And
the post-CTS stage's last slew repair pads hold where its own resizing
broke it, after the book is closed: 1,371 such cells (111.7 um2) in the
standard layout and 763 (64.4 um2) in the fast one were in no book. The
old scripts ignored them; they now form a row of their own, charged to
every scene like the other all-scene repairs. Both scripts' failing cases
gained a book line with an unknown name, which they must report.

Both scripts, old (de1fc6f) and new, on release 1.2's layouts (standard:
run 35's build; fast: run 33's attempt 6), share of the standard-cell area
(24,807.8 and 25,194.0 um2):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Scene
     - Standard, before
     - Standard, after
     - Fast, before
     - Fast, after
   * - func SS
     - 1.39%
     - 1.79%
     - 2.02%
     - 2.16%
   * - func FF
     - 2.92%
     - 3.32%
     - 3.39%
     - 3.53%
   * - shift SS
     - 1.17%
     - 1.57%
     - 1.63%
     - 1.76%
   * - shift FF
     - 1.23%
     - 1.63%
     - 1.63%
     - 1.77%
   * - every cell once
     - 3.24%
     - 3.64%
     - 3.82%
     - 3.96%

Taking the setup and slew buffers out lowers each share by 0.05 (standard,
117 cells, 12.0 um2) and 0.12 points (fast, 328 cells, 29.9 um2). Counting
the unbooked hold cells raises it by 0.45 and 0.26 points, so the shares
went up. Every figure stays far under 6%. A scene's share is still an
upper bound, because the global-route and routed repairs work on all four
scenes at once and their cells are charged to each; the total counts each
cell once. Not counted: about 225 (standard) and 306 (fast) port and setup
buffers that hold repair sized up into delay cells, under 0.1%.
