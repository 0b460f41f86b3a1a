# written by flow/eco_patch.tcl: the cells that ECO 1 removes, and its new registers
[frozen]
except = [
    "_111177_",
    "_111266_",
    "_123948_",
    "_148698_",
    "_148699_",
    "_148700_",
    "_148701_",
    "_148702_",
    "_148703_",
    "_148704_",
    "_148705_",
    "_148706_",
    "_148707_",
    "_148708_",
    "_148709_",
    "_148710_",
    "_148711_",
    "_148712_",
    "_148713_",
    "_148714_",
    "_148715_",
    "_148716_",
    "_148717_",
    "_148718_",
    "_148719_",
    "_148720_",
    "_148721_",
    "_148722_",
    "_148723_",
    "_148724_",
    "_148725_",
    "_148726_",
    "_148727_",
    "_148728_",
    "_148729_",
    "_148730_",
    "_148731_",
    "_148732_",
    "_148733_",
    "_148734_",
    "_148735_",
    "_148736_",
    "_148737_",
    "_148738_",
    "_148739_",
    "_148740_",
    "_148741_",
    "_148742_",
    "_148743_",
    "_148744_",
    "_148745_",
    "_148746_",
    "_148747_",
    "_167772_",
    "_167773_",
    "_167774_",
    "_167775_",
    "_167776_",
    "_167777_",
    "_167778_",
    "_167779_",
    "_167780_",
    "_167781_",
    "_167782_",
    "_167783_",
    "_167784_",
    "_167785_",
    "_167786_",
    "_167788_",
    "_167789_",
    "_167790_",
    "_167791_",
    "_167792_",
    "_167793_",
    "_167794_",
    "_167795_",
    "_167796_",
    "_167797_",
    "_167798_",
    "_167799_",
    "_167800_",
    "_167801_",
    "_167803_",
    "_167804_",
    "_167805_",
    "_167806_",
    "_167807_",
    "_167808_",
    "_167810_",
    "_167811_",
    "_167812_",
    "_167813_",
    "_167814_",
    "_167815_",
    "_167816_",
    "_167817_",
    "_167818_",
    "_167820_",
    "_167821_",
    "_167822_",
    "_167823_",
    "_167824_",
    "_167825_",
    "_167826_",
    "_167827_",
    "_167828_",
    "_167829_",
    "_167830_",
    "_167832_",
    "_167833_",
    "_167834_",
    "_167835_",
    "_167836_",
    "_167837_",
    "_167838_",
    "_167840_",
    "_167841_",
    "_167842_",
    "_167843_",
    "_167844_",
    "_167845_",
    "_167846_",
    "_167847_",
    "_167848_",
    "_167849_",
    "_167850_",
    "_167851_",
    "_167852_",
    "_167853_",
    "_167855_",
    "_167856_",
    "_167857_",
    "_167858_",
    "_167859_",
    "_167860_",
    "_167861_",
    "_167862_",
    "_167863_",
    "_167864_",
    "_167865_",
    "_167866_",
    "_167867_",
    "_167868_",
    "_167870_",
    "_167871_",
    "_167872_",
    "_167873_",
    "_167874_",
    "_167875_",
    "_167876_",
    "_167877_",
    "_167878_",
    "_167879_",
    "_167880_",
    "_167881_",
    "_167882_",
    "_167883_",
    "_167884_",
    "_167885_",
    "_167886_",
    "_167887_",
    "_167888_",
    "_167889_",
    "_167890_",
    "_167891_",
    "_167893_",
    "_167894_",
    "_167895_",
    "_167896_",
    "_167897_",
    "_167898_",
    "_167899_",
    "_167900_",
    "_167901_",
    "_167902_",
    "_167903_",
    "_167904_",
    "_167905_",
    "_167906_",
    "_167907_",
    "_167908_",
    "_167911_",
    "_167912_",
    "_167913_",
    "_167914_",
    "_167916_",
    "_167917_",
    "_167918_",
    "_167919_",
    "_167921_",
    "_167922_",
    "_167923_",
    "_180617_",
    "_180618_",
    "_180619_",
    "_180620_",
    "_180621_",
    "_180622_",
    "_180623_",
    "_180624_",
    "_180625_",
    "_180627_",
    "_180628_",
    "_180629_",
    "_180630_",
    "_180631_",
    "_180632_",
    "_180633_",
    "_180635_",
    "_180636_",
    "_180637_",
    "_180638_",
    "_180639_",
    "_181837_",
    "_181838_",
    "_181839_",
    "_181840_",
    "_181841_",
    "_181842_",
    "_181843_",
    "_186710_",
    "_186711_",
    "_186713_",
    "_186715_",
    "hold42201",
    "hold42202",
    "hold42449",
    "hold42687",
    "hold42688",
    "hold42689",
    "hold42690",
    "place26767",
    "place26768",
    "axil_regs.clear_discards$_SDFF_PN0_",
    "axil_regs.clear_drops$_SDFF_PN0_",
    "tracker_seq.clear_discards_seen$_SDFF_PN0_",
    "tracker_seq.clear_drops_seen$_SDFF_PN0_",
    "tracker_seq.counted[0]$_SDFF_PN0_",
    "tracker_seq.counted[1]$_SDFF_PN0_",
    "tracker_seq.counted[2]$_SDFF_PN0_",
    "tracker_seq.counted[3]$_SDFF_PN0_",
]
