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
reason = "The ECO removes the frozen cells that drive nothing once the changed cones are replaced, and adds flops and clock cells to the tree: the noise unit, its request stages and read captures (u_noise*), the new bits of the lane word and its copies, and its own clock leaves, middle buffers and the copy of one clock gate (eco_clock_*). Its timing ECO gives frozen cells on failing paths the SLVT flavour of their own master and a driver over the slew limit a larger size that fits in place, which keeps their placement, or else a new buffer that drives its loads (eco_slew_*), and adds buffers ahead of hold ends (eco_hold_*)."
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
    "_57358_", "_57360_", "_57365_", "_57370_", "_57382_", "_57411_", "_57412_", "_57426_", "_57427_", "_57428_",
    "_57431_", "_57432_", "_57433_", "_57434_", "_57435_", "_57438_", "_57439_", "_57440_", "_57441_", "_57443_",
    "_57444_", "_57445_", "_57446_", "_57447_", "_57448_", "_57449_", "_57450_", "_57451_", "_57452_", "_57453_",
    "_57454_", "_57467_", "_57468_", "_57474_", "_57475_", "_57481_", "_57482_", "_57488_", "_57489_", "_57495_",
    "_57496_", "_57502_", "_57503_", "_57509_", "_57510_", "_57517_", "_57518_", "_57524_", "_57525_", "_57531_",
    "_57532_", "_57538_", "_57539_", "_57544_", "_57545_", "_57551_", "_57552_", "_57557_", "_57558_", "_57564_",
    "_57565_", "_57571_", "_57572_", "_57578_", "_57579_", "_57585_", "_57586_", "_57592_", "_57593_", "_57599_",
    "_57600_", "_57606_", "_57607_", "_57613_", "_57614_", "_57620_", "_57621_", "_57627_", "_57628_", "_57634_",
    "_57635_", "_57641_", "_57642_", "_57648_", "_57649_", "_57655_", "_57656_", "_57662_", "_57663_", "_57669_",
    "_57670_", "_57676_", "_57677_", "_57683_", "_57684_", "_57692_", "_57698_", "_57699_", "_57703_", "_57709_",
    "_57710_", "_57715_", "_57721_", "_57722_", "_57723_", "_57728_", "_57733_", "_57734_", "_57740_", "_57745_",
    "_57746_", "_57750_", "_57755_", "_57756_", "_57761_", "_57766_", "_57767_", "_57772_", "_57777_", "_57778_",
    "_57782_", "_57787_", "_57788_", "_57793_", "_57798_", "_57799_", "_57804_", "_57809_", "_57810_", "_57814_",
    "_57819_", "_57820_", "_57824_", "_57829_", "_57830_", "_57834_", "_57839_", "_57840_", "_57844_", "_57849_",
    "_57850_", "_57853_", "_57858_", "_57859_", "_57864_", "_57869_", "_57870_", "_57874_", "_57879_", "_57880_",
    "_57884_", "_57889_", "_57890_", "_57894_", "_57899_", "_57900_", "_57905_", "_57911_", "_57912_", "_57916_",
    "_57921_", "_57922_", "_57926_", "_57931_", "_57932_", "_58077_", "_58082_", "_58083_", "_58087_", "_58092_",
    "_58093_", "_58097_", "_58102_", "_58103_", "_58107_", "_58112_", "_58113_", "_58116_", "_58121_", "_58122_",
    "_58125_", "_58131_", "_58132_", "_58136_", "_58141_", "_58142_", "_58147_", "_58152_", "_58153_", "_58157_",
    "_58162_", "_58163_", "_58165_", "_58166_", "_58169_", "_58170_", "_58172_", "_58176_", "_58177_", "_58179_",
    "_58180_", "_58183_", "_58184_", "_58186_", "_58187_", "_58191_", "_58192_", "_58194_", "_58195_", "_58199_",
    "_58200_", "_58202_", "_58206_", "_58207_", "_58209_", "_58210_", "_58214_", "_58215_", "_58217_", "_58218_",
    "_58222_", "_58223_", "_58225_", "_58229_", "_58230_", "_58232_", "_58233_", "_58237_", "_58238_", "_58243_",
    "_58244_", "_58245_", "_58247_", "_58251_", "_58252_", "_58254_", "_58258_", "_58259_", "_58261_", "_58265_",
    "_58266_", "_58268_", "_58272_", "_58273_", "_58275_", "_58279_", "_58280_", "_58282_", "_58283_", "_58287_",
    "_58288_", "_58290_", "_58294_", "_58295_", "_58297_", "_58301_", "_58302_", "_58304_", "_58307_", "_58308_",
    "_58309_", "_58311_", "_58312_", "_58315_", "_58316_", "_58318_", "_58321_", "_58322_", "_58323_", "_58325_",
    "_58329_", "_58330_", "_58332_", "_58336_", "_58337_", "_58343_", "_58344_", "_58346_", "_58350_", "_58351_",
    "_58353_", "_58357_", "_58358_", "_58360_", "_58363_", "_58364_", "_58366_", "_58369_", "_58370_", "_58372_",
    "_58376_", "_58377_", "_58379_", "_58380_", "_58384_", "_58385_", "_58387_", "_58391_", "_58392_", "_58398_",
    "_58399_", "_58404_", "_58405_", "_58410_", "_58411_", "_58416_", "_58417_", "_58422_", "_58423_", "_58428_",
    "_58429_", "_58434_", "_58435_", "_58440_", "_58441_", "_58446_", "_58447_", "_58452_", "_58453_", "_58458_",
    "_58459_", "_58464_", "_58465_", "_58470_", "_58471_", "_58476_", "_58477_", "_58482_", "_58483_", "_58488_",
    "_58489_", "_58494_", "_58495_", "_58500_", "_58501_", "_58506_", "_58507_", "_58512_", "_58513_", "_58518_",
    "_58519_", "_58524_", "_58525_", "_58530_", "_58531_", "_58536_", "_58537_", "_58542_", "_58543_", "_58548_",
    "_58549_", "_58554_", "_58555_", "_58560_", "_58561_", "_58566_", "_58567_", "_58572_", "_58573_", "_58578_",
    "_58579_", "_58584_", "_58585_", "_58586_", "_58587_", "_58588_", "_58589_", "_58590_", "_58593_", "_58594_",
    "_58595_", "_58596_", "_58597_", "_58598_", "_58599_", "_58600_", "_58601_", "_58602_", "_58603_", "_58604_",
    "_58605_", "_58606_", "_58607_", "_58608_", "_58609_", "_58610_", "_58611_", "_58612_", "_58613_", "_58614_",
    "_58615_", "_58616_", "_58617_", "_58618_", "_58619_", "_58620_", "_58621_", "_58622_", "_58623_", "_58624_",
    "_58625_", "_58626_", "_58627_", "_58628_", "_58629_", "_58630_", "_58631_", "_58632_", "_58633_", "_58634_",
    "_58635_", "_58636_", "_58637_", "_58638_", "_58639_", "_58640_", "_58641_", "_58642_", "_58643_", "_58644_",
    "_58645_", "_58646_", "_58647_", "_58648_", "_58649_", "_58650_", "_58651_", "_58652_", "_58653_", "_58654_",
    "_58655_", "_58656_", "_58657_", "_58658_", "_58659_", "_58660_", "_58661_", "_58662_", "_58663_", "_58664_",
    "_58665_", "_58666_", "_58667_", "_58668_", "_58669_", "_58670_", "_58671_", "_58672_", "_58673_", "_58674_",
    "_58675_", "_58676_", "_58677_", "_58678_", "_58679_", "_58680_", "_58681_", "_58682_", "_58683_", "_58684_",
    "_58685_", "_58686_", "_58687_", "_58688_", "_58689_", "_58690_", "_58691_", "_58692_", "_58693_", "_58694_",
    "_58695_", "_58696_", "_58697_", "_58698_", "_58699_", "_58700_", "_58701_", "_58702_", "_58703_", "_58704_",
    "_58705_", "_58706_", "_58707_", "_58708_", "_58709_", "_58710_", "_58711_", "_58712_", "_58713_", "_58714_",
    "_58715_", "_58716_", "_58717_", "_58718_", "_58719_", "_58720_", "_58721_", "_58722_", "_58723_", "_58724_",
    "_58725_", "_58726_", "_58727_", "_58728_", "_58729_", "_58730_", "_58731_", "_58732_", "_58733_", "_58734_",
    "_58735_", "_58736_", "_58737_", "_58738_", "_58739_", "_58740_", "_58741_", "_58742_", "_58743_", "_58744_",
    "_58745_", "_58746_", "_58747_", "_58748_", "_58749_", "_58750_", "_58751_", "_58752_", "_58753_", "_58754_",
    "_58755_", "_58756_", "_58757_", "_58758_", "_58759_", "_58760_", "_58761_", "_58762_", "_58763_", "_58764_",
    "_58765_", "_58766_", "_58767_", "_58768_", "_58769_", "_58770_", "_58771_", "_58772_", "_58773_", "_58774_",
    "_58775_", "_58776_", "_58777_", "_58778_", "_58779_", "_58780_", "_58781_", "_58782_", "_58783_", "_58784_",
    "_58785_", "_58786_", "_58787_", "_58788_", "_58789_", "_58790_", "_58791_", "_58792_", "_58793_", "_58794_",
    "_58795_", "_58796_", "_58797_", "_58798_", "_58799_", "_58800_", "_58801_", "_58802_", "_58803_", "_58804_",
    "_58805_", "_58806_", "_58807_", "_58808_", "_58809_", "_58810_", "_58811_", "_58812_", "_58813_", "_58814_",
    "_58815_", "_58816_", "_58817_", "_58818_", "_58819_", "_58820_", "_58821_", "_58822_", "_58823_", "_58824_",
    "_58825_", "_58826_", "_58827_", "_58828_", "_58829_", "_58830_", "_58831_", "_58832_", "_58833_", "_58834_",
    "_58835_", "_58836_", "_58837_", "_58838_", "_58839_", "_58840_", "_58841_", "_58842_", "_58843_", "_58844_",
    "_58845_", "_58846_", "_58847_", "_58848_", "_58849_", "_58850_", "_58851_", "_58852_", "_58853_", "_58854_",
    "_58855_", "_58856_", "_58857_", "_58858_", "_58859_", "_58860_", "_58861_", "_58862_", "_58863_", "_58864_",
    "_61567_", "_61576_", "_70777_", "_71055_", "_71099_", "_71216_", "_79730_", "_81845_", "_81849_", "_81850_",
    "_81851_", "_81852_", "_81853_", "_81854_", "_81855_", "_81856_", "_81857_", "_81859_", "_81860_", "_81861_",
    "_81862_", "_81863_", "_81864_", "_81985_", "_82113_", "_82114_", "_82119_", "_82241_", "_82242_", "_82243_",
    "_82244_", "_82245_", "_82246_", "_82247_", "_82248_", "fanout7137", "fanout7138", "fanout7143", "fanout7144",
    "fanout7145", "fanout7160", "fanout7164", "fanout7174", "fanout7175", "fanout7176", "fanout7177", "fanout7203",
    "fanout7210", "fanout7211", "fanout7212", "fanout7226", "fanout7233", "hold17645", "hold17739", "hold17772",
    "hold17814", "hold17870", "hold17888", "hold28399", "hold28775", "load_slew25178", "load_slew7123",
    "rebuffer26107", "rebuffer3120", "rebuffer3255", "rebuffer3258", "rebuffer3268", "rebuffer3337", "rebuffer3502",
    "rebuffer3596", "rebuffer3597", "rebuffer3598", "rebuffer3599", "rebuffer3600", "rebuffer3601", "rebuffer3602",
    "rebuffer3603", "rebuffer3684", "rebuffer3685", "rebuffer3686", "rebuffer3687", "rebuffer3688", "rebuffer3689",
    "rebuffer3690", "rebuffer3691", "rebuffer3692", "rebuffer3693", "rebuffer3694", "rebuffer3695", "rebuffer3696",
    "rebuffer3779", "rebuffer3781", "rebuffer3782", "rebuffer3783", "rebuffer3937", "rebuffer3939", "rebuffer3940",
    "rebuffer4840", "rebuffer4887", "rebuffer5167", "rebuffer5483", "rebuffer5544", "rebuffer5546", "rebuffer5593",
    "rebuffer5609", "rebuffer5620", "rebuffer5626", "rebuffer5647", "rebuffer5655", "rebuffer5680", "rebuffer5698",
    "rebuffer5710", "rebuffer5718", "rebuffer5733", "rebuffer5735", "rebuffer5738", "rebuffer5748", "rebuffer5819",
    "rebuffer5822", "rebuffer5844", "rebuffer6038", "rebuffer6040", "rebuffer6053", "rebuffer6054", "rebuffer7985",
    "rebuffer8378", "rebuffer8448", "rebuffer8449", "rebuffer8456", "rebuffer8466", "rebuffer8468", "rebuffer8549",
    "rebuffer8550", "rebuffer8563", "rebuffer8564", "rebuffer8566", "rebuffer8571", "rebuffer8572", "rebuffer8575",
    "rebuffer8705", "rebuffer8706", "rebuffer8707", "rebuffer8708", "rebuffer8709", "rebuffer8710", "rebuffer8711",
    "rebuffer8712", "rebuffer8756", "rebuffer8757", "rebuffer8758", "rebuffer8759", "rebuffer8760", "remap10272",
    "remap10273", "remap10274", "remap10302", "remap9202", "remap9203", "remap9281", "remap9349",
]
