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
    "_51120_", "_51122_", "_58168_", "_58180_", "_58182_", "_58183_", "_58187_", "_58190_", "_58191_", "_58192_",
    "_58193_", "_58194_", "_58198_", "_58199_", "_58200_", "_58201_", "_58202_", "_58203_", "_58204_", "_58205_",
    "_58206_", "_58207_", "_58208_", "_58209_", "_58210_", "_58211_", "_58212_", "_58213_", "_58234_", "_58235_",
    "_58241_", "_58242_", "_58248_", "_58249_", "_58255_", "_58256_", "_58261_", "_58262_", "_58268_", "_58269_",
    "_58275_", "_58276_", "_58282_", "_58283_", "_58288_", "_58289_", "_58295_", "_58296_", "_58302_", "_58303_",
    "_58309_", "_58310_", "_58316_", "_58317_", "_58323_", "_58324_", "_58330_", "_58331_", "_58337_", "_58338_",
    "_58344_", "_58345_", "_58351_", "_58352_", "_58358_", "_58359_", "_58365_", "_58366_", "_58372_", "_58373_",
    "_58378_", "_58379_", "_58384_", "_58385_", "_58390_", "_58391_", "_58397_", "_58398_", "_58404_", "_58405_",
    "_58410_", "_58411_", "_58416_", "_58417_", "_58423_", "_58424_", "_58429_", "_58430_", "_58435_", "_58436_",
    "_58441_", "_58442_", "_58449_", "_58450_", "_58456_", "_58457_", "_58462_", "_58467_", "_58468_", "_58473_",
    "_58475_", "_58476_", "_58480_", "_58485_", "_58486_", "_58490_", "_58495_", "_58496_", "_58501_", "_58506_",
    "_58507_", "_58512_", "_58517_", "_58518_", "_58523_", "_58528_", "_58529_", "_58533_", "_58538_", "_58539_",
    "_58543_", "_58548_", "_58549_", "_58554_", "_58559_", "_58560_", "_58565_", "_58570_", "_58571_", "_58575_",
    "_58580_", "_58581_", "_58585_", "_58590_", "_58591_", "_58596_", "_58601_", "_58602_", "_58607_", "_58612_",
    "_58613_", "_58617_", "_58622_", "_58623_", "_58627_", "_58632_", "_58633_", "_58638_", "_58643_", "_58644_",
    "_58649_", "_58654_", "_58655_", "_58659_", "_58664_", "_58665_", "_58670_", "_58675_", "_58676_", "_58680_",
    "_58685_", "_58686_", "_58690_", "_58695_", "_58696_", "_58700_", "_58705_", "_58706_", "_58710_", "_58715_",
    "_58716_", "_58720_", "_58725_", "_58726_", "_58730_", "_58735_", "_58736_", "_58741_", "_58746_", "_58747_",
    "_58752_", "_58757_", "_58758_", "_58763_", "_58767_", "_58768_", "_58769_", "_58773_", "_58778_", "_58779_",
    "_58781_", "_58784_", "_58785_", "_58787_", "_58789_", "_58790_", "_58791_", "_58793_", "_58796_", "_58797_",
    "_58799_", "_58801_", "_58802_", "_58804_", "_58806_", "_58807_", "_58809_", "_58811_", "_58812_", "_58814_",
    "_58816_", "_58817_", "_58821_", "_58822_", "_58824_", "_58826_", "_58827_", "_58829_", "_58831_", "_58832_",
    "_58834_", "_58836_", "_58837_", "_58839_", "_58841_", "_58842_", "_58844_", "_58846_", "_58847_", "_58849_",
    "_58851_", "_58852_", "_58854_", "_58856_", "_58857_", "_58859_", "_58860_", "_58862_", "_58863_", "_58865_",
    "_58867_", "_58868_", "_58870_", "_58872_", "_58873_", "_58875_", "_58877_", "_58878_", "_58880_", "_58882_",
    "_58883_", "_58885_", "_58887_", "_58888_", "_58890_", "_58892_", "_58893_", "_58895_", "_58897_", "_58898_",
    "_58902_", "_58903_", "_58905_", "_58907_", "_58908_", "_58910_", "_58912_", "_58913_", "_58915_", "_58917_",
    "_58918_", "_58922_", "_58923_", "_58925_", "_58927_", "_58928_", "_58930_", "_58934_", "_58935_", "_58937_",
    "_58939_", "_58940_", "_58941_", "_58943_", "_58947_", "_58948_", "_58953_", "_58954_", "_58960_", "_58961_",
    "_58968_", "_58969_", "_58974_", "_58975_", "_58980_", "_58981_", "_58986_", "_58987_", "_58992_", "_58993_",
    "_58998_", "_58999_", "_59004_", "_59005_", "_59010_", "_59011_", "_59016_", "_59017_", "_59022_", "_59023_",
    "_59028_", "_59029_", "_59034_", "_59035_", "_59040_", "_59041_", "_59046_", "_59047_", "_59052_", "_59053_",
    "_59058_", "_59059_", "_59064_", "_59065_", "_59070_", "_59071_", "_59076_", "_59077_", "_59082_", "_59083_",
    "_59088_", "_59089_", "_59094_", "_59095_", "_59100_", "_59101_", "_59106_", "_59107_", "_59112_", "_59113_",
    "_59118_", "_59119_", "_59124_", "_59125_", "_59130_", "_59131_", "_59137_", "_59138_", "_59143_", "_59144_",
    "_59145_", "_59146_", "_59147_", "_59148_", "_59154_", "_59155_", "_59156_", "_59157_", "_59158_", "_59159_",
    "_59160_", "_59161_", "_59162_", "_59163_", "_59164_", "_59165_", "_59166_", "_59167_", "_59168_", "_59169_",
    "_59170_", "_59171_", "_59172_", "_59173_", "_59174_", "_59175_", "_59176_", "_59177_", "_59178_", "_59179_",
    "_59180_", "_59181_", "_59182_", "_59183_", "_59184_", "_59185_", "_59186_", "_59187_", "_59188_", "_59189_",
    "_59190_", "_59191_", "_59192_", "_59193_", "_59194_", "_59195_", "_59196_", "_59197_", "_59198_", "_59199_",
    "_59200_", "_59201_", "_59202_", "_59203_", "_59204_", "_59205_", "_59206_", "_59207_", "_59208_", "_59209_",
    "_59210_", "_59211_", "_59214_", "_59215_", "_59216_", "_59217_", "_59218_", "_59219_", "_59220_", "_59221_",
    "_59222_", "_59223_", "_59224_", "_59225_", "_59226_", "_59227_", "_59228_", "_59229_", "_59230_", "_59231_",
    "_59232_", "_59233_", "_59234_", "_59235_", "_59236_", "_59237_", "_59238_", "_59239_", "_59240_", "_59241_",
    "_59242_", "_59243_", "_59244_", "_59245_", "_59246_", "_59247_", "_59248_", "_59249_", "_59250_", "_59251_",
    "_59252_", "_59253_", "_59254_", "_59255_", "_59256_", "_59257_", "_59259_", "_59260_", "_59261_", "_59262_",
    "_59263_", "_59264_", "_59265_", "_59266_", "_59267_", "_59268_", "_59269_", "_59270_", "_59271_", "_59272_",
    "_59273_", "_59274_", "_59275_", "_59276_", "_59277_", "_59278_", "_59279_", "_59280_", "_59281_", "_59282_",
    "_59283_", "_59284_", "_59285_", "_59286_", "_59287_", "_59288_", "_59289_", "_59290_", "_59291_", "_59292_",
    "_59293_", "_59294_", "_59295_", "_59296_", "_59297_", "_59298_", "_59299_", "_59300_", "_59301_", "_59302_",
    "_59303_", "_59304_", "_59305_", "_59306_", "_59307_", "_59308_", "_59309_", "_59310_", "_59311_", "_59312_",
    "_59313_", "_59314_", "_59315_", "_59316_", "_59317_", "_59318_", "_59319_", "_59320_", "_59321_", "_59322_",
    "_59323_", "_59324_", "_59325_", "_59326_", "_59327_", "_59328_", "_59329_", "_59330_", "_59331_", "_59332_",
    "_59333_", "_59334_", "_59335_", "_59336_", "_59337_", "_59338_", "_59339_", "_59340_", "_59341_", "_59342_",
    "_59343_", "_59344_", "_59345_", "_59346_", "_59347_", "_59348_", "_59349_", "_59350_", "_59351_", "_59352_",
    "_59353_", "_59354_", "_59355_", "_59356_", "_59357_", "_59358_", "_59359_", "_59360_", "_59361_", "_59362_",
    "_59363_", "_59364_", "_59365_", "_59366_", "_59367_", "_59368_", "_59369_", "_59370_", "_59371_", "_59372_",
    "_59373_", "_59374_", "_59375_", "_59376_", "_59377_", "_59378_", "_59379_", "_59380_", "_59381_", "_59382_",
    "_59383_", "_59384_", "_59385_", "_59386_", "_59387_", "_59388_", "_59389_", "_59390_", "_59391_", "_59392_",
    "_59393_", "_59394_", "_59395_", "_59396_", "_59397_", "_59398_", "_59399_", "_59400_", "_59401_", "_59402_",
    "_59403_", "_59404_", "_59405_", "_59406_", "_59407_", "_59408_", "_59409_", "_59410_", "_59411_", "_59412_",
    "_59413_", "_59414_", "_59415_", "_59416_", "_59417_", "_59418_", "_59419_", "_59420_", "_59421_", "_59422_",
    "_59423_", "_59424_", "_59425_", "_59426_", "_59427_", "_71672_", "_71673_", "_71674_", "_71679_", "_71680_",
    "_71681_", "_71682_", "_72013_", "_72105_", "_72165_", "_72191_", "_72194_", "_74592_", "_81563_", "_81564_",
    "_81565_", "_81566_", "_81567_", "_81568_", "_81569_", "_81570_", "_81571_", "_81685_", "_81819_", "_81820_",
    "_81825_", "_81947_", "_81948_", "_81949_", "_81950_", "_81951_", "_81952_", "_81953_", "_81954_", "fanout6859",
    "fanout6861", "fanout6885", "fanout6886", "fanout6888", "fanout6938", "fanout6939", "fanout6988", "fanout6989",
    "hold17184", "hold17192", "hold17207", "hold17208", "hold17214", "hold17227", "hold17230", "hold17310",
    "hold17317", "hold17368", "hold17470", "hold17504", "hold17524", "hold17654", "hold17659", "hold17767",
    "hold17864", "hold21536", "hold21537", "hold21539", "hold21541", "hold21542", "hold21545", "hold21546",
    "hold21586", "hold21688", "hold21701", "hold21931", "hold21951", "hold21957", "hold22022", "hold22331",
    "hold22362", "hold22385", "hold22503", "load_slew17898", "load_slew18017", "load_slew18018", "load_slew18024",
    "load_slew18025", "load_slew18027", "load_slew18028", "load_slew18029", "load_slew18030", "load_slew18031",
    "load_slew18032", "load_slew18033", "load_slew18034", "load_slew18035", "load_slew18036", "load_slew18037",
    "load_slew18038", "load_slew18046", "load_slew18048", "load_slew18059", "load_slew18080", "load_slew6266",
    "load_slew6803", "rebuffer10058", "rebuffer10087", "rebuffer10269", "rebuffer10386", "rebuffer11554",
    "rebuffer11819", "rebuffer11820", "rebuffer12579", "rebuffer12802", "rebuffer14376", "rebuffer14500",
    "rebuffer18978", "rebuffer18981", "rebuffer18982", "rebuffer18983", "rebuffer18989", "rebuffer18995",
    "rebuffer19074", "rebuffer19075", "rebuffer19076", "rebuffer19077", "rebuffer19083", "rebuffer19086",
    "rebuffer19087", "rebuffer19090", "rebuffer19093", "rebuffer19094", "rebuffer19104", "rebuffer19106",
    "rebuffer19111", "rebuffer19113", "rebuffer19129", "rebuffer19149", "rebuffer19154", "rebuffer19173",
    "rebuffer19174", "rebuffer19176", "rebuffer19178", "rebuffer19180", "rebuffer19181", "rebuffer19182",
    "rebuffer19183", "rebuffer19288", "rebuffer19289", "rebuffer19290", "rebuffer19291", "rebuffer19292",
    "rebuffer19323", "rebuffer19324", "rebuffer19325", "rebuffer19326", "rebuffer19327", "rebuffer19328",
    "rebuffer19329", "rebuffer19466", "rebuffer19495", "rebuffer19496", "rebuffer19497", "rebuffer19498",
    "rebuffer19499", "rebuffer19500", "rebuffer19501", "rebuffer19502", "rebuffer20791", "rebuffer20799",
    "rebuffer20812", "rebuffer20843", "rebuffer20893", "rebuffer21124", "rebuffer21162", "rebuffer3055",
    "rebuffer3069", "rebuffer3095", "rebuffer3100", "rebuffer3129", "rebuffer3131", "rebuffer3142", "rebuffer3154",
    "rebuffer3372", "rebuffer3505", "rebuffer3507", "rebuffer4114", "rebuffer4115", "rebuffer4116", "rebuffer4117",
    "rebuffer4118", "rebuffer4119", "rebuffer4120", "rebuffer4121", "rebuffer4126", "rebuffer4127", "rebuffer4128",
    "rebuffer4131", "rebuffer4132", "rebuffer4701", "rebuffer5387", "rebuffer5401", "rebuffer5409", "rebuffer5480",
    "rebuffer5625", "rebuffer5859", "rebuffer5865", "rebuffer5871", "rebuffer7067", "rebuffer7072", "rebuffer7082",
    "rebuffer7121", "rebuffer7389", "rebuffer7390", "rebuffer7662", "rebuffer8120", "rebuffer8210", "rebuffer8211",
    "rebuffer8336", "rebuffer8337", "rebuffer8338", "rebuffer8339", "rebuffer8340", "rebuffer8341", "rebuffer8424",
    "rebuffer8476", "rebuffer8733", "rebuffer8736", "rebuffer8737", "rebuffer8738", "rebuffer8739", "rebuffer8740",
    "rebuffer8741", "rebuffer8742", "rebuffer8743", "rebuffer8744", "remap12115", "remap12116", "remap12179",
    "remap9191",
]
