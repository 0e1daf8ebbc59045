include = "signoff/fhgw_lane.limits.toml"
design = "eco/fhgw_lane_eco.json"

# The layout ECO's outputs (make eco-lane, eco-lane-views); synth is its edited netlist, the frozen netlist with
# the patched RTL's cones copied in and the dead gates swept, as written before placement.
[files]
synth = "build/eco_lane/eco_edit.v"
def = "build/eco_lane/6_final.def"
gds = "build/eco_views/fhgw_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhgw_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhgw_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the ECO's new flops are scan flops stitched into the frozen chains by the layout ECO"

# One budget for all eight placements: the top's side of each lane port gets 40% of the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3616]
output_ns = [0.0, 0.3616]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The ECO keeps the frozen lane's ports, the shapes and order of their pins and the outline, so that the eight
# placements in the frozen top take it unchanged, and every frozen cell where it stands. Frozen wires are kept too
# but for the changed nets and those over new pins, which are not held here (see runs/eco-layout-3.rst).
# The except list is written by eco/frozen_except.py from the frozen and the ECO layouts (make eco-frozen-table).
[frozen]
start = "build/lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO removes the frozen cells that drive nothing once the changed cones are replaced, and adds flops and clock cells to the tree: the noise unit, its request stages and read captures (u_noise*), the new bits of the lane word and its copies, and its own clock leaves, middle buffers and the copy of one clock gate (eco_clock_*). Its timing ECO gives frozen cells on failing paths the SLVT flavour of their own master and a driver over the slew limit a larger size in place, which keeps their placement, and adds buffers ahead of hold ends (eco_hold_*)."
except = [
    # cells of the change, by pattern
    "eco_clock_*", "u_noise.*", "u_noise_port_east.*", "u_noise_port_west.*", "u_noise_capture.*",
    # flops added by name
    "g_half[0].context_q[136]$_SDFF_PP0_", "g_half[0].context_q[137]$_SDFF_PP0_",
    "g_half[0].context_q[138]$_SDFF_PP0_", "g_half[0].context_q[139]$_SDFF_PP0_",
    "g_half[0].context_q[140]$_SDFF_PP0_", "g_half[0].context_q[141]$_SDFF_PP0_",
    "g_half[0].context_q[142]$_SDFF_PP0_", "g_half[0].context_q[143]$_SDFF_PP0_",
    "g_half[1].context_q[136]$_SDFF_PP0_", "g_half[1].context_q[137]$_SDFF_PP0_",
    "g_half[1].context_q[138]$_SDFF_PP0_", "g_half[1].context_q[139]$_SDFF_PP0_",
    "g_half[1].context_q[140]$_SDFF_PP0_", "g_half[1].context_q[141]$_SDFF_PP0_",
    "g_half[1].context_q[142]$_SDFF_PP0_", "g_half[1].context_q[143]$_SDFF_PP0_", "gate_start$_SDFF_PP0_",
    "pilot_context[135]$_SDFF_PP0_", "pilot_context[136]$_SDFF_PP0_", "pilot_context[137]$_SDFF_PP0_",
    "pilot_context[138]$_SDFF_PP0_", "pilot_context[139]$_SDFF_PP0_", "pilot_context[140]$_SDFF_PP0_",
    "pilot_context[141]$_SDFF_PP0_", "pilot_context[142]$_SDFF_PP0_", "u_cfg.active_threshold[0]$_SDFF_PP0_",
    "u_cfg.active_threshold[1]$_SDFF_PP0_", "u_cfg.active_threshold[2]$_SDFF_PP0_",
    "u_cfg.active_threshold[3]$_SDFF_PP0_", "u_cfg.active_threshold[4]$_SDFF_PP0_",
    "u_cfg.active_threshold[5]$_SDFF_PP0_", "u_cfg.active_threshold[6]$_SDFF_PP0_",
    "u_cfg.active_threshold[7]$_SDFF_PP0_", "u_cfg.next_threshold[0]$_SDFF_PP0_",
    "u_cfg.next_threshold[1]$_SDFF_PP0_", "u_cfg.next_threshold[2]$_SDFF_PP0_",
    "u_cfg.next_threshold[3]$_SDFF_PP0_", "u_cfg.next_threshold[4]$_SDFF_PP0_",
    "u_cfg.next_threshold[5]$_SDFF_PP0_", "u_cfg.next_threshold[6]$_SDFF_PP0_",
    "u_cfg.next_threshold[7]$_SDFF_PP0_", "u_ingest.context_out[136]$_SDFF_PP0_",
    "u_ingest.context_out[137]$_SDFF_PP0_", "u_ingest.context_out[138]$_SDFF_PP0_",
    "u_ingest.context_out[139]$_SDFF_PP0_", "u_ingest.context_out[140]$_SDFF_PP0_",
    "u_ingest.context_out[141]$_SDFF_PP0_", "u_ingest.context_out[142]$_SDFF_PP0_",
    "u_ingest.context_out[143]$_SDFF_PP0_",
    # frozen cells removed with the replaced cones
    "_57452_", "_57476_", "_57487_", "_57495_", "_57503_", "_57514_", "_57515_", "_57517_", "_57518_", "_57542_",
    "_57543_", "_57544_", "_57547_", "_57548_", "_57549_", "_57551_", "_57552_", "_57553_", "_57554_", "_57555_",
    "_57556_", "_57557_", "_57558_", "_57559_", "_57560_", "_57561_", "_57562_", "_57563_", "_57564_", "_57565_",
    "_57566_", "_57567_", "_57568_", "_57569_", "_57570_", "_57571_", "_57580_", "_57581_", "_57586_", "_57587_",
    "_57593_", "_57594_", "_57599_", "_57600_", "_57605_", "_57606_", "_57611_", "_57612_", "_57618_", "_57619_",
    "_57625_", "_57626_", "_57633_", "_57639_", "_57640_", "_57646_", "_57647_", "_57653_", "_57654_", "_57660_",
    "_57661_", "_57667_", "_57668_", "_57674_", "_57675_", "_57681_", "_57682_", "_57687_", "_57688_", "_57693_",
    "_57694_", "_57699_", "_57700_", "_57705_", "_57706_", "_57711_", "_57712_", "_57717_", "_57718_", "_57724_",
    "_57725_", "_57730_", "_57731_", "_57737_", "_57738_", "_57743_", "_57744_", "_57749_", "_57750_", "_57756_",
    "_57757_", "_57763_", "_57764_", "_57770_", "_57771_", "_57777_", "_57778_", "_57784_", "_57785_", "_57795_",
    "_57802_", "_57803_", "_57808_", "_57813_", "_57814_", "_57818_", "_57823_", "_57824_", "_57829_", "_57834_",
    "_57835_", "_57839_", "_57844_", "_57845_", "_57849_", "_57854_", "_57855_", "_57859_", "_57864_", "_57865_",
    "_57869_", "_57874_", "_57875_", "_57880_", "_57885_", "_57886_", "_57890_", "_57895_", "_57896_", "_57900_",
    "_57905_", "_57906_", "_57910_", "_57915_", "_57916_", "_57920_", "_57925_", "_57926_", "_57930_", "_57935_",
    "_57936_", "_57941_", "_57946_", "_57947_", "_57952_", "_57957_", "_57958_", "_57962_", "_57967_", "_57968_",
    "_57972_", "_57977_", "_57978_", "_57983_", "_57988_", "_57989_", "_57994_", "_57999_", "_58000_", "_58004_",
    "_58009_", "_58010_", "_58014_", "_58019_", "_58020_", "_58024_", "_58029_", "_58030_", "_58034_", "_58039_",
    "_58040_", "_58044_", "_58049_", "_58050_", "_58053_", "_58058_", "_58059_", "_58064_", "_58069_", "_58070_",
    "_58075_", "_58080_", "_58081_", "_58086_", "_58091_", "_58092_", "_58096_", "_58101_", "_58102_", "_58105_",
    "_58110_", "_58111_", "_58115_", "_58120_", "_58121_", "_58123_", "_58124_", "_58127_", "_58128_", "_58130_",
    "_58134_", "_58135_", "_58138_", "_58142_", "_58143_", "_58145_", "_58149_", "_58150_", "_58152_", "_58156_",
    "_58157_", "_58159_", "_58163_", "_58164_", "_58166_", "_58169_", "_58170_", "_58172_", "_58176_", "_58177_",
    "_58179_", "_58180_", "_58184_", "_58185_", "_58191_", "_58192_", "_58194_", "_58198_", "_58199_", "_58201_",
    "_58205_", "_58206_", "_58208_", "_58211_", "_58212_", "_58213_", "_58217_", "_58218_", "_58220_", "_58221_",
    "_58225_", "_58226_", "_58228_", "_58229_", "_58233_", "_58234_", "_58236_", "_58240_", "_58243_", "_58247_",
    "_58248_", "_58250_", "_58251_", "_58255_", "_58256_", "_58262_", "_58263_", "_58264_", "_58266_", "_58270_",
    "_58271_", "_58273_", "_58277_", "_58278_", "_58280_", "_58282_", "_58283_", "_58285_", "_58288_", "_58289_",
    "_58290_", "_58292_", "_58295_", "_58296_", "_58297_", "_58299_", "_58302_", "_58303_", "_58304_", "_58306_",
    "_58310_", "_58311_", "_58313_", "_58314_", "_58318_", "_58319_", "_58321_", "_58322_", "_58326_", "_58327_",
    "_58329_", "_58333_", "_58334_", "_58336_", "_58340_", "_58341_", "_58347_", "_58348_", "_58354_", "_58355_",
    "_58360_", "_58361_", "_58366_", "_58367_", "_58372_", "_58373_", "_58378_", "_58379_", "_58384_", "_58385_",
    "_58390_", "_58391_", "_58396_", "_58397_", "_58402_", "_58403_", "_58408_", "_58409_", "_58414_", "_58415_",
    "_58420_", "_58421_", "_58426_", "_58427_", "_58432_", "_58433_", "_58438_", "_58439_", "_58444_", "_58445_",
    "_58450_", "_58451_", "_58456_", "_58457_", "_58462_", "_58463_", "_58468_", "_58469_", "_58474_", "_58475_",
    "_58480_", "_58481_", "_58486_", "_58487_", "_58492_", "_58493_", "_58498_", "_58499_", "_58504_", "_58505_",
    "_58510_", "_58511_", "_58516_", "_58517_", "_58522_", "_58523_", "_58528_", "_58529_", "_58534_", "_58535_",
    "_58540_", "_58541_", "_58543_", "_58544_", "_58545_", "_58546_", "_58547_", "_58548_", "_58549_", "_58550_",
    "_58551_", "_58552_", "_58553_", "_58554_", "_58555_", "_58556_", "_58557_", "_58558_", "_58559_", "_58560_",
    "_58561_", "_58562_", "_58563_", "_58564_", "_58565_", "_58566_", "_58567_", "_58569_", "_58570_", "_58571_",
    "_58572_", "_58573_", "_58574_", "_58576_", "_58577_", "_58578_", "_58579_", "_58580_", "_58581_", "_58582_",
    "_58583_", "_58584_", "_58585_", "_58586_", "_58587_", "_58588_", "_58589_", "_58590_", "_58591_", "_58592_",
    "_58593_", "_58594_", "_58595_", "_58596_", "_58597_", "_58598_", "_58599_", "_58600_", "_58601_", "_58602_",
    "_58603_", "_58604_", "_58605_", "_58606_", "_58607_", "_58608_", "_58609_", "_58610_", "_58611_", "_58612_",
    "_58613_", "_58614_", "_58615_", "_58616_", "_58617_", "_58618_", "_58619_", "_58620_", "_58621_", "_58622_",
    "_58623_", "_58624_", "_58625_", "_58626_", "_58627_", "_58628_", "_58629_", "_58630_", "_58631_", "_58632_",
    "_58633_", "_58634_", "_58635_", "_58636_", "_58637_", "_58638_", "_58639_", "_58640_", "_58641_", "_58642_",
    "_58643_", "_58644_", "_58645_", "_58646_", "_58647_", "_58648_", "_58649_", "_58650_", "_58651_", "_58652_",
    "_58653_", "_58654_", "_58655_", "_58656_", "_58657_", "_58658_", "_58659_", "_58660_", "_58661_", "_58662_",
    "_58663_", "_58664_", "_58665_", "_58666_", "_58667_", "_58668_", "_58669_", "_58670_", "_58671_", "_58672_",
    "_58673_", "_58674_", "_58675_", "_58676_", "_58677_", "_58678_", "_58679_", "_58680_", "_58681_", "_58682_",
    "_58683_", "_58684_", "_58685_", "_58686_", "_58687_", "_58688_", "_58689_", "_58690_", "_58691_", "_58692_",
    "_58693_", "_58694_", "_58695_", "_58696_", "_58697_", "_58698_", "_58699_", "_58700_", "_58701_", "_58702_",
    "_58703_", "_58704_", "_58705_", "_58706_", "_58707_", "_58708_", "_58709_", "_58710_", "_58711_", "_58712_",
    "_58713_", "_58714_", "_58715_", "_58716_", "_58717_", "_58718_", "_58719_", "_58720_", "_58721_", "_58722_",
    "_58723_", "_58724_", "_58725_", "_58726_", "_58727_", "_58728_", "_58729_", "_58730_", "_58731_", "_58732_",
    "_58733_", "_58734_", "_58735_", "_58736_", "_58737_", "_58738_", "_58739_", "_58740_", "_58741_", "_58742_",
    "_58743_", "_58744_", "_58745_", "_58746_", "_58747_", "_58748_", "_58749_", "_58750_", "_58751_", "_58752_",
    "_58753_", "_58754_", "_58755_", "_58756_", "_58757_", "_58758_", "_58759_", "_58760_", "_58761_", "_58762_",
    "_58763_", "_58764_", "_58765_", "_58766_", "_58767_", "_58768_", "_58769_", "_58770_", "_58771_", "_58772_",
    "_58773_", "_58774_", "_58775_", "_58776_", "_58777_", "_58778_", "_58779_", "_58780_", "_58781_", "_58782_",
    "_58783_", "_58784_", "_58785_", "_58786_", "_58787_", "_58788_", "_58789_", "_58790_", "_58791_", "_58792_",
    "_58793_", "_58794_", "_58795_", "_58796_", "_58797_", "_58798_", "_58799_", "_58800_", "_58801_", "_58802_",
    "_58803_", "_58804_", "_58805_", "_58806_", "_58807_", "_58808_", "_58809_", "_58810_", "_58811_", "_58812_",
    "_58813_", "_58814_", "_58815_", "_58816_", "_58817_", "_58818_", "_58819_", "_58820_", "_58821_", "_58822_",
    "_58823_", "_70395_", "_71230_", "_71243_", "_71264_", "_79370_", "_81238_", "_81239_", "_81240_", "_81241_",
    "_81242_", "_81243_", "_81245_", "_81249_", "_81250_", "_81251_", "_81252_", "_81253_", "_81254_", "_81256_",
    "_81257_", "_81258_", "_81259_", "_81260_", "_81261_", "_81372_", "_81373_", "_81484_", "_81485_", "_81489_",
    "_81618_", "_81619_", "_81620_", "_81621_", "_81622_", "_81623_", "_81624_", "_81625_", "fanout7501",
    "fanout7536", "fanout7537", "fanout7538", "fanout7545", "fanout7674", "fanout7676", "hold16824", "hold16859",
    "hold16864", "hold17072", "hold17130", "hold17136", "hold17181", "hold17254", "hold17301", "hold17306",
    "hold17374", "hold17437", "hold17463", "hold17476", "hold29169", "hold29182", "hold29210", "hold29263",
    "hold29473", "hold29961", "hold29971", "hold30020", "hold30098", "hold30159", "hold30199", "hold30201",
    "hold30203", "hold30280", "hold30397", "load_slew17595", "load_slew17652", "load_slew17653", "load_slew17654",
    "load_slew17663", "load_slew17665", "load_slew17681", "load_slew17684", "load_slew17686", "load_slew17693",
    "load_slew17705", "load_slew17709", "load_slew6811", "load_slew7391", "load_slew7394", "load_slew7425",
    "rebuffer11103", "rebuffer11263", "rebuffer11493", "rebuffer11529", "rebuffer11545", "rebuffer11554",
    "rebuffer11565", "rebuffer11566", "rebuffer11567", "rebuffer11568", "rebuffer11569", "rebuffer11570",
    "rebuffer11573", "rebuffer11574", "rebuffer11581", "rebuffer11586", "rebuffer11588", "rebuffer11589",
    "rebuffer11607", "rebuffer1690", "rebuffer18517", "rebuffer18518", "rebuffer18526", "rebuffer18536",
    "rebuffer18539", "rebuffer18542", "rebuffer18544", "rebuffer18553", "rebuffer18558", "rebuffer18617",
    "rebuffer18622", "rebuffer18627", "rebuffer18629", "rebuffer18634", "rebuffer18635", "rebuffer18636",
    "rebuffer18641", "rebuffer18661", "rebuffer18662", "rebuffer18663", "rebuffer18664", "rebuffer18673",
    "rebuffer18683", "rebuffer18696", "rebuffer18697", "rebuffer18711", "rebuffer18712", "rebuffer18714",
    "rebuffer18715", "rebuffer18717", "rebuffer18719", "rebuffer18768", "rebuffer18769", "rebuffer18770",
    "rebuffer18771", "rebuffer18772", "rebuffer18773", "rebuffer18774", "rebuffer18776", "rebuffer18812",
    "rebuffer18813", "rebuffer18814", "rebuffer18815", "rebuffer18832", "rebuffer18833", "rebuffer18834",
    "rebuffer18836", "rebuffer18986", "rebuffer18987", "rebuffer18988", "rebuffer18989", "rebuffer18990",
    "rebuffer19041", "rebuffer19042", "rebuffer19043", "rebuffer19044", "rebuffer19045", "rebuffer19046",
    "rebuffer19047", "rebuffer19048", "rebuffer19049", "rebuffer19050", "rebuffer19078", "rebuffer19079",
    "rebuffer19080", "rebuffer19081", "rebuffer19082", "rebuffer19083", "rebuffer2761", "rebuffer2762",
    "rebuffer3066", "rebuffer3088", "rebuffer3091", "rebuffer3096", "rebuffer3131", "rebuffer3144", "rebuffer3419",
    "rebuffer3426", "rebuffer3427", "rebuffer3430", "rebuffer3437", "rebuffer3451", "rebuffer3453", "rebuffer3565",
    "rebuffer3586", "rebuffer3590", "rebuffer3592", "rebuffer3593", "rebuffer3594", "rebuffer3595", "rebuffer3596",
    "rebuffer3641", "rebuffer3643", "rebuffer3644", "rebuffer3645", "rebuffer3649", "rebuffer3650", "rebuffer3651",
    "rebuffer3724", "rebuffer3725", "rebuffer3726", "rebuffer3727", "rebuffer3728", "rebuffer3901", "rebuffer4261",
    "rebuffer4828", "rebuffer5221", "rebuffer5629", "rebuffer5630", "rebuffer5635", "rebuffer5753", "rebuffer5770",
    "rebuffer5774", "rebuffer5780", "rebuffer5784", "rebuffer5794", "rebuffer5802", "rebuffer5804", "rebuffer5825",
    "rebuffer5836", "rebuffer5849", "rebuffer5886", "rebuffer5887", "rebuffer5888", "rebuffer5889", "rebuffer5911",
    "rebuffer5978", "rebuffer5979", "rebuffer5983", "rebuffer5984", "rebuffer5985", "rebuffer5986", "rebuffer5987",
    "rebuffer5988", "rebuffer5989", "rebuffer5990", "rebuffer5991", "rebuffer5992", "rebuffer5993", "rebuffer5994",
    "rebuffer6076", "rebuffer6077", "rebuffer6092", "rebuffer6093", "rebuffer6094", "rebuffer6095", "rebuffer6106",
    "rebuffer6218", "rebuffer6401", "rebuffer6410", "rebuffer7841", "rebuffer7885", "rebuffer7899", "rebuffer8839",
    "rebuffer8841", "rebuffer8842", "rebuffer8898", "rebuffer8913", "rebuffer8915", "rebuffer8922", "rebuffer8930",
    "rebuffer8938", "rebuffer8945", "rebuffer8985", "rebuffer8986", "rebuffer8988", "rebuffer8989", "rebuffer8990",
    "rebuffer8991", "rebuffer8993", "rebuffer8994", "rebuffer8995", "rebuffer8996", "rebuffer8997", "rebuffer8998",
    "rebuffer8999", "rebuffer9000", "rebuffer9002", "rebuffer9009", "rebuffer9014", "rebuffer9018", "rebuffer9025",
    "rebuffer9062", "rebuffer9167", "rebuffer9168", "rebuffer9169", "rebuffer9170", "rebuffer9171", "rebuffer9230",
    "rebuffer9231", "rebuffer9232", "rebuffer9233", "rebuffer9234", "rebuffer9235", "rebuffer9236", "rebuffer9237",
    "rebuffer9238", "rebuffer9239", "rebuffer9241", "rebuffer9242", "rebuffer9243", "rebuffer9244", "rebuffer9245",
    "rebuffer9246", "remap19384", "remap19385", "remap19556", "remap19800", "remap19801", "remap19867",
    "remap19868", "remap19882",
]
