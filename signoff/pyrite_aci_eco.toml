include = "signoff/pyrite_aci_eco.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/pyrite_aci.v"
def = "build/eco/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.def"
gds = "build/eco/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final_fill.gds"

# the release 1.0 layout that the change starts from; the except list is written by make eco-frozen
[frozen]
start = "build/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change removes the cells of the old cones that only its changed registers used, adds its new registers as clock sinks, and the routed repair sizes and moves some old drivers of new loads; each is listed by name, as make eco-frozen writes it"
except = [
    "_093442_",
    "_093444_",
    "_093495_",
    "_094355_",
    "_094356_",
    "_094357_",
    "_094358_",
    "_094359_",
    "_094360_",
    "_094361_",
    "_094362_",
    "_094363_",
    "_094364_",
    "_094365_",
    "_094367_",
    "_100818_",
    "_100819_",
    "_100820_",
    "_100821_",
    "_100822_",
    "_100827_",
    "_100828_",
    "_100830_",
    "_100831_",
    "_100832_",
    "_100850_",
    "_100851_",
    "_100863_",
    "_100864_",
    "_100865_",
    "_100940_",
    "_100941_",
    "_100942_",
    "_100948_",
    "_100949_",
    "_100950_",
    "_100951_",
    "_100952_",
    "_100957_",
    "_100958_",
    "_100959_",
    "_100964_",
    "_100965_",
    "_100966_",
    "_100971_",
    "_100972_",
    "_100976_",
    "_100977_",
    "_100978_",
    "_100983_",
    "_100984_",
    "_100989_",
    "_100990_",
    "_100995_",
    "_100996_",
    "_101001_",
    "_101002_",
    "_101008_",
    "_101013_",
    "_101017_",
    "_101018_",
    "_101019_",
    "_101024_",
    "_101025_",
    "_101029_",
    "_101030_",
    "_101034_",
    "_101063_",
    "_101064_",
    "_101065_",
    "_101066_",
    "_101067_",
    "_101068_",
    "_101069_",
    "_101070_",
    "_101071_",
    "_101072_",
    "_101073_",
    "_101074_",
    "_101075_",
    "_101076_",
    "_101077_",
    "_101078_",
    "_111193_",
    "_111194_",
    "_111195_",
    "_111196_",
    "_111197_",
    "_111639_",
    "_112636_",
    "_112638_",
    "_112644_",
    "_112646_",
    "_112656_",
    "_112658_",
    "_112675_",
    "_112684_",
    "_112695_",
    "_112697_",
    "_112703_",
    "_112705_",
    "_112712_",
    "_112714_",
    "_112717_",
    "_112719_",
    "_112728_",
    "_112730_",
    "_112732_",
    "_112733_",
    "_112739_",
    "_112741_",
    "_112750_",
    "_112752_",
    "_112761_",
    "_112763_",
    "_112771_",
    "_112778_",
    "_112793_",
    "_112796_",
    "_112798_",
    "_112805_",
    "_112807_",
    "_112813_",
    "_112815_",
    "_112841_",
    "_112881_",
    "_116530_",
    "_116531_",
    "_116538_",
    "_116539_",
    "_116666_",
    "_116667_",
    "_116670_",
    "_116674_",
    "_116675_",
    "_116676_",
    "_116677_",
    "_116678_",
    "_116679_",
    "_116680_",
    "_116681_",
    "_116682_",
    "_116683_",
    "_116684_",
    "_116685_",
    "_116686_",
    "_116687_",
    "_116688_",
    "_116689_",
    "_116690_",
    "_116691_",
    "_116692_",
    "_116693_",
    "_116694_",
    "_116695_",
    "_116696_",
    "_116697_",
    "_116698_",
    "_116699_",
    "_116700_",
    "_116701_",
    "_116702_",
    "_116703_",
    "_116704_",
    "_116705_",
    "_116706_",
    "_116707_",
    "_116708_",
    "_116709_",
    "_116710_",
    "_116711_",
    "_116712_",
    "_116713_",
    "_116714_",
    "_116715_",
    "_116716_",
    "_116717_",
    "_116718_",
    "_116719_",
    "_116823_",
    "_116824_",
    "_116825_",
    "_116826_",
    "_116827_",
    "_116828_",
    "_116829_",
    "_116830_",
    "_116831_",
    "_116832_",
    "_116833_",
    "_116834_",
    "_116835_",
    "_116836_",
    "_116837_",
    "_116838_",
    "_116839_",
    "_116840_",
    "_116841_",
    "_116842_",
    "_116843_",
    "_116844_",
    "_116845_",
    "_116846_",
    "_116847_",
    "_116848_",
    "_116849_",
    "_116850_",
    "_116851_",
    "_116852_",
    "_116853_",
    "_116854_",
    "_116855_",
    "_116856_",
    "_116857_",
    "_116858_",
    "_116859_",
    "_116860_",
    "_116861_",
    "_116862_",
    "_116863_",
    "_116864_",
    "_116865_",
    "_116866_",
    "_116867_",
    "_116868_",
    "_116869_",
    "_116870_",
    "_116871_",
    "_116872_",
    "_116873_",
    "_116874_",
    "_116875_",
    "_116876_",
    "_116877_",
    "_116878_",
    "_116879_",
    "_116880_",
    "_116881_",
    "_116882_",
    "_116883_",
    "_116884_",
    "_116885_",
    "_116886_",
    "_116887_",
    "_116888_",
    "_116889_",
    "_116890_",
    "_116891_",
    "_116892_",
    "_116893_",
    "_116894_",
    "_116895_",
    "_116896_",
    "_116897_",
    "_116898_",
    "_116899_",
    "_116900_",
    "_116901_",
    "_116902_",
    "_116903_",
    "_116904_",
    "_116905_",
    "_116906_",
    "_116907_",
    "_116908_",
    "_116909_",
    "_116910_",
    "_116911_",
    "_116912_",
    "_116913_",
    "_116914_",
    "_116915_",
    "_116916_",
    "_116917_",
    "_116918_",
    "_116919_",
    "_116920_",
    "_116921_",
    "_116922_",
    "_116923_",
    "_116924_",
    "_116925_",
    "_116926_",
    "_116927_",
    "_116928_",
    "_116929_",
    "_116930_",
    "_116931_",
    "_116932_",
    "_116933_",
    "_116934_",
    "_116935_",
    "_116936_",
    "_116937_",
    "_116938_",
    "_116939_",
    "_116940_",
    "_116941_",
    "_116942_",
    "_116943_",
    "_116944_",
    "_116945_",
    "_116946_",
    "_116947_",
    "_116948_",
    "_116949_",
    "_116950_",
    "_116951_",
    "_116952_",
    "_116953_",
    "_116954_",
    "_116955_",
    "_116956_",
    "_116957_",
    "_116958_",
    "_116959_",
    "_116960_",
    "_116961_",
    "_116962_",
    "_116963_",
    "_116964_",
    "_116965_",
    "_116966_",
    "_116967_",
    "_116968_",
    "_116969_",
    "_116970_",
    "_116971_",
    "_116972_",
    "_116973_",
    "_116974_",
    "_116975_",
    "_116976_",
    "_116977_",
    "_116978_",
    "_116979_",
    "_116980_",
    "_116981_",
    "_116982_",
    "_116983_",
    "_116984_",
    "_116985_",
    "_116986_",
    "_116987_",
    "_116988_",
    "_116989_",
    "_116990_",
    "_116991_",
    "_116992_",
    "_116993_",
    "_116994_",
    "_116995_",
    "_116996_",
    "_116997_",
    "_116998_",
    "_116999_",
    "_117000_",
    "_117001_",
    "_117002_",
    "_117003_",
    "_117004_",
    "_117005_",
    "_117006_",
    "_117007_",
    "_117008_",
    "_117009_",
    "_117010_",
    "_117011_",
    "_117012_",
    "_117339_",
    "_117341_",
    "_117371_",
    "_117372_",
    "_128917_",
    "_128918_",
    "_128919_",
    "_128920_",
    "_128921_",
    "_128922_",
    "_128923_",
    "_128924_",
    "_128925_",
    "_128926_",
    "_128927_",
    "_128928_",
    "_128929_",
    "_128930_",
    "_128931_",
    "_128932_",
    "_128933_",
    "_128934_",
    "_128935_",
    "_128936_",
    "_128937_",
    "_128938_",
    "_128939_",
    "_128940_",
    "_128941_",
    "_128942_",
    "_128943_",
    "_128944_",
    "_128945_",
    "_128946_",
    "_128947_",
    "_128948_",
    "_128949_",
    "_128950_",
    "_128951_",
    "_128952_",
    "_128953_",
    "_128954_",
    "_128955_",
    "_128956_",
    "_129056_",
    "_129057_",
    "_129058_",
    "_129369_",
    "_129370_",
    "_129770_",
    "_129771_",
    "_129772_",
    "_129773_",
    "_129774_",
    "_129775_",
    "_129776_",
    "_129777_",
    "_129913_",
    "_130344_",
    "_130345_",
    "_130346_",
    "_130636_",
    "_130637_",
    "_130638_",
    "_130639_",
    "_130640_",
    "_130641_",
    "_130642_",
    "_130643_",
    "_130644_",
    "_130645_",
    "_130646_",
    "_130647_",
    "_130795_",
    "_130796_",
    "_130798_",
    "_130799_",
    "_130800_",
    "_130801_",
    "_130802_",
    "_130803_",
    "_130804_",
    "_130805_",
    "_130806_",
    "_130845_",
    "_130846_",
    "_130847_",
    "_130911_",
    "_130912_",
    "_130913_",
    "_130928_",
    "_130929_",
    "_131557_",
    "_131558_",
    "_131560_",
    "_133006_",
    "_133007_",
    "_133008_",
    "_133010_",
    "_133011_",
    "_133012_",
    "_133013_",
    "_133014_",
    "_133015_",
    "_133016_",
    "_133017_",
    "_133018_",
    "_133019_",
    "_133020_",
    "_133021_",
    "_133036_",
    "_133037_",
    "_133038_",
    "_133039_",
    "_133040_",
    "_133041_",
    "_133042_",
    "_133043_",
    "_133044_",
    "_133045_",
    "_133046_",
    "_133047_",
    "_133048_",
    "_133049_",
    "_133050_",
    "_133051_",
    "_133055_",
    "_133056_",
    "_133057_",
    "_133058_",
    "_133059_",
    "_133060_",
    "_133140_",
    "_133142_",
    "_133143_",
    "_133147_",
    "_133148_",
    "_133149_",
    "_133150_",
    "_133151_",
    "_133152_",
    "_133153_",
    "_133165_",
    "_133166_",
    "_133167_",
    "_133168_",
    "_133169_",
    "_133170_",
    "_133171_",
    "_133172_",
    "_133173_",
    "_133174_",
    "_133175_",
    "_133176_",
    "_133177_",
    "_133178_",
    "_133179_",
    "_133182_",
    "_133330_",
    "_133331_",
    "_133332_",
    "_133333_",
    "_133334_",
    "_133335_",
    "_133336_",
    "_133337_",
    "_133338_",
    "_133339_",
    "_133340_",
    "_133341_",
    "_133342_",
    "_133343_",
    "_133344_",
    "_133345_",
    "_133346_",
    "_133347_",
    "_133348_",
    "_133349_",
    "_133350_",
    "_133351_",
    "_133352_",
    "_133353_",
    "_133354_",
    "_133355_",
    "_133356_",
    "_133357_",
    "_133358_",
    "_133359_",
    "_133360_",
    "_133361_",
    "_133362_",
    "_133363_",
    "_133364_",
    "_133365_",
    "_133366_",
    "_133367_",
    "_133368_",
    "_133369_",
    "_133370_",
    "_133371_",
    "_133372_",
    "_133373_",
    "_133374_",
    "_133375_",
    "_133376_",
    "_133377_",
    "_133378_",
    "_133379_",
    "_133380_",
    "_133381_",
    "_133382_",
    "_133383_",
    "_133384_",
    "_133385_",
    "_133386_",
    "_133387_",
    "_133388_",
    "_133389_",
    "_133588_",
    "_133590_",
    "_134162_",
    "_134163_",
    "_134165_",
    "_134166_",
    "_142234_",
    "_142386_",
    "_142500_",
    "_142502_",
    "_142503_",
    "_142504_",
    "_143004_",
    "_143005_",
    "_143045_",
    "_143046_",
    "_143047_",
    "_143048_",
    "_143049_",
    "_143050_",
    "_143051_",
    "_143052_",
    "_143053_",
    "_143054_",
    "_143055_",
    "_143056_",
    "_143057_",
    "_143143_",
    "_143183_",
    "_143189_",
    "_143204_",
    "_143706_",
    "_143895_",
    "_143896_",
    "_143898_",
    "_143899_",
    "_143933_",
    "_143963_",
    "_143964_",
    "_143965_",
    "_143966_",
    "_143967_",
    "_143968_",
    "_143997_",
    "_143998_",
    "_143999_",
    "_144000_",
    "_144001_",
    "_144031_",
    "_144062_",
    "_144063_",
    "_144064_",
    "_145525_",
    "_145526_",
    "_145527_",
    "_145528_",
    "_145529_",
    "_145530_",
    "_145531_",
    "_145579_",
    "_145605_",
    "_145606_",
    "_145607_",
    "_145608_",
    "_145609_",
    "_145610_",
    "_145611_",
    "_145612_",
    "_145613_",
    "_145740_",
    "_145741_",
    "_145742_",
    "_145743_",
    "_145744_",
    "_145745_",
    "_145746_",
    "_145747_",
    "_145748_",
    "_145749_",
    "_145750_",
    "_145751_",
    "_145752_",
    "_145753_",
    "_145754_",
    "_145755_",
    "_145756_",
    "_145757_",
    "_145758_",
    "_145759_",
    "_145760_",
    "_145761_",
    "_145762_",
    "_145763_",
    "_145764_",
    "_145765_",
    "_145766_",
    "_146072_",
    "_146075_",
    "_146078_",
    "_146254_",
    "_146255_",
    "_146256_",
    "_146257_",
    "_146258_",
    "_146259_",
    "_146260_",
    "_146261_",
    "_146262_",
    "_146263_",
    "_146264_",
    "_146265_",
    "_146266_",
    "_146267_",
    "_146268_",
    "_146269_",
    "_146270_",
    "_146271_",
    "_146272_",
    "_146273_",
    "_146274_",
    "_146275_",
    "_146276_",
    "_146278_",
    "_146279_",
    "_146280_",
    "_146281_",
    "_146282_",
    "_146283_",
    "_146439_",
    "_146440_",
    "_146441_",
    "_146442_",
    "_146443_",
    "_146444_",
    "_146445_",
    "_146446_",
    "_146447_",
    "_146448_",
    "_146512_",
    "_146513_",
    "_153571_",
    "_153575_",
    "_153660_",
    "_153661_",
    "_153662_",
    "_153671_",
    "_153672_",
    "_153673_",
    "_153707_",
    "_153711_",
    "_153712_",
    "_153713_",
    "_153714_",
    "_153718_",
    "_153719_",
    "_153720_",
    "_153721_",
    "_153729_",
    "_153730_",
    "_153734_",
    "_153738_",
    "_153739_",
    "_153740_",
    "_153741_",
    "_153742_",
    "_153749_",
    "_153750_",
    "_153751_",
    "_153754_",
    "_153755_",
    "_153758_",
    "_153759_",
    "_153760_",
    "_153763_",
    "_153764_",
    "_153767_",
    "_153768_",
    "_153769_",
    "_153772_",
    "_153773_",
    "_153776_",
    "_153777_",
    "_153778_",
    "_153779_",
    "_153783_",
    "_153787_",
    "_153788_",
    "_153792_",
    "_153793_",
    "_153796_",
    "_153797_",
    "_153800_",
    "_153801_",
    "_153804_",
    "_153805_",
    "_153808_",
    "_153809_",
    "_153810_",
    "_153811_",
    "_153812_",
    "_153813_",
    "_153814_",
    "_153815_",
    "_153816_",
    "_153817_",
    "_153818_",
    "_153819_",
    "_153820_",
    "_153821_",
    "_153822_",
    "_153823_",
    "_153824_",
    "_153825_",
    "_153826_",
    "_153827_",
    "_153828_",
    "_153829_",
    "_153830_",
    "_153831_",
    "_153832_",
    "_153833_",
    "_153834_",
    "_153835_",
    "_153836_",
    "_153837_",
    "_153838_",
    "_153839_",
    "_153840_",
    "_153841_",
    "_153842_",
    "_153843_",
    "_153844_",
    "_153845_",
    "_153846_",
    "_153847_",
    "_153848_",
    "_153849_",
    "_153850_",
    "_153851_",
    "_153852_",
    "_153853_",
    "_153854_",
    "_153855_",
    "_153856_",
    "_153857_",
    "_153858_",
    "_153859_",
    "_153860_",
    "_153861_",
    "_153862_",
    "_153863_",
    "_153864_",
    "_153865_",
    "_153866_",
    "_153867_",
    "_153868_",
    "_153869_",
    "_153870_",
    "_153871_",
    "_153872_",
    "_153873_",
    "_153874_",
    "_153875_",
    "_153876_",
    "_153877_",
    "_153878_",
    "_153879_",
    "_153880_",
    "_153881_",
    "_153882_",
    "_153883_",
    "_153884_",
    "_153885_",
    "_153886_",
    "_153887_",
    "_153888_",
    "_153889_",
    "_153890_",
    "_153891_",
    "_153892_",
    "_153893_",
    "_153894_",
    "_153895_",
    "_153896_",
    "_153897_",
    "_153898_",
    "_153899_",
    "_153900_",
    "_153901_",
    "_153902_",
    "_153903_",
    "_153904_",
    "_153905_",
    "_153906_",
    "_153907_",
    "_153908_",
    "_153909_",
    "_153910_",
    "_153911_",
    "_153912_",
    "_153913_",
    "_153914_",
    "_153915_",
    "_153916_",
    "_153917_",
    "_153918_",
    "_153919_",
    "_153920_",
    "_153921_",
    "_153922_",
    "_153923_",
    "_153924_",
    "_153925_",
    "_153926_",
    "_153927_",
    "_153928_",
    "_153929_",
    "_153930_",
    "_153931_",
    "_153932_",
    "_153933_",
    "_153934_",
    "_153935_",
    "_153936_",
    "_153937_",
    "_153938_",
    "_153939_",
    "_153940_",
    "_153941_",
    "_153942_",
    "_153943_",
    "_153944_",
    "_153945_",
    "_153946_",
    "_153947_",
    "_153948_",
    "_153949_",
    "_153950_",
    "_153951_",
    "_153952_",
    "_153953_",
    "_153954_",
    "_153955_",
    "_153956_",
    "_153957_",
    "_153958_",
    "_153959_",
    "_153960_",
    "_153961_",
    "_153962_",
    "_153963_",
    "_153964_",
    "_153965_",
    "_153966_",
    "_153967_",
    "_153968_",
    "_153969_",
    "_153970_",
    "_153971_",
    "_153972_",
    "_153973_",
    "_153974_",
    "_153975_",
    "_153976_",
    "_153977_",
    "_153978_",
    "_153979_",
    "_153980_",
    "_153981_",
    "_153982_",
    "_153983_",
    "_153984_",
    "_153985_",
    "_153986_",
    "_153987_",
    "_153988_",
    "_153989_",
    "_153990_",
    "_153991_",
    "_153992_",
    "_153993_",
    "_153994_",
    "_153995_",
    "_153996_",
    "_153997_",
    "_153998_",
    "_153999_",
    "_154000_",
    "_154001_",
    "_154002_",
    "_154003_",
    "_154004_",
    "_154005_",
    "_154006_",
    "_154007_",
    "_154008_",
    "_154009_",
    "_154010_",
    "_154011_",
    "_154012_",
    "_154013_",
    "_154014_",
    "_154015_",
    "_154016_",
    "_154017_",
    "_154018_",
    "_154019_",
    "_154020_",
    "_154021_",
    "_154022_",
    "_154023_",
    "_154024_",
    "_154025_",
    "_154026_",
    "_154027_",
    "_154028_",
    "_154029_",
    "_154030_",
    "_154031_",
    "_154032_",
    "_154033_",
    "_154034_",
    "_154035_",
    "_154036_",
    "_154037_",
    "_154038_",
    "_154039_",
    "_154040_",
    "_154041_",
    "_154042_",
    "_154043_",
    "_154044_",
    "_154045_",
    "_154046_",
    "_154047_",
    "_154048_",
    "_154049_",
    "_154050_",
    "_154051_",
    "_154052_",
    "_154053_",
    "_154054_",
    "_154055_",
    "_154056_",
    "_154057_",
    "_154058_",
    "_154059_",
    "_154060_",
    "_154061_",
    "_154062_",
    "_154063_",
    "_154064_",
    "_154065_",
    "_154066_",
    "_154067_",
    "_154068_",
    "_154069_",
    "_154070_",
    "_154071_",
    "_154072_",
    "_154073_",
    "_154074_",
    "_154075_",
    "_154173_",
    "_154176_",
    "_154308_",
    "_155864_",
    "_155893_",
    "_155894_",
    "_155895_",
    "_155896_",
    "_161739_",
    "_161740_",
    "_161741_",
    "_161742_",
    "_161743_",
    "_161754_",
    "_161755_",
    "_161756_",
    "_161757_",
    "_161870_",
    "_161871_",
    "_161872_",
    "_161873_",
    "_161874_",
    "_161875_",
    "_161893_",
    "_161895_",
    "_161896_",
    "_161897_",
    "_162004_",
    "_162007_",
    "_162008_",
    "_162009_",
    "_162010_",
    "_162011_",
    "_162012_",
    "_162013_",
    "_162104_",
    "_162660_",
    "_162661_",
    "_162662_",
    "_162663_",
    "_162664_",
    "_162665_",
    "_162666_",
    "_162667_",
    "_162668_",
    "_162669_",
    "_163014_",
    "_163040_",
    "_163041_",
    "_163042_",
    "_163043_",
    "_163457_",
    "_167189_",
    "_167190_",
    "_167248_",
    "_167249_",
    "_167250_",
    "_167251_",
    "_167252_",
    "_167253_",
    "_167254_",
    "_167255_",
    "_167256_",
    "_167257_",
    "_167258_",
    "_167378_",
    "_167380_",
    "_167381_",
    "_167382_",
    "_167383_",
    "_167384_",
    "_167385_",
    "_167386_",
    "_167387_",
    "_167388_",
    "_167389_",
    "_167390_",
    "_167391_",
    "_167392_",
    "_167393_",
    "_167401_",
    "_167402_",
    "_167403_",
    "_167404_",
    "_167405_",
    "_167406_",
    "_167407_",
    "_167408_",
    "_167409_",
    "_167410_",
    "_167411_",
    "_167412_",
    "_167413_",
    "_167414_",
    "_167415_",
    "_167416_",
    "_167417_",
    "_167418_",
    "_167419_",
    "_167420_",
    "_167421_",
    "_167422_",
    "_167423_",
    "_167424_",
    "_167425_",
    "_167426_",
    "_167427_",
    "_167428_",
    "_167429_",
    "_167430_",
    "_167431_",
    "_167432_",
    "_167433_",
    "_167434_",
    "_167435_",
    "_167436_",
    "_167437_",
    "_167438_",
    "_167439_",
    "_167440_",
    "_167441_",
    "_167442_",
    "_167443_",
    "_167444_",
    "_167445_",
    "_167446_",
    "_167447_",
    "_167448_",
    "_167449_",
    "_167450_",
    "_167451_",
    "_167452_",
    "_167453_",
    "_167454_",
    "_167455_",
    "_167456_",
    "_167457_",
    "_167458_",
    "_167459_",
    "_167460_",
    "_167461_",
    "_167462_",
    "_167463_",
    "_167464_",
    "_167465_",
    "_167466_",
    "_167467_",
    "_167468_",
    "_167469_",
    "_167470_",
    "_167471_",
    "_167472_",
    "_167473_",
    "_167474_",
    "_167475_",
    "_167476_",
    "_167477_",
    "_167478_",
    "_167479_",
    "_167480_",
    "_167481_",
    "_167482_",
    "_167483_",
    "_167484_",
    "_167485_",
    "_170923_",
    "_170924_",
    "_170925_",
    "_170934_",
    "_170935_",
    "_170936_",
    "_170937_",
    "_170938_",
    "_170939_",
    "_171031_",
    "_171032_",
    "_171033_",
    "_171034_",
    "_171035_",
    "_171036_",
    "_171037_",
    "_171038_",
    "_171332_",
    "_173871_",
    "_173879_",
    "_173880_",
    "_174149_",
    "_178665_",
    "_178666_",
    "_178667_",
    "_178668_",
    "_178669_",
    "_178670_",
    "_178794_",
    "_178795_",
    "_178796_",
    "_178797_",
    "_178798_",
    "_178799_",
    "_178800_",
    "_180190_",
    "_180915_",
    "_180986_",
    "_181580_",
    "_181649_",
    "_181650_",
    "_181651_",
    "_181655_",
    "_181656_",
    "_181657_",
    "_181658_",
    "_181659_",
    "_181660_",
    "_181661_",
    "_181662_",
    "_181663_",
    "_181664_",
    "_181665_",
    "_181666_",
    "_181667_",
    "_181668_",
    "_181669_",
    "_182382_",
    "_182488_",
    "_182625_",
    "_182626_",
    "_182627_",
    "_182628_",
    "_182629_",
    "_182630_",
    "_182811_",
    "_183115_",
    "_183116_",
    "fanout31933",
    "fanout32077",
    "fanout32501",
    "fanout36258",
    "fanout36311",
    "fanout36378",
    "fanout36379",
    "fanout36399",
    "fanout36407",
    "fanout36418",
    "fanout36442",
    "fanout36492",
    "fanout36556",
    "fanout36557",
    "fanout36558",
    "fanout36559",
    "fanout36565",
    "fanout36575",
    "hold37377",
    "hold37537",
    "rebuffer16616",
    "rebuffer16617",
    "rebuffer16618",
    "rebuffer16619",
    "rebuffer16620",
    "rebuffer16621",
    "rebuffer16623",
    "rebuffer16780",
    "rebuffer16781",
    "rebuffer16782",
    "rebuffer16783",
    "rebuffer16784",
    "rebuffer16785",
    "rebuffer16786",
    "rebuffer16787",
    "rebuffer16788",
    "rebuffer16789",
    "rebuffer16791",
    "rebuffer16792",
    "rebuffer16795",
    "rebuffer16799",
    "rebuffer16800",
    "rebuffer16801",
    "rebuffer16804",
    "rebuffer17047",
    "rebuffer17512",
    "rebuffer17513",
    "rebuffer17550",
    "rebuffer17551",
    "rebuffer17553",
    "rebuffer17556",
    "rebuffer17557",
    "rebuffer17558",
    "rebuffer17559",
    "rebuffer17560",
    "rebuffer17561",
    "rebuffer17562",
    "rebuffer17563",
    "rebuffer17564",
    "rebuffer17565",
    "rebuffer17566",
    "rebuffer17567",
    "rebuffer17568",
    "rebuffer17569",
    "rebuffer17570",
    "rebuffer17571",
    "rebuffer17572",
    "rebuffer17573",
    "rebuffer17574",
    "rebuffer17575",
    "rebuffer17576",
    "rebuffer17577",
    "rebuffer20558",
    "rebuffer20566",
    "rebuffer20569",
    "rebuffer20570",
    "rebuffer20571",
    "rebuffer20572",
    "rebuffer20575",
    "rebuffer20579",
    "rebuffer20583",
    "rebuffer21353",
    "rebuffer22491",
    "rebuffer22495",
    "rebuffer24080",
    "rebuffer24339",
    "rebuffer24341",
    "rebuffer24342",
    "rebuffer24344",
    "rebuffer24345",
    "rebuffer24346",
    "rebuffer24496",
    "rebuffer24720",
    "rebuffer24721",
    "rebuffer24722",
    "rebuffer24723",
    "rebuffer24724",
    "rebuffer24725",
    "rebuffer24726",
    "rebuffer24727",
    "rebuffer24728",
    "rebuffer24729",
    "rebuffer24730",
    "rebuffer24731",
    "rebuffer24732",
    "rebuffer24733",
    "rebuffer24734",
    "rebuffer24735",
    "rebuffer24740",
    "rebuffer24741",
    "rebuffer24744",
    "rebuffer24988",
    "rebuffer25306",
    "rebuffer25348",
    "rebuffer25349",
    "rebuffer25350",
    "rebuffer25878",
    "rebuffer26476",
    "rebuffer26477",
    "rebuffer26479",
    "rebuffer26615",
    "rebuffer26616",
    "rebuffer26617",
    "rebuffer26623",
    "rebuffer26957",
    "rebuffer26958",
    "rebuffer26959",
    "rebuffer26971",
    "rebuffer26986",
    "rebuffer27036",
    "rebuffer27037",
    "rebuffer27042",
    "rebuffer27043",
    "rebuffer27044",
    "rebuffer27046",
    "rebuffer27047",
    "rebuffer27048",
    "rebuffer27051",
    "rebuffer27052",
    "rebuffer27621",
    "rebuffer27624",
    "rebuffer29516",
    "rebuffer29535",
    "rebuffer30550",
    "rebuffer30611",
    "rebuffer30994",
    "rebuffer30997",
    "rebuffer30998",
    "rebuffer31075",
    "rebuffer31151",
    "rebuffer31458",
    "rebuffer32842",
    "rebuffer32911",
    "rebuffer32912",
    "rebuffer32913",
    "rebuffer32914",
    "rebuffer32915",
    "rebuffer32916",
    "rebuffer32917",
    "rebuffer32918",
    "rebuffer32919",
    "rebuffer32920",
    "rebuffer32921",
    "rebuffer32922",
    "rebuffer33032",
    "rebuffer33033",
    "rebuffer33034",
    "rebuffer33261",
    "rebuffer33262",
    "rebuffer33263",
    "rebuffer33264",
    "rebuffer33265",
    "rebuffer33266",
    "rebuffer33267",
    "rebuffer33268",
    "rebuffer33269",
    "rebuffer33298",
    "rebuffer33299",
    "rebuffer33300",
    "rebuffer33301",
    "rebuffer33302",
    "rebuffer33303",
    "rebuffer33389",
    "rebuffer34042",
    "rebuffer34043",
    "remap33710",
    "remap33711",
    "remap33712",
    "remap33877",
    "remap33878",
    "remap33879",
    "remap34902",
    "remap34953",
    "remap35048",
    "remap35050",
    "remap35101",
    "remap35102",
    "remap35123",
    "remap35127",
    "remap35131",
    "remap35351",
    "rebuffer27742",
    "rebuffer28333",
    "u_locator.u_match.m1_position[7]$_DFFE_PP0P_",
    "u_locator.u_match.channel_x_q[0]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[10]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[11]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[12]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[13]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[14]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[15]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[16]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[17]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[18]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[19]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[1]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[20]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[21]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[22]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[23]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[24]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[25]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[26]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[27]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[28]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[29]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[2]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[30]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[31]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[32]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[33]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[34]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[35]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[36]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[37]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[38]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[39]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[3]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[40]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[41]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[42]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[43]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[44]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[45]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[46]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[47]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[48]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[49]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[4]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[50]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[51]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[52]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[53]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[54]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[55]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[56]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[57]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[58]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[59]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[5]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[60]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[61]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[62]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[63]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[64]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[65]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[66]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[67]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[68]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[69]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[6]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[70]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[71]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[72]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[73]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[74]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[75]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[76]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[77]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[78]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[79]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[7]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[80]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[81]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[82]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[83]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[84]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[85]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[86]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[87]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[88]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[89]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[8]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[90]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[91]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[92]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[93]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[94]$_DFF_PP0_",
    "u_locator.u_match.channel_x_q[9]$_DFF_PP0_",
    "u_locator.u_match.found_distance[0]$_DFFE_PP0P_",
    "u_locator.u_match.found_distance[10]$_DFFE_PP0P_",
    "u_locator.u_match.found_distance[1]$_DFFE_PP0P_",
    "u_locator.u_match.found_distance[2]$_DFFE_PP0P_",
    "u_locator.u_match.found_distance[3]$_DFFE_PP0P_",
    "u_locator.u_match.found_distance[4]$_DFFE_PP0P_",
    "u_locator.u_match.found_distance[5]$_DFFE_PP0P_",
    "u_locator.u_match.found_distance[6]$_DFFE_PP0P_",
    "u_locator.u_match.found_distance[7]$_DFFE_PP0P_",
    "u_locator.u_match.found_distance[8]$_DFFE_PP0P_",
    "u_locator.u_match.found_distance[9]$_DFFE_PP0P_",
    "u_locator.u_match.found_slot[0]$_DFFE_PP0P_",
    "u_locator.u_match.found_slot[1]$_DFFE_PP0P_",
    "u_locator.u_match.found_slot[2]$_DFFE_PP0P_",
    "u_locator.u_match.second$_DFFE_PP0P_",
    "u_locator.u_match.slot_matched[0]$_DFFE_PP0P_",
    "u_locator.u_match.slot_matched[1]$_DFFE_PP0P_",
    "u_locator.u_match.slot_matched[2]$_DFFE_PP0P_",
    "u_locator.u_match.slot_matched[3]$_DFFE_PP0P_",
    "u_locator.u_match.slot_matched[4]$_DFFE_PP0P_",
    "eco_clock_leaf_1",
    "eco_clock_leaf_10",
    "eco_clock_leaf_11",
    "eco_clock_leaf_12",
    "eco_clock_leaf_13",
    "eco_clock_leaf_14",
    "eco_clock_leaf_15",
    "eco_clock_leaf_2",
    "eco_clock_leaf_3",
    "eco_clock_leaf_4",
    "eco_clock_leaf_5",
    "eco_clock_leaf_6",
    "eco_clock_leaf_7",
    "eco_clock_leaf_8",
    "eco_clock_leaf_9",
]

[[mode]]
name = "func"
sdc = ["build/eco/tree/constraints/pyrite_aci.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/tree/constraints/pyrite_aci_shift.sdc"]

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
