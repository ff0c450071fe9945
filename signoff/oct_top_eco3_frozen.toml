# Frozen table of the top ECO, written by flow/eco/frozen_table.py from
# build/eco3/oct_top/reports/eco_changes.rpt; make eco3-frozen-tables writes it again and says when it changed.
[frozen]
start = "build/oct_top_metal/layout/eco.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
except = [
  # the patch's gates and nets
  "eco_rate_*",
  # the 22 new registers, new sinks on the nearest leaves of the tree
  "u_cmpl0_output.queue_ahead[0][0]$_DFFE_PP_",
  "u_cmpl0_output.queue_ahead[0][1]$_DFFE_PP_",
  "u_cmpl0_output.queue_ahead[1][0]$_DFFE_PP_",
  "u_cmpl0_output.queue_ahead[1][1]$_DFFE_PP_",
  "u_cmpl1_output.queue_ahead[0][0]$_DFFE_PP_",
  "u_cmpl1_output.queue_ahead[0][1]$_DFFE_PP_",
  "u_cmpl1_output.queue_ahead[1][0]$_DFFE_PP_",
  "u_cmpl1_output.queue_ahead[1][1]$_DFFE_PP_",
  "u_merge.ahead0_q[0]$_DFF_P_",
  "u_merge.ahead0_q[1]$_DFF_P_",
  "u_merge.ahead1_q[0]$_DFF_P_",
  "u_merge.ahead1_q[1]$_DFF_P_",
  "u_merge.head0_q[0]$_DFF_P_",
  "u_merge.head0_q[1]$_DFF_P_",
  "u_merge.head0_q[2]$_DFF_P_",
  "u_merge.head1_q[0]$_DFF_P_",
  "u_merge.head1_q[1]$_DFF_P_",
  "u_merge.head1_q[2]$_DFF_P_",
  "u_merge.ready0_q$_SDFF_PP0_",
  "u_merge.ready1_q$_SDFF_PP0_",
  "u_merge.transfer0_q$_SDFF_PP0_",
  "u_merge.transfer1_q$_SDFF_PP0_",
  # buffers and gates that the repair of the patch's logic added
  "hold99545",
  "hold99546",
  "hold99547",
  "hold99548",
  "hold99549",
  "hold99550",
  "hold99551",
  "hold99552",
  "load_slew99383",
  "load_slew99384",
  "load_slew99385",
  "load_slew99386",
  "load_slew99387",
  "rebuffer99390",
  "rebuffer99391",
  "rebuffer99392",
  "rebuffer99393",
  "rebuffer99394",
  "rebuffer99395",
  "rebuffer99396",
  "rebuffer99397",
  "rebuffer99398",
  "rebuffer99399",
  "rebuffer99400",
  "rebuffer99401",
  "rebuffer99402",
  "rebuffer99403",
  "rebuffer99404",
  "rebuffer99405",
  "rebuffer99406",
  "rebuffer99407",
  "rebuffer99408",
  "rebuffer99409",
  "rebuffer99410",
  "rebuffer99411",
  "rebuffer99440",
  "rebuffer99441",
  "rebuffer99442",
  "rebuffer99443",
  "rebuffer99444",
  "rebuffer99445",
  "rebuffer99446",
  "rebuffer99447",
  "rebuffer99448",
  "rebuffer99450",
  "rebuffer99451",
  "rebuffer99452",
  "rebuffer99453",
  "rebuffer99455",
  "rebuffer99456",
  "rebuffer99457",
  "rebuffer99460",
  "rebuffer99461",
  "rebuffer99462",
  "rebuffer99463",
  "rebuffer99464",
  "rebuffer99465",
  "rebuffer99490",
  "rebuffer99491",
  "rebuffer99492",
  "rebuffer99493",
  "rebuffer99494",
  "rebuffer99495",
  "rebuffer99496",
  "rebuffer99531",
  "rebuffer99532",
  "rebuffer99533",
  "rebuffer99534",
  "rebuffer99535",
  "rebuffer99536",
  "rebuffer99537",
  "remap99414",
  "remap99417",
  "remap99418",
  "remap99419",
  "remap99420",
  "remap99421",
  "remap99422",
  "remap99423",
  "remap99424",
  "remap99425",
  "remap99428",
  "remap99432",
  "remap99434",
  "remap99435",
  "remap99438",
  "remap99439",
  "remap99466",
  "remap99467",
  "remap99468",
  "remap99469",
  "remap99470",
  "remap99471",
  "remap99472",
  "remap99473",
  "remap99474",
  "remap99475",
  "remap99476",
  "remap99477",
  "remap99478",
  "remap99479",
  "remap99480",
  "remap99481",
  "remap99482",
  "remap99483",
  "remap99484",
  "remap99485",
  "remap99486",
  "remap99487",
  "remap99488",
  # gates of the 2.2 cones, which nothing reads after the change
  "_31852_",
  "_31854_",
  "_39367_",
  "_39368_",
  "_39369_",
  "_39370_",
  "_39371_",
  "_39372_",
  "_39373_",
  "_39374_",
  "_39376_",
  "_39378_",
  "_39379_",
  "_39380_",
  "_39381_",
  "_39382_",
  "_39384_",
  "_39385_",
  "_39386_",
  "_39387_",
  "_39388_",
  "_39389_",
  "_39390_",
  "_39391_",
  "_39392_",
  "_39406_",
  "_39407_",
  "_39408_",
  "_39409_",
  "_39410_",
  "_39411_",
  "_39412_",
  "_39413_",
  "_39414_",
  "_39415_",
  "_39417_",
  "_39418_",
  "_39419_",
  "_39421_",
  "_39422_",
  "_39423_",
  "_39424_",
  "_39425_",
  "_39426_",
  "_39427_",
  "_39428_",
  "_39431_",
  "_39432_",
  "_39433_",
  "_39434_",
  "_39435_",
  "_39436_",
  "_39437_",
  "_39438_",
  "_39439_",
  "_39440_",
  "_39441_",
  "_39442_",
  "_39443_",
  "_39444_",
  "_39445_",
  "_39446_",
  "_39447_",
  "_39448_",
  "_39449_",
  "_39450_",
  "_39451_",
  "_39452_",
  "_39454_",
  "_39455_",
  "_39457_",
  "_39459_",
  "_39460_",
  "_39461_",
  "_39462_",
  "_39464_",
  "_39465_",
  "_39466_",
  "_39467_",
  "_39468_",
  "_39469_",
  "_39471_",
  "_39472_",
  "_39473_",
  "_39474_",
  "_39477_",
  "_39478_",
  "_39479_",
  "_39480_",
  "_39481_",
  "_39482_",
  "_39483_",
  "_39484_",
  "_39485_",
  "_39486_",
  "_39487_",
  "_39488_",
  "_39489_",
  "_39490_",
  "_39491_",
  "_39492_",
  "_39493_",
  "_39494_",
  "_39495_",
  "_39496_",
  "_39497_",
  "_39498_",
  "_39499_",
  "_39500_",
  "_39501_",
  "_39502_",
  "_39503_",
  "_39504_",
  "_39505_",
  "_39506_",
  "_39507_",
  "_39508_",
  "_39511_",
  "_39512_",
  "_39513_",
  "_39514_",
  "_39515_",
  "_39516_",
  "_39517_",
  "_39519_",
  "_39520_",
  "_39521_",
  "_39522_",
  "_39523_",
  "_39524_",
  "_39525_",
  "_39527_",
  "_39528_",
  "_39529_",
  "_39531_",
  "_39532_",
  "_39533_",
  "_39536_",
  "_39537_",
  "_39538_",
  "_39539_",
  "_39540_",
  "_39541_",
  "_39542_",
  "_39543_",
  "_39544_",
  "_39545_",
  "_39546_",
  "_39547_",
  "_39548_",
  "_39549_",
  "_39550_",
  "_39551_",
  "_39552_",
  "_39553_",
  "_39554_",
  "_39555_",
  "_39556_",
  "_39557_",
  "_39558_",
  "_39559_",
  "_39560_",
  "_39561_",
  "_39562_",
  "_39563_",
  "_39564_",
  "_39565_",
  "_39566_",
  "_39567_",
  "_39568_",
  "_39569_",
  "_39570_",
  "_39571_",
  "_39572_",
  "_39573_",
  "_39574_",
  "_39575_",
  "_39578_",
  "_39582_",
  "_39584_",
  "_39585_",
  "_39586_",
  "_39587_",
  "_39588_",
  "_39589_",
  "_39590_",
  "_39591_",
  "_39592_",
  "_39593_",
  "_39594_",
  "_39595_",
  "_39596_",
  "_39597_",
  "_39598_",
  "_39599_",
  "_39601_",
  "_39602_",
  "_39603_",
  "_39604_",
  "_39605_",
  "_39606_",
  "_39607_",
  "_39608_",
  "_39609_",
  "_39610_",
  "_39611_",
  "_39613_",
  "_39615_",
  "_39616_",
  "_39618_",
  "_39619_",
  "_39620_",
  "_39621_",
  "_39622_",
  "_39623_",
  "_39624_",
  "_39626_",
  "_39627_",
  "_39628_",
  "_39629_",
  "_39630_",
  "_39631_",
  "_39632_",
  "_39634_",
  "_39635_",
  "_39636_",
  "_39637_",
  "_39638_",
  "_39639_",
  "_39640_",
  "_39641_",
  "_39642_",
  "_39643_",
  "_39645_",
  "_39646_",
  "_39647_",
  "_39648_",
  "_39649_",
  "_39650_",
  "_39651_",
  "_39652_",
  "_39653_",
  "_39654_",
  "_39655_",
  "_39658_",
  "_39659_",
  "_39661_",
  "_39662_",
  "_39663_",
  "_39664_",
  "_39665_",
  "_39666_",
  "_39667_",
  "_39668_",
  "_39669_",
  "_39670_",
  "_39671_",
  "_39672_",
  "_39673_",
  "_39674_",
  "_39675_",
  "_39676_",
  "_39677_",
  "_39678_",
  "_39679_",
  "_39680_",
  "_39681_",
  "_39683_",
  "_39684_",
  "_39685_",
  "_39686_",
  "_39687_",
  "_39688_",
  "_39689_",
  "_39690_",
  "_39691_",
  "_39692_",
  "_39693_",
  "_39694_",
  "_39695_",
  "_39696_",
  "_39697_",
  "_39698_",
  "_39699_",
  "_39700_",
  "_39701_",
  "_39702_",
  "_39704_",
  "_46956_",
  "_46957_",
  "_46958_",
  "_46959_",
  "_46960_",
  "_46961_",
  "_46962_",
  "_46963_",
  "_46964_",
  "_46965_",
  "_46966_",
  "_46967_",
  "_46968_",
  "_46969_",
  "_46970_",
  "_46971_",
  "_46972_",
  "_46973_",
  "_46974_",
  "_46975_",
  "_46976_",
  "_46977_",
  "_46978_",
  "_46979_",
  "_46980_",
  "_46981_",
  "_46983_",
  "_46984_",
  "_46985_",
  "_46986_",
  "_46987_",
  "_46988_",
  "_46989_",
  "_46990_",
  "_46991_",
  "_46992_",
  "_46993_",
  "_46994_",
  "_46995_",
  "_46996_",
  "_46997_",
  "_46998_",
  "_46999_",
  "_47000_",
  "_47003_",
  "_47004_",
  "_47005_",
  "_47006_",
  "_47007_",
  "_47008_",
  "_47009_",
  "_47010_",
  "_47011_",
  "_47012_",
  "_47013_",
  "_47014_",
  "_47015_",
  "_47016_",
  "_47017_",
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
  "_47034_",
  "_47036_",
  "_47037_",
  "_47038_",
  "_47039_",
  "_47040_",
  "_47041_",
  "_47042_",
  "_47043_",
  "_47044_",
  "_47045_",
  "_47046_",
  "_47047_",
  "_47048_",
  "_47050_",
  "_47051_",
  "_47052_",
  "_47053_",
  "_47054_",
  "_47055_",
  "_47056_",
  "_47057_",
  "_47058_",
  "_47059_",
  "_47060_",
  "_47061_",
  "_47062_",
  "_47063_",
  "_47064_",
  "_47065_",
  "_47066_",
  "_47067_",
  "_47068_",
  "_47070_",
  "_47071_",
  "_47072_",
  "_47073_",
  "_47074_",
  "_47075_",
  "_47076_",
  "_48093_",
  "_48096_",
  "_48098_",
  "_48100_",
  "_48239_",
  "_48240_",
  "_48242_",
  "_48245_",
  "_48246_",
  "_48248_",
  "_48249_",
  "_48250_",
  "_48252_",
  "_48253_",
  "_48259_",
  "_48261_",
  "_48263_",
  "_48265_",
  "_48266_",
  "_48267_",
  "_48268_",
  "_48269_",
  "_48270_",
  "_48272_",
  "_48277_",
  "_48278_",
  "_48279_",
  "_48280_",
  "_48281_",
  "_48282_",
  "_48283_",
  "_48289_",
  "_48290_",
  "_48291_",
  "_48303_",
  "_48305_",
  "_48306_",
  "_48307_",
  "_48308_",
  "_48309_",
  "_48312_",
  "_48313_",
  "_48316_",
  "_48317_",
  "_48320_",
  "_48321_",
  "_48324_",
  "_48325_",
  "_48327_",
  "_48328_",
  "_48329_",
  "_48330_",
  "_48331_",
  "_48333_",
  "_48334_",
  "_48336_",
  "_48337_",
  "_48338_",
  "_48340_",
  "_48341_",
  "_48343_",
  "_48347_",
  "_48348_",
  "_48349_",
  "_48350_",
  "_48351_",
  "_48353_",
  "_48359_",
  "_48365_",
  "_48366_",
  "_48370_",
  "_48371_",
  "_48372_",
  "_48373_",
  "_48374_",
  "_48375_",
  "_48377_",
  "_48378_",
  "_48379_",
  "_48380_",
  "_48393_",
  "_48394_",
  "_48395_",
  "_48396_",
  "_48397_",
  "_48398_",
  "_48399_",
  "_48400_",
  "_48401_",
  "_48404_",
  "_48405_",
  "_48406_",
  "_48407_",
  "_48408_",
  "_48410_",
  "_48411_",
  "_48414_",
  "_48415_",
  "_48416_",
  "_48417_",
  "_48418_",
  "_48420_",
  "_48429_",
  "_48432_",
  "_48435_",
  "_48437_",
  "_48439_",
  "_48442_",
  "_48444_",
  "_48446_",
  "_48447_",
  "_48450_",
  "_48452_",
  "_48453_",
  "_48454_",
  "_48455_",
  "_48456_",
  "_48457_",
  "_48460_",
  "_48461_",
  "_48462_",
  "_48463_",
  "_48464_",
  "_48465_",
  "_48466_",
  "_48467_",
  "_48468_",
  "_48472_",
  "_48473_",
  "_48474_",
  "_48475_",
  "_48476_",
  "_48477_",
  "_48478_",
  "_48479_",
  "_48480_",
  "_48481_",
  "_48484_",
  "_48485_",
  "_48486_",
  "_48489_",
  "_48490_",
  "_48491_",
  "_48493_",
  "_48494_",
  "_48495_",
  "_48496_",
  "_48497_",
  "_48498_",
  "_48499_",
  "_48500_",
  "_48502_",
  "_48505_",
  "_48506_",
  "_48507_",
  "_48508_",
  "_48509_",
  "_48510_",
  "_48513_",
  "_48515_",
  "_48516_",
  "_48523_",
  "_48528_",
  "_48869_",
  "_48870_",
  "_48871_",
  "_48872_",
  "_48873_",
  "_48876_",
  "rebuffer10455",
  "rebuffer10473",
  "rebuffer11206",
  "rebuffer11284",
  "rebuffer11973",
  "rebuffer12021",
  "rebuffer12191",
  "rebuffer12198",
  "rebuffer12504",
  "rebuffer12505",
  "rebuffer12531",
  "rebuffer12532",
  "rebuffer12873",
  "rebuffer12875",
  "rebuffer12881",
  "rebuffer12882",
  "rebuffer13499",
  "rebuffer1924",
  "rebuffer1986",
  "rebuffer2171",
  "rebuffer2175",
  "rebuffer2565",
  "rebuffer4344",
  "rebuffer4402",
  "rebuffer4407",
  "rebuffer5177",
  "rebuffer5439",
  "rebuffer5440",
  "rebuffer6275",
  "rebuffer6277",
  "rebuffer6322",
  "rebuffer6357",
  "rebuffer6502",
  "rebuffer6503",
  "rebuffer9581",
  "rebuffer9730",
  "rebuffer9765",
  "rebuffer9775",
  "remap11661",
  "remap11662",
  "remap11675",
  "remap11676",
  "remap11677",
  "remap11682",
  "remap11683",
  "remap11697",
  "remap11698",
  "remap11699",
  "remap11704",
  "remap11706",
  "remap11707",
  "remap11708",
  "remap11709",
  "remap11710",
  "remap11713",
  "remap11714",
  "remap11715",
  "remap11720",
  "remap11722",
  "remap11724",
  "remap11725",
  "remap11726",
  "remap11739",
  "remap11755",
  "remap11768",
  "remap11769",
  "remap11770",
  "remap11771",
  "remap11772",
  "remap11775",
  "remap11776",
  "remap11777",
  "remap11778",
  "remap11779",
  "remap11780",
  "remap11783",
  "remap11785",
  "remap11787",
  "remap11802",
  "remap11812",
  "remap11813",
  "remap11814",
  "remap11815",
  "remap11816",
  "remap11822",
  "remap11829",
  "remap11834",
  "remap11836",
  "remap11837",
  "remap11838",
  "remap11844",
  "remap11845",
  "remap11847",
  "remap11848",
  "remap11850",
  "remap11851",
  "remap11852",
  "remap11853",
  "remap11854",
  "remap11855",
  "remap11859",
  "remap11860",
  "remap11866",
  "remap11867",
  "remap11868",
  "remap11869",
  "remap11872",
  "remap11876",
  "remap11877",
  "remap11878",
  "remap11879",
  "remap11880",
  "remap11884",
  "remap11886",
  "remap11887",
  "remap11902",
  "remap11906",
  "remap11907",
  "remap11908",
  "remap11910",
  "remap11911",
  "remap12047",
  "remap12048",
  "remap12053",
  "remap12054",
  "remap12055",
  "remap12056",
  "remap12059",
  "remap12060",
  "remap12061",
  "remap12062",
  "remap12063",
  "remap12064",
  "remap12067",
  "remap12068",
  "remap12069",
  "remap12070",
  "remap12071",
  "remap12072",
  "remap12073",
  "remap12074",
  "remap12075",
  "remap12076",
  "remap12077",
  "remap12078",
  "remap12079",
  "remap12080",
  "remap12081",
  "remap12082",
  "remap12085",
  "remap12089",
  "remap12090",
  "remap12093",
  "remap12094",
  "remap12096",
  "remap12097",
  "remap12099",
  "remap12100",
  "remap12101",
  "remap12104",
  "remap12105",
  "remap12106",
  "remap12107",
  "remap12112",
  "remap12113",
  "remap12114",
  "remap12115",
  "remap12116",
  "remap12117",
  "remap12120",
  "remap12121",
  "remap12122",
  "remap12123",
  "remap12124",
  "remap12130",
  "remap12131",
  "remap12132",
  "remap12133",
  "remap12212",
  "remap12213",
  "remap12218",
  "remap12223",
  "remap12224",
  "remap12225",
  "remap12226",
  "remap12227",
  "remap12228",
  "remap12229",
  "remap12234",
  "remap12235",
  "remap12238",
  "remap12239",
  "remap12240",
  "remap12241",
  "remap12242",
  "remap12243",
  "remap12244",
  "remap12245",
  "remap12247",
  "remap12248",
  "remap12250",
  "remap12252",
  "remap12253",
  "remap12255",
  "remap12256",
  "remap12257",
  "remap12258",
  "remap12259",
  "remap12282",
  "remap12283",
  "remap12295",
  "remap12296",
  "remap12297",
  "remap12298",
  "remap12299",
  "remap12313",
  "remap12314",
  "remap12315",
  "remap12318",
  "remap12319",
  "remap12320",
  "remap12321",
  "remap13550",
  "remap13551",
  "remap13571",
  "remap13577",
  "remap13578",
  "remap13579",
  "remap13580",
  "remap13581",
  "remap13582",
  "remap13583",
  "remap13584",
  "remap13586",
  "remap13587",
  "remap13588",
  "remap13589",
  "remap13590",
  "remap13593",
  "remap13596",
  "remap13597",
  "remap13598",
  "remap13599",
  "remap13600",
  "remap13601",
  "remap13606",
  "remap13609",
  "remap13610",
  "remap13611",
  "remap13612",
  "remap13622",
  "remap13623",
  "remap13624",
  "remap13625",
  "remap13649",
  "remap13650",
  "remap13651",
  "remap13652",
  "remap13653",
  "remap13654",
  "remap13655",
  "remap13656",
  "remap13657",
  "remap13658",
  "remap13659",
  "remap13660",
  "remap13661",
  "remap13662",
  "remap13663",
  "remap13667",
  "remap13668",
  "remap13749",
  "remap13750",
  "remap13751",
  "remap13757",
  "remap13758",
  "remap13759",
  "remap13760",
  "remap13761",
  "remap13774",
  "remap13775",
  "remap13776",
  "remap13777",
  "remap13778",
  "remap13779",
  "remap98143",
  "remap98144",
  "remap98188",
  "remap98189",
  "remap98228",
  "remap98229",
  "remap98230",
  "remap98231",
  "remap98233",
  "remap98234",
  "remap98264",
  "remap98265",
  "remap98266",
  "remap98267",
  "remap98268",
  "remap98269",
  "remap98294",
  "remap98295",
  "remap98296",
  "remap98297",
  "remap98298",
  "remap98308",
  "remap98309",
  "remap98310",
  "remap98311",
  "remap98312",
  "remap98393",
  "remap98394",
  "remap98395",
  "remap98396",
  "remap98397",
  "remap98398",
  "remap98399",
  "remap98400",
  "remap98401",
  "remap98462",
  "remap98483",
  "remap98484",
  "remap98515",
  "remap98516",
  "remap98517",
  "remap98518",
  "remap98519",
  "remap98520",
  "remap98521",
  "remap98567",
  "remap98568",
  "remap98581",
  "remap98582",
  "remap98583",
  "remap98603",
  "remap98604",
  "remap98605",
  "remap98610",
  "remap98611",
  "remap98612",
  "remap98613",
  "remap98614",
  "remap98615",
  "remap98650",
  "remap98651",
  "remap98652",
  "remap98653",
  "remap98654",
  "remap98669",
  "remap98670",
  "remap98671",
  "remap98672",
  "remap98702",
  "remap98703",
  "remap98704",
  "remap98705",
  "remap98706",
  "remap98707",
  "remap98781",
  "remap98782",
  "remap98783",
  "remap98784",
  "remap98785",
  "remap98786",
  "remap98787",
  "remap98827",
  "remap98944",
  "remap98945",
  "remap98946",
  "remap98947",
  "remap98977",
  "remap98978",
  "remap98979",
  "remap98980",
  "remap98990",
  "remap98991",
  "remap98992",
  "remap98993",
  "remap98994",
  "remap98995",
  "remap98996",
  "remap98997",
  "remap98998",
  "remap98999",
  "remap99000",
  "remap99001",
  "remap99002",
  "remap99003",
  "remap99004",
  "remap99005",
  "remap99006",
  "remap99007",
  "remap99008",
  # the merge and output queue registers whose inputs now take the new cones
  "u_cmpl0_output.backlog[0]$_DFF_P_",
  "u_cmpl0_output.backlog[1]$_DFF_P_",
  "u_cmpl0_output.head_valid$_DFFE_PP_",
  "u_cmpl0_output.read_pointer$_DFFE_PP_",
  "u_cmpl0_output.write_pointer$_DFFE_PP_",
  "u_cmpl1_output.backlog[0]$_DFF_P_",
  "u_cmpl1_output.backlog[1]$_DFF_P_",
  "u_cmpl1_output.head_valid$_DFFE_PP_",
  "u_cmpl1_output.read_pointer$_DFFE_PP_",
  "u_cmpl1_output.write_pointer$_DFFE_PP_",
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
  "u_cmpl0_output.queue[0][82]$_DFFE_PP_",
  "u_cmpl0_output.queue[1][20]$_DFFE_PP_",
  "u_cmpl1_output.head_record[79]$_DFFE_PP_",
  "u_cmpl1_output.head_record[85]$_DFFE_PP_",
  "u_merge.grant1_q[6]$_DFF_P_",
  "u_merge.lane0_count[3][1]$_DFF_P_",
  "u_merge.lane0_push$_DFF_P_",
  "u_merge.lane1_count[1][0]$_DFF_P_",
  "u_merge.lane1_count[4][1]$_DFF_P_",
  "u_merge.pointer1[0]$_DFFE_PP_",
  "u_merge.pointer1[2]$_DFFE_PP_",
  # cells of 2.2 whose inputs now take a buffer of the repair or a new gate
  "_31382_",
  "_31401_",
  "_47032_",
  "_47693_",
  "_47728_",
  "_47729_",
  "_48840_",
  "g_station[1].u_return.entry[6][91]$_DFFE_PP_",
  "g_station[6].u_return.count[1]$_DFF_P_",
  "rebuffer1921",
  "remap12211",
  "remap13563",
  "remap13568",
  "remap13569",
  "remap13570",
  "remap98201",
  "remap98203",
  "remap98917",
  "u_cmpl0_output.head_record[20]$_DFFE_PP_",
  "u_cmpl1_output.head_record[83]$_DFFE_PP_",
  "u_cmpl1_output.queue[1][37]$_DFFE_PP_",
  "u_lane0_input.head_data[124]$_DFFE_PP_",
  # nets that are gone, and new nets of the repair
  "_12523_",
  "_12525_",
  "_15354_",
  "_20041_",
  "_20042_",
  "_20043_",
  "_20044_",
  "_20045_",
  "_20046_",
  "_20047_",
  "_20048_",
  "_20050_",
  "_20052_",
  "_20053_",
  "_20054_",
  "_20055_",
  "_20056_",
  "_20057_",
  "_20058_",
  "_20059_",
  "_20060_",
  "_20061_",
  "_20062_",
  "_20063_",
  "_20064_",
  "_20065_",
  "_20066_",
  "_20080_",
  "_20081_",
  "_20082_",
  "_20083_",
  "_20084_",
  "_20085_",
  "_20086_",
  "_20087_",
  "_20088_",
  "_20089_",
  "_20090_",
  "_20091_",
  "_20092_",
  "_20093_",
  "_20094_",
  "_20095_",
  "_20096_",
  "_20097_",
  "_20098_",
  "_20099_",
  "_20100_",
  "_20101_",
  "_20102_",
  "_20103_",
  "_20104_",
  "_20105_",
  "_20106_",
  "_20107_",
  "_20108_",
  "_20109_",
  "_20110_",
  "_20111_",
  "_20112_",
  "_20113_",
  "_20114_",
  "_20115_",
  "_20116_",
  "_20117_",
  "_20118_",
  "_20119_",
  "_20120_",
  "_20121_",
  "_20122_",
  "_20123_",
  "_20124_",
  "_20125_",
  "_20126_",
  "_20128_",
  "_20129_",
  "_20130_",
  "_20131_",
  "_20132_",
  "_20133_",
  "_20134_",
  "_20135_",
  "_20136_",
  "_20137_",
  "_20138_",
  "_20139_",
  "_20140_",
  "_20141_",
  "_20142_",
  "_20143_",
  "_20144_",
  "_20145_",
  "_20146_",
  "_20147_",
  "_20148_",
  "_20149_",
  "_20150_",
  "_20151_",
  "_20152_",
  "_20153_",
  "_20154_",
  "_20155_",
  "_20156_",
  "_20157_",
  "_20158_",
  "_20159_",
  "_20160_",
  "_20161_",
  "_20162_",
  "_20163_",
  "_20164_",
  "_20165_",
  "_20166_",
  "_20167_",
  "_20168_",
  "_20169_",
  "_20170_",
  "_20171_",
  "_20172_",
  "_20173_",
  "_20174_",
  "_20175_",
  "_20176_",
  "_20177_",
  "_20178_",
  "_20179_",
  "_20180_",
  "_20181_",
  "_20182_",
  "_20183_",
  "_20185_",
  "_20186_",
  "_20187_",
  "_20188_",
  "_20189_",
  "_20190_",
  "_20191_",
  "_20192_",
  "_20193_",
  "_20194_",
  "_20195_",
  "_20196_",
  "_20197_",
  "_20198_",
  "_20199_",
  "_20200_",
  "_20201_",
  "_20202_",
  "_20203_",
  "_20204_",
  "_20205_",
  "_20206_",
  "_20207_",
  "_20208_",
  "_20209_",
  "_20210_",
  "_20211_",
  "_20212_",
  "_20213_",
  "_20214_",
  "_20215_",
  "_20216_",
  "_20217_",
  "_20218_",
  "_20219_",
  "_20220_",
  "_20221_",
  "_20222_",
  "_20223_",
  "_20224_",
  "_20225_",
  "_20226_",
  "_20227_",
  "_20228_",
  "_20229_",
  "_20230_",
  "_20231_",
  "_20232_",
  "_20233_",
  "_20234_",
  "_20235_",
  "_20236_",
  "_20237_",
  "_20238_",
  "_20239_",
  "_20240_",
  "_20241_",
  "_20242_",
  "_20243_",
  "_20244_",
  "_20245_",
  "_20246_",
  "_20247_",
  "_20248_",
  "_20249_",
  "_20251_",
  "_20252_",
  "_20253_",
  "_20255_",
  "_20256_",
  "_20257_",
  "_20258_",
  "_20259_",
  "_20260_",
  "_20261_",
  "_20262_",
  "_20263_",
  "_20264_",
  "_20265_",
  "_20266_",
  "_20267_",
  "_20268_",
  "_20269_",
  "_20270_",
  "_20271_",
  "_20272_",
  "_20273_",
  "_20275_",
  "_20276_",
  "_20277_",
  "_20278_",
  "_20279_",
  "_20280_",
  "_20281_",
  "_20282_",
  "_20283_",
  "_20284_",
  "_20285_",
  "_20286_",
  "_20287_",
  "_20288_",
  "_20289_",
  "_20290_",
  "_20291_",
  "_20292_",
  "_20293_",
  "_20294_",
  "_20295_",
  "_20296_",
  "_20297_",
  "_20298_",
  "_20299_",
  "_20300_",
  "_20301_",
  "_20302_",
  "_20303_",
  "_20304_",
  "_20305_",
  "_20306_",
  "_20307_",
  "_20308_",
  "_20309_",
  "_20310_",
  "_20311_",
  "_20312_",
  "_20313_",
  "_20314_",
  "_20315_",
  "_20316_",
  "_20317_",
  "_20319_",
  "_20320_",
  "_20321_",
  "_20322_",
  "_20323_",
  "_20324_",
  "_20325_",
  "_20326_",
  "_20327_",
  "_20328_",
  "_20329_",
  "_20331_",
  "_20332_",
  "_20333_",
  "_20334_",
  "_20335_",
  "_20336_",
  "_20337_",
  "_20338_",
  "_20339_",
  "_20340_",
  "_20341_",
  "_20342_",
  "_20343_",
  "_20344_",
  "_20345_",
  "_20346_",
  "_20347_",
  "_20348_",
  "_20349_",
  "_20350_",
  "_20351_",
  "_20352_",
  "_20353_",
  "_20354_",
  "_20355_",
  "_20357_",
  "_20358_",
  "_20359_",
  "_20360_",
  "_20361_",
  "_20362_",
  "_20363_",
  "_20364_",
  "_20365_",
  "_20366_",
  "_20367_",
  "_20368_",
  "_20369_",
  "_20370_",
  "_20371_",
  "_20372_",
  "_20373_",
  "_20374_",
  "_20375_",
  "_20376_",
  "_20377_",
  "_20378_",
  "_27630_",
  "_27631_",
  "_27632_",
  "_27633_",
  "_27634_",
  "_27635_",
  "_27636_",
  "_27637_",
  "_27638_",
  "_27639_",
  "_27640_",
  "_27641_",
  "_27642_",
  "_27643_",
  "_27644_",
  "_27645_",
  "_27646_",
  "_27647_",
  "_27648_",
  "_27649_",
  "_27650_",
  "_27651_",
  "_27652_",
  "_27653_",
  "_27654_",
  "_27655_",
  "_27657_",
  "_27658_",
  "_27659_",
  "_27660_",
  "_27661_",
  "_27662_",
  "_27663_",
  "_27664_",
  "_27665_",
  "_27666_",
  "_27667_",
  "_27668_",
  "_27669_",
  "_27670_",
  "_27671_",
  "_27672_",
  "_27673_",
  "_27674_",
  "_27676_",
  "_27677_",
  "_27678_",
  "_27679_",
  "_27680_",
  "_27681_",
  "_27682_",
  "_27683_",
  "_27684_",
  "_27685_",
  "_27686_",
  "_27687_",
  "_27688_",
  "_27689_",
  "_27690_",
  "_27691_",
  "_27692_",
  "_27693_",
  "_27694_",
  "_27695_",
  "_27696_",
  "_27697_",
  "_27698_",
  "_27699_",
  "_27700_",
  "_27701_",
  "_27702_",
  "_27703_",
  "_27704_",
  "_27705_",
  "_27708_",
  "_27709_",
  "_27710_",
  "_27711_",
  "_27712_",
  "_27713_",
  "_27714_",
  "_27715_",
  "_27716_",
  "_27717_",
  "_27718_",
  "_27719_",
  "_27720_",
  "_27721_",
  "_27722_",
  "_27723_",
  "_27724_",
  "_27725_",
  "_27726_",
  "_27727_",
  "_27728_",
  "_27729_",
  "_27730_",
  "_27731_",
  "_27732_",
  "_27733_",
  "_27734_",
  "_27735_",
  "_27736_",
  "_27737_",
  "_27738_",
  "_27739_",
  "_27740_",
  "_27741_",
  "_27742_",
  "_27743_",
  "_27744_",
  "_27745_",
  "_27746_",
  "_27747_",
  "_27748_",
  "_27749_",
  "_27750_",
  "_28767_",
  "_28768_",
  "_28770_",
  "_28771_",
  "_28772_",
  "_28773_",
  "_28774_",
  "_28918_",
  "_28919_",
  "_28920_",
  "_28921_",
  "_28922_",
  "_28923_",
  "_28924_",
  "_28925_",
  "_28926_",
  "_28927_",
  "_28928_",
  "_28929_",
  "_28931_",
  "_28932_",
  "_28933_",
  "_28936_",
  "_28937_",
  "_28938_",
  "_28940_",
  "_28941_",
  "_28942_",
  "_28943_",
  "_28944_",
  "_28945_",
  "_28946_",
  "_28947_",
  "_28948_",
  "_28949_",
  "_28950_",
  "_28952_",
  "_28954_",
  "_28955_",
  "_28956_",
  "_28957_",
  "_28958_",
  "_28959_",
  "_28960_",
  "_28961_",
  "_28962_",
  "_28963_",
  "_28964_",
  "_28967_",
  "_28968_",
  "_28969_",
  "_28970_",
  "_28971_",
  "_28972_",
  "_28974_",
  "_28975_",
  "_28976_",
  "_28978_",
  "_28982_",
  "_28983_",
  "_28984_",
  "_28985_",
  "_28986_",
  "_28987_",
  "_28988_",
  "_28989_",
  "_28991_",
  "_28993_",
  "_28994_",
  "_28995_",
  "_28996_",
  "_28997_",
  "_28998_",
  "_28999_",
  "_29000_",
  "_29001_",
  "_29002_",
  "_29004_",
  "_29005_",
  "_29006_",
  "_29007_",
  "_29008_",
  "_29009_",
  "_29010_",
  "_29011_",
  "_29012_",
  "_29013_",
  "_29014_",
  "_29015_",
  "_29016_",
  "_29017_",
  "_29018_",
  "_29019_",
  "_29020_",
  "_29021_",
  "_29022_",
  "_29023_",
  "_29024_",
  "_29025_",
  "_29028_",
  "_29029_",
  "_29030_",
  "_29031_",
  "_29032_",
  "_29033_",
  "_29034_",
  "_29035_",
  "_29038_",
  "_29040_",
  "_29041_",
  "_29042_",
  "_29044_",
  "_29045_",
  "_29046_",
  "_29047_",
  "_29048_",
  "_29050_",
  "_29051_",
  "_29052_",
  "_29053_",
  "_29054_",
  "_29055_",
  "_29056_",
  "_29057_",
  "_29058_",
  "_29059_",
  "_29060_",
  "_29061_",
  "_29062_",
  "_29063_",
  "_29065_",
  "_29067_",
  "_29069_",
  "_29073_",
  "_29074_",
  "_29075_",
  "_29076_",
  "_29077_",
  "_29078_",
  "_29079_",
  "_29080_",
  "_29081_",
  "_29082_",
  "_29083_",
  "_29084_",
  "_29085_",
  "_29086_",
  "_29089_",
  "_29090_",
  "_29091_",
  "_29092_",
  "_29093_",
  "_29094_",
  "_29095_",
  "_29096_",
  "_29097_",
  "_29098_",
  "_29099_",
  "_29100_",
  "_29102_",
  "_29103_",
  "_29104_",
  "_29105_",
  "_29106_",
  "_29107_",
  "_29108_",
  "_29110_",
  "_29111_",
  "_29114_",
  "_29117_",
  "_29118_",
  "_29120_",
  "_29122_",
  "_29123_",
  "_29124_",
  "_29125_",
  "_29126_",
  "_29127_",
  "_29129_",
  "_29130_",
  "_29131_",
  "_29132_",
  "_29133_",
  "_29134_",
  "_29135_",
  "_29136_",
  "_29137_",
  "_29138_",
  "_29139_",
  "_29140_",
  "_29141_",
  "_29142_",
  "_29143_",
  "_29144_",
  "_29145_",
  "_29146_",
  "_29147_",
  "_29148_",
  "_29149_",
  "_29150_",
  "_29151_",
  "_29152_",
  "_29153_",
  "_29154_",
  "_29155_",
  "_29156_",
  "_29159_",
  "_29160_",
  "_29161_",
  "_29162_",
  "_29163_",
  "_29164_",
  "_29165_",
  "_29166_",
  "_29167_",
  "_29168_",
  "_29169_",
  "_29170_",
  "_29171_",
  "_29172_",
  "_29173_",
  "_29174_",
  "_29176_",
  "_29177_",
  "_29178_",
  "_29179_",
  "_29180_",
  "_29181_",
  "_29182_",
  "_29183_",
  "_29184_",
  "_29185_",
  "_29186_",
  "_29187_",
  "_29188_",
  "_29189_",
  "_29190_",
  "_29191_",
  "_29192_",
  "_29193_",
  "_29194_",
  "_29195_",
  "_29196_",
  "_29197_",
  "_29198_",
  "_29199_",
  "_29201_",
  "_29202_",
  "_29203_",
  "_29204_",
  "_29205_",
  "_29207_",
  "_29210_",
  "_29212_",
  "_29213_",
  "_29214_",
  "_29216_",
  "_29217_",
  "_29595_",
  "_29596_",
  "_29597_",
  "_29598_",
  "_29599_",
  "_29600_",
  "_29601_",
  "_29602_",
  "_29603_",
  "_29604_",
  "net10421",
  "net10439",
  "net11172",
  "net11248",
  "net11250",
  "net11252",
  "net11429",
  "net11457",
  "net11459",
  "net11626",
  "net11631",
  "net11633",
  "net11639",
  "net11640",
  "net11642",
  "net11643",
  "net11644",
  "net11645",
  "net11647",
  "net11648",
  "net11650",
  "net11652",
  "net11653",
  "net11654",
  "net11669",
  "net11673",
  "net11674",
  "net11675",
  "net11676",
  "net11677",
  "net11678",
  "net11680",
  "net11696",
  "net11697",
  "net11700",
  "net11701",
  "net11702",
  "net11707",
  "net11708",
  "net11709",
  "net11712",
  "net11713",
  "net11714",
  "net11715",
  "net11716",
  "net11717",
  "net11719",
  "net11723",
  "net11724",
  "net11725",
  "net11727",
  "net11730",
  "net11731",
  "net11732",
  "net11735",
  "net11736",
  "net11745",
  "net11747",
  "net11748",
  "net11749",
  "net11750",
  "net11751",
  "net11752",
  "net11789",
  "net11834",
  "net11835",
  "net11837",
  "net11856",
  "net11857",
  "net11860",
  "net11861",
  "net11863",
  "net11864",
  "net11865",
  "net11866",
  "net11867",
  "net11868",
  "net11869",
  "net11870",
  "net11871",
  "net11872",
  "net11873",
  "net11875",
  "net11876",
  "net11877",
  "net11878",
  "net11879",
  "net11880",
  "net11881",
  "net11882",
  "net11885",
  "net11886",
  "net11887",
  "net11888",
  "net11889",
  "net11890",
  "net11891",
  "net11893",
  "net11896",
  "net11897",
  "net11898",
  "net11899",
  "net11954",
  "net11955",
  "net11962",
  "net11968",
  "net11973",
  "net11974",
  "net11977",
  "net11979",
  "net11980",
  "net11981",
  "net11982",
  "net11983",
  "net11984",
  "net11986",
  "net11987",
  "net11988",
  "net11989",
  "net12003",
  "net12010",
  "net12011",
  "net12012",
  "net12021",
  "net12022",
  "net12024",
  "net12025",
  "net12026",
  "net12159",
  "net12160",
  "net12186",
  "net12187",
  "net12193",
  "net12194",
  "net12195",
  "net12196",
  "net12197",
  "net12367",
  "net12369",
  "net12374",
  "net12375",
  "net12376",
  "net12705",
  "net12711",
  "net12740",
  "net12750",
  "net12751",
  "net12752",
  "net12753",
  "net12754",
  "net12755",
  "net12758",
  "net12759",
  "net12761",
  "net12765",
  "net12766",
  "net12782",
  "net12783",
  "net12784",
  "net12785",
  "net12786",
  "net12787",
  "net12788",
  "net12789",
  "net12790",
  "net12791",
  "net12794",
  "net12849",
  "net12850",
  "net12853",
  "net12854",
  "net12855",
  "net12864",
  "net12865",
  "net12866",
  "net1890",
  "net1952",
  "net2137",
  "net2141",
  "net2531",
  "net4310",
  "net4368",
  "net4373",
  "net5143",
  "net5383",
  "net5405",
  "net5406",
  "net6241",
  "net6243",
  "net6288",
  "net6323",
  "net6468",
  "net6469",
  "net6984",
  "net8800",
  "net8875",
  "net9547",
  "net96142",
  "net96164",
  "net96183",
  "net96184",
  "net96185",
  "net96200",
  "net96201",
  "net96202",
  "net96215",
  "net96216",
  "net96221",
  "net96222",
  "net96263",
  "net96264",
  "net96265",
  "net96266",
  "net96308",
  "net96324",
  "net96325",
  "net96326",
  "net96327",
  "net96352",
  "net96359",
  "net96360",
  "net96371",
  "net96372",
  "net96375",
  "net96376",
  "net96377",
  "net96396",
  "net96397",
  "net96398",
  "net96407",
  "net96408",
  "net96409",
  "net96427",
  "net96428",
  "net96429",
  "net96430",
  "net96431",
  "net96478",
  "net96479",
  "net96480",
  "net96481",
  "net96577",
  "net96578",
  "net96596",
  "net96597",
  "net96598",
  "net96603",
  "net96604",
  "net96605",
  "net96606",
  "net96607",
  "net96608",
  "net96609",
  "net96610",
  "net96611",
  "net96612",
  "net96613",
  "net96614",
  "net96615",
  "net96616",
  "net96888",
  "net96889",
  "net96890",
  "net96891",
  "net96892",
  "net96893",
  "net96894",
  "net96895",
  "net96896",
  "net96897",
  "net96898",
  "net96899",
  "net96900",
  "net96901",
  "net96902",
  "net96903",
  "net96904",
  "net96905",
  "net96906",
  "net96907",
  "net96908",
  "net96909",
  "net96910",
  "net96911",
  "net96912",
  "net96913",
  "net96914",
  "net96915",
  "net96916",
  "net96919",
  "net96921",
  "net96922",
  "net96923",
  "net96924",
  "net96926",
  "net96929",
  "net96930",
  "net96932",
  "net96933",
  "net96934",
  "net96935",
  "net96936",
  "net96937",
  "net96938",
  "net96939",
  "net96940",
  "net96941",
  "net96943",
  "net96944",
  "net96945",
  "net96946",
  "net96948",
  "net96949",
  "net96950",
  "net96952",
  "net96953",
  "net96954",
  "net96955",
  "net96956",
  "net96957",
  "net96958",
  "net96959",
  "net9696",
  "net96960",
  "net96961",
  "net96962",
  "net96963",
  "net96964",
  "net96965",
  "net96966",
  "net96967",
  "net96968",
  "net96969",
  "net96970",
  "net96972",
  "net96973",
  "net96974",
  "net96975",
  "net96976",
  "net96977",
  "net96978",
  "net96998",
  "net96999",
  "net97000",
  "net97001",
  "net97002",
  "net97003",
  "net97004",
  "net97012",
  "net97013",
  "net97014",
  "net97015",
  "net97016",
  "net97017",
  "net97018",
  "net97019",
  "net9723",
  "net9731",
  "net9732",
  "net9736",
  "net9740",
  "net9741",
  # nets whose wires changed: the patch's boundary nets, and neighbours whose wires the router moved to
  # make room
  "_00088_",
  "_00089_",
  "_00161_",
  "_00406_",
  "_00407_",
  "_01415_",
  "_01443_",
  "_01807_",
  "_02628_",
  "_02631_",
  "_02632_",
  "_02633_",
  "_02675_",
  "_02704_",
  "_02725_",
  "_02727_",
  "_02728_",
  "_02729_",
  "_02730_",
  "_02731_",
  "_02732_",
  "_02733_",
  "_02734_",
  "_02736_",
  "_02764_",
  "_02777_",
  "_02781_",
  "_02786_",
  "_02790_",
  "_02797_",
  "_02805_",
  "_02807_",
  "_02813_",
  "_02822_",
  "_02837_",
  "_02851_",
  "_02857_",
  "_02860_",
  "_02883_",
  "_02890_",
  "_02894_",
  "_02895_",
  "_02896_",
  "_02898_",
  "_02910_",
  "_02917_",
  "_02920_",
  "_02922_",
  "_02944_",
  "_02962_",
  "_02966_",
  "_02996_",
  "_03008_",
  "_03015_",
  "_03028_",
  "_03037_",
  "_03053_",
  "_03056_",
  "_03059_",
  "_03108_",
  "_03111_",
  "_03114_",
  "_03121_",
  "_03131_",
  "_03142_",
  "_03149_",
  "_03152_",
  "_03161_",
  "_03162_",
  "_03190_",
  "_03200_",
  "_03204_",
  "_03255_",
  "_03266_",
  "_03278_",
  "_03292_",
  "_03300_",
  "_03316_",
  "_03317_",
  "_03323_",
  "_03339_",
  "_03359_",
  "_03377_",
  "_03380_",
  "_03381_",
  "_03393_",
  "_03395_",
  "_03399_",
  "_03405_",
  "_03409_",
  "_03410_",
  "_03415_",
  "_03416_",
  "_03428_",
  "_03431_",
  "_03432_",
  "_03448_",
  "_03452_",
  "_03456_",
  "_03469_",
  "_03474_",
  "_03481_",
  "_06943_",
  "_07080_",
  "_07597_",
  "_08493_",
  "_08692_",
  "_08828_",
  "_08882_",
  "_08895_",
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
  "_08921_",
  "_08983_",
  "_09014_",
  "_09083_",
  "_09100_",
  "_09126_",
  "_09145_",
  "_09165_",
  "_09170_",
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
  "_09456_",
  "_09457_",
  "_09458_",
  "_09459_",
  "_09460_",
  "_09461_",
  "_09462_",
  "_10305_",
  "_10419_",
  "_10423_",
  "_11590_",
  "_11600_",
  "_11623_",
  "_11633_",
  "_11695_",
  "_11989_",
  "_12036_",
  "_12045_",
  "_12046_",
  "_12047_",
  "_12052_",
  "_12053_",
  "_12055_",
  "_12056_",
  "_12059_",
  "_12068_",
  "_12069_",
  "_12072_",
  "_12089_",
  "_12104_",
  "_12312_",
  "_12444_",
  "_12445_",
  "_12518_",
  "_12519_",
  "_12520_",
  "_12522_",
  "_12524_",
  "_12531_",
  "_12549_",
  "_12551_",
  "_12932_",
  "_15273_",
  "_15280_",
  "_15290_",
  "_15447_",
  "_15591_",
  "_15770_",
  "_16041_",
  "_16753_",
  "_16821_",
  "_17037_",
  "_17157_",
  "_17298_",
  "_17661_",
  "_17665_",
  "_17682_",
  "_17711_",
  "_17715_",
  "_18164_",
  "_18382_",
  "_18612_",
  "_18697_",
  "_19083_",
  "_19295_",
  "_19296_",
  "_19396_",
  "_19411_",
  "_19650_",
  "_20051_",
  "_20127_",
  "_20423_",
  "_20433_",
  "_20468_",
  "_20477_",
  "_20495_",
  "_20496_",
  "_20551_",
  "_20574_",
  "_20579_",
  "_20620_",
  "_20635_",
  "_20641_",
  "_20667_",
  "_20701_",
  "_20703_",
  "_20728_",
  "_20777_",
  "_20801_",
  "_20807_",
  "_20809_",
  "_20840_",
  "_20890_",
  "_20937_",
  "_20975_",
  "_20985_",
  "_21053_",
  "_21075_",
  "_21089_",
  "_21113_",
  "_21115_",
  "_21181_",
  "_21222_",
  "_21250_",
  "_25206_",
  "_25795_",
  "_25929_",
  "_26622_",
  "_26837_",
  "_26847_",
  "_27146_",
  "_27313_",
  "_27474_",
  "_27586_",
  "_27751_",
  "_27753_",
  "_27758_",
  "_27764_",
  "_27771_",
  "_27773_",
  "_28383_",
  "_28732_",
  "_28799_",
  "_28803_",
  "_28814_",
  "_29522_",
  "clknet_5_13__f__10517_",
  "clknet_leaf_243__10517_",
  "clknet_leaf_281__10517_",
  "clknet_leaf_282__10517_",
  "clknet_leaf_284__10517_",
  "clknet_leaf_285__10517_",
  "clknet_leaf_295__10517_",
  "clknet_leaf_314__10517_",
  "clknet_leaf_325__10517_",
  "clknet_leaf_332__10517_",
  "clknet_leaf_334__10517_",
  "clknet_leaf_336__10517_",
  "clknet_leaf_337__10517_",
  "clknet_leaf_370__10517_",
  "clknet_leaf_389__10517_",
  "clknet_leaf_391__10517_",
  "cmpl0_data[12]",
  "cmpl1_data[22]",
  "input_buffer_cmpl0_ready_out90",
  "input_buffer_cmpl1_ready_out186",
  "net10225",
  "net10228",
  "net10230",
  "net10377",
  "net10426",
  "net10451",
  "net10454",
  "net10456",
  "net10602",
  "net10604",
  "net10608",
  "net10678",
  "net10685",
  "net10706",
  "net10833",
  "net10850",
  "net10859",
  "net10978",
  "net10981",
  "net10982",
  "net10987",
  "net11048",
  "net11093",
  "net11095",
  "net11103",
  "net11105",
  "net11119",
  "net11140",
  "net11146",
  "net11155",
  "net11162",
  "net11174",
  "net11209",
  "net11289",
  "net11304",
  "net11310",
  "net11314",
  "net11322",
  "net11328",
  "net11339",
  "net11352",
  "net11360",
  "net11364",
  "net11371",
  "net11430",
  "net11486",
  "net11514",
  "net1182",
  "net11826",
  "net1187",
  "net11903",
  "net11904",
  "net11927",
  "net12188",
  "net12189",
  "net12192",
  "net12372",
  "net12709",
  "net1287",
  "net1461",
  "net1518",
  "net1750",
  "net1777",
  "net1779",
  "net1782",
  "net1783",
  "net1784",
  "net1826",
  "net1858",
  "net1859",
  "net1861",
  "net1862",
  "net1863",
  "net1870",
  "net1886",
  "net1887",
  "net1888",
  "net1889",
  "net1955",
  "net2009",
  "net2126",
  "net2135",
  "net2139",
  "net2159",
  "net2163",
  "net2165",
  "net2167",
  "net2275",
  "net2485",
  "net2564",
  "net2577",
  "net2597",
  "net3136",
  "net3157",
  "net3170",
  "net3887",
  "net3889",
  "net3893",
  "net3895",
  "net3899",
  "net3904",
  "net3907",
  "net3909",
  "net3919",
  "net3927",
  "net3929",
  "net3936",
  "net3943",
  "net3950",
  "net3985",
  "net4121",
  "net4275",
  "net4284",
  "net4361",
  "net4364",
  "net4547",
  "net4580",
  "net4584",
  "net4588",
  "net4613",
  "net4619",
  "net4620",
  "net4720",
  "net4844",
  "net4968",
  "net4974",
  "net4985",
  "net5008",
  "net5135",
  "net5156",
  "net5161",
  "net5164",
  "net5171",
  "net5357",
  "net5365",
  "net5426",
  "net5515",
  "net5619",
  "net5958",
  "net6120",
  "net6126",
  "net6378",
  "net6386",
  "net6388",
  "net6440",
  "net6451",
  "net6454",
  "net6521",
  "net6553",
  "net6671",
  "net6710",
  "net6853",
  "net6894",
  "net6938",
  "net7002",
  "net7040",
  "net7047",
  "net7061",
  "net7078",
  "net7093",
  "net7096",
  "net7097",
  "net7101",
  "net7104",
  "net7206",
  "net7250",
  "net7274",
  "net7278",
  "net7296",
  "net7335",
  "net7405",
  "net7416",
  "net7497",
  "net7498",
  "net7505",
  "net7509",
  "net7512",
  "net7514",
  "net7886",
  "net7930",
  "net7964",
  "net8193",
  "net8300",
  "net8333",
  "net8557",
  "net8558",
  "net8568",
  "net8804",
  "net8869",
  "net8880",
  "net8948",
  "net8949",
  "net8955",
  "net9078",
  "net9084",
  "net9086",
  "net9215",
  "net9362",
  "net9427",
  "net9565",
  "net9566",
  "net96388",
  "net9643",
  "net96509",
  "net9701",
  "net9715",
  "net9823",
  "net9897",
  "net9909",
  "net9951",
  "net9952",
  "net9967",
  "net9976",
  "output_buffer_cmpl0_data_0_out1",
  "output_buffer_cmpl0_data_10_out2",
  "output_buffer_cmpl0_data_18_out10",
  "output_buffer_cmpl0_data_50_out44",
  "output_buffer_cmpl1_data_0_out92",
  "output_buffer_cmpl1_data_34_out119",
  "output_buffer_cmpl1_data_40_out126",
  "reg_rdata[13]",
  "reg_rdata[25]",
]
reason = "The top ECO of 2.3 lets either release lane take any waiting record, in order by a count of the other lane's records of the slice: it adds 22 registers (the counts of records ahead and the registered host ready), new sinks on the nearest leaves of the tree and flops on the nearest scan chains of their modules; copies the cones of the merge's and the output queues' changed registers from the resynthesised netlist with the buffers and sizes of their repair; and removes the dead gates of the 2.2 cones. The touched nets are routed again and the router moved wires of the listed neighbouring nets. Every other cell, net and wire is as in 2.2."
