43: full-width cases under release 1.3's and release 1.4's fetch budgets
========================================================================

The bench runs behind the choice of release 1.4's fetch budget (``P`` 104,
``F`` 102, ``C0`` 408), made before run 40 on release 1.3's RTL (``P``
112, ``F`` 89, ``C0`` 668) and on the patched RTL of commit 9f67cc3. The
specification's Budgets section derives the budget and gives release 1.4's
figures alone; this record keeps the comparison. Run 42's full-width runs
on the standard grade (1488, 1518, 1528, 1511, 1479 and 1490 pixels per
1000 core cycles) repeat this table's two-lane 1.475 GHz figures for
release 1.4.

Each full-width case ran once as ``+test=workload +case=NAME +cases=DIR
+latency_ns=400`` through ``scripts/check_bench_wide``, with the testbench
built in Verilator as ``tools/bench_sim.sh`` builds it and ``-GLANES=4``
for four lanes, at 677.9 ps (295 fabric cycles of latency) and 625.0 ps
(320 fabric cycles). Every run passed the bit-exact compare against the
cases of its own model, release 1.3's model for release 1.3's RTL and
release 1.4's for release 1.4's. The charges are the model's, summed over
every block of the pass, and the fallback counts do not depend on the grade
or the lane count. In the table each cell gives release 1.3's figure (``P``
112, ``F`` 89, ``C0`` 668) and then release 1.4's, both at ``K`` = 3. The
first four columns are pixels per 1000 core cycles, and figures below the
goal of 1350 are in bold.

.. list-table:: Full-width cases, release 1.3 / release 1.4
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Case
     - 2 lanes, 1.475 GHz
     - 2 lanes, 1.6 GHz
     - 4 lanes, 1.475 GHz
     - 4 lanes, 1.6 GHz
     - Fallback blocks (of 1920)
     - Beats charged a block
   * - wide_pan
     - 1488 / 1488
     - 1477 / 1477
     - 2071 / 2071
     - 1924 / 1924
     - 0 / 0
     - 89.6 / 102.5
   * - wide_alternating
     - 1363 / 1518
     - 1350 / 1507
     - 1651 / 2249
     - 1531 / 2130
     - 620 / 1826
     - 114.4 / 105.5
   * - wide_swing_x
     - 1457 / 1528
     - 1427 / 1514
     - 1903 / 2182
     - 1796 / 2069
     - 903 / 1416
     - 103.6 / 105.4
   * - wide_swing_y
     - 1364 / 1511
     - 1350 / 1499
     - 1631 / 2237
     - 1513 / 2094
     - 830 / 1643
     - 114.6 / 105.6
   * - wide_alternating_128
     - 1390 / 1497
     - 1359 / 1483
     - 1747 / 2119
     - 1628 / 2000
     - 943 / 1569
     - 106.1 / 105.3
   * - wide_alternating_174
     - **1333** / 1479
     - **1298** / 1462
     - 1624 / 2077
     - 1514 / 1960
     - 936 / 1493
     - 111.8 / 105.3
   * - wide_random_174
     - 1392 / 1490
     - 1369 / 1476
     - 1641 / 2077
     - 1526 / 1931
     - 612 / 1028
     - 114.6 / 105.6
