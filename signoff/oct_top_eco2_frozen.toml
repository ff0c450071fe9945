# Frozen table of the top ECO, written by flow/eco/frozen_table.py from
# build/eco2/oct_top/reports/eco_changes.rpt; make eco2-frozen-tables writes it again and says when it changed.
[frozen]
start = "build/eco/oct_top/final/oct_top.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
except = [
  # the patch's gates and nets
  "eco_rules_*",
  # buffers and gates that the repair of the patch's logic added
  "load_slew29365",
  "load_slew29366",
  "load_slew29367",
  "rebuffer29385",
  "rebuffer29386",
  "rebuffer29387",
  "rebuffer29388",
  "rebuffer29389",
  "rebuffer29390",
  "rebuffer29391",
  "rebuffer29392",
  "rebuffer29411",
  "rebuffer29412",
  "rebuffer29413",
  "rebuffer29414",
  "rebuffer29415",
  "rebuffer29416",
  "remap29375",
  "remap29376",
  "remap29377",
  "remap29378",
  "remap29379",
  "remap29380",
  "remap29381",
  "remap29382",
  "remap29383",
  "remap29384",
  "remap29393",
  "remap29397",
  "remap29398",
  "remap29400",
  "remap29401",
  "remap29402",
  "remap29403",
  "remap29404",
  "remap29407",
  "remap29408",
  "remap29409",
  "remap29410",
  "remap29417",
  "remap29418",
  "remap29419",
  "remap29420",
  "remap29421",
  "remap29422",
  "remap29423",
  "remap29424",
  "remap29425",
  "remap29426",
  "remap29427",
  "remap29428",
  "remap29429",
  "remap29430",
  "remap29431",
  "remap29432",
  "remap29433",
  "remap29434",
  "remap29435",
  "remap29436",
  "remap29437",
  "remap29438",
  "remap29439",
  "remap29440",
  "remap29441",
  # gates of the 1.1 merge, now dead, and those of the 1.0 merge that 1.1 had kept
  "eco_merge_*",
  "load_slew29227",
  "load_slew29228",
  "load_slew29229",
  "load_slew29230",
  "load_slew29231",
  "load_slew29232",
  "load_slew29233",
  "rebuffer29268",
  "rebuffer29269",
  "rebuffer29270",
  "rebuffer29271",
  "rebuffer29272",
  "rebuffer29273",
  "rebuffer29274",
  "rebuffer29275",
  "rebuffer29276",
  "rebuffer29277",
  "rebuffer29278",
  "rebuffer29279",
  "rebuffer29280",
  "rebuffer29281",
  "rebuffer29288",
  "rebuffer29291",
  "rebuffer29292",
  "rebuffer29293",
  "rebuffer29294",
  "rebuffer29295",
  "rebuffer29296",
  "rebuffer29298",
  "rebuffer29299",
  "rebuffer29300",
  "rebuffer29301",
  "rebuffer29303",
  "rebuffer29304",
  "rebuffer29305",
  "rebuffer29306",
  "rebuffer29307",
  "rebuffer29309",
  "rebuffer29310",
  "rebuffer29311",
  "rebuffer29333",
  "remap29254",
  "remap29255",
  "remap29256",
  "remap29257",
  "remap29258",
  "remap29259",
  "remap29260",
  "remap29261",
  "remap29262",
  "remap29263",
  "remap29264",
  "remap29265",
  "remap29282",
  "remap29283",
  "remap29284",
  "remap29285",
  "remap29286",
  "remap29312",
  "remap29313",
  "remap29314",
  "remap29315",
  "remap29316",
  "remap29317",
  "remap29318",
  "remap29319",
  "remap29320",
  "remap29321",
  "remap29322",
  "remap29323",
  "remap29324",
  "remap29325",
  "remap29326",
  "remap29327",
  "remap29328",
  "remap29329",
  "remap29330",
  # the 76 merge registers of 1.1 that the patch removes, sinks of the tree
  "u_merge.barred0[0]$_DFF_P_",
  "u_merge.barred0[1]$_DFF_P_",
  "u_merge.barred0[2]$_DFF_P_",
  "u_merge.barred0[3]$_DFF_P_",
  "u_merge.barred0[4]$_DFF_P_",
  "u_merge.barred0[5]$_DFF_P_",
  "u_merge.barred0[6]$_DFF_P_",
  "u_merge.barred0[7]$_DFF_P_",
  "u_merge.barred1[0]$_DFF_P_",
  "u_merge.barred1[1]$_DFF_P_",
  "u_merge.barred1[2]$_DFF_P_",
  "u_merge.barred1[3]$_DFF_P_",
  "u_merge.barred1[4]$_DFF_P_",
  "u_merge.barred1[5]$_DFF_P_",
  "u_merge.barred1[6]$_DFF_P_",
  "u_merge.barred1[7]$_DFF_P_",
  "u_merge.forced0$_DFF_P_",
  "u_merge.forced1$_DFF_P_",
  "u_merge.head0_q[0]$_DFF_P_",
  "u_merge.head0_q[1]$_DFF_P_",
  "u_merge.head0_q[2]$_DFF_P_",
  "u_merge.head1_q[0]$_DFF_P_",
  "u_merge.head1_q[1]$_DFF_P_",
  "u_merge.head1_q[2]$_DFF_P_",
  "u_merge.passed0[0][0]$_DFFE_PP_",
  "u_merge.passed0[0][1]$_DFFE_PP_",
  "u_merge.passed0[0][2]$_DFFE_PP_",
  "u_merge.passed0[1][0]$_DFFE_PP_",
  "u_merge.passed0[1][1]$_DFFE_PP_",
  "u_merge.passed0[1][2]$_DFFE_PP_",
  "u_merge.passed0[2][0]$_DFFE_PP_",
  "u_merge.passed0[2][1]$_DFFE_PP_",
  "u_merge.passed0[2][2]$_DFFE_PP_",
  "u_merge.passed0[3][0]$_DFFE_PP_",
  "u_merge.passed0[3][1]$_DFFE_PP_",
  "u_merge.passed0[3][2]$_DFFE_PP_",
  "u_merge.passed0[4][0]$_DFFE_PP_",
  "u_merge.passed0[4][1]$_DFFE_PP_",
  "u_merge.passed0[4][2]$_DFFE_PP_",
  "u_merge.passed0[5][0]$_DFFE_PP_",
  "u_merge.passed0[5][1]$_DFFE_PP_",
  "u_merge.passed0[5][2]$_DFFE_PP_",
  "u_merge.passed0[6][0]$_DFFE_PP_",
  "u_merge.passed0[6][1]$_DFFE_PP_",
  "u_merge.passed0[6][2]$_DFFE_PP_",
  "u_merge.passed0[7][0]$_DFFE_PP_",
  "u_merge.passed0[7][1]$_DFFE_PP_",
  "u_merge.passed0[7][2]$_DFFE_PP_",
  "u_merge.passed1[0][0]$_DFFE_PP_",
  "u_merge.passed1[0][1]$_DFFE_PP_",
  "u_merge.passed1[0][2]$_DFFE_PP_",
  "u_merge.passed1[1][0]$_DFFE_PP_",
  "u_merge.passed1[1][1]$_DFFE_PP_",
  "u_merge.passed1[1][2]$_DFFE_PP_",
  "u_merge.passed1[2][0]$_DFFE_PP_",
  "u_merge.passed1[2][1]$_DFFE_PP_",
  "u_merge.passed1[2][2]$_DFFE_PP_",
  "u_merge.passed1[3][0]$_DFFE_PP_",
  "u_merge.passed1[3][1]$_DFFE_PP_",
  "u_merge.passed1[3][2]$_DFFE_PP_",
  "u_merge.passed1[4][0]$_DFFE_PP_",
  "u_merge.passed1[4][1]$_DFFE_PP_",
  "u_merge.passed1[4][2]$_DFFE_PP_",
  "u_merge.passed1[5][0]$_DFFE_PP_",
  "u_merge.passed1[5][1]$_DFFE_PP_",
  "u_merge.passed1[5][2]$_DFFE_PP_",
  "u_merge.passed1[6][0]$_DFFE_PP_",
  "u_merge.passed1[6][1]$_DFFE_PP_",
  "u_merge.passed1[6][2]$_DFFE_PP_",
  "u_merge.passed1[7][0]$_DFFE_PP_",
  "u_merge.passed1[7][1]$_DFFE_PP_",
  "u_merge.passed1[7][2]$_DFFE_PP_",
  "u_merge.shown0_q$_DFF_P_",
  "u_merge.shown1_q$_DFF_P_",
  "u_merge.transfer0_q$_SDFF_PP0_",
  "u_merge.transfer1_q$_SDFF_PP0_",
  # the merge registers whose inputs now take the new cones
  "u_merge.grant0_q[0]$_DFF_P_",
  "u_merge.grant0_q[1]$_DFF_P_",
  "u_merge.grant0_q[2]$_DFF_P_",
  "u_merge.grant0_q[3]$_DFF_P_",
  "u_merge.grant0_q[4]$_DFF_P_",
  "u_merge.grant0_q[5]$_DFF_P_",
  "u_merge.grant0_q[6]$_DFF_P_",
  "u_merge.grant0_q[7]$_DFF_P_",
  "u_merge.grant1_q[0]$_DFF_P_",
  "u_merge.grant1_q[1]$_DFF_P_",
  "u_merge.grant1_q[2]$_DFF_P_",
  "u_merge.grant1_q[3]$_DFF_P_",
  "u_merge.grant1_q[4]$_DFF_P_",
  "u_merge.grant1_q[5]$_DFF_P_",
  "u_merge.grant1_q[6]$_DFF_P_",
  "u_merge.grant1_q[7]$_DFF_P_",
  "u_merge.lane0_count[0][0]$_DFF_P_",
  "u_merge.lane0_count[0][1]$_DFF_P_",
  "u_merge.lane0_count[1][0]$_DFF_P_",
  "u_merge.lane0_count[1][1]$_DFF_P_",
  "u_merge.lane0_count[2][0]$_DFF_P_",
  "u_merge.lane0_count[2][1]$_DFF_P_",
  "u_merge.lane0_count[3][0]$_DFF_P_",
  "u_merge.lane0_count[3][1]$_DFF_P_",
  "u_merge.lane0_count[4][0]$_DFF_P_",
  "u_merge.lane0_count[4][1]$_DFF_P_",
  "u_merge.lane0_count[5][0]$_DFF_P_",
  "u_merge.lane0_count[5][1]$_DFF_P_",
  "u_merge.lane0_count[6][0]$_DFF_P_",
  "u_merge.lane0_count[6][1]$_DFF_P_",
  "u_merge.lane0_count[7][0]$_DFF_P_",
  "u_merge.lane0_count[7][1]$_DFF_P_",
  "u_merge.lane0_push$_DFF_P_",
  "u_merge.lane1_count[0][0]$_DFF_P_",
  "u_merge.lane1_count[0][1]$_DFF_P_",
  "u_merge.lane1_count[1][0]$_DFF_P_",
  "u_merge.lane1_count[1][1]$_DFF_P_",
  "u_merge.lane1_count[2][0]$_DFF_P_",
  "u_merge.lane1_count[2][1]$_DFF_P_",
  "u_merge.lane1_count[3][0]$_DFF_P_",
  "u_merge.lane1_count[3][1]$_DFF_P_",
  "u_merge.lane1_count[4][0]$_DFF_P_",
  "u_merge.lane1_count[4][1]$_DFF_P_",
  "u_merge.lane1_count[5][0]$_DFF_P_",
  "u_merge.lane1_count[5][1]$_DFF_P_",
  "u_merge.lane1_count[6][0]$_DFF_P_",
  "u_merge.lane1_count[6][1]$_DFF_P_",
  "u_merge.lane1_count[7][0]$_DFF_P_",
  "u_merge.lane1_count[7][1]$_DFF_P_",
  "u_merge.lane1_push$_DFF_P_",
  "u_merge.pointer0[0]$_DFFE_PP_",
  "u_merge.pointer0[1]$_DFFE_PP_",
  "u_merge.pointer0[2]$_DFFE_PP_",
  "u_merge.pointer1[0]$_DFFE_PP_",
  "u_merge.pointer1[1]$_DFFE_PP_",
  "u_merge.pointer1[2]$_DFFE_PP_",
  # chain flops whose scan input now comes from the flop ahead of a removed register
  "u_merge.grant0_q[5]$_DFF_P_",
  "u_merge.grant0_q[7]$_DFF_P_",
  "u_merge.grant1_q[3]$_DFF_P_",
  "u_merge.grant1_q[5]$_DFF_P_",
  "u_merge.grant1_q[7]$_DFF_P_",
  "u_merge.lane0_count[0][1]$_DFF_P_",
  "u_merge.lane0_count[6][1]$_DFF_P_",
  "u_merge.lane0_push$_DFF_P_",
  "u_merge.lane1_count[1][1]$_DFF_P_",
  "u_merge.lane1_count[2][0]$_DFF_P_",
  "u_merge.lane1_count[6][0]$_DFF_P_",
  "u_merge.lane1_count[7][0]$_DFF_P_",
  "u_merge.lane1_count[7][1]$_DFF_P_",
  "u_merge.pointer0[1]$_DFFE_PP_",
  "u_merge.pointer0[2]$_DFFE_PP_",
  "u_merge.pointer1[1]$_DFFE_PP_",
  # cells of 1.1 whose inputs now take a buffer of the repair or a new gate
  "_38426_",
  "g_station[3].u_return.entry[5][27]$_DFFE_PP_",
  "rebuffer7100",
  # nets that are gone, and new nets of the repair
  "net28865",
  "net28866",
  "net28867",
  "net28868",
  "net28869",
  "net28870",
  "net28871",
  "net28892",
  "net28893",
  "net28894",
  "net28895",
  "net28896",
  "net28897",
  "net28899",
  "net28900",
  "net28901",
  "net28902",
  "net28903",
  "net28904",
  "net28905",
  "net28906",
  "net28907",
  "net28908",
  "net28909",
  "net28910",
  "net28911",
  "net28912",
  "net28913",
  "net28914",
  "net28915",
  "net28916",
  "net28919",
  "net28920",
  "net28921",
  "net28922",
  "net28923",
  "net28924",
  "net28926",
  "net28927",
  "net28928",
  "net28929",
  "net28931",
  "net28932",
  "net28933",
  "net28934",
  "net28935",
  "net28937",
  "net28938",
  "net28939",
  "net28940",
  "net28941",
  "net28942",
  "net28943",
  "net28944",
  "net28945",
  "net28946",
  "net28947",
  "net28948",
  "net28949",
  "net28952",
  "net28971",
  "net28972",
  "net28973",
  "net28980",
  "net28981",
  "net28982",
  "net28983",
  "net28984",
  "net28985",
  "net28986",
  "net28987",
  "net28988",
  "net28989",
  "net28990",
  "net28991",
  "net28992",
  "net28993",
  "net28994",
  "net28996",
  "net28997",
  "net28998",
  "net28999",
  "net29001",
  "net29002",
  "net29003",
  "net29004",
  "net29005",
  "net29006",
  "net29007",
  "net29008",
  "net29009",
  "net29010",
  "net29011",
  "net29012",
  "net29013",
  "net29014",
  "net29015",
  "net29016",
  "net29017",
  "net29018",
  "net29019",
  "net29020",
  "net29021",
  # nets whose wires changed: the patch's boundary nets, and neighbours whose wires the router moved to
  # make room
  "_01430_",
  "_01437_",
  "_02099_",
  "_02631_",
  "_02632_",
  "_02633_",
  "_02656_",
  "_02727_",
  "_02728_",
  "_02729_",
  "_02730_",
  "_02731_",
  "_02732_",
  "_02733_",
  "_02734_",
  "_07276_",
  "_07296_",
  "_07324_",
  "_07326_",
  "_07347_",
  "_07428_",
  "_07432_",
  "_07453_",
  "_07525_",
  "_07614_",
  "_07625_",
  "_07717_",
  "_07790_",
  "_07800_",
  "_07884_",
  "_07947_",
  "_08888_",
  "_08903_",
  "_08904_",
  "_08905_",
  "_08906_",
  "_08907_",
  "_08908_",
  "_08909_",
  "_08910_",
  "_08911_",
  "_08912_",
  "_08913_",
  "_08914_",
  "_08915_",
  "_08916_",
  "_08917_",
  "_08918_",
  "_08919_",
  "_09231_",
  "_09232_",
  "_09233_",
  "_09234_",
  "_09235_",
  "_09236_",
  "_09237_",
  "_09238_",
  "_09239_",
  "_09240_",
  "_09241_",
  "_09242_",
  "_09243_",
  "_09244_",
  "_09245_",
  "_09246_",
  "_09247_",
  "_09248_",
  "_09249_",
  "_09250_",
  "_09251_",
  "_09252_",
  "_09253_",
  "_09254_",
  "_09255_",
  "_09256_",
  "_09257_",
  "_09258_",
  "_09259_",
  "_09260_",
  "_09261_",
  "_09262_",
  "_09263_",
  "_09264_",
  "_09265_",
  "_09266_",
  "_09267_",
  "_09268_",
  "_09269_",
  "_09270_",
  "_09271_",
  "_09272_",
  "_09273_",
  "_09274_",
  "_09275_",
  "_09276_",
  "_09277_",
  "_09278_",
  "_09279_",
  "_09281_",
  "_09282_",
  "_09283_",
  "_09284_",
  "_09285_",
  "_09286_",
  "_09319_",
  "_09320_",
  "_09321_",
  "_09322_",
  "_09323_",
  "_09324_",
  "_09325_",
  "_09326_",
  "_09327_",
  "_09328_",
  "_09329_",
  "_09330_",
  "_09406_",
  "_09455_",
  "_09457_",
  "_09458_",
  "_09460_",
  "_10130_",
  "_10133_",
  "_10134_",
  "_10138_",
  "_10169_",
  "_10170_",
  "_10172_",
  "_10199_",
  "_11468_",
  "_11499_",
  "_11503_",
  "_11505_",
  "_11508_",
  "_13565_",
  "_13592_",
  "_13599_",
  "_14236_",
  "_17260_",
  "_25307_",
  "_25313_",
  "_25345_",
  "_25353_",
  "_25377_",
  "_25507_",
  "_25581_",
  "_25583_",
  "_25700_",
  "_25713_",
  "_25779_",
  "_26064_",
  "_28947_",
  "clknet_5_17__f__10517_",
  "clknet_5_20__f__10517_",
  "clknet_leaf_235__10517_",
  "clknet_leaf_239__10517_",
  "clknet_leaf_245__10517_",
  "clknet_leaf_251__10517_",
  "net10312",
  "net10314",
  "net10315",
  "net10316",
  "net10322",
  "net10324",
  "net10336",
  "net10345",
  "net10369",
  "net10688",
  "net10691",
  "net10694",
  "net11171",
  "net11190",
  "net11193",
  "net11209",
  "net11230",
  "net11543",
  "net11544",
  "net12373",
  "net12468",
  "net1389",
  "net14375",
  "net14389",
  "net14466",
  "net14475",
  "net14479",
  "net14514",
  "net14515",
  "net14557",
  "net1456",
  "net14564",
  "net14599",
  "net14601",
  "net14628",
  "net1475",
  "net1476",
  "net15054",
  "net15057",
  "net15058",
  "net15082",
  "net15130",
  "net1515",
  "net1521",
  "net15492",
  "net15495",
  "net15679",
  "net16152",
  "net16196",
  "net16224",
  "net16225",
  "net16226",
  "net16229",
  "net16248",
  "net16362",
  "net16364",
  "net16495",
  "net16574",
  "net16578",
  "net16864",
  "net17146",
  "net17157",
  "net17163",
  "net17220",
  "net17227",
  "net17257",
  "net17287",
  "net1729",
  "net17309",
  "net17316",
  "net17368",
  "net17409",
  "net17758",
  "net17961",
  "net18004",
  "net18072",
  "net1818",
  "net18328",
  "net18329",
  "net18332",
  "net1871",
  "net1880",
  "net19033",
  "net19184",
  "net19189",
  "net19201",
  "net19221",
  "net19261",
  "net19329",
  "net1933",
  "net19417",
  "net19440",
  "net19444",
  "net19451",
  "net19490",
  "net19509",
  "net1972",
  "net19753",
  "net1991",
  "net1997",
  "net20448",
  "net20474",
  "net20477",
  "net20614",
  "net20636",
  "net20823",
  "net20878",
  "net20889",
  "net21106",
  "net21109",
  "net21147",
  "net21161",
  "net21716",
  "net21774",
  "net21777",
  "net21781",
  "net22000",
  "net22001",
  "net22002",
  "net22003",
  "net22005",
  "net22012",
  "net22022",
  "net22025",
  "net22044",
  "net22049",
  "net22053",
  "net22075",
  "net22085",
  "net22091",
  "net22099",
  "net22141",
  "net22172",
  "net22291",
  "net22926",
  "net22931",
  "net22934",
  "net22935",
  "net22940",
  "net22959",
  "net22992",
  "net23017",
  "net23031",
  "net23032",
  "net23034",
  "net23035",
  "net24196",
  "net24220",
  "net24227",
  "net24529",
  "net24637",
  "net25245",
  "net25254",
  "net25287",
  "net25361",
  "net25363",
  "net25508",
  "net26085",
  "net26086",
  "net26087",
  "net26130",
  "net26148",
  "net2656",
  "net2662",
  "net2669",
  "net26841",
  "net27045",
  "net27684",
  "net27689",
  "net28101",
  "net28133",
  "net28143",
  "net28898",
  "net28918",
  "net28951",
  "net3512",
  "net3544",
  "net368",
  "net371",
  "net3722",
  "net3733",
  "net3738",
  "net3742",
  "net3743",
  "net3747",
  "net3753",
  "net376",
  "net378",
  "net3887",
  "net4117",
  "net4464",
  "net4554",
  "net4569",
  "net4598",
  "net4609",
  "net4615",
  "net4636",
  "net4644",
  "net4704",
  "net4729",
  "net4752",
  "net4763",
  "net4854",
  "net4861",
  "net4990",
  "net5259",
  "net6140",
  "net6141",
  "net6232",
  "net6240",
  "net6292",
  "net6298",
  "net6557",
  "net6563",
  "net6566",
  "net671",
  "net6984",
  "net6985",
  "net7233",
  "net7586",
  "net7588",
  "net7590",
  "net7593",
  "net7596",
  "net7598",
  "net7603",
  "net7607",
  "net7608",
  "net7619",
  "net7620",
  "net7623",
  "net7629",
  "net7810",
  "net8023",
  "net8763",
  "net8771",
  "net9459",
  "net9662",
  "net9668",
]
reason = "The top ECO of 1.2 returns the completion merge to plain round robin, which meets the merge's rules as the specification now states them: it removes the 76 registers of the 1.1 pass counts, bars and pointer holds, sinks of the tree and flops of one scan chain, whose next flops take over their scan inputs; copies the cones of the merge's grant, pointer and count registers from the resynthesised netlist with the buffers and sizes of their repair; and removes the dead gates of the 1.1 cones. The touched nets are routed again and the router moved wires of the listed neighbouring nets. Every other cell, net and wire is as in 1.1."
