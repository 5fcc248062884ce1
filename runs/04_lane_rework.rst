04: lane products halved
========================

The lane's bilinear pairs were rewritten as ``16*a + w*(b-a)``, exactly
equal to ``(16-w)*a + w*b``, so each pair needs one multiplier, and the
weights are registered once per multiplier group. The color planner's span
check now takes its four differences side by side, and the luma planner
registers its slot addresses a cycle early. A random comparison of the old
and new lane over 2,000 cycles found no difference, and the bench passed.

::

    cells 111864, registers 31190
    clk_core  setup_wns -320.9  setup_tns -25781.3  failing 485

    -320.9 u_matcher.tag_column[3][0] -> u_matcher.aligned_search[0][0][3]
    -146.5 gen_lane[1].u_lane.alpha_q[5][0][1] -> gen_lane[1].u_lane.out_pixel[9]
    -133.4 u_split_filter.stage_kind[1] -> u_split_filter.sub_pixel[9]

The blend had also been folded into one multiply and add, which did not fit
the stage, so it went back to two products and a separate sum. The worst
path moved to the matcher's alignment select, which this placement put
farther from its registers than run 03 did (-18.7 ps there). Failing
endpoints by unit: lanes 142, fetch 143, matcher 97, split filter 54,
frame writer 17, lane control 16, others 16. These are being shortened in
the RTL unit by unit.
