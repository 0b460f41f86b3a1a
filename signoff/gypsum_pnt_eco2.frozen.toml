# written by flow/eco_patch.tcl: the cells that ECO 2 removes or moves, and its new registers
[frozen]
except = [
    "_124473_",
    "_124479_",
    "_146089_",
    "_181719_",
    "_181720_",
    "_181722_",
    "_181723_",
    "_181724_",
    "_181725_",
    "_181726_",
    "_181727_",
    "_181728_",
    "_181729_",
    "_181732_",
    "_181733_",
    "_181734_",
    "_181735_",
    "_181736_",
    "_181737_",
    "_181738_",
    "_181739_",
    "_181740_",
    "_181741_",
    "_181742_",
    "_181743_",
    "_181744_",
    "_181745_",
    "_181746_",
    "_181747_",
    "_181748_",
    "_181749_",
    "_181751_",
    "_181752_",
    "_181753_",
    "_181754_",
    "_181755_",
    "_181756_",
    "_181757_",
    "_181758_",
    "_181759_",
    "_181760_",
    "_181762_",
    "_181763_",
    "_181764_",
    "_181765_",
    "_181766_",
    "_181767_",
    "_181768_",
    "_181769_",
    "_181770_",
    "_181771_",
    "_181772_",
    "_181773_",
    "_181774_",
    "_181776_",
    "_181777_",
    "_181778_",
    "_181779_",
    "_181780_",
    "_181781_",
    "_181782_",
    "_181783_",
    "_181784_",
    "_181785_",
    "_181786_",
    "_181787_",
    "_181788_",
    "_181789_",
    "_181790_",
    "_181791_",
    "_181793_",
    "_181794_",
    "_181795_",
    "_181796_",
    "_181797_",
    "_181798_",
    "_181799_",
    "_181800_",
    "_181801_",
    "_181802_",
    "_181804_",
    "_181805_",
    "_181806_",
    "_181807_",
    "_181808_",
    "_181809_",
    "_181810_",
    "_181811_",
    "_181812_",
    "_181813_",
    "_181814_",
    "_181815_",
    "_181816_",
    "_181817_",
    "_181818_",
    "_181819_",
    "_181820_",
    "_181821_",
    "_181822_",
    "_181823_",
    "_181824_",
    "_181825_",
    "_181826_",
    "_181828_",
    "_181829_",
    "_181830_",
    "_181831_",
    "_181832_",
    "_181833_",
    "_181834_",
    "_181835_",
    "_181844_",
    "_181845_",
    "_181846_",
    "_181848_",
    "_181849_",
    "_181850_",
    "_181851_",
    "_181852_",
    "_181853_",
    "_181854_",
    "_181855_",
    "_181857_",
    "_181858_",
    "_181859_",
    "_181860_",
    "_181861_",
    "_181862_",
    "_181863_",
    "_181864_",
    "_181865_",
    "_181866_",
    "_181867_",
    "_181868_",
    "_181869_",
    "_181870_",
    "_181871_",
    "_181872_",
    "_181873_",
    "_181874_",
    "_181875_",
    "_181876_",
    "_181877_",
    "_181878_",
    "_181879_",
    "_181881_",
    "_181882_",
    "_181883_",
    "_181884_",
    "_181885_",
    "_181886_",
    "_181887_",
    "_181888_",
    "_181889_",
    "_181891_",
    "_181892_",
    "_181893_",
    "_181894_",
    "_181895_",
    "_181896_",
    "_181897_",
    "_181898_",
    "_181899_",
    "_181900_",
    "_181901_",
    "_181902_",
    "_181903_",
    "_181904_",
    "_181905_",
    "_181906_",
    "_181907_",
    "_181908_",
    "_181909_",
    "_181910_",
    "_181911_",
    "_181912_",
    "_181913_",
    "_181914_",
    "_181915_",
    "_181916_",
    "_181917_",
    "_181918_",
    "_181919_",
    "_181920_",
    "_181922_",
    "_181923_",
    "_181924_",
    "_181925_",
    "_181926_",
    "_181927_",
    "_181928_",
    "_181929_",
    "_181930_",
    "_181931_",
    "_181932_",
    "_181934_",
    "_181935_",
    "_181937_",
    "_181938_",
    "_181939_",
    "_181940_",
    "_181941_",
    "_181942_",
    "_181943_",
    "_181944_",
    "_181945_",
    "_181946_",
    "_181947_",
    "_181948_",
    "_181949_",
    "_181950_",
    "_181951_",
    "_181952_",
    "_181953_",
    "_181954_",
    "_181955_",
    "_181956_",
    "_181957_",
    "_181958_",
    "_181959_",
    "_181960_",
    "_181961_",
    "_181962_",
    "_181963_",
    "_181964_",
    "_181966_",
    "_181967_",
    "_181968_",
    "_181969_",
    "_181970_",
    "_181971_",
    "_181972_",
    "_181973_",
    "_181974_",
    "_181975_",
    "_181977_",
    "_181978_",
    "_181979_",
    "_181980_",
    "_181981_",
    "_181982_",
    "_181983_",
    "_181984_",
    "_181985_",
    "_181986_",
    "_181987_",
    "_181988_",
    "_181990_",
    "_181991_",
    "_181992_",
    "_181993_",
    "_181994_",
    "_181996_",
    "_181997_",
    "_181998_",
    "_181999_",
    "_182000_",
    "_182001_",
    "_182002_",
    "_182003_",
    "_182004_",
    "_182005_",
    "_182007_",
    "_182008_",
    "_182009_",
    "_182010_",
    "_182011_",
    "_182012_",
    "_182013_",
    "_182014_",
    "_182016_",
    "_182017_",
    "_182018_",
    "_182019_",
    "_182020_",
    "_182021_",
    "_182022_",
    "_182024_",
    "_182025_",
    "_182026_",
    "_182027_",
    "_182028_",
    "_182030_",
    "_182031_",
    "_182032_",
    "_182033_",
    "_182034_",
    "_182035_",
    "_182036_",
    "_182037_",
    "_182038_",
    "_182039_",
    "_182040_",
    "_182041_",
    "_182042_",
    "_182043_",
    "_182044_",
    "_182046_",
    "_182047_",
    "_182048_",
    "_182049_",
    "_182050_",
    "_182051_",
    "_182052_",
    "_182053_",
    "_182054_",
    "_182055_",
    "_182056_",
    "_182057_",
    "_182058_",
    "_182059_",
    "_182060_",
    "_182061_",
    "_182062_",
    "_182063_",
    "_182064_",
    "_182065_",
    "_182066_",
    "_182067_",
    "_182068_",
    "_182069_",
    "_182070_",
    "_182071_",
    "_182072_",
    "_182073_",
    "_182074_",
    "_182075_",
    "_182076_",
    "_182077_",
    "_182078_",
    "_182079_",
    "_182080_",
    "_182081_",
    "_182082_",
    "_182083_",
    "_182084_",
    "_182085_",
    "_182086_",
    "_182087_",
    "_182088_",
    "_182089_",
    "_182090_",
    "_182091_",
    "_182092_",
    "_182093_",
    "_182095_",
    "_182096_",
    "_182098_",
    "_182099_",
    "_182100_",
    "_182101_",
    "_182102_",
    "_182103_",
    "_182104_",
    "_182105_",
    "_182106_",
    "_182107_",
    "_182108_",
    "_182109_",
    "_182110_",
    "_182111_",
    "_182112_",
    "_182114_",
    "_182115_",
    "_182116_",
    "_182117_",
    "_182118_",
    "_182119_",
    "_184801_",
    "_184802_",
    "_184803_",
    "_184804_",
    "_184806_",
    "_184807_",
    "_185387_",
    "eco1_cell_104",
    "eco1_cell_12",
    "eco1_cell_3",
    "eco1_cell_300",
    "eco1_cell_301",
    "eco1_cell_302",
    "eco1_cell_303",
    "eco1_cell_304",
    "eco1_cell_305",
    "eco1_cell_306",
    "eco1_cell_307",
    "eco1_cell_308",
    "eco1_cell_309",
    "eco1_cell_310",
    "eco1_cell_311",
    "eco1_cell_312",
    "eco1_cell_313",
    "eco1_cell_314",
    "eco1_cell_326",
    "eco1_cell_4",
    "eco1_cell_5",
    "eco1_cell_6",
    "hold42158",
    "hold42159",
    "hold42160",
    "hold42161",
    "hold42162",
    "hold42163",
    "hold42164",
    "hold42165",
    "hold42166",
    "hold42167",
    "hold42168",
    "hold42171",
    "hold42172",
    "hold42173",
    "hold42174",
    "hold42175",
    "hold42176",
    "hold42177",
    "hold42178",
    "hold42179",
    "hold42180",
    "hold42181",
    "hold42182",
    "hold42183",
    "hold42184",
    "hold42185",
    "hold42186",
    "hold42187",
    "hold42188",
    "hold42191",
    "hold42192",
    "hold42193",
    "hold42194",
    "hold42195",
    "hold42196",
    "hold42197",
    "hold42198",
    "hold42199",
    "hold42200",
    "hold42203",
    "hold42204",
    "hold42207",
    "hold42208",
    "hold42209",
    "hold42210",
    "hold42211",
    "hold42212",
    "hold42213",
    "hold42214",
    "hold42215",
    "hold42216",
    "hold42217",
    "hold42218",
    "hold42219",
    "hold42220",
    "hold42221",
    "hold42222",
    "hold42223",
    "hold42224",
    "hold42225",
    "hold42226",
    "hold42227",
    "hold42228",
    "hold42229",
    "hold42230",
    "hold42231",
    "hold42232",
    "hold42233",
    "hold42234",
    "hold42235",
    "hold42236",
    "hold42237",
    "hold42238",
    "hold42239",
    "hold42240",
    "hold42241",
    "hold42242",
    "hold42243",
    "hold42244",
    "hold42245",
    "hold42246",
    "hold42247",
    "hold42248",
    "hold42249",
    "hold42250",
    "hold42251",
    "hold42252",
    "hold42253",
    "hold42254",
    "hold42255",
    "hold42256",
    "hold42257",
    "hold42258",
    "hold42259",
    "hold42260",
    "hold42261",
    "hold42262",
    "hold42263",
    "hold42264",
    "hold42265",
    "hold42266",
    "hold42267",
    "hold42268",
    "hold42269",
    "hold42270",
    "hold42271",
    "hold42272",
    "hold42273",
    "hold42274",
    "hold42275",
    "hold42276",
    "hold42277",
    "hold42278",
    "hold42279",
    "hold42280",
    "hold42281",
    "hold42282",
    "hold42283",
    "hold42284",
    "hold42285",
    "hold42286",
    "hold42287",
    "hold42288",
    "hold42289",
    "hold42290",
    "hold42291",
    "hold42292",
    "hold42293",
    "hold42294",
    "hold42295",
    "hold42296",
    "hold42297",
    "hold42298",
    "hold42299",
    "hold42300",
    "hold42301",
    "hold42302",
    "hold42303",
    "hold42304",
    "hold42305",
    "hold42306",
    "hold42307",
    "hold42308",
    "hold42309",
    "hold42310",
    "hold42311",
    "hold42312",
    "hold42313",
    "hold42314",
    "hold42315",
    "hold42316",
    "hold42318",
    "hold42319",
    "hold42321",
    "hold42322",
    "hold42323",
    "hold42324",
    "hold42326",
    "hold42328",
    "hold42330",
    "hold42331",
    "hold42336",
    "hold42338",
    "hold42382",
    "place21711",
    "place21712",
    "place21713",
    "place21714",
    "place21715",
    "place21716",
    "place21717",
    "place21718",
    "place21719",
    "place21720",
    "place21721",
    "place21937",
    "place21938",
    "place21939",
    "place21940",
    "place21941",
    "place21942",
    "place21943",
    "place21948",
    "place22192",
    "place22193",
    "place22194",
    "place22195",
    "place22196",
    "place22197",
    "place22198",
    "place22199",
    "place22347",
    "place22348",
    "place22349",
    "place22350",
    "place22351",
    "place22352",
    "wire33820",
    "wire33821",
    "place26801",
    "tap.busy_held$_DFFE_PP_",
    "tap.busy_sampled$_DFF_P_",
    "tap.done_held$_DFFE_PP_",
    "tap.done_sampled$_DFF_P_",
]
