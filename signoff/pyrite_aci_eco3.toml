include = "signoff/pyrite_aci_eco3.limits.toml"
design = "eco/design_1_3.json"
patience = 3

[files]
synth = "build/eco3/synth/pyrite_aci.v"
def = "build/eco3/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.def"
gds = "build/eco3/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final_fill.gds"

# the release 1.2 layout that the change starts from; the except list is written by make eco3-frozen
[frozen]
start = "build/eco2/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change removes the cells of the old cones that only its changed registers used, adds its new registers as clock sinks on five new leaves, hangs two of release 1.2's leaves on tree nets whose insertion delay matches their neighbours' and resizes one clock leaf, and the routed repair and the repair stage size and move some old drivers of new loads and some buffers of the raw resets' paths; each is listed by name, as make eco3-frozen writes it"
except = [
    "_093509_",
    "_093974_",
    "_094375_",
    "_094380_",
    "_094387_",
    "_094396_",
    "_094511_",
    "_094513_",
    "_094593_",
    "_094696_",
    "_094961_",
    "_096745_",
    "_101131_",
    "_101160_",
    "_101257_",
    "_111075_",
    "_111076_",
    "_111078_",
    "_111079_",
    "_111202_",
    "_111333_",
    "_111354_",
    "_111357_",
    "_111734_",
    "_116799_",
    "_116801_",
    "_116816_",
    "_117305_",
    "_117317_",
    "_117318_",
    "_117319_",
    "_117320_",
    "_117321_",
    "_117322_",
    "_117323_",
    "_117324_",
    "_117325_",
    "_117326_",
    "_117327_",
    "_117328_",
    "_117329_",
    "_117330_",
    "_117331_",
    "_117332_",
    "_117333_",
    "_117334_",
    "_117335_",
    "_117336_",
    "_117337_",
    "_117338_",
    "_117366_",
    "_117410_",
    "_117412_",
    "_117416_",
    "_117417_",
    "_120309_",
    "_120320_",
    "_120325_",
    "_120327_",
    "_120328_",
    "_120329_",
    "_120336_",
    "_120337_",
    "_120338_",
    "_120346_",
    "_120347_",
    "_120348_",
    "_120368_",
    "_120369_",
    "_120370_",
    "_120404_",
    "_120407_",
    "_120408_",
    "_121078_",
    "_121079_",
    "_121083_",
    "_121088_",
    "_121091_",
    "_121099_",
    "_121108_",
    "_121111_",
    "_121112_",
    "_121124_",
    "_121125_",
    "_121150_",
    "_121154_",
    "_121162_",
    "_121163_",
    "_121507_",
    "_121509_",
    "_121510_",
    "_121557_",
    "_121558_",
    "_121571_",
    "_121573_",
    "_121574_",
    "_121581_",
    "_121584_",
    "_121588_",
    "_121589_",
    "_121593_",
    "_122110_",
    "_122121_",
    "_122127_",
    "_122129_",
    "_122130_",
    "_122139_",
    "_122141_",
    "_122142_",
    "_122148_",
    "_122149_",
    "_122153_",
    "_122157_",
    "_122160_",
    "_122161_",
    "_122167_",
    "_122168_",
    "_122181_",
    "_122625_",
    "_122627_",
    "_122628_",
    "_122635_",
    "_122636_",
    "_122640_",
    "_122642_",
    "_122644_",
    "_122645_",
    "_122649_",
    "_122650_",
    "_122654_",
    "_122657_",
    "_122666_",
    "_128911_",
    "_128912_",
    "_128913_",
    "_128914_",
    "_128915_",
    "_128916_",
    "_129485_",
    "_129486_",
    "_129487_",
    "_129488_",
    "_129489_",
    "_129490_",
    "_129491_",
    "_129492_",
    "_129493_",
    "_129494_",
    "_129495_",
    "_129496_",
    "_129497_",
    "_129498_",
    "_129499_",
    "_129500_",
    "_129501_",
    "_129502_",
    "_129503_",
    "_129504_",
    "_129505_",
    "_129506_",
    "_129507_",
    "_129508_",
    "_129509_",
    "_129510_",
    "_129511_",
    "_129512_",
    "_129513_",
    "_129514_",
    "_129515_",
    "_129516_",
    "_129517_",
    "_129518_",
    "_129519_",
    "_129520_",
    "_129521_",
    "_129522_",
    "_129523_",
    "_129524_",
    "_129525_",
    "_129526_",
    "_129527_",
    "_129528_",
    "_129529_",
    "_129530_",
    "_129531_",
    "_129532_",
    "_129533_",
    "_129534_",
    "_129535_",
    "_129536_",
    "_129537_",
    "_129538_",
    "_129539_",
    "_129540_",
    "_129541_",
    "_129542_",
    "_129543_",
    "_129544_",
    "_129545_",
    "_129546_",
    "_129547_",
    "_129548_",
    "_129549_",
    "_129550_",
    "_129551_",
    "_129552_",
    "_129553_",
    "_129554_",
    "_129555_",
    "_129556_",
    "_129557_",
    "_129558_",
    "_129559_",
    "_129560_",
    "_129561_",
    "_129562_",
    "_129563_",
    "_129564_",
    "_129565_",
    "_129566_",
    "_129567_",
    "_129568_",
    "_129569_",
    "_129570_",
    "_129571_",
    "_129572_",
    "_129573_",
    "_129574_",
    "_129575_",
    "_129576_",
    "_129577_",
    "_129578_",
    "_129579_",
    "_129580_",
    "_129581_",
    "_129582_",
    "_129583_",
    "_129584_",
    "_129748_",
    "_129749_",
    "_129750_",
    "_129751_",
    "_129752_",
    "_129753_",
    "_129754_",
    "_129755_",
    "_129756_",
    "_129757_",
    "_129758_",
    "_129759_",
    "_129760_",
    "_129761_",
    "_129762_",
    "_129763_",
    "_129764_",
    "_129765_",
    "_129766_",
    "_129767_",
    "_129768_",
    "_129769_",
    "_129823_",
    "_129824_",
    "_129825_",
    "_129948_",
    "_129949_",
    "_129950_",
    "_129951_",
    "_129952_",
    "_129953_",
    "_129954_",
    "_129955_",
    "_129956_",
    "_130014_",
    "_130015_",
    "_130017_",
    "_130018_",
    "_130020_",
    "_130021_",
    "_130022_",
    "_130023_",
    "_130024_",
    "_130025_",
    "_130026_",
    "_130027_",
    "_130028_",
    "_130029_",
    "_130069_",
    "_130073_",
    "_130089_",
    "_130101_",
    "_130130_",
    "_130267_",
    "_130595_",
    "_130691_",
    "_130901_",
    "_131214_",
    "_133220_",
    "_133225_",
    "_133226_",
    "_133485_",
    "_133695_",
    "_133813_",
    "_133829_",
    "_133830_",
    "_133831_",
    "_133832_",
    "_133977_",
    "_133978_",
    "_134090_",
    "_134091_",
    "_134092_",
    "_134359_",
    "_134360_",
    "_134361_",
    "_134362_",
    "_134363_",
    "_134364_",
    "_134365_",
    "_134366_",
    "_134367_",
    "_134368_",
    "_134369_",
    "_134370_",
    "_134371_",
    "_134372_",
    "_134373_",
    "_134374_",
    "_134375_",
    "_134376_",
    "_134377_",
    "_134378_",
    "_134379_",
    "_134380_",
    "_134381_",
    "_134382_",
    "_134383_",
    "_134384_",
    "_134385_",
    "_134386_",
    "_134387_",
    "_134388_",
    "_134389_",
    "_134739_",
    "_134740_",
    "_134741_",
    "_134742_",
    "_134743_",
    "_134744_",
    "_134745_",
    "_134746_",
    "_134747_",
    "_134748_",
    "_134749_",
    "_134750_",
    "_134751_",
    "_134752_",
    "_134753_",
    "_134754_",
    "_134755_",
    "_134756_",
    "_134757_",
    "_134758_",
    "_134759_",
    "_134760_",
    "_134761_",
    "_134762_",
    "_134763_",
    "_134764_",
    "_134765_",
    "_134766_",
    "_134767_",
    "_134801_",
    "_135396_",
    "_135491_",
    "_135492_",
    "_135493_",
    "_135528_",
    "_135529_",
    "_135530_",
    "_135546_",
    "_135547_",
    "_135548_",
    "_135557_",
    "_135558_",
    "_135559_",
    "_135560_",
    "_135561_",
    "_135562_",
    "_135563_",
    "_135576_",
    "_135577_",
    "_135578_",
    "_135579_",
    "_135580_",
    "_135581_",
    "_135588_",
    "_135589_",
    "_135590_",
    "_135598_",
    "_135599_",
    "_135600_",
    "_135606_",
    "_135607_",
    "_135608_",
    "_135610_",
    "_135611_",
    "_135612_",
    "_135869_",
    "_135870_",
    "_135871_",
    "_135896_",
    "_135897_",
    "_135898_",
    "_135915_",
    "_135916_",
    "_135917_",
    "_135946_",
    "_135947_",
    "_135948_",
    "_135957_",
    "_135958_",
    "_135959_",
    "_135970_",
    "_135971_",
    "_135972_",
    "_135977_",
    "_135978_",
    "_135979_",
    "_136218_",
    "_136219_",
    "_136220_",
    "_136231_",
    "_136232_",
    "_136233_",
    "_136237_",
    "_136238_",
    "_136239_",
    "_136481_",
    "_136482_",
    "_137887_",
    "_137888_",
    "_138212_",
    "_138213_",
    "_138295_",
    "_138298_",
    "_138300_",
    "_138301_",
    "_138372_",
    "_138375_",
    "_138377_",
    "_138414_",
    "_138415_",
    "_138417_",
    "_138421_",
    "_138690_",
    "_142099_",
    "_142100_",
    "_142101_",
    "_142102_",
    "_142103_",
    "_142104_",
    "_142105_",
    "_142106_",
    "_142107_",
    "_142108_",
    "_142109_",
    "_142110_",
    "_142111_",
    "_142112_",
    "_142113_",
    "_142114_",
    "_142115_",
    "_142116_",
    "_142117_",
    "_142118_",
    "_142119_",
    "_142120_",
    "_142121_",
    "_142122_",
    "_142123_",
    "_142124_",
    "_142125_",
    "_142126_",
    "_142127_",
    "_142128_",
    "_142129_",
    "_142130_",
    "_142131_",
    "_142132_",
    "_142133_",
    "_142134_",
    "_142135_",
    "_142136_",
    "_142137_",
    "_142138_",
    "_142141_",
    "_142142_",
    "_142143_",
    "_142144_",
    "_142145_",
    "_142146_",
    "_142147_",
    "_142148_",
    "_142149_",
    "_142150_",
    "_142151_",
    "_142152_",
    "_142153_",
    "_142154_",
    "_142155_",
    "_142156_",
    "_142157_",
    "_142158_",
    "_142289_",
    "_142304_",
    "_142305_",
    "_142306_",
    "_142307_",
    "_142383_",
    "_142384_",
    "_142385_",
    "_142387_",
    "_142388_",
    "_142389_",
    "_142390_",
    "_142391_",
    "_142392_",
    "_142393_",
    "_142395_",
    "_142396_",
    "_142397_",
    "_142398_",
    "_142399_",
    "_142400_",
    "_142401_",
    "_142402_",
    "_142403_",
    "_142404_",
    "_142405_",
    "_142406_",
    "_142407_",
    "_142408_",
    "_142409_",
    "_142410_",
    "_142411_",
    "_142412_",
    "_142414_",
    "_142415_",
    "_142416_",
    "_142417_",
    "_142418_",
    "_142419_",
    "_142420_",
    "_142421_",
    "_142422_",
    "_142423_",
    "_142424_",
    "_142425_",
    "_142428_",
    "_142429_",
    "_142430_",
    "_142431_",
    "_142432_",
    "_142433_",
    "_142434_",
    "_142435_",
    "_142436_",
    "_142437_",
    "_142438_",
    "_142439_",
    "_142440_",
    "_142441_",
    "_142443_",
    "_142498_",
    "_142586_",
    "_142587_",
    "_142588_",
    "_142589_",
    "_142590_",
    "_142591_",
    "_142592_",
    "_142593_",
    "_142594_",
    "_142595_",
    "_142596_",
    "_142597_",
    "_142598_",
    "_142599_",
    "_142600_",
    "_142601_",
    "_142602_",
    "_142603_",
    "_142604_",
    "_142605_",
    "_142606_",
    "_142607_",
    "_142608_",
    "_142609_",
    "_142610_",
    "_142611_",
    "_142612_",
    "_142613_",
    "_142614_",
    "_142615_",
    "_142616_",
    "_142617_",
    "_142618_",
    "_142619_",
    "_142620_",
    "_142621_",
    "_142622_",
    "_142623_",
    "_142624_",
    "_142625_",
    "_142626_",
    "_142627_",
    "_142628_",
    "_142629_",
    "_142630_",
    "_142631_",
    "_142632_",
    "_142633_",
    "_142634_",
    "_142635_",
    "_142636_",
    "_142637_",
    "_142638_",
    "_142639_",
    "_142640_",
    "_142665_",
    "_142666_",
    "_142667_",
    "_142668_",
    "_142669_",
    "_142670_",
    "_142671_",
    "_142672_",
    "_142673_",
    "_142674_",
    "_142675_",
    "_142676_",
    "_142677_",
    "_142678_",
    "_142679_",
    "_142680_",
    "_142681_",
    "_142682_",
    "_142683_",
    "_142698_",
    "_142699_",
    "_142700_",
    "_142701_",
    "_142702_",
    "_142703_",
    "_142704_",
    "_142705_",
    "_142706_",
    "_142707_",
    "_142708_",
    "_142709_",
    "_142710_",
    "_142712_",
    "_142713_",
    "_142714_",
    "_142715_",
    "_142716_",
    "_142717_",
    "_142718_",
    "_142719_",
    "_142720_",
    "_142722_",
    "_142723_",
    "_142724_",
    "_142725_",
    "_142726_",
    "_142727_",
    "_142728_",
    "_142729_",
    "_142730_",
    "_142731_",
    "_142734_",
    "_142735_",
    "_142736_",
    "_142737_",
    "_142738_",
    "_142739_",
    "_142740_",
    "_142741_",
    "_142742_",
    "_142743_",
    "_142959_",
    "_142962_",
    "_142963_",
    "_142964_",
    "_142965_",
    "_142966_",
    "_142967_",
    "_142968_",
    "_142969_",
    "_142970_",
    "_142971_",
    "_142972_",
    "_142973_",
    "_142974_",
    "_142975_",
    "_142976_",
    "_142992_",
    "_142993_",
    "_142994_",
    "_143060_",
    "_143061_",
    "_143071_",
    "_143072_",
    "_143174_",
    "_144065_",
    "_145845_",
    "_146175_",
    "_146893_",
    "_147411_",
    "_149140_",
    "_149141_",
    "_149142_",
    "_149329_",
    "_149330_",
    "_149441_",
    "_149628_",
    "_149651_",
    "_149652_",
    "_153323_",
    "_153324_",
    "_153325_",
    "_153326_",
    "_153327_",
    "_153328_",
    "_153329_",
    "_153330_",
    "_153331_",
    "_153335_",
    "_153336_",
    "_153337_",
    "_153338_",
    "_153339_",
    "_153340_",
    "_153341_",
    "_153342_",
    "_153343_",
    "_153344_",
    "_153345_",
    "_153346_",
    "_153347_",
    "_153348_",
    "_153349_",
    "_153350_",
    "_153351_",
    "_153352_",
    "_153582_",
    "_153595_",
    "_153629_",
    "_153630_",
    "_153631_",
    "_153632_",
    "_153633_",
    "_153634_",
    "_153635_",
    "_153636_",
    "_153637_",
    "_153638_",
    "_153639_",
    "_153640_",
    "_153641_",
    "_153642_",
    "_153643_",
    "_153644_",
    "_153645_",
    "_153646_",
    "_153647_",
    "_153648_",
    "_153649_",
    "_153650_",
    "_153651_",
    "_153652_",
    "_153653_",
    "_153654_",
    "_153655_",
    "_153656_",
    "_153684_",
    "_153685_",
    "_153686_",
    "_153687_",
    "_153688_",
    "_153689_",
    "_153690_",
    "_153691_",
    "_153692_",
    "_153693_",
    "_153696_",
    "_153697_",
    "_153698_",
    "_153699_",
    "_154102_",
    "_154105_",
    "_154113_",
    "_154114_",
    "_154115_",
    "_154116_",
    "_154117_",
    "_154118_",
    "_154119_",
    "_154120_",
    "_154121_",
    "_154122_",
    "_154123_",
    "_154124_",
    "_154125_",
    "_154126_",
    "_154127_",
    "_154128_",
    "_154129_",
    "_154130_",
    "_154131_",
    "_154132_",
    "_154133_",
    "_154134_",
    "_154135_",
    "_154136_",
    "_154137_",
    "_154138_",
    "_154139_",
    "_154140_",
    "_154141_",
    "_154142_",
    "_154143_",
    "_154144_",
    "_154145_",
    "_154146_",
    "_154212_",
    "_154213_",
    "_154285_",
    "_154298_",
    "_154307_",
    "_154894_",
    "_154896_",
    "_155634_",
    "_155635_",
    "_161696_",
    "_161697_",
    "_161698_",
    "_161699_",
    "_161700_",
    "_161701_",
    "_161702_",
    "_161703_",
    "_161704_",
    "_161705_",
    "_161706_",
    "_161707_",
    "_161708_",
    "_161709_",
    "_161710_",
    "_161711_",
    "_161712_",
    "_161713_",
    "_161714_",
    "_161715_",
    "_161716_",
    "_161717_",
    "_161718_",
    "_161719_",
    "_161720_",
    "_161721_",
    "_161722_",
    "_161723_",
    "_161724_",
    "_161725_",
    "_161726_",
    "_161727_",
    "_161728_",
    "_161729_",
    "_161730_",
    "_161731_",
    "_161732_",
    "_161733_",
    "_161734_",
    "_161735_",
    "_161736_",
    "_161737_",
    "_161738_",
    "_161776_",
    "_161777_",
    "_161778_",
    "_161779_",
    "_161780_",
    "_161781_",
    "_161782_",
    "_161783_",
    "_161784_",
    "_161785_",
    "_161786_",
    "_161787_",
    "_161788_",
    "_161789_",
    "_161790_",
    "_161791_",
    "_161813_",
    "_161814_",
    "_161815_",
    "_161816_",
    "_161817_",
    "_161818_",
    "_161819_",
    "_161820_",
    "_161821_",
    "_161822_",
    "_161823_",
    "_161824_",
    "_161825_",
    "_161864_",
    "_161865_",
    "_161866_",
    "_161867_",
    "_161868_",
    "_161869_",
    "_161876_",
    "_161877_",
    "_161878_",
    "_161879_",
    "_161880_",
    "_161881_",
    "_161905_",
    "_161936_",
    "_161937_",
    "_161938_",
    "_161939_",
    "_161940_",
    "_161941_",
    "_161942_",
    "_161943_",
    "_161945_",
    "_161947_",
    "_161948_",
    "_161949_",
    "_161950_",
    "_161951_",
    "_161952_",
    "_161953_",
    "_161954_",
    "_161955_",
    "_161956_",
    "_161957_",
    "_161958_",
    "_161959_",
    "_161960_",
    "_161961_",
    "_161962_",
    "_161963_",
    "_161964_",
    "_161965_",
    "_161966_",
    "_161967_",
    "_161968_",
    "_161969_",
    "_161970_",
    "_161971_",
    "_162005_",
    "_162042_",
    "_162141_",
    "_164018_",
    "_167155_",
    "_167156_",
    "_167157_",
    "_167158_",
    "_167159_",
    "_167160_",
    "_167161_",
    "_167162_",
    "_167163_",
    "_167192_",
    "_167193_",
    "_167194_",
    "_167234_",
    "_167235_",
    "_167236_",
    "_167237_",
    "_167238_",
    "_167239_",
    "_167240_",
    "_167241_",
    "_167242_",
    "_167243_",
    "_167244_",
    "_167269_",
    "_167270_",
    "_167273_",
    "_167274_",
    "_167275_",
    "_167276_",
    "_167277_",
    "_167278_",
    "_167279_",
    "_167280_",
    "_167281_",
    "_167282_",
    "_167283_",
    "_167284_",
    "_167285_",
    "_167286_",
    "_167287_",
    "_167288_",
    "_167289_",
    "_167290_",
    "_167291_",
    "_167298_",
    "_167299_",
    "_167349_",
    "_167350_",
    "_167351_",
    "_167352_",
    "_167353_",
    "_167354_",
    "_167355_",
    "_167356_",
    "_167357_",
    "_167358_",
    "_167361_",
    "_167394_",
    "_167395_",
    "_167396_",
    "_167397_",
    "_167398_",
    "_168195_",
    "_168611_",
    "_168784_",
    "_170926_",
    "_170927_",
    "_170928_",
    "_170929_",
    "_170930_",
    "_170931_",
    "_170932_",
    "_170933_",
    "_170940_",
    "_170941_",
    "_170942_",
    "_170943_",
    "_170944_",
    "_170945_",
    "_171131_",
    "_171132_",
    "_171133_",
    "_171134_",
    "_171135_",
    "_171136_",
    "_171137_",
    "_171138_",
    "_171139_",
    "_171140_",
    "_171141_",
    "_171150_",
    "_171151_",
    "_171152_",
    "_171153_",
    "_171734_",
    "_172162_",
    "_172176_",
    "_173881_",
    "_173882_",
    "_174079_",
    "_174080_",
    "_174081_",
    "_174082_",
    "_174083_",
    "_174085_",
    "_174086_",
    "_174087_",
    "_174088_",
    "_174090_",
    "_174092_",
    "_174093_",
    "_174094_",
    "_174095_",
    "_174096_",
    "_174097_",
    "_174098_",
    "_174099_",
    "_174100_",
    "_174101_",
    "_174102_",
    "_174108_",
    "_174109_",
    "_174110_",
    "_174111_",
    "_174112_",
    "_174113_",
    "_174114_",
    "_174372_",
    "_174429_",
    "_174525_",
    "_176334_",
    "_176343_",
    "_176344_",
    "_176413_",
    "_176414_",
    "_176415_",
    "_176416_",
    "_176417_",
    "_176418_",
    "_176419_",
    "_176420_",
    "_176421_",
    "_176422_",
    "_176423_",
    "_176424_",
    "_178454_",
    "_178457_",
    "_178458_",
    "_178459_",
    "_178460_",
    "_178461_",
    "_178462_",
    "_178463_",
    "_178464_",
    "_178465_",
    "_178466_",
    "_178467_",
    "_178468_",
    "_178469_",
    "_178470_",
    "_178471_",
    "_178472_",
    "_178473_",
    "_178474_",
    "_178475_",
    "_178476_",
    "_178477_",
    "_178478_",
    "_178479_",
    "_178480_",
    "_178481_",
    "_178482_",
    "_178483_",
    "_178484_",
    "_178485_",
    "_178747_",
    "_180026_",
    "_180027_",
    "_180028_",
    "_180029_",
    "_180852_",
    "_180853_",
    "_180854_",
    "_180855_",
    "eco2_132549",
    "eco2_132556",
    "eco2_132561",
    "eco2_132570",
    "eco2_132576",
    "eco2_132580",
    "eco2_132589",
    "eco2_132590",
    "eco2_132591",
    "eco2_138982",
    "eco2_140389",
    "eco2_140770",
    "eco2_140778",
    "eco2_141267",
    "eco2_141273",
    "eco2_145211",
    "eco2_145218",
    "eco2_145221",
    "eco2_145226",
    "eco2_145229",
    "eco2_145230",
    "eco2_145233",
    "eco2_145299",
    "eco2_145300",
    "eco2_145313",
    "eco2_145339",
    "eco2_145341",
    "eco2_145342",
    "eco2_145343",
    "eco2_145344",
    "eco2_145345",
    "eco2_145346",
    "eco2_157078",
    "eco2_157080",
    "eco2_157082",
    "eco2_157083",
    "eco2_157090",
    "eco2_157096",
    "eco2_157098",
    "eco2_157216",
    "eco2_157283",
    "eco2_157341",
    "eco2_157342",
    "eco2_157343",
    "eco2_157344",
    "eco2_157345",
    "eco2_157347",
    "eco2_157348",
    "eco2_157349",
    "eco2_157350",
    "eco2_157351",
    "eco2_157352",
    "eco2_157353",
    "eco2_157354",
    "eco2_157355",
    "eco2_157356",
    "eco2_157357",
    "eco2_157358",
    "eco2_157359",
    "eco2_157360",
    "eco2_157361",
    "eco2_157362",
    "eco2_157363",
    "eco2_157364",
    "eco2_157365",
    "eco2_157366",
    "eco2_157367",
    "eco2_157368",
    "eco2_157369",
    "eco2_157370",
    "eco2_157371",
    "eco2_157372",
    "eco2_157373",
    "eco2_157374",
    "eco2_157375",
    "eco2_157376",
    "eco2_157377",
    "eco2_157378",
    "eco2_157379",
    "eco2_157380",
    "eco2_157381",
    "eco2_157382",
    "eco2_157383",
    "eco2_157384",
    "eco2_157432",
    "eco2_157433",
    "eco2_157434",
    "eco2_157435",
    "eco2_157436",
    "eco2_157437",
    "eco2_157438",
    "eco2_157439",
    "eco2_157440",
    "eco2_157441",
    "eco2_157442",
    "eco2_157443",
    "eco2_157444",
    "eco2_157445",
    "eco2_157446",
    "eco2_157447",
    "eco2_157821",
    "eco2_165929",
    "eco2_165930",
    "eco2_165931",
    "eco2_165932",
    "eco2_165934",
    "eco2_165935",
    "eco2_165936",
    "eco2_165937",
    "eco2_165938",
    "eco2_165939",
    "eco2_165940",
    "eco2_165941",
    "eco2_165942",
    "eco2_165943",
    "eco2_165944",
    "eco2_165945",
    "eco2_165946",
    "eco2_165947",
    "eco2_165948",
    "eco2_165949",
    "eco2_166137",
    "eco2_166138",
    "eco2_166139",
    "eco2_166140",
    "eco2_166141",
    "eco2_166142",
    "eco2_166143",
    "eco2_166144",
    "eco2_166145",
    "eco2_166146",
    "eco2_166152",
    "eco2_166153",
    "eco2_166154",
    "eco2_166155",
    "eco2_166156",
    "eco2_166157",
    "eco2_166158",
    "eco2_166159",
    "eco2_166160",
    "eco2_166161",
    "eco2_166162",
    "eco2_166163",
    "eco2_166164",
    "eco2_166165",
    "eco2_166166",
    "eco2_166171",
    "eco2_166388",
    "eco2_166389",
    "eco2_166390",
    "eco2_166391",
    "eco2_166392",
    "eco2_166393",
    "eco2_166394",
    "eco2_166395",
    "eco2_166399",
    "eco2_166400",
    "eco2_166401",
    "eco2_166402",
    "eco2_166403",
    "eco2_166404",
    "eco2_166405",
    "eco2_166406",
    "eco2_166407",
    "eco2_167782",
    "eco2_171001",
    "eco2_171227",
    "eco2_171228",
    "eco2_171229",
    "eco2_171230",
    "eco2_171231",
    "eco2_171232",
    "eco2_171233",
    "eco2_171234",
    "eco2_171235",
    "eco2_171265",
    "eco2_171266",
    "eco2_171267",
    "eco2_171268",
    "eco2_171269",
    "eco2_171270",
    "eco2_171271",
    "eco2_171281",
    "eco2_171282",
    "eco2_171283",
    "eco2_171284",
    "eco2_171285",
    "eco2_171286",
    "eco2_171287",
    "eco2_171288",
    "eco2_171289",
    "eco2_171290",
    "eco2_171291",
    "eco2_171292",
    "eco2_171293",
    "eco2_171294",
    "eco2_171295",
    "eco2_171304",
    "eco2_171305",
    "eco2_171306",
    "eco2_171307",
    "eco2_171308",
    "eco2_171309",
    "eco2_171310",
    "eco2_171311",
    "eco2_171312",
    "eco2_171313",
    "eco2_171470",
    "eco2_171471",
    "eco2_171472",
    "eco2_171473",
    "eco2_171474",
    "eco2_171475",
    "eco2_171476",
    "eco2_171485",
    "eco2_171486",
    "eco2_171487",
    "eco2_171488",
    "eco2_171489",
    "eco2_171490",
    "eco2_174197",
    "eco2_175239",
    "eco2_175240",
    "eco2_175241",
    "eco2_175246",
    "eco2_175247",
    "eco2_175248",
    "eco2_175249",
    "eco2_175250",
    "eco2_175251",
    "eco2_175252",
    "eco2_175253",
    "eco2_175254",
    "eco2_175255",
    "eco2_175256",
    "eco2_175257",
    "eco2_175258",
    "eco2_175259",
    "eco2_175260",
    "eco2_175261",
    "eco2_175273",
    "eco2_175274",
    "eco2_175275",
    "eco2_175276",
    "eco2_175277",
    "eco2_177661",
    "eco2_177662",
    "eco2_177663",
    "eco2_177664",
    "eco2_177665",
    "fanout32162",
    "fanout36315",
    "fanout36330",
    "fanout36409",
    "fanout36515",
    "rebuffer16972",
    "rebuffer17093",
    "rebuffer20410",
    "rebuffer21522",
    "rebuffer22397",
    "rebuffer22407",
    "rebuffer24431",
    "rebuffer24611",
    "rebuffer24671",
    "rebuffer24794",
    "rebuffer24802",
    "rebuffer24857",
    "rebuffer24860",
    "rebuffer24862",
    "rebuffer25398",
    "rebuffer26475",
    "rebuffer26791",
    "rebuffer26886",
    "rebuffer27181",
    "rebuffer28889",
    "rebuffer28915",
    "rebuffer28918",
    "rebuffer28931",
    "rebuffer28986",
    "rebuffer28992",
    "rebuffer29079",
    "rebuffer29080",
    "rebuffer29434",
    "rebuffer29504",
    "rebuffer29913",
    "rebuffer30776",
    "rebuffer30777",
    "rebuffer30943",
    "rebuffer30944",
    "rebuffer30964",
    "rebuffer31017",
    "rebuffer31368",
    "rebuffer31379",
    "rebuffer32728",
    "rebuffer32942",
    "rebuffer33008",
    "rebuffer33014",
    "rebuffer33413",
    "rebuffer33420",
    "rebuffer33422",
    "rebuffer33430",
    "rebuffer33449",
    "rebuffer34030",
    "rebuffer34084",
    "rebuffer34111",
    "rebuffer34498",
    "rebuffer34499",
    "rebuffer34518",
    "rebuffer34654",
    "rebuffer34655",
    "rebuffer34656",
    "rebuffer34857",
    "rebuffer34863",
    "rebuffer40880",
    "rebuffer42331",
    "remap33510",
    "remap33536",
    "remap33650",
    "remap33651",
    "remap35095",
    "remap35096",
    "remap35097",
    "_093422_",
    "_093599_",
    "_093602_",
    "_101080_",
    "_111304_",
    "_111322_",
    "_111324_",
    "_118507_",
    "_136745_",
    "_138187_",
    "_142686_",
    "_142948_",
    "_143064_",
    "_147253_",
    "_169810_",
    "_178515_",
    "eco2_096605",
    "eco2_096606",
    "eco2_096614",
    "eco2_096655",
    "eco2_096837",
    "eco2_096964",
    "eco2_096978",
    "eco2_097510",
    "eco2_097526",
    "eco2_097688",
    "eco2_097993",
    "eco2_098133",
    "eco2_098191",
    "eco2_104157",
    "eco2_104204",
    "eco2_104385",
    "eco2_104386",
    "eco2_104609",
    "eco2_104677",
    "eco2_104836",
    "eco2_114229",
    "eco2_114244",
    "eco2_114345",
    "eco2_132834",
    "eco2_136183",
    "eco2_137098",
    "eco2_137322",
    "eco2_138700",
    "eco2_138707",
    "eco2_148445",
    "eco2_149028",
    "eco2_149601",
    "eco2_149952",
    "eco2_150602",
    "eco2_151604",
    "eco2_151885",
    "eco2_166174",
    "eco2_166175",
    "eco2_166179",
    "eco2_167874",
    "eco2_172333",
    "eco2_175286",
    "eco2_175942",
    "eco2_178431",
    "eco2_181468",
    "eco2_182119",
    "eco2_183073",
    "eco2_183960",
    "eco2_184663",
    "eco2_185647",
    "fanout43296",
    "fanout43313",
    "g_slot[1].u_slot.u_update.a_re[0]$_DFFE_PP_",
    "g_slot[2].u_slot.g_context[2].right[17]$_DFF_PP0_",
    "g_slot[2].u_slot.u_update.a_re[0]$_DFFE_PP_",
    "g_slot[2].u_slot.u_update.a_re[13]$_DFFE_PP_",
    "g_slot[2].u_slot.u_update.a_re[15]$_DFFE_PP_",
    "g_slot[2].u_slot.u_update.a_re[3]$_DFFE_PP_",
    "g_slot[2].u_slot.u_update.a_re[5]$_DFFE_PP_",
    "g_slot[2].u_slot.u_update.step[4]$_DFFE_PP0P_",
    "g_slot[2].u_slot.u_update.u_multiply.product[11]$_DFF_P_",
    "g_slot[3].u_slot.g_context[0].left[14]$_DFF_PP0_",
    "g_slot[3].u_slot.g_context[0].left[15]$_DFF_PP0_",
    "g_slot[3].u_slot.g_context[2].right[18]$_DFF_PP0_",
    "g_slot[4].u_slot.g_context[1].right[34]$_DFF_PP0_",
    "g_slot[4].u_slot.g_context[3].right[34]$_DFF_PP0_",
    "g_slot[4].u_slot.u_update.vote_work[1]$_DFFE_PP_",
    "input18726",
    "load_slew32478",
    "load_slew36094",
    "rebuffer20355",
    "rebuffer20398",
    "rebuffer20549",
    "rebuffer21415",
    "rebuffer21878",
    "rebuffer21880",
    "rebuffer22220",
    "rebuffer24164",
    "rebuffer24609",
    "rebuffer25970",
    "rebuffer27977",
    "rebuffer28202",
    "rebuffer28254",
    "rebuffer28331",
    "rebuffer28338",
    "rebuffer28681",
    "rebuffer29178",
    "rebuffer32596",
    "rebuffer32625",
    "rebuffer36678",
    "rebuffer36679",
    "rebuffer36739",
    "rebuffer38676",
    "rebuffer40085",
    "rebuffer40088",
    "rebuffer40105",
    "rebuffer40107",
    "rebuffer40123",
    "rebuffer40164",
    "rebuffer40258",
    "rebuffer40283",
    "rebuffer40412",
    "rebuffer40433",
    "rebuffer40864",
    "rebuffer40869",
    "rebuffer40908",
    "rebuffer41882",
    "rebuffer42609",
    "rebuffer42729",
    "rebuffer42735",
    "rebuffer42737",
    "rebuffer42743",
    "rebuffer42763",
    "rebuffer42768",
    "rebuffer42773",
    "rebuffer42914",
    "rebuffer42990",
    "rebuffer43211",
    "remap39252",
    "u_input.gap[42]$_DFFE_PP0P_",
    "u_locator.u_match.slot[2]$_DFFE_PP0P_",
    "eco2_clock_leaf_18",
    "eco2_clock_leaf_3",
    "eco2_clock_leaf_6",
    "g_slot[0].u_slot.u_update.partner_weak$_DFFE_PP_",
    "g_slot[0].u_slot.u_update.sign_clear$_DFFE_PP_",
    "g_slot[1].u_slot.u_update.partner_weak$_DFFE_PP_",
    "g_slot[1].u_slot.u_update.sign_clear$_DFFE_PP_",
    "g_slot[2].u_slot.u_update.partner_weak$_DFFE_PP_",
    "g_slot[2].u_slot.u_update.sign_clear$_DFFE_PP_",
    "g_slot[3].u_slot.u_update.partner_weak$_DFFE_PP_",
    "g_slot[3].u_slot.u_update.sign_clear$_DFFE_PP_",
    "g_slot[4].u_slot.u_update.partner_weak$_DFFE_PP_",
    "g_slot[4].u_slot.u_update.sign_clear$_DFFE_PP_",
    "eco3_clock_leaf_1",
    "eco3_clock_leaf_2",
    "eco3_clock_leaf_3",
    "eco3_clock_leaf_4",
    "eco3_clock_leaf_5",
]

[[mode]]
name = "func"
sdc = ["build/eco3/tree/constraints/pyrite_aci.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco3/tree/constraints/pyrite_aci_shift.sdc"]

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
