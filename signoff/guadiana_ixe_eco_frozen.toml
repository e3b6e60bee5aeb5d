# ----------------------------------------------------------------------------
# guadiana_ixe_eco_frozen.toml
# Frozen layout of the release 1.2 ECO
# ----------------------------------------------------------------------------

# Written by scripts/eco_frozen.py from the start and final DEF
# (1575 cells removed, 2904 added). Do not edit.

[frozen]
start  = "build/guadiana_ixe/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_077446_",
    "_077448_",
    "_077459_",
    "_080430_",
    "_085402_",
    "_085403_",
    "_085404_",
    "_085420_",
    "_085425_",
    "_087209_",
    "_087210_",
    "_098552_",
    "_098731_",
    "_098794_",
    "_112038_",
    "_112039_",
    "_112426_",
    "_112461_",
    "_112463_",
    "_112464_",
    "_112465_",
    "_112466_",
    "_112467_",
    "_112468_",
    "_112469_",
    "_112470_",
    "_112471_",
    "_112472_",
    "_112473_",
    "_112474_",
    "_112518_",
    "_116693_",
    "_116917_",
    "_116919_",
    "_116932_",
    "_116933_",
    "_116934_",
    "_116935_",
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
    "_116960_",
    "_116961_",
    "_116962_",
    "_116963_",
    "_116964_",
    "_116965_",
    "_116966_",
    "_116967_",
    "_116968_",
    "_116970_",
    "_116971_",
    "_116972_",
    "_116973_",
    "_116974_",
    "_116976_",
    "_116977_",
    "_116980_",
    "_116981_",
    "_116982_",
    "_116983_",
    "_116984_",
    "_116985_",
    "_116988_",
    "_116989_",
    "_116990_",
    "_116991_",
    "_116992_",
    "_116993_",
    "_116994_",
    "_116995_",
    "_116997_",
    "_116998_",
    "_117000_",
    "_117001_",
    "_117002_",
    "_117005_",
    "_117006_",
    "_117008_",
    "_117009_",
    "_117010_",
    "_117011_",
    "_117012_",
    "_117013_",
    "_117015_",
    "_117016_",
    "_117017_",
    "_117018_",
    "_117019_",
    "_117021_",
    "_117022_",
    "_117023_",
    "_117024_",
    "_117026_",
    "_117027_",
    "_117028_",
    "_117029_",
    "_117030_",
    "_117031_",
    "_117033_",
    "_117034_",
    "_117035_",
    "_117036_",
    "_117038_",
    "_117039_",
    "_117040_",
    "_117041_",
    "_117042_",
    "_117043_",
    "_117044_",
    "_117045_",
    "_117046_",
    "_117047_",
    "_117048_",
    "_117049_",
    "_117050_",
    "_117051_",
    "_117052_",
    "_117053_",
    "_117054_",
    "_117056_",
    "_117057_",
    "_117058_",
    "_117059_",
    "_117060_",
    "_117061_",
    "_117062_",
    "_117063_",
    "_117064_",
    "_117065_",
    "_117066_",
    "_117067_",
    "_117068_",
    "_117069_",
    "_117070_",
    "_117071_",
    "_117072_",
    "_117074_",
    "_117075_",
    "_117077_",
    "_117079_",
    "_117080_",
    "_117081_",
    "_117082_",
    "_117084_",
    "_117086_",
    "_117087_",
    "_117088_",
    "_117089_",
    "_117090_",
    "_117091_",
    "_117092_",
    "_117093_",
    "_117094_",
    "_117096_",
    "_117098_",
    "_117099_",
    "_117100_",
    "_117102_",
    "_117103_",
    "_117104_",
    "_117105_",
    "_117106_",
    "_117109_",
    "_117110_",
    "_117111_",
    "_117112_",
    "_117113_",
    "_117115_",
    "_117116_",
    "_117117_",
    "_117118_",
    "_117120_",
    "_117122_",
    "_117124_",
    "_117125_",
    "_117126_",
    "_117127_",
    "_117128_",
    "_117130_",
    "_117131_",
    "_117132_",
    "_117133_",
    "_117134_",
    "_117135_",
    "_117136_",
    "_117137_",
    "_117138_",
    "_117140_",
    "_117141_",
    "_117142_",
    "_117143_",
    "_117144_",
    "_117146_",
    "_117147_",
    "_117148_",
    "_117149_",
    "_117150_",
    "_117151_",
    "_117152_",
    "_117153_",
    "_117154_",
    "_117155_",
    "_117156_",
    "_117157_",
    "_117158_",
    "_117160_",
    "_117161_",
    "_117162_",
    "_117164_",
    "_117165_",
    "_117166_",
    "_117167_",
    "_117168_",
    "_117169_",
    "_117477_",
    "_117478_",
    "_117479_",
    "_117480_",
    "_117483_",
    "_117485_",
    "_117486_",
    "_117487_",
    "_117489_",
    "_117491_",
    "_117492_",
    "_117493_",
    "_117494_",
    "_117495_",
    "_117496_",
    "_117497_",
    "_117498_",
    "_117499_",
    "_117500_",
    "_117501_",
    "_117502_",
    "_117503_",
    "_117504_",
    "_117505_",
    "_117506_",
    "_117507_",
    "_117508_",
    "_117509_",
    "_117510_",
    "_117511_",
    "_117513_",
    "_117514_",
    "_117515_",
    "_117516_",
    "_117517_",
    "_117518_",
    "_117520_",
    "_117521_",
    "_117522_",
    "_117523_",
    "_117524_",
    "_117525_",
    "_117526_",
    "_117527_",
    "_117528_",
    "_117529_",
    "_117530_",
    "_117531_",
    "_117532_",
    "_117533_",
    "_117534_",
    "_117535_",
    "_117536_",
    "_117538_",
    "_117539_",
    "_117540_",
    "_117541_",
    "_117542_",
    "_117543_",
    "_117544_",
    "_117545_",
    "_117546_",
    "_117547_",
    "_117548_",
    "_117549_",
    "_117550_",
    "_117551_",
    "_117552_",
    "_117553_",
    "_117554_",
    "_117555_",
    "_117556_",
    "_117557_",
    "_117558_",
    "_117559_",
    "_117560_",
    "_117561_",
    "_117562_",
    "_117563_",
    "_117564_",
    "_117565_",
    "_117566_",
    "_117567_",
    "_117568_",
    "_117569_",
    "_117570_",
    "_117571_",
    "_117572_",
    "_117573_",
    "_117574_",
    "_117575_",
    "_117576_",
    "_117577_",
    "_117578_",
    "_117579_",
    "_117580_",
    "_117581_",
    "_117582_",
    "_117583_",
    "_117584_",
    "_117585_",
    "_117586_",
    "_117587_",
    "_117588_",
    "_117589_",
    "_117590_",
    "_117591_",
    "_117592_",
    "_117593_",
    "_117594_",
    "_117595_",
    "_117596_",
    "_117597_",
    "_117598_",
    "_117599_",
    "_117600_",
    "_117601_",
    "_117602_",
    "_117603_",
    "_117604_",
    "_117605_",
    "_117606_",
    "_117607_",
    "_117608_",
    "_117609_",
    "_117610_",
    "_117611_",
    "_117612_",
    "_117613_",
    "_117614_",
    "_117615_",
    "_117616_",
    "_117617_",
    "_117618_",
    "_117619_",
    "_117620_",
    "_117621_",
    "_117622_",
    "_117623_",
    "_117624_",
    "_117625_",
    "_117626_",
    "_117627_",
    "_117628_",
    "_117629_",
    "_117630_",
    "_117631_",
    "_117632_",
    "_117633_",
    "_117634_",
    "_117635_",
    "_117636_",
    "_117637_",
    "_117638_",
    "_117639_",
    "_117640_",
    "_117641_",
    "_117642_",
    "_117643_",
    "_117644_",
    "_117645_",
    "_118984_",
    "_118985_",
    "_118986_",
    "_118987_",
    "_118988_",
    "_118989_",
    "_118990_",
    "_118991_",
    "_118992_",
    "_118993_",
    "_118994_",
    "_118995_",
    "_118996_",
    "_118997_",
    "_118998_",
    "_118999_",
    "_119000_",
    "_119001_",
    "_119002_",
    "_119003_",
    "_119004_",
    "_119005_",
    "_119006_",
    "_119007_",
    "_119008_",
    "_119009_",
    "_119010_",
    "_119011_",
    "_119012_",
    "_119013_",
    "_119014_",
    "_119015_",
    "_119016_",
    "_119017_",
    "_119018_",
    "_119019_",
    "_119020_",
    "_119021_",
    "_119022_",
    "_119023_",
    "_119024_",
    "_119025_",
    "_119026_",
    "_119027_",
    "_119028_",
    "_119029_",
    "_119030_",
    "_119031_",
    "_119032_",
    "_119033_",
    "_119034_",
    "_119035_",
    "_119036_",
    "_119037_",
    "_119038_",
    "_119039_",
    "_119040_",
    "_119041_",
    "_119042_",
    "_119043_",
    "_119044_",
    "_119045_",
    "_119046_",
    "_119047_",
    "_119048_",
    "_119049_",
    "_119829_",
    "_119830_",
    "_119835_",
    "_119836_",
    "_119837_",
    "_119838_",
    "_119839_",
    "_119840_",
    "_119841_",
    "_119843_",
    "_119844_",
    "_119845_",
    "_119846_",
    "_119847_",
    "_119848_",
    "_119849_",
    "_119850_",
    "_119851_",
    "_119853_",
    "_119855_",
    "_119856_",
    "_119857_",
    "_119858_",
    "_119859_",
    "_119860_",
    "_119861_",
    "_119867_",
    "_119868_",
    "_119869_",
    "_119870_",
    "_119871_",
    "_119872_",
    "_119873_",
    "_119874_",
    "_119876_",
    "_119968_",
    "_119969_",
    "_119970_",
    "_119971_",
    "_119972_",
    "_119973_",
    "_119974_",
    "_119976_",
    "_119979_",
    "_119980_",
    "_119981_",
    "_119982_",
    "_119983_",
    "_119984_",
    "_119985_",
    "_119988_",
    "_119989_",
    "_119990_",
    "_119991_",
    "_119995_",
    "_119996_",
    "_119997_",
    "_119998_",
    "_119999_",
    "_120003_",
    "_120010_",
    "_120011_",
    "_120012_",
    "_120013_",
    "_120017_",
    "_120018_",
    "_120019_",
    "_120020_",
    "_120021_",
    "_120022_",
    "_120023_",
    "_120024_",
    "_120025_",
    "_120027_",
    "_120028_",
    "_120030_",
    "_120031_",
    "_120032_",
    "_120033_",
    "_120034_",
    "_120035_",
    "_120036_",
    "_120038_",
    "_120039_",
    "_120040_",
    "_120041_",
    "_120042_",
    "_120043_",
    "_120045_",
    "_120046_",
    "_120049_",
    "_120050_",
    "_120051_",
    "_120052_",
    "_120053_",
    "_120054_",
    "_120055_",
    "_120056_",
    "_120057_",
    "_120058_",
    "_120059_",
    "_120060_",
    "_120061_",
    "_120062_",
    "_120063_",
    "_120064_",
    "_120065_",
    "_120066_",
    "_120067_",
    "_120068_",
    "_120069_",
    "_120070_",
    "_120071_",
    "_120072_",
    "_120075_",
    "_120079_",
    "_120080_",
    "_120081_",
    "_120082_",
    "_120478_",
    "_121137_",
    "_121657_",
    "_121659_",
    "_121724_",
    "_122168_",
    "_123010_",
    "_123011_",
    "_123012_",
    "_123013_",
    "_123014_",
    "_123015_",
    "_123016_",
    "_123017_",
    "_123018_",
    "_123019_",
    "_123020_",
    "_123021_",
    "_123022_",
    "_123023_",
    "_123024_",
    "_123025_",
    "_123026_",
    "_123027_",
    "_123028_",
    "_123029_",
    "_123030_",
    "_123031_",
    "_123032_",
    "_123033_",
    "_123036_",
    "_123037_",
    "_123038_",
    "_123039_",
    "_123040_",
    "_123041_",
    "_123125_",
    "_123126_",
    "_123127_",
    "_123613_",
    "_123614_",
    "_123615_",
    "_123616_",
    "_123717_",
    "_123718_",
    "_123719_",
    "_123720_",
    "_123721_",
    "_123722_",
    "_123723_",
    "_123727_",
    "_123729_",
    "_123731_",
    "_123732_",
    "_123752_",
    "_123753_",
    "_123754_",
    "_123755_",
    "_123756_",
    "_123757_",
    "_123758_",
    "_123759_",
    "_123760_",
    "_123761_",
    "_123762_",
    "_123763_",
    "_123764_",
    "_123765_",
    "_123766_",
    "_123767_",
    "_123768_",
    "_124378_",
    "_124379_",
    "_124485_",
    "_124486_",
    "_124487_",
    "_124488_",
    "_124490_",
    "_124491_",
    "_124492_",
    "_124493_",
    "_124494_",
    "_124495_",
    "_124496_",
    "_124497_",
    "_124498_",
    "_124499_",
    "_124500_",
    "_124502_",
    "_124504_",
    "_124506_",
    "_124507_",
    "_124508_",
    "_124509_",
    "_124510_",
    "_124511_",
    "_124512_",
    "_124513_",
    "_124514_",
    "_124515_",
    "_124516_",
    "_124517_",
    "_124518_",
    "_124519_",
    "_124520_",
    "_124522_",
    "_124523_",
    "_124524_",
    "_124525_",
    "_124526_",
    "_124527_",
    "_124528_",
    "_124529_",
    "_124530_",
    "_124532_",
    "_124533_",
    "_124534_",
    "_124536_",
    "_124537_",
    "_124539_",
    "_124540_",
    "_124542_",
    "_124543_",
    "_124545_",
    "_124546_",
    "_124547_",
    "_124548_",
    "_124550_",
    "_124551_",
    "_124553_",
    "_124554_",
    "_124556_",
    "_124557_",
    "_124558_",
    "_124559_",
    "_124560_",
    "_124561_",
    "_124562_",
    "_124563_",
    "_124564_",
    "_124565_",
    "_124566_",
    "_124567_",
    "_124568_",
    "_124569_",
    "_124570_",
    "_124571_",
    "_124572_",
    "_124574_",
    "_124575_",
    "_124576_",
    "_124577_",
    "_124578_",
    "_124579_",
    "_124580_",
    "_124581_",
    "_124582_",
    "_124583_",
    "_124584_",
    "_124586_",
    "_124587_",
    "_124589_",
    "_124590_",
    "_124591_",
    "_124592_",
    "_124593_",
    "_124594_",
    "_124595_",
    "_124596_",
    "_124600_",
    "_124602_",
    "_124603_",
    "_124604_",
    "_124607_",
    "_124608_",
    "_124609_",
    "_124610_",
    "_124611_",
    "_124682_",
    "_124683_",
    "_124684_",
    "_124685_",
    "_124686_",
    "_124689_",
    "_124690_",
    "_124691_",
    "_124692_",
    "_125375_",
    "_125376_",
    "_125377_",
    "_125379_",
    "_125606_",
    "_125607_",
    "_125608_",
    "_125615_",
    "_125649_",
    "_125650_",
    "_125651_",
    "_125652_",
    "_125939_",
    "_125942_",
    "_125943_",
    "_125944_",
    "_125945_",
    "_125948_",
    "_125951_",
    "_125952_",
    "_125970_",
    "_125972_",
    "_125973_",
    "_125974_",
    "_125975_",
    "_125976_",
    "_125977_",
    "_125978_",
    "_125979_",
    "_125980_",
    "_125981_",
    "_125982_",
    "_125983_",
    "_125984_",
    "_125985_",
    "_125986_",
    "_125987_",
    "_125988_",
    "_125989_",
    "_125990_",
    "_125991_",
    "_125992_",
    "_125993_",
    "_125994_",
    "_125995_",
    "_125996_",
    "_125997_",
    "_125998_",
    "_125999_",
    "_126000_",
    "_126001_",
    "_126002_",
    "_126003_",
    "_126004_",
    "_126005_",
    "_126006_",
    "_126007_",
    "_126008_",
    "_126169_",
    "_126170_",
    "_126171_",
    "_126939_",
    "_126940_",
    "_127135_",
    "_127136_",
    "_127137_",
    "_127138_",
    "_127139_",
    "_127140_",
    "_127141_",
    "_127142_",
    "_127143_",
    "_127144_",
    "_127882_",
    "_127886_",
    "_127887_",
    "_127888_",
    "_127889_",
    "_127890_",
    "_127891_",
    "_127892_",
    "_127893_",
    "_127894_",
    "_127895_",
    "_127896_",
    "_127897_",
    "_127898_",
    "_127899_",
    "_127900_",
    "_127901_",
    "_127902_",
    "_127903_",
    "_127904_",
    "_127905_",
    "_127906_",
    "_127907_",
    "_127908_",
    "_127909_",
    "_127910_",
    "_127911_",
    "_127912_",
    "_127913_",
    "_127914_",
    "_127915_",
    "_127916_",
    "_127917_",
    "_127918_",
    "_127919_",
    "_127920_",
    "_127921_",
    "_127922_",
    "_127923_",
    "_127924_",
    "_127925_",
    "_128713_",
    "_128714_",
    "_128715_",
    "_128718_",
    "_128719_",
    "_128721_",
    "_128723_",
    "_128724_",
    "_128726_",
    "_128727_",
    "_128728_",
    "_128729_",
    "_128730_",
    "_128731_",
    "_128732_",
    "_128733_",
    "_128734_",
    "_128736_",
    "_128737_",
    "_128739_",
    "_128740_",
    "_128741_",
    "_128742_",
    "_128743_",
    "_128745_",
    "_128746_",
    "_128747_",
    "_128748_",
    "_128749_",
    "_128750_",
    "_128751_",
    "_128756_",
    "_128758_",
    "_128759_",
    "_128760_",
    "_128761_",
    "_128762_",
    "_128763_",
    "_128764_",
    "_128765_",
    "_128766_",
    "_128767_",
    "_128768_",
    "_128769_",
    "_128770_",
    "_128771_",
    "_128772_",
    "_128773_",
    "_128774_",
    "_128775_",
    "_128776_",
    "_128777_",
    "_128779_",
    "_128780_",
    "_128781_",
    "_128782_",
    "_128783_",
    "_128784_",
    "_128785_",
    "_128786_",
    "_128787_",
    "_128790_",
    "_128791_",
    "_128792_",
    "_128793_",
    "_128794_",
    "_128795_",
    "_128797_",
    "_128798_",
    "_128799_",
    "_128800_",
    "_128801_",
    "_128802_",
    "_128803_",
    "_128804_",
    "_128805_",
    "_128806_",
    "_128808_",
    "_128809_",
    "_128810_",
    "_128811_",
    "_128812_",
    "_128813_",
    "_128814_",
    "_128815_",
    "_128816_",
    "_128818_",
    "_128819_",
    "_128820_",
    "_128821_",
    "_128822_",
    "_128823_",
    "_128825_",
    "_128826_",
    "_128827_",
    "_128829_",
    "_128830_",
    "_128831_",
    "_128832_",
    "_128833_",
    "_128834_",
    "_128835_",
    "_128836_",
    "_128837_",
    "_128838_",
    "_128839_",
    "_128840_",
    "_128841_",
    "_128842_",
    "_128843_",
    "_128844_",
    "_128845_",
    "_128847_",
    "_128848_",
    "_128849_",
    "_128850_",
    "_128851_",
    "_128853_",
    "_128854_",
    "_128855_",
    "_128856_",
    "_128857_",
    "_128858_",
    "_128859_",
    "_128860_",
    "_128862_",
    "_128864_",
    "_128865_",
    "_128866_",
    "_128867_",
    "_128871_",
    "_128872_",
    "_128873_",
    "_128874_",
    "_128875_",
    "_128876_",
    "_128877_",
    "_128878_",
    "_128879_",
    "_128880_",
    "_128881_",
    "_128882_",
    "_128883_",
    "_128885_",
    "_128886_",
    "_128887_",
    "_128888_",
    "_128889_",
    "_128890_",
    "_128891_",
    "_128892_",
    "_128893_",
    "_128894_",
    "_128895_",
    "_128896_",
    "_128897_",
    "_128898_",
    "_128899_",
    "_128900_",
    "_128901_",
    "_128903_",
    "_128904_",
    "_128905_",
    "_128906_",
    "_128908_",
    "_128909_",
    "_128910_",
    "_128912_",
    "_128913_",
    "_128914_",
    "_128915_",
    "_128916_",
    "_128917_",
    "_128918_",
    "_128919_",
    "_128921_",
    "_128922_",
    "_128923_",
    "_128925_",
    "_128926_",
    "_128927_",
    "_128928_",
    "_128932_",
    "_128934_",
    "_128935_",
    "_128936_",
    "_128937_",
    "_128940_",
    "_128941_",
    "_128942_",
    "_128945_",
    "_128947_",
    "_128948_",
    "_128949_",
    "_128950_",
    "_128953_",
    "_128955_",
    "_128959_",
    "_128960_",
    "_128961_",
    "_128962_",
    "_128964_",
    "_128965_",
    "_128966_",
    "_128967_",
    "_128968_",
    "_128970_",
    "_128973_",
    "_128975_",
    "_128976_",
    "_128978_",
    "_128979_",
    "_128980_",
    "_128982_",
    "_128983_",
    "_128985_",
    "_128986_",
    "_128987_",
    "_128988_",
    "_128989_",
    "_128990_",
    "_128991_",
    "_128992_",
    "_128993_",
    "_128994_",
    "_128995_",
    "_128996_",
    "_128997_",
    "_128998_",
    "_128999_",
    "_129000_",
    "_129001_",
    "_129002_",
    "_129003_",
    "_129004_",
    "_129007_",
    "_129008_",
    "_129009_",
    "_129011_",
    "_129012_",
    "_129013_",
    "_129014_",
    "_129015_",
    "_129017_",
    "_129019_",
    "_129021_",
    "_129023_",
    "_129024_",
    "_129027_",
    "_129028_",
    "_129029_",
    "_129030_",
    "_129031_",
    "_129032_",
    "_129033_",
    "_129034_",
    "_129035_",
    "_129037_",
    "_129038_",
    "_129039_",
    "_129040_",
    "_129042_",
    "_129044_",
    "_129046_",
    "_129053_",
    "_129054_",
    "_129274_",
    "_129275_",
    "_129276_",
    "_129277_",
    "_129820_",
    "_129821_",
    "_129822_",
    "_129823_",
    "_129824_",
    "_129858_",
    "_129866_",
    "_129867_",
    "_129869_",
    "_129870_",
    "_129877_",
    "_129878_",
    "_129879_",
    "_129881_",
    "_129882_",
    "_129883_",
    "_129884_",
    "_129885_",
    "_129886_",
    "_129888_",
    "_129889_",
    "_129890_",
    "_129892_",
    "_129893_",
    "_129894_",
    "_129895_",
    "_129897_",
    "_130027_",
    "_130030_",
    "_130031_",
    "_130154_",
    "_130155_",
    "_130156_",
    "_130157_",
    "_130158_",
    "_130159_",
    "_130160_",
    "_130161_",
    "_130166_",
    "_130167_",
    "_130168_",
    "_130169_",
    "_130170_",
    "_130171_",
    "_130172_",
    "_130173_",
    "_130174_",
    "_130175_",
    "_130176_",
    "_130177_",
    "_130178_",
    "_130179_",
    "_130180_",
    "_130181_",
    "_130182_",
    "_130183_",
    "_130184_",
    "_130185_",
    "_130186_",
    "_130187_",
    "_130265_",
    "_130266_",
    "_130267_",
    "_130268_",
    "_130269_",
    "_130270_",
    "_130271_",
    "_130272_",
    "_130273_",
    "_130274_",
    "_130275_",
    "_130276_",
    "_130277_",
    "_130278_",
    "_130279_",
    "_130280_",
    "_130281_",
    "_130288_",
    "hold19590",
    "rebuffer1063",
    "rebuffer1070",
    "rebuffer11642",
    "rebuffer11643",
    "rebuffer11709",
    "rebuffer11776",
    "rebuffer11798",
    "rebuffer11799",
    "rebuffer11814",
    "rebuffer11990",
    "rebuffer11991",
    "rebuffer11992",
    "rebuffer11993",
    "rebuffer12038",
    "rebuffer12039",
    "rebuffer12040",
    "rebuffer13896",
    "rebuffer13941",
    "rebuffer13942",
    "rebuffer13955",
    "rebuffer13956",
    "rebuffer13959",
    "rebuffer13981",
    "rebuffer13982",
    "rebuffer14014",
    "rebuffer14015",
    "rebuffer14021",
    "rebuffer1407",
    "rebuffer1650",
    "rebuffer1784",
    "rebuffer1878",
    "rebuffer1969",
    "rebuffer250",
    "rebuffer271",
    "rebuffer272",
    "rebuffer283",
    "rebuffer318",
    "rebuffer334",
    "rebuffer6531",
    "rebuffer6532",
    "rebuffer6644",
    "rebuffer8235",
    "rebuffer8588",
    "rebuffer8589",
    "rebuffer8590",
    "rebuffer8599",
    "rebuffer8600",
    "rebuffer8603",
    "rebuffer8615",
    "rebuffer8840",
    "rebuffer9004",
    "rebuffer9007",
    "rebuffer9011",
    "rebuffer9030",
    "rebuffer9031",
    "rebuffer9032",
    "rebuffer9034",
    "rebuffer9042",
    "rebuffer9060",
    "rebuffer9062",
    "rebuffer9472",
    "rebuffer9487",
    "rebuffer9489",
    "rebuffer9493",
    "rebuffer9828",
    "rebuffer9862",
    "rebuffer9863",
    "rebuffer9865",
    "rebuffer9866",
    "rebuffer9990",
    "remap14917",
    "remap14918",
    "remap14919",
    "remap14920",
    "remap14921",
    "remap14922",
    "remap14923",
    "remap14924",
    "remap14927",
    "remap14928",
    "remap14937",
    "remap14938",
    "remap14939",
    "remap14940",
    "remap14941",
    "remap14942",
    "remap14943",
    "remap14954",
    "remap14955",
    "remap14956",
    "remap14957",
    "remap14958",
    "remap14959",
    "remap14960",
    "remap14961",
    "remap14962",
    "remap14963",
    "remap14964",
    "remap14965",
    "remap14966",
    "remap14967",
    "remap14968",
    "remap14969",
    "remap14970",
    "remap14971",
    "remap14972",
    "remap15000",
    "remap15001",
    "remap15002",
    "remap15003",
    "remap15004",
    "remap15005",
    "remap15006",
    "remap15007",
    "remap15008",
    "remap15009",
    "remap15010",
    "remap15011",
    "remap15012",
    "remap15013",
    "remap15014",
    "remap15015",
    "remap15036",
    "remap15037",
    "remap15054",
    "remap15055",
    "remap15056",
    "remap15057",
    "remap15058",
    "remap15059",
    "remap15060",
    "remap15061",
    "remap15069",
    "remap15070",
    "remap15071",
    "remap15072",
    "remap15073",
    "remap15079",
    "remap15080",
    "remap15081",
    "remap15082",
    "remap15101",
    "remap15102",
    "remap15103",
    "remap15104",
    "remap15105",
    "remap15106",
    "remap15107",
    "remap15113",
    "remap15114",
    "remap15115",
    "remap15116",
    "remap15117",
    "remap15118",
    "remap15119",
    "remap15120",
    "remap15121",
    "remap15122",
    "remap15123",
    "remap15124",
    "remap15125",
    "remap15128",
    "remap15141",
    "remap15142",
    "remap15143",
    "remap15144",
    "remap15145",
    "remap15146",
    "remap15147",
    "remap15150",
    "remap15151",
    "remap15152",
    "remap15153",
    "remap15154",
    "remap15155",
    "remap15182",
    "remap15183",
    "remap15184",
    "remap15185",
    "remap15186",
    "remap15187",
    "remap15188",
    "remap15189",
    "remap15190",
    "remap15191",
    "remap15192",
    "remap15193",
    "remap15194",
    "remap15195",
    "remap15196",
    "remap15197",
    "remap15198",
    "remap15201",
    "remap15202",
    "remap15203",
    "remap15204",
    "remap15205",
    "remap15206",
    "remap15207",
    "remap15208",
    "remap15243",
    "remap15251",
    "remap15252",
    "remap15253",
    "remap15254",
    "remap15255",
    "remap15256",
    "remap15257",
    "remap15258",
    "remap15259",
    "remap15260",
    "remap15261",
    "remap15262",
    "remap15263",
    "remap15264",
    "remap15265",
    "remap15266",
    "remap15292",
    "remap15293",
    "remap15294",
    "remap15299",
    "remap15306",
    "remap15307",
    "remap15308",
    "remap15311",
    "remap15312",
    "remap15346",
    "remap15347",
    "remap15351",
    "remap15352",
    "remap15353",
    "remap15354",
    "remap15355",
    "remap15360",
    "remap15361",
    "remap15362",
    "remap15363",
    "remap15368",
    "remap15369",
    "remap15393",
    "remap15394",
    "remap15395",
    "remap15396",
    "remap15399",
    "remap15400",
    "remap15402",
    "remap15403",
    "remap15410",
    "remap15411",
    "remap15412",
    "remap15413",
    "remap15414",
    "remap15415",
    "remap15416",
    "remap15417",
    "remap15418",
    "remap15419",
    "remap15420",
    "remap15421",
    "remap15422",
    "remap15423",
    "remap15424",
    "remap15425",
    "remap15426",
    "remap15429",
    "remap15430",
    "remap15431",
    "remap15432",
    "remap15433",
    "remap15434",
    "remap15435",
    "remap15436",
    "remap15437",
    "remap15438",
    "remap15439",
    "remap15440",
    "remap15441",
    "remap15442",
    "remap15443",
    "remap15444",
    "remap15445",
    "remap15446",
    "remap15447",
    "remap15448",
    "remap15449",
    "remap15450",
    "remap15451",
    "remap15452",
    "remap15453",
    "remap15454",
    "remap15455",
    "remap15456",
    "remap15459",
    "remap15460",
    "remap15461",
    "remap15462",
    "remap15463",
    "remap15464",
    "remap15465",
    "remap15466",
    "remap15467",
    "remap15468",
    "remap15469",
    "remap15470",
    "remap15471",
    "remap15472",
    "remap15473",
    "remap15474",
    "remap15475",
    "remap15482",
    "remap15483",
    "remap15484",
    "remap15485",
    "remap15486",
    "remap15487",
    "remap15490",
    "remap15491",
    "remap15492",
    "remap15493",
    "remap15494",
    "remap15495",
    "remap15496",
    "remap15497",
    "remap15498",
    "remap15499",
    "remap15500",
    "remap15501",
    "remap15502",
    "remap15503",
    "remap15504",
    "remap15505",
    "remap15506",
    "remap15507",
    "remap15508",
    "remap15509",
    "remap15510",
    "remap15511",
    "remap15512",
    "remap15513",
    "remap15514",
    "remap15515",
    "remap15516",
    "remap15517",
    "remap15518",
    "remap15519",
    "remap15520",
]
reason = "gates of the changed cones, and buffers on them, that the ECO swept as dead"
