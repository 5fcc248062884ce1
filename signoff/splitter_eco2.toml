# Release 1.4 of the 1.475 GHz grade: the port fixes and the re-derived fetch budget, as an ECO on release
# 1.3's routed layout (eco/, specification section "Port fixes and fetch budget"). The limits are the grade's own.
include = ["signoff/splitter.limits.toml", "signoff/splitter_common.toml"]
design = "build/eco2/src/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "standard" }

[files]
synth = "build/eco2/flow/1_synth.v"
def = "build/eco2/backend/6_final.def"
gds = "build/eco2/backend/6_final.gds"

# The ring reset pin also reaches pass control, whose flag holds start at its fall
[[crossing]]
scheme = "synchroniser"
from = ["rst_ring_n"]
to = ["u_pass_control.u_ring_pin_sync.*"]
reason = "the ring reset pin's level into the core through a two-flop synchronizer, so that the flag holds are loaded from the pin's fall rather than from the ring domain's synchronized reset"

# The start is release 1.3's routed layout, which make rebuilds exactly from the frozen sources and eco1.
# The removed cells below are those of the ECO stage's netlist comparison (build/eco2/backend/reports/cones.txt),
# written into this list by eco/frozen_except.py.
[frozen]
start = "build/eco1/backend/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_panel_out.h_active_copy*",
  "u_panel_out.h_total_copy*",
  "u_panel_out.v_active_copy*",
  "u_panel_out.v_total_copy*",
  "u_panel_fifo.read_filled*",
  "u_pass_control.u_ring_pin_sync*",
  "u_pass_control.error_hold*5*",
  "u_pass_control.abandoned_hold*5*",
  "u_pass_control.underrun_hold*5*",
  "_150599_",
  "_156395_",
  "_156396_",
  "_156397_",
  "_156398_",
  "_165349_",
  "_165935_",
  "_165936_",
  "_169769_",
  "_183287_",
  "_183288_",
  "_183290_",
  "_183293_",
  "_183294_",
  "_183295_",
  "_183296_",
  "_183297_",
  "_183298_",
  "_183299_",
  "_183301_",
  "_183302_",
  "_183303_",
  "_183304_",
  "_183305_",
  "_183306_",
  "_183307_",
  "_183308_",
  "_183309_",
  "_183310_",
  "_183311_",
  "_183312_",
  "_191551_",
  "_191628_",
  "_191629_",
  "_191630_",
  "_191639_",
  "_191640_",
  "_191641_",
  "_191642_",
  "_191643_",
  "_191644_",
  "_191645_",
  "_191646_",
  "_191647_",
  "_191814_",
  "_191815_",
  "_191903_",
  "_191904_",
  "_192091_",
  "_194373_",
  "_194374_",
  "_194375_",
  "_194376_",
  "_194377_",
  "_194378_",
  "_194379_",
  "_194380_",
  "_194381_",
  "_194405_",
  "_194406_",
  "_194407_",
  "_194444_",
  "_194445_",
  "_195460_",
  "_195461_",
  "_195462_",
  "_195463_",
  "_195464_",
  "_195465_",
  "_195731_",
  "_195758_",
  "_195770_",
  "_195893_",
  "_195894_",
  "_195895_",
  "_195896_",
  "_195897_",
  "_195898_",
  "_195899_",
  "_195900_",
  "_195901_",
  "_195902_",
  "_195903_",
  "_195904_",
  "_195905_",
  "_195906_",
  "_195907_",
  "_195908_",
  "_195909_",
  "_195910_",
  "_195911_",
  "_195912_",
  "_195913_",
  "_195914_",
  "_195915_",
  "_195916_",
  "_195917_",
  "_195918_",
  "_195919_",
  "_195920_",
  "_195921_",
  "_195922_",
  "_195923_",
  "_195926_",
  "_195927_",
  "_195928_",
  "_195929_",
  "_195945_",
  "_195951_",
  "_195952_",
  "_195956_",
  "_195957_",
  "_195958_",
  "_195959_",
  "_195960_",
  "_195961_",
  "_195962_",
  "_195963_",
  "_195964_",
  "_195965_",
  "_195966_",
  "_195967_",
  "_195968_",
  "_196003_",
  "_196022_",
  "_196023_",
  "_196187_",
  "_196188_",
  "_196189_",
  "_197910_",
  "_197911_",
  "_201387_",
  "_201691_",
  "_201717_",
  "_201718_",
  "_201719_",
  "_201720_",
  "_201721_",
  "_201724_",
  "_201725_",
  "_201726_",
  "_201727_",
  "_201728_",
  "_201729_",
  "_201730_",
  "_201731_",
  "_201842_",
  "_201843_",
  "_202935_",
  "_202936_",
  "_202972_",
  "_202975_",
  "_202976_",
  "_202977_",
  "_203624_",
  "_204055_",
  "_204056_",
  "_204057_",
  "_205087_",
  "_205088_",
  "_205089_",
  "_205090_",
  "_209092_",
  "_209093_",
  "_209094_",
  "_209269_",
  "_209270_",
  "_209271_",
  "_209272_",
  "_209273_",
  "_209274_",
  "_209275_",
  "_209276_",
  "_209871_",
  "_209872_",
  "_209874_",
  "_209875_",
  "_209876_",
  "_209877_",
  "_209878_",
  "_209879_",
  "_210594_",
  "_210595_",
  "_212597_",
  "_212598_",
  "_212599_",
  "_212600_",
  "_212601_",
  "_212602_",
  "_212603_",
  "_212604_",
  "_212605_",
  "_212606_",
  "_212607_",
  "_212608_",
  "_212609_",
  "_212610_",
  "_212611_",
  "_212612_",
  "_212613_",
  "_212614_",
  "_212615_",
  "_212616_",
  "_212617_",
  "_212618_",
  "_212619_",
  "_212936_",
  "_213265_",
  "_213266_",
  "_213267_",
  "_213268_",
  "_215346_",
  "_215347_",
  "_215348_",
  "_215349_",
  "_215350_",
  "_215351_",
  "_215352_",
  "_215353_",
  "_215354_",
  "_215355_",
  "_215356_",
  "_215359_",
  "_215360_",
  "_215361_",
  "_215362_",
  "_215363_",
  "_215365_",
  "_215615_",
  "_215616_",
  "_215752_",
  "_215901_",
  "_215902_",
  "_216055_",
  "_216071_",
  "_216072_",
  "_216073_",
  "_216749_",
  "_216871_",
  "_218040_",
  "_218436_",
  "_218437_",
  "_218438_",
  "_218439_",
  "_218440_",
  "_218449_",
  "_218480_",
  "_219163_",
  "_219420_",
  "_219421_",
  "_219422_",
  "_219423_",
  "_219424_",
  "_219425_",
  "_219426_",
  "_219427_",
  "_219428_",
  "_219429_",
  "_219430_",
  "_219431_",
  "_219432_",
  "_219433_",
  "_219434_",
  "_219435_",
  "_219436_",
  "_219437_",
  "_219438_",
  "_219439_",
  "_219440_",
  "_219441_",
  "_219442_",
  "_219443_",
  "_219444_",
  "_219445_",
  "_219446_",
  "_219447_",
  "_219448_",
  "_219449_",
  "_219450_",
  "_219451_",
  "_219452_",
  "_219453_",
  "eco1_cell100",
  "eco1_cell102",
  "eco1_cell106",
  "eco1_cell108",
  "eco1_cell110",
  "eco1_cell112",
  "eco1_cell114",
  "eco1_cell116",
  "eco1_cell118",
  "eco1_cell120",
  "eco1_cell122",
  "eco1_cell124",
  "eco1_cell126",
  "eco1_cell128",
  "eco1_cell130",
  "eco1_cell132",
  "eco1_cell134",
  "eco1_cell136",
  "eco1_cell138",
  "eco1_cell140",
  "eco1_cell142",
  "eco1_cell144",
  "eco1_cell146",
  "eco1_cell148",
  "eco1_cell150",
  "eco1_cell152",
  "eco1_cell154",
  "eco1_cell156",
  "eco1_cell158",
  "eco1_cell160",
  "eco1_cell162",
  "eco1_cell164",
  "eco1_cell168",
  "eco1_cell172",
  "eco1_cell20",
  "eco1_cell22",
  "eco1_cell24",
  "eco1_cell26",
  "eco1_cell28",
  "eco1_cell30",
  "eco1_cell32",
  "eco1_cell34",
  "eco1_cell36",
  "eco1_cell38",
  "eco1_cell40",
  "eco1_cell42",
  "eco1_cell44",
  "eco1_cell48",
  "eco1_cell50",
  "eco1_cell52",
  "eco1_cell54",
  "eco1_cell56",
  "eco1_cell58",
  "eco1_cell68",
  "eco1_cell70",
  "eco1_cell72",
  "eco1_cell74",
  "eco1_cell76",
  "eco1_cell78",
  "eco1_cell80",
  "eco1_cell82",
  "eco1_cell84",
  "eco1_cell86",
  "eco1_cell88",
  "eco1_cell90",
  "eco1_cell92",
  "eco1_cell94",
  "eco1_cell98",
  "hold41693",
  "hold44144",
  "load_slew44719",
  "load_slew44720",
  "load_slew44722",
  "load_slew44723",
  "load_slew44724",
  "load_slew44725",
  "rebuffer10326",
  "rebuffer10327",
  "rebuffer10868",
  "rebuffer10914",
  "rebuffer10915",
  "rebuffer10916",
  "rebuffer10917",
  "rebuffer10920",
  "rebuffer18313",
  "rebuffer19165",
  "rebuffer24974",
  "rebuffer24975",
  "remap30495",
  "remap30496",
  "remap30500",
  "remap30502",
  "remap30503",
  "remap30507",
  "remap30509",
  "remap30510",
  "remap30511",
  "remap30514",
  "u_vote.choice_charge[2][7]$_DFF_P__25427",
  "u_vote.choice_charge[2][8]$_DFF_P__25429",
  "u_vote.choice_charge[2][9]$_DFF_P__25431",
  "u_vote.left_zero$_DFFE_PP_",
  "u_vote.own_zero$_DFF_P_"
]
reason = "The new registers (the panel output's timing copies, the FIFO's start level, the ring reset pin's synchronizer and the top bit of each flag hold) join the clock leaf nets of their neighbours. The other names are the cells of the old cones that the change leaves without a load, which the ECO stage removes."

# The ECO's own targets (specification, Port fixes and fetch budget)
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 5000

[[goal]]
figure = "nets_rerouted"
max = 2000
