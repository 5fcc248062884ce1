# Release 1.4 of the 1.6 GHz grade (make GRADE=fast): the port fixes and the re-derived fetch budget, as an ECO on release
# 1.3's routed layout (eco/, specification section "Port fixes and fetch budget"). The limits are the grade's own.
include = ["signoff/splitter_fast.limits.toml", "signoff/splitter_common.toml"]
design = "build/fast/eco2/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "fast" }

[files]
synth = "build/fast/eco2/flow/1_synth.v"
def = "build/fast/eco2/backend/6_final.def"
gds = "build/fast/eco2/backend/6_final.gds"

# The ring reset pin also reaches pass control, whose flag holds start at its fall
[[crossing]]
scheme = "synchroniser"
from = ["rst_ring_n"]
to = ["u_pass_control.u_ring_pin_sync.*"]
reason = "the ring reset pin's level into the core through a two-flop synchronizer, so that the flag holds are loaded from the pin's fall rather than from the ring domain's synchronized reset"

# The start is release 1.3's routed layout, which make rebuilds exactly from the frozen sources and eco1.
# The removed cells below are those of the ECO stage's netlist comparison (build/fast/eco2/backend/reports/cones.txt),
# written into this list by eco/frozen_except.py.
[frozen]
start = "build/fast/eco1/backend/6_final.def"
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
  "_150499_",
  "_150527_",
  "_150528_",
  "_150529_",
  "_150530_",
  "_150531_",
  "_150533_",
  "_150535_",
  "_155862_",
  "_155863_",
  "_155864_",
  "_155865_",
  "_164841_",
  "_181509_",
  "_181510_",
  "_181511_",
  "_181512_",
  "_181513_",
  "_181514_",
  "_181515_",
  "_181516_",
  "_181518_",
  "_181519_",
  "_181520_",
  "_181521_",
  "_181522_",
  "_181523_",
  "_181524_",
  "_181525_",
  "_181527_",
  "_181528_",
  "_181529_",
  "_181531_",
  "_181532_",
  "_181534_",
  "_181535_",
  "_181536_",
  "_181537_",
  "_181538_",
  "_181539_",
  "_181583_",
  "_181588_",
  "_181602_",
  "_181603_",
  "_181604_",
  "_181605_",
  "_181606_",
  "_181607_",
  "_181608_",
  "_181609_",
  "_181953_",
  "_181954_",
  "_181956_",
  "_181957_",
  "_181958_",
  "_181959_",
  "_181960_",
  "_181961_",
  "_181962_",
  "_181963_",
  "_181964_",
  "_181965_",
  "_181966_",
  "_181967_",
  "_181968_",
  "_181969_",
  "_181970_",
  "_181971_",
  "_181972_",
  "_181973_",
  "_181974_",
  "_181975_",
  "_181976_",
  "_189746_",
  "_190018_",
  "_190555_",
  "_190556_",
  "_193183_",
  "_193184_",
  "_193185_",
  "_193204_",
  "_193205_",
  "_193206_",
  "_194347_",
  "_194348_",
  "_194731_",
  "_194732_",
  "_194733_",
  "_194734_",
  "_194735_",
  "_194736_",
  "_194737_",
  "_194738_",
  "_194739_",
  "_194740_",
  "_194741_",
  "_194742_",
  "_194743_",
  "_194744_",
  "_194745_",
  "_194746_",
  "_194747_",
  "_194748_",
  "_194749_",
  "_194750_",
  "_194751_",
  "_194752_",
  "_194753_",
  "_194754_",
  "_194755_",
  "_194756_",
  "_194899_",
  "_199613_",
  "_199614_",
  "_199615_",
  "_200430_",
  "_200437_",
  "_200442_",
  "_200500_",
  "_200501_",
  "_200502_",
  "_200503_",
  "_200783_",
  "_200784_",
  "_200785_",
  "_200786_",
  "_200787_",
  "_200801_",
  "_200802_",
  "_200809_",
  "_200810_",
  "_200811_",
  "_200812_",
  "_200813_",
  "_200814_",
  "_200815_",
  "_200816_",
  "_200817_",
  "_200829_",
  "_200830_",
  "_200831_",
  "_200832_",
  "_200833_",
  "_200848_",
  "_200914_",
  "_200915_",
  "_200916_",
  "_200917_",
  "_200918_",
  "_200919_",
  "_201511_",
  "_201512_",
  "_201513_",
  "_201514_",
  "_201736_",
  "_201737_",
  "_201738_",
  "_201739_",
  "_201740_",
  "_201741_",
  "_201742_",
  "_201743_",
  "_201744_",
  "_201745_",
  "_201746_",
  "_201754_",
  "_201755_",
  "_201756_",
  "_201757_",
  "_201758_",
  "_201759_",
  "_201760_",
  "_201761_",
  "_201762_",
  "_201763_",
  "_201786_",
  "_201787_",
  "_201788_",
  "_202693_",
  "_202694_",
  "_202722_",
  "_203349_",
  "_203582_",
  "_203583_",
  "_203584_",
  "_203585_",
  "_203586_",
  "_203587_",
  "_203588_",
  "_203589_",
  "_203590_",
  "_203591_",
  "_203592_",
  "_203593_",
  "_203594_",
  "_203595_",
  "_203596_",
  "_203597_",
  "_203598_",
  "_203652_",
  "_203653_",
  "_203654_",
  "_203655_",
  "_203656_",
  "_203657_",
  "_203658_",
  "_203659_",
  "_203660_",
  "_203661_",
  "_203662_",
  "_203663_",
  "_203664_",
  "_203665_",
  "_203666_",
  "_203667_",
  "_206109_",
  "_206841_",
  "_206842_",
  "_206997_",
  "_206998_",
  "_206999_",
  "_207000_",
  "_207001_",
  "_207824_",
  "_207825_",
  "_207826_",
  "_207827_",
  "_208512_",
  "_208557_",
  "_209412_",
  "_210421_",
  "_210422_",
  "_210423_",
  "_210424_",
  "_210425_",
  "_210426_",
  "_210427_",
  "_210428_",
  "_210429_",
  "_210430_",
  "_210431_",
  "_210432_",
  "_210433_",
  "_210434_",
  "_210435_",
  "_210436_",
  "_210437_",
  "_210438_",
  "_210439_",
  "_210440_",
  "_210441_",
  "_210442_",
  "_210443_",
  "_210444_",
  "_210445_",
  "_210446_",
  "_210447_",
  "_210448_",
  "_210449_",
  "_210450_",
  "_210451_",
  "_210452_",
  "_210453_",
  "_210454_",
  "_210496_",
  "_212557_",
  "_213729_",
  "_213730_",
  "_213731_",
  "_213732_",
  "_213733_",
  "_213734_",
  "_213735_",
  "_213736_",
  "_213737_",
  "_213738_",
  "_214269_",
  "_214270_",
  "_214271_",
  "_214285_",
  "_215582_",
  "_215583_",
  "_215584_",
  "_215585_",
  "_215586_",
  "_215587_",
  "_215588_",
  "_215589_",
  "_215590_",
  "_215591_",
  "_215592_",
  "_215593_",
  "_215594_",
  "_215595_",
  "_215596_",
  "_215597_",
  "_215621_",
  "_217103_",
  "_217104_",
  "_217105_",
  "_217108_",
  "eco1_cell100",
  "eco1_cell104",
  "eco1_cell106",
  "eco1_cell108",
  "eco1_cell110",
  "eco1_cell112",
  "eco1_cell114",
  "eco1_cell116",
  "eco1_cell118",
  "eco1_cell120",
  "eco1_cell124",
  "eco1_cell126",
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
  "eco1_cell166",
  "eco1_cell170",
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
  "eco1_cell46",
  "eco1_cell48",
  "eco1_cell50",
  "eco1_cell52",
  "eco1_cell54",
  "eco1_cell56",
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
  "eco1_cell96",
  "eco1_cell98",
  "hold48886",
  "load_slew50234",
  "load_slew50235",
  "load_slew50236",
  "rebuffer10886",
  "rebuffer10887",
  "rebuffer11630",
  "rebuffer11631",
  "rebuffer11632",
  "rebuffer11676",
  "rebuffer11677",
  "rebuffer19050",
  "rebuffer19051",
  "rebuffer19152",
  "rebuffer30877",
  "rebuffer31536",
  "rebuffer31537",
  "u_vote.choice_charge[2][7]$_DFF_P__26600",
  "u_vote.choice_charge[2][8]$_DFF_P__26605",
  "u_vote.choice_charge[2][9]$_DFF_P__26606",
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
