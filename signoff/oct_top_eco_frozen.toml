# Frozen table of the top ECO, written by flow/eco/frozen_table.py from
# build/eco/oct_top/reports/eco_changes.rpt; make eco-frozen-tables writes it again and says when it changed.
[frozen]
start = "build/oct_top/layout/eco.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
except = [
  # the 258 new pin buffers and their output nets
  "eco_desc_in_*",
  # the descriptor input nets, now from each pin to its buffer
  "desc*",
  # the first gates of the descriptor inputs, which now take the buffers' outputs
  "_32838_",
  "_32850_",
  "_32853_",
  "_32856_",
  "_32859_",
  "_32862_",
  "_32874_",
  "_32877_",
  "_32883_",
  "_32886_",
  "_32889_",
  "_32892_",
  "_32898_",
  "_32901_",
  "_32904_",
  "_32910_",
  "_32913_",
  "_32925_",
  "_32928_",
  "_32931_",
  "_32934_",
  "_32937_",
  "_32940_",
  "_32943_",
  "_32946_",
  "_32949_",
  "_32952_",
  "_32955_",
  "_32958_",
  "_32961_",
  "_32964_",
  "_32967_",
  "_32970_",
  "_32973_",
  "_32976_",
  "_32979_",
  "_32985_",
  "_32988_",
  "_32991_",
  "_32994_",
  "_32997_",
  "_33000_",
  "_33003_",
  "_33006_",
  "_33009_",
  "_33012_",
  "_33015_",
  "_33018_",
  "_33021_",
  "_33024_",
  "_33027_",
  "_33030_",
  "_33033_",
  "_33036_",
  "_33039_",
  "_33042_",
  "_33045_",
  "_33048_",
  "_33051_",
  "_33054_",
  "_33057_",
  "_33060_",
  "_33063_",
  "_33066_",
  "_33069_",
  "_33072_",
  "_33075_",
  "_33078_",
  "_33081_",
  "_33084_",
  "_33087_",
  "_33090_",
  "_33093_",
  "_33096_",
  "_33099_",
  "_33102_",
  "_33105_",
  "_33108_",
  "_33111_",
  "_33114_",
  "_33117_",
  "_33120_",
  "_33129_",
  "_33132_",
  "_33135_",
  "_33147_",
  "_33238_",
  "_33241_",
  "_33244_",
  "_33262_",
  "_33265_",
  "_33268_",
  "_33310_",
  "_33322_",
  "_33334_",
  "_33346_",
  "_33352_",
  "_33355_",
  "_33358_",
  "_33364_",
  "_33367_",
  "_33370_",
  "_33376_",
  "_33379_",
  "_33382_",
  "_33385_",
  "_33388_",
  "_33397_",
  "_33403_",
  "_33406_",
  "_33418_",
  "_33430_",
  "_33439_",
  "_33442_",
  "_33451_",
  "_33457_",
  "_33460_",
  "_33463_",
  "_33466_",
  "_33469_",
  "_33472_",
  "_33475_",
  "_33481_",
  "_33484_",
  "_33487_",
  "_33490_",
  "_33493_",
  "_33496_",
  "_33499_",
  "_33502_",
  "_33508_",
  "_33514_",
  "_33517_",
  "_33520_",
  "_33538_",
  "_33544_",
  "_33547_",
  "_33562_",
  "_33565_",
  "_33574_",
  "_33580_",
  "_33586_",
  "_33592_",
  "_33598_",
  "hold28990",
  "hold28991",
  "hold28998",
  "hold28999",
  "hold29002",
  "hold29044",
  "hold29045",
  "hold9151",
  "hold9152",
  "hold9154",
  "hold9180",
  "hold9210",
  "hold9214",
  "hold9247",
  "hold9391",
  "hold9407",
  "hold9411",
  "hold9413",
  "hold9415",
  "hold9417",
  "hold9419",
  "hold9473",
  "hold9484",
  "hold9490",
  "hold9555",
  "hold9583",
  "input_buffer_desc0_valid",
  "input_buffer_desc1_valid",
  "load_slew23943",
  "load_slew27294",
  "load_slew27295",
  "load_slew27296",
  "load_slew27297",
  "load_slew28430",
  "load_slew9642",
  "load_slew9643",
  "load_slew9644",
  "load_slew9645",
  "load_slew9646",
  "load_slew9647",
  "load_slew9648",
  "load_slew9649",
  "load_slew9650",
  "load_slew9651",
  "load_slew9652",
  "load_slew9653",
  "load_slew9654",
  "load_slew9655",
  "load_slew9656",
  "load_slew9657",
  "load_slew9659",
  "load_slew9660",
  "load_slew9661",
  "load_slew9662",
  "load_slew9663",
  "load_slew9664",
  "load_slew9665",
  "load_slew9666",
  "load_slew9667",
  "load_slew9668",
  "load_slew9669",
  "load_slew9670",
  "load_slew9671",
  "load_slew9672",
  "load_slew9673",
  "load_slew9674",
  "load_slew9675",
  "load_slew9676",
  "load_slew9677",
  "load_slew9678",
  "load_slew9679",
  "load_slew9680",
  "load_slew9681",
  "load_slew9682",
  "load_slew9683",
  "load_slew9684",
  "load_slew9685",
  "load_slew9686",
  "load_slew9687",
  "load_slew9688",
  "load_slew9689",
  "load_slew9690",
  "load_slew9691",
  "load_slew9692",
  "load_slew9693",
  "load_slew9694",
  "load_slew9695",
  "load_slew9697",
  "load_slew9698",
  "load_slew9699",
  "load_slew9700",
  "load_slew9701",
  "load_slew9702",
  "load_slew9703",
  "load_slew9704",
  "load_slew9705",
  "load_slew9706",
  "load_slew9707",
  "load_slew9708",
  "rebuffer282",
  "rebuffer286",
  "rebuffer288",
  "rebuffer289",
  "rebuffer291",
  "rebuffer293",
  "rebuffer294",
  "rebuffer295",
  "rebuffer296",
  "rebuffer297",
  "rebuffer298",
  "rebuffer299",
  "rebuffer300",
  "rebuffer302",
  "rebuffer6877",
  # the merge patch's gates and nets
  "eco_merge_*",
  # the 76 new merge registers, new sinks on the nearest leaves of the tree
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
  # buffers and gates that the repair of the patch's logic added
  "load_slew29227",
  "load_slew29228",
  "load_slew29229",
  "load_slew29230",
  "load_slew29231",
  "load_slew29232",
  "load_slew29233",
  "rebuffer29267",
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
  "rebuffer29289",
  "rebuffer29290",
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
  "rebuffer29331",
  "rebuffer29332",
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
  # gates of the merge's old cones, which nothing reads after the change
  "_38375_",
  "_38376_",
  "_38377_",
  "_38382_",
  "_38383_",
  "_38384_",
  "_38385_",
  "_38390_",
  "_38392_",
  "_38394_",
  "_38395_",
  "_38396_",
  "_38397_",
  "_38398_",
  "_38399_",
  "_38404_",
  "_38405_",
  "_38406_",
  "_38407_",
  "_38408_",
  "_38409_",
  "_38410_",
  "_38414_",
  "_38415_",
  "_38416_",
  "_38419_",
  "_38424_",
  "_38425_",
  "_38428_",
  "_38429_",
  "_38430_",
  "_38433_",
  "_38435_",
  "_38436_",
  "_38439_",
  "_38442_",
  "_38443_",
  "_38444_",
  "_38445_",
  "_38446_",
  "_38447_",
  "_38449_",
  "_38450_",
  "_38451_",
  "_38452_",
  "_38453_",
  "_38454_",
  "_38455_",
  "_38456_",
  "_38457_",
  "_38458_",
  "_38459_",
  "_38460_",
  "_38461_",
  "_38462_",
  "_38463_",
  "_38468_",
  "_38470_",
  "_38471_",
  "_38473_",
  "_38474_",
  "_38475_",
  "_38476_",
  "_38477_",
  "_38478_",
  "_38480_",
  "_38481_",
  "_38482_",
  "_38483_",
  "_38484_",
  "_38485_",
  "_38486_",
  "_38488_",
  "_38489_",
  "_38490_",
  "_38491_",
  "_38492_",
  "_38493_",
  "_38495_",
  "_38496_",
  "_38498_",
  "_38499_",
  "_38500_",
  "_38501_",
  "_38502_",
  "_38503_",
  "_38504_",
  "_38505_",
  "_38506_",
  "_38507_",
  "_38508_",
  "_38509_",
  "_38510_",
  "_38511_",
  "_38512_",
  "_38513_",
  "_38514_",
  "_38515_",
  "_38516_",
  "_38519_",
  "_38520_",
  "_38521_",
  "_38523_",
  "_38524_",
  "_38525_",
  "_38526_",
  "_38527_",
  "_38528_",
  "_38529_",
  "_38530_",
  "_38531_",
  "_38532_",
  "_38533_",
  "_38534_",
  "_38535_",
  "_38536_",
  "_38537_",
  "_38538_",
  "_38539_",
  "_38540_",
  "_38541_",
  "_38542_",
  "_38543_",
  "_38544_",
  "_38545_",
  "_38546_",
  "_38548_",
  "_38549_",
  "_38550_",
  "_38551_",
  "_38552_",
  "_38553_",
  "_38554_",
  "_38555_",
  "_38556_",
  "_38557_",
  "_38558_",
  "_38559_",
  "_38561_",
  "_38562_",
  "_38563_",
  "_38564_",
  "_38565_",
  "_38566_",
  "_38567_",
  "_38568_",
  "_38569_",
  "_38570_",
  "_38571_",
  "_38572_",
  "_38574_",
  "_38575_",
  "_38577_",
  "_38578_",
  "_38579_",
  "_38580_",
  "_38581_",
  "_38582_",
  "_38583_",
  "_38584_",
  "_38586_",
  "_45761_",
  "_45762_",
  "_45763_",
  "_45764_",
  "_45765_",
  "_45766_",
  "_45767_",
  "_45768_",
  "_45769_",
  "_45770_",
  "_45771_",
  "_45773_",
  "_45774_",
  "_45775_",
  "_45776_",
  "_45777_",
  "_45778_",
  "_45779_",
  "_45780_",
  "_45781_",
  "_45782_",
  "_45783_",
  "_45784_",
  "_45785_",
  "_45786_",
  "_45787_",
  "_45788_",
  "_45789_",
  "_45790_",
  "_45791_",
  "_45792_",
  "_45793_",
  "_45794_",
  "_45797_",
  "_45798_",
  "_45801_",
  "_45802_",
  "_45803_",
  "_45804_",
  "_45805_",
  "_45806_",
  "_45807_",
  "_45881_",
  "_45884_",
  "_46967_",
  "_46968_",
  "_46969_",
  "_46971_",
  "_46972_",
  "_46973_",
  "_46975_",
  "_46976_",
  "_46977_",
  "_46978_",
  "_46980_",
  "_46981_",
  "_46982_",
  "_46983_",
  "_46985_",
  "_46988_",
  "_46993_",
  "_46994_",
  "_46995_",
  "_46997_",
  "_46998_",
  "_46999_",
  "_47000_",
  "_47002_",
  "_47003_",
  "_47004_",
  "_47005_",
  "_47006_",
  "_47008_",
  "_47009_",
  "_47010_",
  "_47011_",
  "_47012_",
  "_47013_",
  "_47014_",
  "_47015_",
  "_47018_",
  "_47019_",
  "_47020_",
  "_47021_",
  "_47022_",
  "_47023_",
  "_47024_",
  "_47025_",
  "_47026_",
  "_47027_",
  "_47028_",
  "_47029_",
  "_47030_",
  "_47031_",
  "_47032_",
  "_47033_",
  "_47034_",
  "_47035_",
  "_47036_",
  "_47037_",
  "_47038_",
  "_47039_",
  "_47044_",
  "_47045_",
  "_47046_",
  "_47047_",
  "_47048_",
  "_47064_",
  "_47065_",
  "_47066_",
  "_47067_",
  "_47068_",
  "_47069_",
  "_47070_",
  "_47072_",
  "_47073_",
  "_47075_",
  "_47078_",
  "_47080_",
  "_47083_",
  "_47084_",
  "_47085_",
  "_47086_",
  "_47087_",
  "_47090_",
  "_47091_",
  "_47092_",
  "_47093_",
  "_47094_",
  "_47095_",
  "_47096_",
  "_47100_",
  "_47101_",
  "_47102_",
  "_47103_",
  "_47104_",
  "_47105_",
  "_47106_",
  "_47450_",
  "load_slew12764",
  "load_slew15367",
  "load_slew15383",
  "load_slew15384",
  "load_slew15388",
  "load_slew15980",
  "load_slew15981",
  "load_slew15987",
  "load_slew15990",
  "load_slew15992",
  "load_slew16589",
  "load_slew16590",
  "load_slew16591",
  "load_slew16603",
  "load_slew16981",
  "load_slew17185",
  "load_slew17186",
  "load_slew17188",
  "load_slew17238",
  "load_slew17239",
  "load_slew17240",
  "load_slew18202",
  "load_slew18203",
  "load_slew18204",
  "load_slew18492",
  "load_slew18915",
  "load_slew18916",
  "load_slew18917",
  "load_slew18918",
  "load_slew20074",
  "load_slew20898",
  "load_slew20903",
  "load_slew21493",
  "load_slew22775",
  "load_slew23142",
  "load_slew23143",
  "load_slew23499",
  "load_slew23500",
  "load_slew23639",
  "load_slew23768",
  "load_slew23769",
  "load_slew23785",
  "load_slew23786",
  "load_slew23805",
  "load_slew23934",
  "load_slew23936",
  "load_slew23940",
  "load_slew25845",
  "rebuffer1774",
  "rebuffer4293",
  "rebuffer5970",
  "rebuffer5971",
  "rebuffer6097",
  "rebuffer6103",
  "rebuffer6104",
  "rebuffer6105",
  "rebuffer6106",
  "rebuffer8414",
  "rebuffer8806",
  "rebuffer8819",
  "rebuffer8825",
  "rebuffer8826",
  "rebuffer8827",
  "rebuffer9124",
  "rebuffer9131",
  "remap28903",
  "remap28904",
  "remap28905",
  "remap28906",
  "remap28913",
  "remap28916",
  "remap28935",
  "remap28936",
  "remap28953",
  "remap28954",
  "remap28955",
  "remap28956",
  "remap28957",
  "remap28958",
  "remap28959",
  "remap28960",
  "remap28961",
  "remap28962",
  "remap28963",
  "remap28964",
  "remap28965",
  "remap28966",
  "remap8454",
  "remap8455",
  "remap8471",
  "remap8480",
  "remap8487",
  "remap8488",
  "remap8686",
  "remap8687",
  "remap8688",
  "remap8692",
  "remap8693",
  "remap8701",
  "remap8702",
  "remap8705",
  "remap8738",
  "remap8739",
  "remap8740",
  "remap8741",
  "remap8742",
  "remap8743",
  "remap8744",
  "remap8745",
  "remap8847",
  "remap8848",
  "remap8849",
  "remap8863",
  "remap8864",
  "remap8865",
  "remap8866",
  "remap8867",
  "remap8868",
  "remap8869",
  "remap8870",
  "remap8871",
  "remap8872",
  "remap8873",
  "remap8884",
  "remap8885",
  "remap8893",
  "remap8894",
  "remap8895",
  "remap8896",
  "remap8897",
  "remap8898",
  "remap8899",
  "remap8904",
  "remap8905",
  "remap8912",
  "remap8913",
  "remap8916",
  "remap8925",
  "remap8926",
  "remap8931",
  "remap8932",
  "remap8933",
  "remap8949",
  "remap8950",
  "remap8957",
  "remap8958",
  "remap8959",
  "remap8961",
  "remap8963",
  "remap8964",
  "remap8965",
  "remap8996",
  "remap8997",
  "remap9002",
  "remap9003",
  "remap9005",
  "remap9006",
  "remap9007",
  "remap9008",
  "remap9010",
  "remap9011",
  "remap9012",
  "remap9013",
  "remap9014",
  "remap9015",
  "remap9016",
  "remap9017",
  "remap9018",
  "remap9019",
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
  # chain flops whose scan input now comes from a new register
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
  # cells of 1.0 whose inputs now take a buffer of the repair
  "remap28894",
  "remap8850",
  "u_cmpl0_output.head_record[0]$_DFFE_PP_",
  "u_cmpl1_output.head_record[2]$_DFFE_PP_",
  "u_cmpl1_output.queue[1][5]$_DFFE_PP_",
  # nets of the old cones that are gone, and new nets of the repair
  "_19840_",
  "_19841_",
  "_19842_",
  "_19847_",
  "_19848_",
  "_19849_",
  "_19850_",
  "_19854_",
  "_19855_",
  "_19857_",
  "_19858_",
  "_19859_",
  "_19860_",
  "_19861_",
  "_19862_",
  "_19863_",
  "_19864_",
  "_19869_",
  "_19870_",
  "_19871_",
  "_19872_",
  "_19873_",
  "_19874_",
  "_19875_",
  "_19879_",
  "_19880_",
  "_19881_",
  "_19883_",
  "_19884_",
  "_19889_",
  "_19890_",
  "_19893_",
  "_19894_",
  "_19895_",
  "_19898_",
  "_19899_",
  "_19900_",
  "_19901_",
  "_19904_",
  "_19907_",
  "_19908_",
  "_19909_",
  "_19910_",
  "_19911_",
  "_19912_",
  "_19914_",
  "_19915_",
  "_19916_",
  "_19917_",
  "_19918_",
  "_19919_",
  "_19920_",
  "_19921_",
  "_19922_",
  "_19923_",
  "_19924_",
  "_19925_",
  "_19926_",
  "_19927_",
  "_19928_",
  "_19930_",
  "_19932_",
  "_19933_",
  "_19934_",
  "_19935_",
  "_19936_",
  "_19937_",
  "_19938_",
  "_19939_",
  "_19940_",
  "_19941_",
  "_19942_",
  "_19943_",
  "_19944_",
  "_19945_",
  "_19946_",
  "_19947_",
  "_19948_",
  "_19949_",
  "_19950_",
  "_19951_",
  "_19952_",
  "_19953_",
  "_19954_",
  "_19955_",
  "_19956_",
  "_19957_",
  "_19958_",
  "_19959_",
  "_19960_",
  "_19961_",
  "_19962_",
  "_19963_",
  "_19964_",
  "_19965_",
  "_19966_",
  "_19967_",
  "_19968_",
  "_19969_",
  "_19970_",
  "_19971_",
  "_19972_",
  "_19973_",
  "_19974_",
  "_19975_",
  "_19976_",
  "_19977_",
  "_19978_",
  "_19979_",
  "_19980_",
  "_19981_",
  "_19984_",
  "_19985_",
  "_19986_",
  "_19987_",
  "_19988_",
  "_19989_",
  "_19990_",
  "_19991_",
  "_19992_",
  "_19993_",
  "_19994_",
  "_19995_",
  "_19996_",
  "_19997_",
  "_19998_",
  "_19999_",
  "_20000_",
  "_20001_",
  "_20002_",
  "_20003_",
  "_20004_",
  "_20005_",
  "_20006_",
  "_20007_",
  "_20008_",
  "_20009_",
  "_20010_",
  "_20011_",
  "_20012_",
  "_20013_",
  "_20014_",
  "_20015_",
  "_20016_",
  "_20017_",
  "_20018_",
  "_20019_",
  "_20020_",
  "_20021_",
  "_20022_",
  "_20023_",
  "_20024_",
  "_20025_",
  "_20026_",
  "_20027_",
  "_20028_",
  "_20029_",
  "_20030_",
  "_20031_",
  "_20032_",
  "_20033_",
  "_20034_",
  "_20035_",
  "_20036_",
  "_20037_",
  "_20039_",
  "_20040_",
  "_20041_",
  "_20042_",
  "_20043_",
  "_20044_",
  "_20045_",
  "_20046_",
  "_20047_",
  "_20048_",
  "_20049_",
  "_20050_",
  "_20051_",
  "_27226_",
  "_27227_",
  "_27228_",
  "_27229_",
  "_27230_",
  "_27231_",
  "_27232_",
  "_27233_",
  "_27234_",
  "_27235_",
  "_27236_",
  "_27237_",
  "_27238_",
  "_27239_",
  "_27240_",
  "_27241_",
  "_27242_",
  "_27243_",
  "_27244_",
  "_27245_",
  "_27246_",
  "_27247_",
  "_27248_",
  "_27249_",
  "_27250_",
  "_27251_",
  "_27252_",
  "_27253_",
  "_27254_",
  "_27255_",
  "_27256_",
  "_27257_",
  "_27258_",
  "_27259_",
  "_27262_",
  "_27263_",
  "_27264_",
  "_27266_",
  "_27267_",
  "_27268_",
  "_27269_",
  "_27270_",
  "_27271_",
  "_27272_",
  "_27339_",
  "_27340_",
  "_27341_",
  "_27342_",
  "_27344_",
  "_28349_",
  "_28350_",
  "_28351_",
  "_28353_",
  "_28354_",
  "_28355_",
  "_28356_",
  "_28357_",
  "_28358_",
  "_28360_",
  "_28361_",
  "_28362_",
  "_28363_",
  "_28364_",
  "_28365_",
  "_28366_",
  "_28367_",
  "_28368_",
  "_28369_",
  "_28372_",
  "_28374_",
  "_28376_",
  "_28377_",
  "_28378_",
  "_28380_",
  "_28381_",
  "_28382_",
  "_28383_",
  "_28384_",
  "_28385_",
  "_28386_",
  "_28387_",
  "_28388_",
  "_28389_",
  "_28390_",
  "_28391_",
  "_28392_",
  "_28393_",
  "_28394_",
  "_28395_",
  "_28396_",
  "_28397_",
  "_28398_",
  "_28399_",
  "_28400_",
  "_28401_",
  "_28402_",
  "_28403_",
  "_28404_",
  "_28405_",
  "_28406_",
  "_28407_",
  "_28408_",
  "_28409_",
  "_28410_",
  "_28411_",
  "_28412_",
  "_28413_",
  "_28414_",
  "_28415_",
  "_28416_",
  "_28417_",
  "_28418_",
  "_28419_",
  "_28420_",
  "_28421_",
  "_28422_",
  "_28423_",
  "_28424_",
  "_28425_",
  "_28426_",
  "_28427_",
  "_28429_",
  "_28431_",
  "_28432_",
  "_28433_",
  "_28434_",
  "_28435_",
  "_28436_",
  "_28437_",
  "_28453_",
  "_28454_",
  "_28456_",
  "_28458_",
  "_28459_",
  "_28460_",
  "_28461_",
  "_28462_",
  "_28463_",
  "_28464_",
  "_28465_",
  "_28466_",
  "_28468_",
  "_28469_",
  "_28471_",
  "_28472_",
  "_28474_",
  "_28476_",
  "_28477_",
  "_28478_",
  "_28479_",
  "_28480_",
  "_28481_",
  "_28482_",
  "_28483_",
  "_28484_",
  "_28485_",
  "_28487_",
  "_28488_",
  "_28489_",
  "_28490_",
  "_28491_",
  "_28492_",
  "_28493_",
  "_28495_",
  "_28496_",
  "_28497_",
  "_28498_",
  "_28499_",
  "_28500_",
  "_28501_",
  "_28502_",
  "_28890_",
  "net12457",
  "net15060",
  "net15076",
  "net15077",
  "net15081",
  "net15673",
  "net15674",
  "net15680",
  "net15683",
  "net15685",
  "net16282",
  "net16283",
  "net16284",
  "net16296",
  "net16674",
  "net16878",
  "net16879",
  "net16881",
  "net16931",
  "net16932",
  "net16933",
  "net1772",
  "net17895",
  "net17896",
  "net17897",
  "net18185",
  "net18608",
  "net18609",
  "net18610",
  "net18611",
  "net19767",
  "net20591",
  "net20596",
  "net21186",
  "net22468",
  "net22835",
  "net22836",
  "net23192",
  "net23193",
  "net23332",
  "net23461",
  "net23462",
  "net23478",
  "net23479",
  "net23498",
  "net23627",
  "net23629",
  "net23630",
  "net23633",
  "net23635",
  "net25538",
  "net28582",
  "net28583",
  "net28598",
  "net28599",
  "net28600",
  "net28601",
  "net28602",
  "net28603",
  "net28604",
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
  "net28898",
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
  "net28917",
  "net28918",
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
  "net28950",
  "net28951",
  "net28952",
  "net4291",
  "net4293",
  "net5292",
  "net5968",
  "net5969",
  "net6095",
  "net6101",
  "net6102",
  "net6103",
  "net6104",
  "net8085",
  "net8279",
  "net8281",
  "net8411",
  "net8412",
  "net8420",
  "net8428",
  "net8549",
  "net8551",
  "net8570",
  "net8571",
  "net8572",
  "net8573",
  "net8634",
  "net8647",
  "net8652",
  "net8653",
  "net8654",
  "net8655",
  "net8665",
  "net8671",
  "net8672",
  "net8673",
  "net8674",
  "net8675",
  "net8676",
  "net8677",
  "net8680",
  "net8684",
  "net8685",
  "net8686",
  "net8691",
  "net8696",
  "net8699",
  "net8700",
  "net8708",
  "net8709",
  "net8710",
  "net8712",
  "net8713",
  "net8714",
  "net8730",
  "net8733",
  "net8734",
  "net8735",
  "net8736",
  "net8737",
  "net8738",
  "net8739",
  "net8740",
  "net8741",
  "net8817",
  "net8824",
  # nets whose wires changed: the patch's boundary nets, and neighbours whose wires the router moved to
  # make room
  "_01816_",
  "_02631_",
  "_02632_",
  "_02633_",
  "_02712_",
  "_02727_",
  "_02728_",
  "_02729_",
  "_02730_",
  "_02731_",
  "_02732_",
  "_02733_",
  "_02734_",
  "_03961_",
  "_04727_",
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
  "_09224_",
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
  "_09280_",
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
  "_09465_",
  "_10796_",
  "_11977_",
  "_12020_",
  "_12021_",
  "_13524_",
  "_13734_",
  "_13757_",
  "_13778_",
  "_13780_",
  "_14236_",
  "_14239_",
  "_15167_",
  "_15182_",
  "_15547_",
  "_15726_",
  "_15727_",
  "_16511_",
  "_16526_",
  "_16538_",
  "_16703_",
  "_17967_",
  "_17978_",
  "_18823_",
  "_19188_",
  "_19801_",
  "_19836_",
  "_19846_",
  "_19867_",
  "_19868_",
  "_19878_",
  "_19888_",
  "_19902_",
  "_21880_",
  "_22023_",
  "_22577_",
  "_22597_",
  "_25563_",
  "_27280_",
  "_27288_",
  "_27322_",
  "_27336_",
  "_27504_",
  "_27509_",
  "_27595_",
  "_27964_",
  "_28870_",
  "clknet_2_2_0__10517_",
  "clknet_5_17__f__10517_",
  "clknet_5_18__f__10517_",
  "clknet_leaf_196__10517_",
  "clknet_leaf_1__10526_",
  "clknet_leaf_235__10517_",
  "clknet_leaf_239__10517_",
  "clknet_leaf_245__10517_",
  "clknet_leaf_251__10517_",
  "htree_tap3_in8588",
  "net10688",
  "net10691",
  "net10694",
  "net1099",
  "net11525",
  "net11531",
  "net11848",
  "net12373",
  "net12379",
  "net12468",
  "net12470",
  "net12845",
  "net1311",
  "net13428",
  "net13454",
  "net1364",
  "net1395",
  "net13974",
  "net14557",
  "net1456",
  "net14628",
  "net1476",
  "net1478",
  "net1496",
  "net15056",
  "net15057",
  "net15058",
  "net15059",
  "net15061",
  "net15062",
  "net15082",
  "net15083",
  "net15084",
  "net15085",
  "net15086",
  "net15090",
  "net15108",
  "net1515",
  "net15174",
  "net15650",
  "net15668",
  "net15672",
  "net15675",
  "net15678",
  "net15679",
  "net15681",
  "net15682",
  "net15684",
  "net15688",
  "net15693",
  "net15813",
  "net15856",
  "net16116",
  "net16159",
  "net16196",
  "net16210",
  "net16248",
  "net16255",
  "net16256",
  "net16257",
  "net16281",
  "net16286",
  "net16338",
  "net16347",
  "net16365",
  "net16372",
  "net16384",
  "net16434",
  "net16461",
  "net16480",
  "net16481",
  "net16494",
  "net16498",
  "net16543",
  "net16592",
  "net16600",
  "net16650",
  "net16675",
  "net16851",
  "net16852",
  "net16857",
  "net16864",
  "net16919",
  "net17142",
  "net17148",
  "net17149",
  "net17151",
  "net17155",
  "net17157",
  "net17158",
  "net17159",
  "net17162",
  "net17217",
  "net17224",
  "net17227",
  "net17231",
  "net17232",
  "net17342",
  "net17357",
  "net17364",
  "net17369",
  "net17556",
  "net17566",
  "net17621",
  "net17730",
  "net17731",
  "net17745",
  "net17832",
  "net17985",
  "net1818",
  "net18222",
  "net18375",
  "net18448",
  "net18512",
  "net18734",
  "net19274",
  "net19417",
  "net19645",
  "net19695",
  "net20614",
  "net20636",
  "net20754",
  "net20788",
  "net20823",
  "net2084",
  "net20888",
  "net20889",
  "net20896",
  "net2092",
  "net2094",
  "net21013",
  "net21106",
  "net21122",
  "net21125",
  "net21132",
  "net21145",
  "net21147",
  "net21155",
  "net21161",
  "net2127",
  "net2172",
  "net2177",
  "net2182",
  "net21997",
  "net22000",
  "net22002",
  "net22003",
  "net22011",
  "net22012",
  "net22022",
  "net22025",
  "net22051",
  "net22060",
  "net22061",
  "net22085",
  "net22087",
  "net22091",
  "net22096",
  "net22099",
  "net22115",
  "net22122",
  "net22141",
  "net22143",
  "net22214",
  "net22266",
  "net22282",
  "net22292",
  "net22312",
  "net22313",
  "net22329",
  "net22421",
  "net22854",
  "net22869",
  "net22891",
  "net22896",
  "net22918",
  "net22926",
  "net22927",
  "net22930",
  "net22933",
  "net22934",
  "net22935",
  "net22977",
  "net23000",
  "net23005",
  "net23008",
  "net23022",
  "net23023",
  "net23031",
  "net23032",
  "net23035",
  "net23134",
  "net23189",
  "net2329",
  "net23375",
  "net23394",
  "net23496",
  "net23571",
  "net23584",
  "net2383",
  "net24589",
  "net24909",
  "net24913",
  "net24954",
  "net25487",
  "net25508",
  "net27032",
  "net27045",
  "net2772",
  "net280",
  "net3024",
  "net3025",
  "net318",
  "net3205",
  "net3258",
  "net4143",
  "net4188",
  "net4346",
  "net4554",
  "net4564",
  "net4573",
  "net4594",
  "net4598",
  "net4615",
  "net4636",
  "net4644",
  "net4660",
  "net4680",
  "net4729",
  "net4752",
  "net4765",
  "net4770",
  "net4785",
  "net4788",
  "net4798",
  "net4831",
  "net4854",
  "net4861",
  "net4880",
  "net4894",
  "net4953",
  "net4966",
  "net5038",
  "net5057",
  "net553",
  "net5535",
  "net5612",
  "net565",
  "net5669",
  "net5920",
  "net6096",
  "net6140",
  "net6141",
  "net6231",
  "net6232",
  "net6240",
  "net6292",
  "net6298",
  "net6521",
  "net6539",
  "net671",
  "net6750",
  "net6882",
  "net689",
  "net6984",
  "net6985",
  "net7030",
  "net7032",
  "net7099",
  "net7100",
  "net7114",
  "net7272",
  "net7283",
  "net7311",
  "net747",
  "net768",
  "net7794",
  "net7804",
  "net7805",
  "net7806",
  "net7808",
  "net7838",
  "net7842",
  "net8095",
  "net8100",
  "net818",
  "net841",
  "net8435",
  "net8646",
  "net8693",
  "net8724",
  "net904",
  "net916",
  "net9469",
  "net947",
  "net954",
  "net9614",
  "net9662",
  "net9668",
  "net9879",
  "net9885",
  "net991",
  "output_buffer_cmpl0_data_1_out11",
  "output_buffer_cmpl1_data_0_out89",
  "output_buffer_cmpl1_data_2_out110",
  "scan_out[1]",
]
reason = "The top ECO makes the completion merge meet the cross-lane order rule with both release lanes ready: it adds 76 merge registers (pass counts, bars, pointer holds and a copy of the release ports of the cycle before), new sinks on the nearest leaves of the tree and on the nearest scan chains of the merge, copies the changed registers' cones of the resynthesised netlist with the buffers and sizes of their repair, and removes the merge's dead old gates. It adds a buffer at each of the 258 descriptor input pins, so that the top's timing model no longer gives the wire to the first gate as a lumped pin capacitance. The touched nets are routed again and the router moved wires of the listed neighbouring nets. Every other cell, net and wire is as in 1.0."
