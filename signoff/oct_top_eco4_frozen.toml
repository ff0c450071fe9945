# Frozen table of the top ECO, written by flow/eco/frozen_table.py from
# build/eco4/oct_top/reports/eco_changes.rpt; make eco4-frozen-tables writes it again and says when it changed.
[frozen]
start = "build/eco3/oct_top/layout/eco.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
except = [
  # the patch's gates and nets
  "eco_step_*",
  # buffers and gates that the repair of the patch's logic added
  "hold99582",
  "load_slew99553",
  "load_slew99554",
  "max_length99555",
  "rebuffer99557",
  "rebuffer99558",
  "rebuffer99559",
  "rebuffer99560",
  "rebuffer99561",
  "rebuffer99567",
  "rebuffer99568",
  "remap99562",
  "remap99563",
  "remap99564",
  "remap99565",
  "remap99566",
  "remap99569",
  "remap99570",
  "remap99571",
  "remap99572",
  "remap99573",
  "remap99574",
  "remap99575",
  "remap99576",
  "remap99577",
  # gates of the 2.3 cones, which nothing reads after the change
  "eco_rate_10",
  "eco_rate_100",
  "eco_rate_101",
  "eco_rate_102",
  "eco_rate_103",
  "eco_rate_104",
  "eco_rate_105",
  "eco_rate_106",
  "eco_rate_107",
  "eco_rate_11",
  "eco_rate_110",
  "eco_rate_111",
  "eco_rate_112",
  "eco_rate_114",
  "eco_rate_115",
  "eco_rate_116",
  "eco_rate_117",
  "eco_rate_118",
  "eco_rate_119",
  "eco_rate_12",
  "eco_rate_120",
  "eco_rate_121",
  "eco_rate_122",
  "eco_rate_123",
  "eco_rate_124",
  "eco_rate_125",
  "eco_rate_126",
  "eco_rate_127",
  "eco_rate_128",
  "eco_rate_129",
  "eco_rate_13",
  "eco_rate_130",
  "eco_rate_131",
  "eco_rate_132",
  "eco_rate_133",
  "eco_rate_134",
  "eco_rate_135",
  "eco_rate_136",
  "eco_rate_137",
  "eco_rate_138",
  "eco_rate_139",
  "eco_rate_14",
  "eco_rate_140",
  "eco_rate_141",
  "eco_rate_142",
  "eco_rate_143",
  "eco_rate_144",
  "eco_rate_147",
  "eco_rate_148",
  "eco_rate_149",
  "eco_rate_15",
  "eco_rate_150",
  "eco_rate_151",
  "eco_rate_152",
  "eco_rate_153",
  "eco_rate_154",
  "eco_rate_155",
  "eco_rate_156",
  "eco_rate_157",
  "eco_rate_158",
  "eco_rate_159",
  "eco_rate_16",
  "eco_rate_160",
  "eco_rate_161",
  "eco_rate_163",
  "eco_rate_164",
  "eco_rate_165",
  "eco_rate_166",
  "eco_rate_167",
  "eco_rate_168",
  "eco_rate_169",
  "eco_rate_17",
  "eco_rate_170",
  "eco_rate_171",
  "eco_rate_172",
  "eco_rate_173",
  "eco_rate_174",
  "eco_rate_175",
  "eco_rate_176",
  "eco_rate_177",
  "eco_rate_178",
  "eco_rate_179",
  "eco_rate_18",
  "eco_rate_180",
  "eco_rate_181",
  "eco_rate_182",
  "eco_rate_183",
  "eco_rate_184",
  "eco_rate_185",
  "eco_rate_186",
  "eco_rate_187",
  "eco_rate_188",
  "eco_rate_189",
  "eco_rate_19",
  "eco_rate_190",
  "eco_rate_191",
  "eco_rate_192",
  "eco_rate_193",
  "eco_rate_194",
  "eco_rate_195",
  "eco_rate_196",
  "eco_rate_197",
  "eco_rate_198",
  "eco_rate_199",
  "eco_rate_2",
  "eco_rate_20",
  "eco_rate_200",
  "eco_rate_201",
  "eco_rate_202",
  "eco_rate_203",
  "eco_rate_204",
  "eco_rate_205",
  "eco_rate_206",
  "eco_rate_207",
  "eco_rate_208",
  "eco_rate_209",
  "eco_rate_21",
  "eco_rate_210",
  "eco_rate_211",
  "eco_rate_212",
  "eco_rate_213",
  "eco_rate_214",
  "eco_rate_215",
  "eco_rate_216",
  "eco_rate_217",
  "eco_rate_218",
  "eco_rate_219",
  "eco_rate_22",
  "eco_rate_220",
  "eco_rate_221",
  "eco_rate_222",
  "eco_rate_223",
  "eco_rate_224",
  "eco_rate_225",
  "eco_rate_226",
  "eco_rate_227",
  "eco_rate_228",
  "eco_rate_229",
  "eco_rate_23",
  "eco_rate_230",
  "eco_rate_231",
  "eco_rate_232",
  "eco_rate_233",
  "eco_rate_234",
  "eco_rate_235",
  "eco_rate_236",
  "eco_rate_237",
  "eco_rate_238",
  "eco_rate_239",
  "eco_rate_24",
  "eco_rate_240",
  "eco_rate_241",
  "eco_rate_242",
  "eco_rate_243",
  "eco_rate_244",
  "eco_rate_245",
  "eco_rate_246",
  "eco_rate_247",
  "eco_rate_249",
  "eco_rate_25",
  "eco_rate_250",
  "eco_rate_251",
  "eco_rate_252",
  "eco_rate_253",
  "eco_rate_254",
  "eco_rate_255",
  "eco_rate_256",
  "eco_rate_257",
  "eco_rate_258",
  "eco_rate_259",
  "eco_rate_26",
  "eco_rate_260",
  "eco_rate_261",
  "eco_rate_262",
  "eco_rate_263",
  "eco_rate_264",
  "eco_rate_265",
  "eco_rate_266",
  "eco_rate_267",
  "eco_rate_268",
  "eco_rate_269",
  "eco_rate_27",
  "eco_rate_270",
  "eco_rate_271",
  "eco_rate_272",
  "eco_rate_273",
  "eco_rate_274",
  "eco_rate_275",
  "eco_rate_276",
  "eco_rate_277",
  "eco_rate_278",
  "eco_rate_279",
  "eco_rate_28",
  "eco_rate_280",
  "eco_rate_281",
  "eco_rate_282",
  "eco_rate_283",
  "eco_rate_284",
  "eco_rate_285",
  "eco_rate_286",
  "eco_rate_287",
  "eco_rate_288",
  "eco_rate_289",
  "eco_rate_29",
  "eco_rate_290",
  "eco_rate_291",
  "eco_rate_292",
  "eco_rate_293",
  "eco_rate_294",
  "eco_rate_295",
  "eco_rate_296",
  "eco_rate_297",
  "eco_rate_298",
  "eco_rate_299",
  "eco_rate_3",
  "eco_rate_30",
  "eco_rate_300",
  "eco_rate_301",
  "eco_rate_302",
  "eco_rate_304",
  "eco_rate_306",
  "eco_rate_308",
  "eco_rate_309",
  "eco_rate_32",
  "eco_rate_329",
  "eco_rate_33",
  "eco_rate_330",
  "eco_rate_331",
  "eco_rate_332",
  "eco_rate_333",
  "eco_rate_34",
  "eco_rate_35",
  "eco_rate_356",
  "eco_rate_357",
  "eco_rate_358",
  "eco_rate_359",
  "eco_rate_36",
  "eco_rate_360",
  "eco_rate_361",
  "eco_rate_362",
  "eco_rate_363",
  "eco_rate_364",
  "eco_rate_365",
  "eco_rate_366",
  "eco_rate_367",
  "eco_rate_368",
  "eco_rate_369",
  "eco_rate_37",
  "eco_rate_370",
  "eco_rate_371",
  "eco_rate_372",
  "eco_rate_373",
  "eco_rate_374",
  "eco_rate_375",
  "eco_rate_376",
  "eco_rate_377",
  "eco_rate_378",
  "eco_rate_379",
  "eco_rate_38",
  "eco_rate_380",
  "eco_rate_381",
  "eco_rate_382",
  "eco_rate_383",
  "eco_rate_384",
  "eco_rate_385",
  "eco_rate_388",
  "eco_rate_389",
  "eco_rate_39",
  "eco_rate_390",
  "eco_rate_391",
  "eco_rate_392",
  "eco_rate_393",
  "eco_rate_394",
  "eco_rate_395",
  "eco_rate_396",
  "eco_rate_397",
  "eco_rate_398",
  "eco_rate_399",
  "eco_rate_4",
  "eco_rate_40",
  "eco_rate_400",
  "eco_rate_401",
  "eco_rate_402",
  "eco_rate_403",
  "eco_rate_404",
  "eco_rate_405",
  "eco_rate_406",
  "eco_rate_407",
  "eco_rate_408",
  "eco_rate_409",
  "eco_rate_41",
  "eco_rate_410",
  "eco_rate_411",
  "eco_rate_412",
  "eco_rate_413",
  "eco_rate_414",
  "eco_rate_415",
  "eco_rate_416",
  "eco_rate_417",
  "eco_rate_418",
  "eco_rate_42",
  "eco_rate_420",
  "eco_rate_421",
  "eco_rate_422",
  "eco_rate_423",
  "eco_rate_424",
  "eco_rate_425",
  "eco_rate_426",
  "eco_rate_427",
  "eco_rate_428",
  "eco_rate_429",
  "eco_rate_43",
  "eco_rate_430",
  "eco_rate_431",
  "eco_rate_432",
  "eco_rate_433",
  "eco_rate_434",
  "eco_rate_435",
  "eco_rate_436",
  "eco_rate_437",
  "eco_rate_438",
  "eco_rate_439",
  "eco_rate_44",
  "eco_rate_440",
  "eco_rate_441",
  "eco_rate_442",
  "eco_rate_443",
  "eco_rate_444",
  "eco_rate_445",
  "eco_rate_446",
  "eco_rate_447",
  "eco_rate_448",
  "eco_rate_449",
  "eco_rate_45",
  "eco_rate_450",
  "eco_rate_451",
  "eco_rate_452",
  "eco_rate_453",
  "eco_rate_454",
  "eco_rate_455",
  "eco_rate_456",
  "eco_rate_46",
  "eco_rate_463",
  "eco_rate_464",
  "eco_rate_465",
  "eco_rate_466",
  "eco_rate_467",
  "eco_rate_469",
  "eco_rate_47",
  "eco_rate_470",
  "eco_rate_471",
  "eco_rate_472",
  "eco_rate_473",
  "eco_rate_474",
  "eco_rate_475",
  "eco_rate_476",
  "eco_rate_477",
  "eco_rate_478",
  "eco_rate_479",
  "eco_rate_48",
  "eco_rate_480",
  "eco_rate_481",
  "eco_rate_482",
  "eco_rate_483",
  "eco_rate_484",
  "eco_rate_485",
  "eco_rate_486",
  "eco_rate_487",
  "eco_rate_488",
  "eco_rate_49",
  "eco_rate_490",
  "eco_rate_491",
  "eco_rate_492",
  "eco_rate_493",
  "eco_rate_494",
  "eco_rate_495",
  "eco_rate_496",
  "eco_rate_497",
  "eco_rate_498",
  "eco_rate_499",
  "eco_rate_5",
  "eco_rate_50",
  "eco_rate_500",
  "eco_rate_501",
  "eco_rate_502",
  "eco_rate_503",
  "eco_rate_504",
  "eco_rate_505",
  "eco_rate_506",
  "eco_rate_507",
  "eco_rate_508",
  "eco_rate_509",
  "eco_rate_51",
  "eco_rate_510",
  "eco_rate_511",
  "eco_rate_512",
  "eco_rate_513",
  "eco_rate_514",
  "eco_rate_515",
  "eco_rate_516",
  "eco_rate_517",
  "eco_rate_518",
  "eco_rate_519",
  "eco_rate_52",
  "eco_rate_520",
  "eco_rate_521",
  "eco_rate_522",
  "eco_rate_523",
  "eco_rate_524",
  "eco_rate_525",
  "eco_rate_526",
  "eco_rate_527",
  "eco_rate_528",
  "eco_rate_529",
  "eco_rate_53",
  "eco_rate_530",
  "eco_rate_531",
  "eco_rate_532",
  "eco_rate_533",
  "eco_rate_534",
  "eco_rate_536",
  "eco_rate_537",
  "eco_rate_538",
  "eco_rate_539",
  "eco_rate_54",
  "eco_rate_540",
  "eco_rate_541",
  "eco_rate_542",
  "eco_rate_543",
  "eco_rate_544",
  "eco_rate_55",
  "eco_rate_550",
  "eco_rate_551",
  "eco_rate_552",
  "eco_rate_553",
  "eco_rate_554",
  "eco_rate_555",
  "eco_rate_56",
  "eco_rate_57",
  "eco_rate_570",
  "eco_rate_571",
  "eco_rate_572",
  "eco_rate_573",
  "eco_rate_574",
  "eco_rate_58",
  "eco_rate_59",
  "eco_rate_597",
  "eco_rate_598",
  "eco_rate_599",
  "eco_rate_6",
  "eco_rate_60",
  "eco_rate_600",
  "eco_rate_601",
  "eco_rate_602",
  "eco_rate_603",
  "eco_rate_604",
  "eco_rate_605",
  "eco_rate_606",
  "eco_rate_607",
  "eco_rate_608",
  "eco_rate_609",
  "eco_rate_61",
  "eco_rate_610",
  "eco_rate_611",
  "eco_rate_612",
  "eco_rate_613",
  "eco_rate_614",
  "eco_rate_615",
  "eco_rate_616",
  "eco_rate_617",
  "eco_rate_618",
  "eco_rate_619",
  "eco_rate_62",
  "eco_rate_620",
  "eco_rate_623",
  "eco_rate_624",
  "eco_rate_625",
  "eco_rate_63",
  "eco_rate_64",
  "eco_rate_647",
  "eco_rate_65",
  "eco_rate_66",
  "eco_rate_661",
  "eco_rate_662",
  "eco_rate_663",
  "eco_rate_664",
  "eco_rate_665",
  "eco_rate_666",
  "eco_rate_667",
  "eco_rate_668",
  "eco_rate_669",
  "eco_rate_67",
  "eco_rate_670",
  "eco_rate_671",
  "eco_rate_672",
  "eco_rate_673",
  "eco_rate_674",
  "eco_rate_675",
  "eco_rate_676",
  "eco_rate_677",
  "eco_rate_678",
  "eco_rate_679",
  "eco_rate_68",
  "eco_rate_680",
  "eco_rate_681",
  "eco_rate_682",
  "eco_rate_683",
  "eco_rate_684",
  "eco_rate_685",
  "eco_rate_686",
  "eco_rate_687",
  "eco_rate_688",
  "eco_rate_689",
  "eco_rate_69",
  "eco_rate_690",
  "eco_rate_691",
  "eco_rate_692",
  "eco_rate_693",
  "eco_rate_694",
  "eco_rate_695",
  "eco_rate_696",
  "eco_rate_697",
  "eco_rate_698",
  "eco_rate_699",
  "eco_rate_7",
  "eco_rate_70",
  "eco_rate_700",
  "eco_rate_701",
  "eco_rate_702",
  "eco_rate_703",
  "eco_rate_704",
  "eco_rate_705",
  "eco_rate_706",
  "eco_rate_707",
  "eco_rate_708",
  "eco_rate_709",
  "eco_rate_71",
  "eco_rate_710",
  "eco_rate_711",
  "eco_rate_712",
  "eco_rate_713",
  "eco_rate_714",
  "eco_rate_715",
  "eco_rate_716",
  "eco_rate_717",
  "eco_rate_718",
  "eco_rate_719",
  "eco_rate_72",
  "eco_rate_720",
  "eco_rate_721",
  "eco_rate_722",
  "eco_rate_723",
  "eco_rate_724",
  "eco_rate_725",
  "eco_rate_726",
  "eco_rate_727",
  "eco_rate_728",
  "eco_rate_729",
  "eco_rate_73",
  "eco_rate_730",
  "eco_rate_731",
  "eco_rate_732",
  "eco_rate_733",
  "eco_rate_734",
  "eco_rate_735",
  "eco_rate_736",
  "eco_rate_737",
  "eco_rate_738",
  "eco_rate_739",
  "eco_rate_74",
  "eco_rate_740",
  "eco_rate_741",
  "eco_rate_742",
  "eco_rate_743",
  "eco_rate_744",
  "eco_rate_745",
  "eco_rate_746",
  "eco_rate_747",
  "eco_rate_748",
  "eco_rate_749",
  "eco_rate_75",
  "eco_rate_750",
  "eco_rate_751",
  "eco_rate_752",
  "eco_rate_753",
  "eco_rate_754",
  "eco_rate_755",
  "eco_rate_756",
  "eco_rate_757",
  "eco_rate_758",
  "eco_rate_759",
  "eco_rate_76",
  "eco_rate_760",
  "eco_rate_761",
  "eco_rate_762",
  "eco_rate_763",
  "eco_rate_764",
  "eco_rate_765",
  "eco_rate_766",
  "eco_rate_767",
  "eco_rate_768",
  "eco_rate_769",
  "eco_rate_77",
  "eco_rate_770",
  "eco_rate_771",
  "eco_rate_772",
  "eco_rate_773",
  "eco_rate_774",
  "eco_rate_775",
  "eco_rate_776",
  "eco_rate_777",
  "eco_rate_778",
  "eco_rate_779",
  "eco_rate_78",
  "eco_rate_780",
  "eco_rate_781",
  "eco_rate_782",
  "eco_rate_783",
  "eco_rate_784",
  "eco_rate_785",
  "eco_rate_786",
  "eco_rate_787",
  "eco_rate_788",
  "eco_rate_789",
  "eco_rate_79",
  "eco_rate_790",
  "eco_rate_791",
  "eco_rate_792",
  "eco_rate_793",
  "eco_rate_794",
  "eco_rate_795",
  "eco_rate_796",
  "eco_rate_797",
  "eco_rate_798",
  "eco_rate_799",
  "eco_rate_8",
  "eco_rate_80",
  "eco_rate_800",
  "eco_rate_801",
  "eco_rate_802",
  "eco_rate_803",
  "eco_rate_804",
  "eco_rate_81",
  "eco_rate_82",
  "eco_rate_83",
  "eco_rate_84",
  "eco_rate_85",
  "eco_rate_854",
  "eco_rate_856",
  "eco_rate_86",
  "eco_rate_87",
  "eco_rate_88",
  "eco_rate_89",
  "eco_rate_9",
  "eco_rate_90",
  "eco_rate_91",
  "eco_rate_92",
  "eco_rate_93",
  "eco_rate_94",
  "eco_rate_95",
  "eco_rate_96",
  "eco_rate_97",
  "eco_rate_98",
  "eco_rate_99",
  "load_slew99383",
  "load_slew99384",
  "load_slew99385",
  "rebuffer99397",
  "rebuffer99398",
  "rebuffer99401",
  "rebuffer99402",
  "rebuffer99408",
  "rebuffer99409",
  "rebuffer99411",
  "rebuffer99448",
  "remap99417",
  "remap99418",
  "remap99419",
  "remap99420",
  "remap99421",
  "remap99438",
  "remap99439",
  "remap99487",
  "remap99488",
  # the merge and output queue registers whose inputs now take the new cones
  "u_merge.ahead0_q[0]$_DFF_P_",
  "u_merge.ahead0_q[1]$_DFF_P_",
  "u_merge.ahead1_q[0]$_DFF_P_",
  "u_merge.ahead1_q[1]$_DFF_P_",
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
  # cells of 2.3 whose inputs now take a buffer of the repair or a new gate
  "eco_rate_145",
  "eco_rate_307",
  "eco_rate_31",
  "eco_rate_313",
  "eco_rate_315",
  "eco_rate_338",
  "eco_rate_575",
  "eco_rate_576",
  "eco_rate_591",
  "eco_rate_633",
  "eco_rate_645",
  "rebuffer10010",
  "rebuffer1922",
  "rebuffer99395",
  "rebuffer99396",
  "u_cmpl0_output.backlog[0]$_DFF_P_",
  "u_cmpl0_output.queue[0][11]$_DFFE_PP_",
  "u_cmpl1_output.queue[0][41]$_DFFE_PP_",
  # nets that are gone, and new nets of the repair
  "eco_rate_net10",
  "eco_rate_net100",
  "eco_rate_net101",
  "eco_rate_net102",
  "eco_rate_net103",
  "eco_rate_net104",
  "eco_rate_net105",
  "eco_rate_net106",
  "eco_rate_net107",
  "eco_rate_net108",
  "eco_rate_net109",
  "eco_rate_net11",
  "eco_rate_net110",
  "eco_rate_net111",
  "eco_rate_net112",
  "eco_rate_net118",
  "eco_rate_net119",
  "eco_rate_net120",
  "eco_rate_net121",
  "eco_rate_net123",
  "eco_rate_net124",
  "eco_rate_net125",
  "eco_rate_net126",
  "eco_rate_net127",
  "eco_rate_net128",
  "eco_rate_net129",
  "eco_rate_net13",
  "eco_rate_net130",
  "eco_rate_net131",
  "eco_rate_net132",
  "eco_rate_net133",
  "eco_rate_net134",
  "eco_rate_net135",
  "eco_rate_net136",
  "eco_rate_net137",
  "eco_rate_net138",
  "eco_rate_net139",
  "eco_rate_net14",
  "eco_rate_net140",
  "eco_rate_net141",
  "eco_rate_net142",
  "eco_rate_net143",
  "eco_rate_net144",
  "eco_rate_net145",
  "eco_rate_net146",
  "eco_rate_net147",
  "eco_rate_net148",
  "eco_rate_net149",
  "eco_rate_net15",
  "eco_rate_net150",
  "eco_rate_net151",
  "eco_rate_net152",
  "eco_rate_net154",
  "eco_rate_net157",
  "eco_rate_net158",
  "eco_rate_net159",
  "eco_rate_net16",
  "eco_rate_net160",
  "eco_rate_net161",
  "eco_rate_net162",
  "eco_rate_net163",
  "eco_rate_net164",
  "eco_rate_net165",
  "eco_rate_net166",
  "eco_rate_net167",
  "eco_rate_net168",
  "eco_rate_net169",
  "eco_rate_net17",
  "eco_rate_net170",
  "eco_rate_net171",
  "eco_rate_net172",
  "eco_rate_net173",
  "eco_rate_net174",
  "eco_rate_net175",
  "eco_rate_net176",
  "eco_rate_net177",
  "eco_rate_net178",
  "eco_rate_net179",
  "eco_rate_net18",
  "eco_rate_net180",
  "eco_rate_net181",
  "eco_rate_net182",
  "eco_rate_net183",
  "eco_rate_net184",
  "eco_rate_net185",
  "eco_rate_net186",
  "eco_rate_net187",
  "eco_rate_net188",
  "eco_rate_net189",
  "eco_rate_net19",
  "eco_rate_net190",
  "eco_rate_net191",
  "eco_rate_net192",
  "eco_rate_net193",
  "eco_rate_net194",
  "eco_rate_net195",
  "eco_rate_net196",
  "eco_rate_net197",
  "eco_rate_net198",
  "eco_rate_net199",
  "eco_rate_net20",
  "eco_rate_net200",
  "eco_rate_net201",
  "eco_rate_net202",
  "eco_rate_net203",
  "eco_rate_net204",
  "eco_rate_net205",
  "eco_rate_net206",
  "eco_rate_net207",
  "eco_rate_net208",
  "eco_rate_net209",
  "eco_rate_net21",
  "eco_rate_net210",
  "eco_rate_net211",
  "eco_rate_net212",
  "eco_rate_net213",
  "eco_rate_net214",
  "eco_rate_net215",
  "eco_rate_net216",
  "eco_rate_net217",
  "eco_rate_net218",
  "eco_rate_net219",
  "eco_rate_net22",
  "eco_rate_net220",
  "eco_rate_net221",
  "eco_rate_net222",
  "eco_rate_net223",
  "eco_rate_net224",
  "eco_rate_net225",
  "eco_rate_net226",
  "eco_rate_net227",
  "eco_rate_net228",
  "eco_rate_net229",
  "eco_rate_net23",
  "eco_rate_net230",
  "eco_rate_net231",
  "eco_rate_net232",
  "eco_rate_net233",
  "eco_rate_net234",
  "eco_rate_net235",
  "eco_rate_net236",
  "eco_rate_net237",
  "eco_rate_net238",
  "eco_rate_net239",
  "eco_rate_net24",
  "eco_rate_net240",
  "eco_rate_net241",
  "eco_rate_net242",
  "eco_rate_net243",
  "eco_rate_net244",
  "eco_rate_net245",
  "eco_rate_net246",
  "eco_rate_net247",
  "eco_rate_net248",
  "eco_rate_net249",
  "eco_rate_net25",
  "eco_rate_net250",
  "eco_rate_net251",
  "eco_rate_net252",
  "eco_rate_net253",
  "eco_rate_net254",
  "eco_rate_net255",
  "eco_rate_net256",
  "eco_rate_net257",
  "eco_rate_net258",
  "eco_rate_net259",
  "eco_rate_net26",
  "eco_rate_net260",
  "eco_rate_net261",
  "eco_rate_net262",
  "eco_rate_net263",
  "eco_rate_net264",
  "eco_rate_net265",
  "eco_rate_net266",
  "eco_rate_net267",
  "eco_rate_net268",
  "eco_rate_net269",
  "eco_rate_net27",
  "eco_rate_net270",
  "eco_rate_net271",
  "eco_rate_net272",
  "eco_rate_net273",
  "eco_rate_net274",
  "eco_rate_net275",
  "eco_rate_net276",
  "eco_rate_net277",
  "eco_rate_net278",
  "eco_rate_net279",
  "eco_rate_net28",
  "eco_rate_net280",
  "eco_rate_net281",
  "eco_rate_net282",
  "eco_rate_net283",
  "eco_rate_net284",
  "eco_rate_net285",
  "eco_rate_net286",
  "eco_rate_net287",
  "eco_rate_net288",
  "eco_rate_net289",
  "eco_rate_net29",
  "eco_rate_net290",
  "eco_rate_net291",
  "eco_rate_net292",
  "eco_rate_net293",
  "eco_rate_net294",
  "eco_rate_net295",
  "eco_rate_net296",
  "eco_rate_net297",
  "eco_rate_net298",
  "eco_rate_net299",
  "eco_rate_net30",
  "eco_rate_net300",
  "eco_rate_net301",
  "eco_rate_net302",
  "eco_rate_net303",
  "eco_rate_net304",
  "eco_rate_net305",
  "eco_rate_net306",
  "eco_rate_net307",
  "eco_rate_net308",
  "eco_rate_net309",
  "eco_rate_net31",
  "eco_rate_net310",
  "eco_rate_net311",
  "eco_rate_net312",
  "eco_rate_net314",
  "eco_rate_net316",
  "eco_rate_net317",
  "eco_rate_net319",
  "eco_rate_net32",
  "eco_rate_net320",
  "eco_rate_net33",
  "eco_rate_net34",
  "eco_rate_net340",
  "eco_rate_net341",
  "eco_rate_net342",
  "eco_rate_net343",
  "eco_rate_net344",
  "eco_rate_net35",
  "eco_rate_net37",
  "eco_rate_net373",
  "eco_rate_net374",
  "eco_rate_net375",
  "eco_rate_net376",
  "eco_rate_net377",
  "eco_rate_net378",
  "eco_rate_net379",
  "eco_rate_net38",
  "eco_rate_net380",
  "eco_rate_net381",
  "eco_rate_net382",
  "eco_rate_net383",
  "eco_rate_net384",
  "eco_rate_net385",
  "eco_rate_net386",
  "eco_rate_net387",
  "eco_rate_net388",
  "eco_rate_net389",
  "eco_rate_net39",
  "eco_rate_net390",
  "eco_rate_net391",
  "eco_rate_net392",
  "eco_rate_net393",
  "eco_rate_net394",
  "eco_rate_net395",
  "eco_rate_net396",
  "eco_rate_net397",
  "eco_rate_net398",
  "eco_rate_net399",
  "eco_rate_net4",
  "eco_rate_net40",
  "eco_rate_net400",
  "eco_rate_net401",
  "eco_rate_net402",
  "eco_rate_net404",
  "eco_rate_net405",
  "eco_rate_net406",
  "eco_rate_net407",
  "eco_rate_net408",
  "eco_rate_net409",
  "eco_rate_net41",
  "eco_rate_net410",
  "eco_rate_net411",
  "eco_rate_net412",
  "eco_rate_net413",
  "eco_rate_net414",
  "eco_rate_net415",
  "eco_rate_net416",
  "eco_rate_net417",
  "eco_rate_net418",
  "eco_rate_net419",
  "eco_rate_net42",
  "eco_rate_net420",
  "eco_rate_net421",
  "eco_rate_net422",
  "eco_rate_net423",
  "eco_rate_net424",
  "eco_rate_net425",
  "eco_rate_net426",
  "eco_rate_net427",
  "eco_rate_net428",
  "eco_rate_net429",
  "eco_rate_net43",
  "eco_rate_net430",
  "eco_rate_net431",
  "eco_rate_net432",
  "eco_rate_net433",
  "eco_rate_net434",
  "eco_rate_net435",
  "eco_rate_net437",
  "eco_rate_net438",
  "eco_rate_net439",
  "eco_rate_net44",
  "eco_rate_net440",
  "eco_rate_net441",
  "eco_rate_net442",
  "eco_rate_net443",
  "eco_rate_net444",
  "eco_rate_net445",
  "eco_rate_net446",
  "eco_rate_net447",
  "eco_rate_net448",
  "eco_rate_net449",
  "eco_rate_net45",
  "eco_rate_net450",
  "eco_rate_net451",
  "eco_rate_net452",
  "eco_rate_net453",
  "eco_rate_net454",
  "eco_rate_net455",
  "eco_rate_net456",
  "eco_rate_net457",
  "eco_rate_net458",
  "eco_rate_net459",
  "eco_rate_net46",
  "eco_rate_net460",
  "eco_rate_net461",
  "eco_rate_net462",
  "eco_rate_net463",
  "eco_rate_net464",
  "eco_rate_net465",
  "eco_rate_net466",
  "eco_rate_net467",
  "eco_rate_net468",
  "eco_rate_net469",
  "eco_rate_net47",
  "eco_rate_net470",
  "eco_rate_net471",
  "eco_rate_net472",
  "eco_rate_net473",
  "eco_rate_net48",
  "eco_rate_net480",
  "eco_rate_net481",
  "eco_rate_net482",
  "eco_rate_net483",
  "eco_rate_net484",
  "eco_rate_net486",
  "eco_rate_net487",
  "eco_rate_net488",
  "eco_rate_net489",
  "eco_rate_net49",
  "eco_rate_net490",
  "eco_rate_net491",
  "eco_rate_net492",
  "eco_rate_net493",
  "eco_rate_net494",
  "eco_rate_net495",
  "eco_rate_net496",
  "eco_rate_net497",
  "eco_rate_net498",
  "eco_rate_net499",
  "eco_rate_net50",
  "eco_rate_net500",
  "eco_rate_net501",
  "eco_rate_net502",
  "eco_rate_net503",
  "eco_rate_net504",
  "eco_rate_net505",
  "eco_rate_net506",
  "eco_rate_net507",
  "eco_rate_net508",
  "eco_rate_net509",
  "eco_rate_net51",
  "eco_rate_net510",
  "eco_rate_net511",
  "eco_rate_net512",
  "eco_rate_net513",
  "eco_rate_net514",
  "eco_rate_net515",
  "eco_rate_net516",
  "eco_rate_net517",
  "eco_rate_net518",
  "eco_rate_net519",
  "eco_rate_net52",
  "eco_rate_net520",
  "eco_rate_net521",
  "eco_rate_net522",
  "eco_rate_net523",
  "eco_rate_net524",
  "eco_rate_net525",
  "eco_rate_net526",
  "eco_rate_net527",
  "eco_rate_net528",
  "eco_rate_net529",
  "eco_rate_net53",
  "eco_rate_net530",
  "eco_rate_net531",
  "eco_rate_net532",
  "eco_rate_net533",
  "eco_rate_net534",
  "eco_rate_net535",
  "eco_rate_net536",
  "eco_rate_net537",
  "eco_rate_net538",
  "eco_rate_net539",
  "eco_rate_net54",
  "eco_rate_net540",
  "eco_rate_net541",
  "eco_rate_net542",
  "eco_rate_net543",
  "eco_rate_net544",
  "eco_rate_net545",
  "eco_rate_net546",
  "eco_rate_net547",
  "eco_rate_net548",
  "eco_rate_net549",
  "eco_rate_net55",
  "eco_rate_net550",
  "eco_rate_net551",
  "eco_rate_net553",
  "eco_rate_net554",
  "eco_rate_net555",
  "eco_rate_net556",
  "eco_rate_net557",
  "eco_rate_net558",
  "eco_rate_net559",
  "eco_rate_net56",
  "eco_rate_net560",
  "eco_rate_net561",
  "eco_rate_net567",
  "eco_rate_net568",
  "eco_rate_net569",
  "eco_rate_net57",
  "eco_rate_net570",
  "eco_rate_net571",
  "eco_rate_net572",
  "eco_rate_net573",
  "eco_rate_net58",
  "eco_rate_net588",
  "eco_rate_net589",
  "eco_rate_net59",
  "eco_rate_net590",
  "eco_rate_net591",
  "eco_rate_net592",
  "eco_rate_net6",
  "eco_rate_net60",
  "eco_rate_net61",
  "eco_rate_net615",
  "eco_rate_net616",
  "eco_rate_net617",
  "eco_rate_net618",
  "eco_rate_net619",
  "eco_rate_net62",
  "eco_rate_net620",
  "eco_rate_net621",
  "eco_rate_net622",
  "eco_rate_net623",
  "eco_rate_net624",
  "eco_rate_net625",
  "eco_rate_net626",
  "eco_rate_net627",
  "eco_rate_net628",
  "eco_rate_net629",
  "eco_rate_net63",
  "eco_rate_net630",
  "eco_rate_net631",
  "eco_rate_net632",
  "eco_rate_net633",
  "eco_rate_net634",
  "eco_rate_net635",
  "eco_rate_net636",
  "eco_rate_net637",
  "eco_rate_net638",
  "eco_rate_net64",
  "eco_rate_net642",
  "eco_rate_net643",
  "eco_rate_net644",
  "eco_rate_net65",
  "eco_rate_net66",
  "eco_rate_net67",
  "eco_rate_net672",
  "eco_rate_net68",
  "eco_rate_net686",
  "eco_rate_net687",
  "eco_rate_net688",
  "eco_rate_net689",
  "eco_rate_net69",
  "eco_rate_net690",
  "eco_rate_net691",
  "eco_rate_net692",
  "eco_rate_net693",
  "eco_rate_net694",
  "eco_rate_net695",
  "eco_rate_net696",
  "eco_rate_net697",
  "eco_rate_net698",
  "eco_rate_net699",
  "eco_rate_net70",
  "eco_rate_net700",
  "eco_rate_net701",
  "eco_rate_net702",
  "eco_rate_net703",
  "eco_rate_net704",
  "eco_rate_net705",
  "eco_rate_net706",
  "eco_rate_net707",
  "eco_rate_net708",
  "eco_rate_net709",
  "eco_rate_net71",
  "eco_rate_net710",
  "eco_rate_net711",
  "eco_rate_net712",
  "eco_rate_net713",
  "eco_rate_net714",
  "eco_rate_net715",
  "eco_rate_net716",
  "eco_rate_net717",
  "eco_rate_net718",
  "eco_rate_net719",
  "eco_rate_net72",
  "eco_rate_net720",
  "eco_rate_net721",
  "eco_rate_net722",
  "eco_rate_net723",
  "eco_rate_net724",
  "eco_rate_net725",
  "eco_rate_net726",
  "eco_rate_net727",
  "eco_rate_net728",
  "eco_rate_net729",
  "eco_rate_net73",
  "eco_rate_net730",
  "eco_rate_net731",
  "eco_rate_net732",
  "eco_rate_net733",
  "eco_rate_net734",
  "eco_rate_net735",
  "eco_rate_net736",
  "eco_rate_net737",
  "eco_rate_net738",
  "eco_rate_net739",
  "eco_rate_net74",
  "eco_rate_net740",
  "eco_rate_net741",
  "eco_rate_net742",
  "eco_rate_net743",
  "eco_rate_net744",
  "eco_rate_net745",
  "eco_rate_net746",
  "eco_rate_net747",
  "eco_rate_net748",
  "eco_rate_net749",
  "eco_rate_net75",
  "eco_rate_net750",
  "eco_rate_net751",
  "eco_rate_net752",
  "eco_rate_net753",
  "eco_rate_net754",
  "eco_rate_net755",
  "eco_rate_net756",
  "eco_rate_net757",
  "eco_rate_net758",
  "eco_rate_net759",
  "eco_rate_net76",
  "eco_rate_net760",
  "eco_rate_net761",
  "eco_rate_net762",
  "eco_rate_net763",
  "eco_rate_net764",
  "eco_rate_net765",
  "eco_rate_net766",
  "eco_rate_net767",
  "eco_rate_net768",
  "eco_rate_net769",
  "eco_rate_net77",
  "eco_rate_net770",
  "eco_rate_net771",
  "eco_rate_net772",
  "eco_rate_net773",
  "eco_rate_net774",
  "eco_rate_net775",
  "eco_rate_net776",
  "eco_rate_net777",
  "eco_rate_net778",
  "eco_rate_net779",
  "eco_rate_net78",
  "eco_rate_net780",
  "eco_rate_net781",
  "eco_rate_net782",
  "eco_rate_net783",
  "eco_rate_net784",
  "eco_rate_net785",
  "eco_rate_net786",
  "eco_rate_net787",
  "eco_rate_net788",
  "eco_rate_net789",
  "eco_rate_net79",
  "eco_rate_net790",
  "eco_rate_net791",
  "eco_rate_net792",
  "eco_rate_net793",
  "eco_rate_net794",
  "eco_rate_net795",
  "eco_rate_net796",
  "eco_rate_net797",
  "eco_rate_net798",
  "eco_rate_net799",
  "eco_rate_net8",
  "eco_rate_net80",
  "eco_rate_net800",
  "eco_rate_net801",
  "eco_rate_net802",
  "eco_rate_net803",
  "eco_rate_net804",
  "eco_rate_net805",
  "eco_rate_net806",
  "eco_rate_net807",
  "eco_rate_net808",
  "eco_rate_net809",
  "eco_rate_net81",
  "eco_rate_net810",
  "eco_rate_net811",
  "eco_rate_net812",
  "eco_rate_net813",
  "eco_rate_net814",
  "eco_rate_net815",
  "eco_rate_net816",
  "eco_rate_net817",
  "eco_rate_net818",
  "eco_rate_net819",
  "eco_rate_net82",
  "eco_rate_net820",
  "eco_rate_net821",
  "eco_rate_net822",
  "eco_rate_net823",
  "eco_rate_net824",
  "eco_rate_net825",
  "eco_rate_net826",
  "eco_rate_net827",
  "eco_rate_net828",
  "eco_rate_net829",
  "eco_rate_net83",
  "eco_rate_net830",
  "eco_rate_net831",
  "eco_rate_net832",
  "eco_rate_net833",
  "eco_rate_net834",
  "eco_rate_net84",
  "eco_rate_net85",
  "eco_rate_net86",
  "eco_rate_net87",
  "eco_rate_net88",
  "eco_rate_net884",
  "eco_rate_net886",
  "eco_rate_net89",
  "eco_rate_net9",
  "eco_rate_net90",
  "eco_rate_net91",
  "eco_rate_net92",
  "eco_rate_net93",
  "eco_rate_net94",
  "eco_rate_net95",
  "eco_rate_net96",
  "eco_rate_net97",
  "eco_rate_net98",
  "eco_rate_net99",
  "net96888",
  "net96889",
  "net96890",
  "net96902",
  "net96903",
  "net96906",
  "net96907",
  "net96913",
  "net96914",
  "net96916",
  "net96921",
  "net96922",
  "net96932",
  "net96941",
  "net96970",
  "net97020",
  "net97021",
  "net97022",
  "net97023",
  "net97024",
  "net97025",
  "net97026",
  "net97027",
  "net97028",
  "net97029",
  "net97030",
  "net97031",
  "net97032",
  "net97033",
  "net97034",
  "net97035",
  "net97036",
  "net97037",
  "net97041",
  # nets whose wires changed: the patch's boundary nets, and neighbours whose wires the router moved to
  # make room
  "_00069_",
  "_00393_",
  "_00441_",
  "_01615_",
  "_01628_",
  "_01642_",
  "_02657_",
  "_02667_",
  "_02709_",
  "_02727_",
  "_02728_",
  "_02729_",
  "_02730_",
  "_02731_",
  "_02732_",
  "_02733_",
  "_02734_",
  "_02817_",
  "_02826_",
  "_02902_",
  "_02998_",
  "_03219_",
  "_07080_",
  "_08720_",
  "_08882_",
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
  "_08918_",
  "_09040_",
  "_09041_",
  "_09129_",
  "_09140_",
  "_09165_",
  "_09184_",
  "_09187_",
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
  "_09460_",
  "_10457_",
  "_11855_",
  "_11870_",
  "_11886_",
  "_12056_",
  "_12932_",
  "_15591_",
  "_17206_",
  "_17396_",
  "_19083_",
  "_19593_",
  "_19780_",
  "_20763_",
  "_26752_",
  "_27610_",
  "_27755_",
  "_27910_",
  "_28063_",
  "_28202_",
  "_28660_",
  "_28676_",
  "_28808_",
  "_28839_",
  "_28850_",
  "_28852_",
  "clknet_leaf_281__10517_",
  "clknet_leaf_332__10517_",
  "clknet_leaf_334__10517_",
  "eco_rate_net113",
  "eco_rate_net114",
  "eco_rate_net115",
  "eco_rate_net116",
  "eco_rate_net117",
  "eco_rate_net12",
  "eco_rate_net122",
  "eco_rate_net153",
  "eco_rate_net155",
  "eco_rate_net156",
  "eco_rate_net2",
  "eco_rate_net3",
  "eco_rate_net315",
  "eco_rate_net318",
  "eco_rate_net321",
  "eco_rate_net323",
  "eco_rate_net324",
  "eco_rate_net326",
  "eco_rate_net348",
  "eco_rate_net349",
  "eco_rate_net36",
  "eco_rate_net485",
  "eco_rate_net5",
  "eco_rate_net605",
  "eco_rate_net639",
  "eco_rate_net640",
  "eco_rate_net641",
  "eco_rate_net649",
  "eco_rate_net650",
  "eco_rate_net653",
  "eco_rate_net655",
  "eco_rate_net667",
  "eco_rate_net7",
  "eco_rate_net877",
  "eco_rate_net894",
  "net10608",
  "net10832",
  "net11032",
  "net11071",
  "net11191",
  "net11556",
  "net1273",
  "net1861",
  "net1955",
  "net2122",
  "net4008",
  "net4214",
  "net4547",
  "net4804",
  "net5080",
  "net5135",
  "net5545",
  "net5717",
  "net5720",
  "net5823",
  "net5881",
  "net5901",
  "net5906",
  "net5949",
  "net6120",
  "net6233",
  "net6386",
  "net6388",
  "net6426",
  "net6450",
  "net6451",
  "net6521",
  "net6563",
  "net6566",
  "net6574",
  "net6601",
  "net6634",
  "net6653",
  "net6670",
  "net6671",
  "net6732",
  "net6746",
  "net6858",
  "net6894",
  "net6905",
  "net6968",
  "net6996",
  "net7029",
  "net7047",
  "net767",
  "net8300",
  "net8303",
  "net8324",
  "net8331",
  "net9347",
  "net9565",
  "net96891",
  "net96895",
  "net96900",
  "net96901",
  "net96904",
  "net96908",
  "net96911",
  "net96912",
  "net96915",
  "net96954",
  "net9918",
  "output_buffer_cmpl0_data_16_out8",
  "output_buffer_cmpl0_data_17_out9",
  "output_buffer_cmpl0_data_36_out30",
  "output_buffer_cmpl0_data_49_out42",
  "pin_buffer_reg_addr_1_out526",
  "pin_buffer_reg_wdata_0_out536",
  "reg_rdata[12]",
  "reg_rdata[14]",
  "reg_rdata[6]",
]
reason = "The top ECO of 2.4 lets a release lane take a slice that the other lane holds only while the other lane is in step, so that no record waits for one that waits itself: it copies the cones of the merge's changed registers from the resynthesised netlist with the buffers and sizes of their repair, adds no register, and removes the dead gates of the 2.3 cones. The touched nets are routed again and the router moved wires of the listed neighbouring nets. Every other cell, net and wire is as in 2.3."
