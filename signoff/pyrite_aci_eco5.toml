include = "signoff/pyrite_aci_eco5.limits.toml"
design = "eco/design_1_5.json"
patience = 3

[files]
synth = "build/eco5/synth/pyrite_aci.v"
def = "build/eco5/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.def"
gds = "build/eco5/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final_fill.gds"

# the release 1.4 layout that the change starts from; the except list is written by make eco5-frozen
[frozen]
start = "build/eco4/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change removes the cells of the old cones that only its changed registers used, adds its new registers as clock sinks on new leaves, and its placement, routed repair and repair stage move some old cells and put one clock gate behind a delay buffer; each is listed by name, as make eco5-frozen writes it"
except = [
    "eco4_100072",
    "eco4_100076",
    "eco4_100844",
    "eco4_101430",
    "eco4_101431",
    "eco4_101489",
    "eco4_101494",
    "eco4_101495",
    "eco4_101508",
    "eco4_101717",
    "eco4_101725",
    "eco4_102009",
    "eco4_103175",
    "eco4_103343",
    "eco4_103344",
    "eco4_106239",
    "eco4_106240",
    "eco4_106241",
    "eco4_107885",
    "eco4_108009",
    "eco4_108010",
    "eco4_108012",
    "eco4_108747",
    "eco4_108748",
    "eco4_109074",
    "eco4_109317",
    "eco4_109327",
    "eco4_109347",
    "eco4_110111",
    "eco4_110646",
    "eco4_110647",
    "eco4_110695",
    "eco4_110700",
    "eco4_110713",
    "eco4_110717",
    "eco4_110718",
    "eco4_110719",
    "eco4_110721",
    "eco4_110737",
    "eco4_110751",
    "eco4_110753",
    "eco4_110754",
    "eco4_111039",
    "eco4_111040",
    "eco4_111130",
    "eco4_111131",
    "eco4_111145",
    "eco4_111575",
    "eco4_114619",
    "eco4_114629",
    "eco4_114630",
    "eco4_115053",
    "eco4_115124",
    "eco4_115270",
    "eco4_115284",
    "eco4_115288",
    "eco4_115289",
    "eco4_115290",
    "eco4_115351",
    "eco4_115355",
    "eco4_115534",
    "eco4_115660",
    "eco4_115661",
    "eco4_115662",
    "eco4_115831",
    "eco4_115832",
    "eco4_117780",
    "eco4_117781",
    "eco4_117782",
    "eco4_120053",
    "eco4_120281",
    "eco4_120476",
    "eco4_120645",
    "eco4_120883",
    "eco4_120901",
    "eco4_121036",
    "eco4_121037",
    "eco4_121038",
    "eco4_121039",
    "eco4_121040",
    "eco4_121495",
    "eco4_123717",
    "eco4_124113",
    "eco4_124114",
    "eco4_124115",
    "eco4_124180",
    "eco4_124181",
    "eco4_124182",
    "eco4_124183",
    "eco4_124184",
    "eco4_125192",
    "eco4_125193",
    "eco4_125194",
    "eco4_125245",
    "eco4_125300",
    "eco4_125301",
    "eco4_125391",
    "eco4_125574",
    "eco4_125575",
    "eco4_125576",
    "eco4_125577",
    "eco4_125579",
    "eco4_125580",
    "eco4_125590",
    "eco4_125659",
    "eco4_126084",
    "eco4_126089",
    "eco4_126163",
    "eco4_126385",
    "eco4_126386",
    "eco4_126422",
    "eco4_126423",
    "eco4_126456",
    "eco4_127390",
    "eco4_128029",
    "eco4_128072",
    "eco4_128084",
    "eco4_128085",
    "eco4_128096",
    "eco4_128098",
    "eco4_128099",
    "eco4_128100",
    "eco4_128101",
    "eco4_128111",
    "eco4_128112",
    "eco4_128134",
    "eco4_128135",
    "eco4_128136",
    "eco4_128137",
    "eco4_128138",
    "eco4_128139",
    "eco4_128140",
    "eco4_128141",
    "eco4_128868",
    "eco4_128904",
    "eco4_129067",
    "eco4_132623",
    "eco4_132626",
    "eco4_132931",
    "eco4_132932",
    "eco4_137440",
    "eco4_137939",
    "eco4_137940",
    "eco4_137941",
    "eco4_137942",
    "eco4_137953",
    "eco4_137954",
    "eco4_137955",
    "eco4_137956",
    "eco4_137957",
    "eco4_137959",
    "eco4_137960",
    "eco4_137963",
    "eco4_137967",
    "eco4_137968",
    "eco4_137971",
    "eco4_137972",
    "eco4_137973",
    "eco4_137974",
    "eco4_137975",
    "eco4_137976",
    "eco4_137977",
    "eco4_137978",
    "eco4_137979",
    "eco4_137980",
    "eco4_137981",
    "eco4_137986",
    "eco4_137987",
    "eco4_137994",
    "eco4_137995",
    "eco4_137996",
    "eco4_137998",
    "eco4_138004",
    "eco4_138006",
    "eco4_138008",
    "eco4_138112",
    "eco4_138128",
    "eco4_138144",
    "eco4_138160",
    "eco4_138246",
    "eco4_138247",
    "eco4_138248",
    "eco4_138249",
    "eco4_138275",
    "eco4_138276",
    "eco4_138277",
    "eco4_138278",
    "eco4_138279",
    "eco4_138280",
    "eco4_138958",
    "eco4_139262",
    "eco4_139263",
    "eco4_139264",
    "eco4_139265",
    "eco4_139267",
    "eco4_139268",
    "eco4_139269",
    "eco4_139270",
    "eco4_139271",
    "eco4_139272",
    "eco4_139279",
    "eco4_139280",
    "eco4_139281",
    "eco4_139282",
    "eco4_139283",
    "eco4_139284",
    "eco4_139330",
    "eco4_139331",
    "eco4_139359",
    "eco4_139385",
    "eco4_139412",
    "eco4_139469",
    "eco4_139470",
    "eco4_139810",
    "eco4_139912",
    "eco4_139928",
    "eco4_140018",
    "eco4_140455",
    "eco4_140456",
    "eco4_140457",
    "eco4_142040",
    "eco4_142041",
    "eco4_142561",
    "eco4_142562",
    "eco4_142564",
    "eco4_142565",
    "eco4_143115",
    "eco4_143116",
    "eco4_143203",
    "eco4_143204",
    "eco4_143208",
    "eco4_143209",
    "eco4_143210",
    "eco4_143211",
    "eco4_143212",
    "eco4_143213",
    "eco4_143214",
    "eco4_143240",
    "eco4_143241",
    "eco4_143765",
    "eco4_143779",
    "eco4_143780",
    "eco4_143781",
    "eco4_143782",
    "eco4_143895",
    "eco4_143977",
    "eco4_144127",
    "eco4_144128",
    "eco4_144129",
    "eco4_144887",
    "eco4_144888",
    "eco4_144889",
    "eco4_144913",
    "eco4_144918",
    "eco4_144940",
    "eco4_144941",
    "eco4_144942",
    "eco4_145275",
    "eco4_145327",
    "eco4_145328",
    "eco4_145329",
    "eco4_145330",
    "eco4_145331",
    "eco4_145332",
    "eco4_145429",
    "eco4_145430",
    "eco4_145431",
    "eco4_145432",
    "eco4_146062",
    "eco4_146601",
    "eco4_146631",
    "eco4_146737",
    "eco4_149045",
    "eco4_149064",
    "eco4_149065",
    "eco4_149158",
    "eco4_149159",
    "eco4_149262",
    "eco4_149263",
    "eco4_149267",
    "eco4_149328",
    "eco4_149460",
    "eco4_149461",
    "eco4_149462",
    "eco4_149497",
    "eco4_149498",
    "eco4_150401",
    "eco4_150402",
    "eco4_150403",
    "eco4_150639",
    "eco4_150640",
    "eco4_150641",
    "eco4_150642",
    "eco4_150643",
    "eco4_150644",
    "eco4_153537",
    "eco4_153538",
    "eco4_153649",
    "eco4_153650",
    "eco4_153747",
    "eco4_153748",
    "eco4_153776",
    "eco4_153777",
    "eco4_153778",
    "eco4_153779",
    "eco4_153780",
    "eco4_153781",
    "eco4_153782",
    "eco4_153783",
    "eco4_153784",
    "eco4_153785",
    "eco4_153786",
    "eco4_153787",
    "eco4_153788",
    "eco4_153789",
    "eco4_153840",
    "eco4_153841",
    "eco4_154451",
    "eco4_154452",
    "eco4_154453",
    "eco4_154454",
    "eco4_154455",
    "eco4_154463",
    "eco4_154464",
    "eco4_154465",
    "eco4_154466",
    "eco4_154469",
    "eco4_154470",
    "eco4_154471",
    "eco4_154472",
    "eco4_154488",
    "eco4_154489",
    "eco4_154490",
    "eco4_154491",
    "eco4_154492",
    "eco4_154493",
    "eco4_154499",
    "eco4_154500",
    "eco4_154501",
    "eco4_154518",
    "eco4_154519",
    "eco4_154797",
    "eco4_154798",
    "eco4_154799",
    "eco4_154800",
    "eco4_154801",
    "eco4_154802",
    "eco4_154803",
    "eco4_154804",
    "eco4_154805",
    "eco4_154806",
    "eco4_154807",
    "eco4_154808",
    "eco4_154809",
    "eco4_154810",
    "eco4_154811",
    "eco4_154812",
    "eco4_154813",
    "eco4_154814",
    "eco4_154815",
    "eco4_154816",
    "eco4_154817",
    "eco4_154819",
    "eco4_154823",
    "eco4_154832",
    "eco4_154839",
    "eco4_154856",
    "eco4_157101",
    "eco4_157102",
    "eco4_157397",
    "eco4_157398",
    "eco4_157452",
    "eco4_157453",
    "eco4_157454",
    "eco4_157752",
    "eco4_157753",
    "eco4_157754",
    "eco4_157812",
    "eco4_157876",
    "eco4_157968",
    "eco4_157969",
    "eco4_158277",
    "eco4_158281",
    "eco4_158282",
    "eco4_158283",
    "eco4_158284",
    "eco4_158285",
    "eco4_158286",
    "eco4_158287",
    "eco4_158288",
    "eco4_158289",
    "eco4_158309",
    "eco4_158376",
    "eco4_158524",
    "eco4_158741",
    "eco4_158742",
    "eco4_158743",
    "eco4_158744",
    "eco4_158745",
    "eco4_158777",
    "eco4_158778",
    "eco4_158804",
    "eco4_158805",
    "eco4_158806",
    "eco4_158807",
    "eco4_158811",
    "eco4_158812",
    "eco4_159151",
    "eco4_159229",
    "eco4_159396",
    "eco4_159397",
    "eco4_159398",
    "eco4_159399",
    "eco4_159400",
    "eco4_159401",
    "eco4_159402",
    "eco4_159403",
    "eco4_159404",
    "eco4_159405",
    "eco4_159406",
    "eco4_159407",
    "eco4_159408",
    "eco4_159409",
    "eco4_159800",
    "eco4_159801",
    "eco4_160435",
    "eco4_160462",
    "eco4_160517",
    "eco4_162532",
    "eco4_162608",
    "eco4_162612",
    "eco4_162613",
    "eco4_162614",
    "eco4_162615",
    "eco4_162616",
    "eco4_162619",
    "eco4_162620",
    "eco4_162621",
    "eco4_162622",
    "eco4_162623",
    "eco4_162624",
    "eco4_162625",
    "eco4_162705",
    "eco4_163019",
    "eco4_163065",
    "eco4_163066",
    "eco4_163067",
    "eco4_163088",
    "eco4_163146",
    "eco4_163147",
    "eco4_163148",
    "eco4_163149",
    "eco4_163150",
    "eco4_163151",
    "eco4_163152",
    "eco4_163153",
    "eco4_163154",
    "eco4_163155",
    "eco4_163156",
    "eco4_163157",
    "eco4_163158",
    "eco4_163196",
    "eco4_164196",
    "eco4_164201",
    "eco4_164225",
    "eco4_164230",
    "eco4_164254",
    "eco4_164259",
    "eco4_164288",
    "eco4_167263",
    "eco4_167264",
    "eco4_167265",
    "eco4_167266",
    "eco4_167267",
    "eco4_167268",
    "eco4_167269",
    "eco4_167270",
    "eco4_167271",
    "eco4_167272",
    "eco4_167273",
    "eco4_167274",
    "eco4_167275",
    "eco4_167276",
    "eco4_167277",
    "eco4_167327",
    "eco4_167328",
    "eco4_167329",
    "eco4_167330",
    "eco4_167331",
    "eco4_169499",
    "eco4_169500",
    "eco4_170147",
    "eco4_170600",
    "eco4_170601",
    "eco4_170602",
    "eco4_170603",
    "eco4_170604",
    "eco4_170605",
    "eco4_170768",
    "eco4_170769",
    "eco4_170770",
    "eco4_170771",
    "eco4_170772",
    "eco4_170773",
    "eco4_170774",
    "eco4_170779",
    "eco4_170786",
    "eco4_171009",
    "eco4_171060",
    "eco4_172191",
    "eco4_172192",
    "eco4_172209",
    "eco4_173264",
    "eco4_173265",
    "eco4_173297",
    "eco4_173298",
    "eco4_173299",
    "eco4_173300",
    "eco4_173301",
    "eco4_173302",
    "eco4_173303",
    "eco4_173309",
    "eco4_173420",
    "eco4_173694",
    "eco4_173695",
    "eco4_173746",
    "eco4_175533",
    "eco4_175534",
    "eco4_175535",
    "eco4_175536",
    "eco4_175537",
    "eco4_175538",
    "eco4_175539",
    "eco4_175540",
    "eco4_175541",
    "eco4_175542",
    "eco4_175543",
    "eco4_175544",
    "eco4_175545",
    "eco4_175546",
    "eco4_175547",
    "eco4_175558",
    "eco4_175559",
    "eco4_175560",
    "eco4_175561",
    "eco4_175562",
    "eco4_177015",
    "eco4_177807",
    "eco4_177808",
    "eco4_177809",
    "eco4_177810",
    "eco4_177811",
    "eco4_178293",
    "eco4_178294",
    "eco4_178295",
    "eco4_178296",
    "eco4_178297",
    "eco4_178298",
    "eco4_178299",
    "eco4_178300",
    "eco4_178301",
    "eco4_178302",
    "eco4_178303",
    "eco4_178304",
    "eco4_178305",
    "eco4_178306",
    "eco4_178307",
    "eco4_178339",
    "eco4_178448",
    "eco4_178449",
    "eco4_178450",
    "eco4_178451",
    "eco4_184660",
    "eco4_184661",
    "eco4_184662",
    "eco4_184663",
    "eco4_184664",
    "eco4_184729",
    "eco4_184730",
    "eco4_186501",
    "eco4_186502",
    "eco4_186503",
    "eco4_186504",
    "eco4_186505",
    "eco4_186506",
    "eco4_186507",
    "eco4_186508",
    "eco4_186509",
    "eco4_186510",
    "eco4_186511",
    "eco4_186512",
    "eco4_186513",
    "eco4_189408",
    "eco4_189557",
    "eco4_189558",
    "eco4_189559",
    "eco4_189560",
    "eco4_189561",
    "eco4_189562",
    "eco4_189563",
    "eco4_189564",
    "eco4_189565",
    "eco4_189570",
    "eco4_189571",
    "eco4_189572",
    "eco4_190624",
    "eco4_190625",
    "eco4_190647",
    "eco4_190648",
    "eco4_190649",
    "eco4_190650",
    "eco4_190651",
    "eco4_190794",
    "rebuffer54542",
    "rebuffer54675",
    "rebuffer54676",
    "rebuffer54813",
    "rebuffer64363",
    "rebuffer64496",
    "rebuffer64681",
    "rebuffer64722",
    "rebuffer64739",
    "rebuffer64748",
    "rebuffer64769",
    "rebuffer64776",
    "rebuffer64808",
    "rebuffer64841",
    "rebuffer65133",
    "remap55831",
    "remap65536",
    "remap65548",
    "remap65557",
    "remap65559",
    "remap65560",
    "remap65568",
    "remap65572",
    "remap65574",
    "remap65576",
    "remap65578",
    "remap65581",
    "remap65587",
    "remap65589",
    "remap65590",
    "remap65609",
    "remap65627",
    "remap65628",
    "remap65630",
    "remap65642",
    "remap65663",
    "remap65669",
    "remap65710",
    "_093420_",
    "_094582_",
    "_094592_",
    "_094611_",
    "_100816_",
    "_111390_",
    "_117023_",
    "_117024_",
    "_129826_",
    "_133417_",
    "_133418_",
    "_133422_",
    "_134564_",
    "_134719_",
    "_144087_",
    "_146047_",
    "_146048_",
    "_146055_",
    "_147167_",
    "_154923_",
    "_163646_",
    "_169026_",
    "_170952_",
    "_171995_",
    "_174588_",
    "_176444_",
    "_179091_",
    "_180293_",
    "_180320_",
    "_181233_",
    "_181459_",
    "_181966_",
    "_182499_",
    "_182699_",
    "_183560_",
    "_183594_",
    "_183677_",
    "_183683_",
    "_184369_",
    "_184370_",
    "clkbuf_leaf_7__001228_",
    "eco2_096614",
    "eco2_096650",
    "eco2_096651",
    "eco2_096654",
    "eco2_096655",
    "eco2_096670",
    "eco2_096980",
    "eco2_097529",
    "eco2_097532",
    "eco2_097991",
    "eco2_097998",
    "eco2_098356",
    "eco2_103884",
    "eco2_103952",
    "eco2_104411",
    "eco2_104651",
    "eco2_126362",
    "eco2_137762",
    "eco2_137763",
    "eco2_137799",
    "eco2_139629",
    "eco2_140975",
    "eco2_141946",
    "eco2_157077",
    "eco2_160522",
    "eco2_162062",
    "eco2_163056",
    "eco2_166486",
    "eco2_167911",
    "eco2_175934",
    "eco2_177695",
    "eco2_178430",
    "eco2_179642",
    "eco2_181538",
    "eco2_181569",
    "eco2_181571",
    "eco2_181578",
    "eco2_181582",
    "eco2_181589",
    "eco2_182808",
    "eco2_185111",
    "eco2_186290",
    "eco2_186438",
    "eco2_188852",
    "eco4_111348",
    "eco4_111574",
    "eco4_124990",
    "eco4_125261",
    "eco4_129753",
    "eco4_139259",
    "eco4_178821",
    "eco4_178823",
    "eco4_179053",
    "eco_161510",
    "fanout32349",
    "fanout36195",
    "fanout36271",
    "fanout65375",
    "g_slot[0].u_slot.u_update.acc_re[22]$_DFFE_PP_",
    "g_slot[2].u_slot.g_context[3].right[0]$_DFF_PP0_",
    "load_slew38491",
    "rebuffer19856",
    "rebuffer19864",
    "rebuffer21910",
    "rebuffer24531",
    "rebuffer24536",
    "rebuffer24823",
    "rebuffer24872",
    "rebuffer25728",
    "rebuffer27818",
    "rebuffer27862",
    "rebuffer29324",
    "rebuffer30649",
    "rebuffer30971",
    "rebuffer32709",
    "rebuffer34848",
    "rebuffer36656",
    "rebuffer36657",
    "rebuffer36709",
    "rebuffer36712",
    "rebuffer36839",
    "rebuffer36883",
    "rebuffer36901",
    "rebuffer38605",
    "rebuffer39414",
    "rebuffer40083",
    "rebuffer40084",
    "rebuffer40115",
    "rebuffer40116",
    "rebuffer40164",
    "rebuffer40870",
    "rebuffer41263",
    "rebuffer42775",
    "rebuffer42857",
    "rebuffer65491",
    "remap33469",
    "remap35304",
    "remap36924",
    "remap36945",
    "remap37008",
    "scan_en_buffer_0_1066",
    "scan_en_buffer_0_623",
    "u_locator.u_match.found_distance[2]$_DFFE_PP0P_",
    "u_locator.u_match.slot_x[1]$_DFFE_PP0P_",
    "u_locator.u_match.slot_x[7]$_DFFE_PP0P_",
    "g_slot[0].u_slot.g_context[0].doubt$_DFF_PP0_",
    "g_slot[0].u_slot.g_context[1].doubt$_DFF_PP0_",
    "g_slot[0].u_slot.g_context[2].doubt$_DFF_PP0_",
    "g_slot[0].u_slot.g_context[3].doubt$_DFF_PP0_",
    "g_slot[0].u_slot.u_update.doubt_work$_DFFE_PP_",
    "g_slot[0].u_slot.u_update.helps$_DFFE_PP_",
    "g_slot[0].u_slot.u_update.own_below[0]$_DFFE_PP_",
    "g_slot[0].u_slot.u_update.own_below[1]$_DFFE_PP_",
    "g_slot[0].u_slot.u_update.own_below[2]$_DFFE_PP_",
    "g_slot[1].u_slot.g_context[0].doubt$_DFF_PP0_",
    "g_slot[1].u_slot.g_context[1].doubt$_DFF_PP0_",
    "g_slot[1].u_slot.g_context[2].doubt$_DFF_PP0_",
    "g_slot[1].u_slot.g_context[3].doubt$_DFF_PP0_",
    "g_slot[1].u_slot.u_update.doubt_work$_DFFE_PP_",
    "g_slot[1].u_slot.u_update.helps$_DFFE_PP_",
    "g_slot[1].u_slot.u_update.own_below[0]$_DFFE_PP_",
    "g_slot[1].u_slot.u_update.own_below[1]$_DFFE_PP_",
    "g_slot[1].u_slot.u_update.own_below[2]$_DFFE_PP_",
    "g_slot[2].u_slot.g_context[0].doubt$_DFF_PP0_",
    "g_slot[2].u_slot.g_context[1].doubt$_DFF_PP0_",
    "g_slot[2].u_slot.g_context[2].doubt$_DFF_PP0_",
    "g_slot[2].u_slot.g_context[3].doubt$_DFF_PP0_",
    "g_slot[2].u_slot.u_update.doubt_work$_DFFE_PP_",
    "g_slot[2].u_slot.u_update.helps$_DFFE_PP_",
    "g_slot[2].u_slot.u_update.own_below[0]$_DFFE_PP_",
    "g_slot[2].u_slot.u_update.own_below[1]$_DFFE_PP_",
    "g_slot[2].u_slot.u_update.own_below[2]$_DFFE_PP_",
    "g_slot[3].u_slot.g_context[0].doubt$_DFF_PP0_",
    "g_slot[3].u_slot.g_context[1].doubt$_DFF_PP0_",
    "g_slot[3].u_slot.g_context[2].doubt$_DFF_PP0_",
    "g_slot[3].u_slot.g_context[3].doubt$_DFF_PP0_",
    "g_slot[3].u_slot.u_update.doubt_work$_DFFE_PP_",
    "g_slot[3].u_slot.u_update.helps$_DFFE_PP_",
    "g_slot[3].u_slot.u_update.own_below[0]$_DFFE_PP_",
    "g_slot[3].u_slot.u_update.own_below[1]$_DFFE_PP_",
    "g_slot[3].u_slot.u_update.own_below[2]$_DFFE_PP_",
    "g_slot[4].u_slot.g_context[0].doubt$_DFF_PP0_",
    "g_slot[4].u_slot.g_context[1].doubt$_DFF_PP0_",
    "g_slot[4].u_slot.g_context[2].doubt$_DFF_PP0_",
    "g_slot[4].u_slot.g_context[3].doubt$_DFF_PP0_",
    "g_slot[4].u_slot.u_update.doubt_work$_DFFE_PP_",
    "g_slot[4].u_slot.u_update.helps$_DFFE_PP_",
    "g_slot[4].u_slot.u_update.own_below[0]$_DFFE_PP_",
    "g_slot[4].u_slot.u_update.own_below[1]$_DFFE_PP_",
    "g_slot[4].u_slot.u_update.own_below[2]$_DFFE_PP_",
    "eco5_clock_leaf_1",
    "eco5_clock_leaf_10",
    "eco5_clock_leaf_11",
    "eco5_clock_leaf_12",
    "eco5_clock_leaf_13",
    "eco5_clock_leaf_14",
    "eco5_clock_leaf_15",
    "eco5_clock_leaf_16",
    "eco5_clock_leaf_17",
    "eco5_clock_leaf_18",
    "eco5_clock_leaf_19",
    "eco5_clock_leaf_2",
    "eco5_clock_leaf_20",
    "eco5_clock_leaf_21",
    "eco5_clock_leaf_22",
    "eco5_clock_leaf_23",
    "eco5_clock_leaf_24",
    "eco5_clock_leaf_25",
    "eco5_clock_leaf_3",
    "eco5_clock_leaf_4",
    "eco5_clock_leaf_5",
    "eco5_clock_leaf_6",
    "eco5_clock_leaf_7",
    "eco5_clock_leaf_8",
    "eco5_clock_leaf_9",
    "eco_gate_delay77512",
    "g_slot[2].u_slot.g_context[3].u_right_gate.u_cell",
]

[[mode]]
name = "func"
sdc = ["build/eco5/tree/constraints/pyrite_aci.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco5/tree/constraints/pyrite_aci_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# sram read data
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose capacitance unit is the pF, a limit of 6.4e-14 pF that no driver meets (the figure is a farad value, 64 fF), so the pins are held to the SDC's limits instead"

# raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset clears its own three-stage reset synchronizer and nothing else"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so each raw reset reaches every flop of its domain while shifting"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_sync.cfg_req", "u_ring_sync.cfg_ack", "u_ring_sync.status_req", "u_ring_sync.status_ack"]
reason = "four-phase request and acknowledge of each image, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_sync.cfg_held", "u_ring_sync.status_held"]
reason = "held image words, loaded only while their handshake is idle and captured after the synchronized request"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement; the change's new flops are created as scan flops and stitched into the chain of their nearest flop"

# coverage points that no input reaches
[[coverage.exclude]]
module = "aci_reset_sync"
text = ["scan_mode ? rst_in_n"]
reason = "scan_mode is high only in the shift mode, and the functional testbench holds it at 0"

[[coverage.exclude]]
module = "aci_locator"
text = ["held_q[10*t+9] ? 8'd255", "floor_q[9] ? 8'd255"]
reason = "q is at most 416, because a pilot error power is below 2^25 and a bin holds at most 64 pilots with a count of 31, so neither q nor the floor reaches 512"

[[coverage.exclude]]
module = "aci_weight"
text = ["(excess[8] & ~excess[9]) ? 8'd255"]
reason = "table bytes and the noise estimate are at most 208 (q is at most 416), so t - WEIGHT_REF stays below 256"

[[coverage.exclude]]
module = "aci_locator_scan"
text = ["push_request & ~push"]
reason = "bin words arrive at most one per 16 cycles, two in a row at a short last word, and each leaves the two-word buffer within 6 cycles"

[[coverage.exclude]]
module = "aci_locator_scan"
text = ["above[19] ? 19'h7ffff", "(centre < {6'd0, r5_offset}) ? 19'd0"]
reason = "the offset is at most half the spacing to a neighbour bin that lies within bins 0 to 2047, so the position stays between two bin centres"

[[coverage.exclude]]
module = "aci_locator_match"
text = ["(index == 5'd15) ? FINISH", "(index == 5'd16) ? FINISH"]
reason = "at most NUM_SLOTS (8 or fewer) located carriers are matched or assigned, so the assignment never reaches the 16th list entry"

[[coverage.exclude]]
module = "aci_locator_match"
text = ["default: begin"]
reason = "the state register only takes its ten named codes"

[[coverage.exclude]]
module = "aci_slot_update"
text = ["default: quarter_sine"]
reason = "the sine table index is theta[13:8] or 64 minus it, never above 64"

# the extra rules take over an hour on this die; a release of over 10,000 cells leaves them out too
[decks]
extra_rules = false
density = true
