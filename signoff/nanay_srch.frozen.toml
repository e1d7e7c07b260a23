# Written by scripts/frozen_except.py from build/base/build/nanay_srch/route.def and the patched layout.
[frozen]
start = "build/base/build/nanay_srch/route.def"
keep = ["placement", "pins", "pin_order", "outline"]
except = [
  "_29344_",
  "_29345_",
  "_38846_",
  "_38847_",
  "_38850_",
  "_38852_",
  "_38853_",
  "_38856_",
  "_38858_",
  "_38861_",
  "_38862_",
  "_38901_",
  "_38902_",
  "_38903_",
  "_38919_",
  "_38920_",
  "_38921_",
  "_38924_",
  "_38925_",
  "_38926_",
  "_38927_",
  "_38928_",
  "_38929_",
  "_38930_",
  "_38931_",
  "_38932_",
  "_38937_",
  "_38939_",
  "_38950_",
  "_38952_",
  "_38953_",
  "_38954_",
  "_38957_",
  "_38958_",
  "_38966_",
  "_38967_",
  "_38968_",
  "_38969_",
  "_38970_",
  "_38971_",
  "_38973_",
  "_38974_",
  "_38981_",
  "_38982_",
  "_38983_",
  "_38984_",
  "_38985_",
  "_38986_",
  "_38992_",
  "_38993_",
  "_38994_",
  "_38995_",
  "_38996_",
  "_39001_",
  "_39002_",
  "_39004_",
  "_39005_",
  "_39010_",
  "_39011_",
  "_39012_",
  "_39013_",
  "_39014_",
  "_39017_",
  "_39018_",
  "_39019_",
  "_39020_",
  "_39021_",
  "_39027_",
  "_39028_",
  "_39029_",
  "_39030_",
  "_39031_",
  "_39032_",
  "_39033_",
  "_39039_",
  "_39040_",
  "_39044_",
  "_39045_",
  "_39046_",
  "_39048_",
  "_39049_",
  "_39055_",
  "_39056_",
  "_39057_",
  "_39058_",
  "_39059_",
  "_39061_",
  "_39062_",
  "_39063_",
  "_39064_",
  "_39065_",
  "_39069_",
  "_39070_",
  "_39071_",
  "_39072_",
  "_39073_",
  "_39078_",
  "_39079_",
  "_39080_",
  "_39081_",
  "_39082_",
  "_39101_",
  "_39102_",
  "_39103_",
  "_39104_",
  "_39118_",
  "_39119_",
  "_39120_",
  "_39121_",
  "_39127_",
  "_39128_",
  "_39129_",
  "_39130_",
  "_39131_",
  "_39136_",
  "_39137_",
  "_39138_",
  "_39139_",
  "_39140_",
  "_39144_",
  "_39145_",
  "_39146_",
  "_39147_",
  "_39148_",
  "_39153_",
  "_39154_",
  "_39155_",
  "_39156_",
  "_39157_",
  "_39162_",
  "_39163_",
  "_39164_",
  "_39165_",
  "_39170_",
  "_39171_",
  "_39172_",
  "_39173_",
  "_39174_",
  "_39177_",
  "_39178_",
  "_39179_",
  "_39180_",
  "_39181_",
  "_39184_",
  "_39185_",
  "_39186_",
  "_39187_",
  "_39191_",
  "_39192_",
  "_39193_",
  "_39194_",
  "_39195_",
  "_39196_",
  "_39199_",
  "_39200_",
  "_39201_",
  "_39202_",
  "_39203_",
  "_39207_",
  "_39208_",
  "_39209_",
  "_39213_",
  "_39214_",
  "_39215_",
  "_39216_",
  "_39217_",
  "_39223_",
  "_39224_",
  "_39225_",
  "_39226_",
  "_39227_",
  "_39228_",
  "_39233_",
  "_39234_",
  "_39236_",
  "_39237_",
  "_39238_",
  "_39243_",
  "_39244_",
  "_39245_",
  "_39246_",
  "_39247_",
  "_39248_",
  "_39250_",
  "_39251_",
  "_39252_",
  "_39253_",
  "_39259_",
  "_39262_",
  "_39263_",
  "_39265_",
  "_39266_",
  "_39267_",
  "_39272_",
  "_39273_",
  "_39274_",
  "_39276_",
  "_39278_",
  "_39279_",
  "_39283_",
  "_39284_",
  "_39285_",
  "_39289_",
  "_39291_",
  "_39292_",
  "_39295_",
  "_39296_",
  "_39297_",
  "_39299_",
  "_39300_",
  "_39301_",
  "_39305_",
  "_39306_",
  "_39307_",
  "_39309_",
  "_39310_",
  "_39311_",
  "_39315_",
  "_39316_",
  "_39317_",
  "_39319_",
  "_39320_",
  "_39321_",
  "_39322_",
  "_39323_",
  "_39324_",
  "_39325_",
  "_39326_",
  "_39327_",
  "_39328_",
  "_39329_",
  "_39330_",
  "_39331_",
  "_39332_",
  "_39333_",
  "_39334_",
  "_39335_",
  "_39336_",
  "_39337_",
  "_39338_",
  "_39339_",
  "_39340_",
  "_39342_",
  "_39343_",
  "_39344_",
  "_39345_",
  "_39346_",
  "_39347_",
  "_39348_",
  "_39349_",
  "_39611_",
  "_39612_",
  "_39618_",
  "_39619_",
  "_39621_",
  "_39622_",
  "_39623_",
  "_39630_",
  "_39631_",
  "_39632_",
  "_39633_",
  "_39634_",
  "_39635_",
  "_39636_",
  "_39637_",
  "_39639_",
  "_39640_",
  "_39641_",
  "_39642_",
  "_39643_",
  "_39644_",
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
  "_39656_",
  "_39657_",
  "_39658_",
  "_39765_",
  "_39766_",
  "_39767_",
  "_39768_",
  "_39769_",
  "_39770_",
  "_39771_",
  "_39772_",
  "_39773_",
  "_39774_",
  "_39775_",
  "_39776_",
  "_39777_",
  "_39778_",
  "_39779_",
  "_39780_",
  "_39781_",
  "_39782_",
  "_39783_",
  "_39784_",
  "_39785_",
  "_39786_",
  "_39787_",
  "_39788_",
  "_39789_",
  "_39790_",
  "_39791_",
  "_39792_",
  "_39793_",
  "_39794_",
  "_39840_",
  "_39841_",
  "_39844_",
  "_39845_",
  "_39846_",
  "_39847_",
  "_39848_",
  "_39849_",
  "_39850_",
  "_39851_",
  "_39852_",
  "_39853_",
  "_39854_",
  "_39855_",
  "_39856_",
  "_39857_",
  "_39858_",
  "_39859_",
  "_39860_",
  "_39861_",
  "_39862_",
  "_39863_",
  "_39864_",
  "_39865_",
  "_39866_",
  "_39867_",
  "_43584_",
  "_43585_",
  "_43586_",
  "_43587_",
  "_43588_",
  "_43589_",
  "_43590_",
  "_43591_",
  "_43592_",
  "_43593_",
  "_43594_",
  "_43595_",
  "_43596_",
  "_43597_",
  "_43598_",
  "_43599_",
  "_43600_",
  "_43601_",
  "_43602_",
  "_43603_",
  "_43604_",
  "_43605_",
  "_43606_",
  "_43607_",
  "_43608_",
  "_43609_",
  "_43610_",
  "_43611_",
  "_43612_",
  "_43613_",
  "_43614_",
  "_43615_",
  "_44996_",
  "_44997_",
  "_44998_",
  "_44999_",
  "_45000_",
  "_45001_",
  "_49414_",
  "_49415_",
  "_49416_",
  "_49419_",
  "_49420_",
  "_49424_",
  "_49425_",
  "_49427_",
  "_49428_",
  "_49429_",
  "_49430_",
  "_49434_",
  "_49435_",
  "_49437_",
  "_49438_",
  "_49441_",
  "_49442_",
  "_49443_",
  "_49444_",
  "_49447_",
  "_49448_",
  "_49449_",
  "_49450_",
  "_49453_",
  "_49454_",
  "_49455_",
  "_49456_",
  "_49459_",
  "_49461_",
  "_49462_",
  "_49463_",
  "_49466_",
  "_49467_",
  "_49469_",
  "_49470_",
  "_49473_",
  "_49474_",
  "_49475_",
  "_49476_",
  "_49479_",
  "_49480_",
  "_49481_",
  "_49482_",
  "_49485_",
  "_49486_",
  "_49487_",
  "_49488_",
  "_49491_",
  "_49492_",
  "_49493_",
  "_49494_",
  "_49497_",
  "_49498_",
  "_49499_",
  "_49500_",
  "_49503_",
  "_49504_",
  "_49505_",
  "_49506_",
  "_49508_",
  "_49509_",
  "_49510_",
  "_49511_",
  "_49588_",
  "_49589_",
  "_49590_",
  "_49591_",
  "_49592_",
  "_49593_",
  "_49594_",
  "_49595_",
  "_49596_",
  "_49597_",
  "_49598_",
  "_49599_",
  "_49600_",
  "_49601_",
  "_49602_",
  "_49603_",
  "_49604_",
  "_49605_",
  "_49606_",
  "_49607_",
  "_49608_",
  "_49609_",
  "_49610_",
  "_49611_",
  "_49612_",
  "_49613_",
  "_49614_",
  "_49615_",
  "_49616_",
  "_49617_",
  "_49618_",
  "_49619_",
  "_50029_",
  "_50030_",
  "_50031_",
  "_50032_",
  "_50033_",
  "_50034_",
  "_50035_",
  "_50036_",
  "_50037_",
  "_50038_",
  "_50039_",
  "_50040_",
  "_50041_",
  "_50042_",
  "_50043_",
  "_50044_",
  "_50045_",
  "_50046_",
  "_50047_",
  "_50048_",
  "_50049_",
  "_50050_",
  "_50051_",
  "_50052_",
  "_50053_",
  "_50054_",
  "_50055_",
  "_50056_",
  "_50057_",
  "_50058_",
  "_50059_",
  "_50060_",
  "_50364_",
  "_50366_",
  "_50367_",
  "_50473_",
  "_50474_",
  "_50475_",
  "_50476_",
  "_50477_",
  "_50478_",
  "_50479_",
  "_50480_",
  "_50481_",
  "_50482_",
  "_50483_",
  "_50484_",
  "_50485_",
  "_50486_",
  "_50487_",
  "_50488_",
  "_50489_",
  "_50490_",
  "_50491_",
  "_50492_",
  "_50493_",
  "_50494_",
  "_50495_",
  "_50496_",
  "_50497_",
  "_50498_",
  "_50499_",
  "_50500_",
  "_50501_",
  "_50502_",
  "_50503_",
  "_50504_",
  "_50505_",
  "_50506_",
  "_50507_",
  "_50508_",
  "_50509_",
  "_50510_",
  "_50511_",
  "_50512_",
  "_50513_",
  "_50514_",
  "_50515_",
  "_50516_",
  "_50517_",
  "_50518_",
  "_50519_",
  "_50520_",
  "_50521_",
  "_50522_",
  "_50523_",
  "_50845_",
  "_50846_",
  "_51285_",
  "_51286_",
  "_51287_",
  "_51288_",
  "_51291_",
  "_51300_",
  "_52607_",
  "_52608_",
  "_52645_",
  "_52656_",
  "_52657_",
  "_52658_",
  "_52659_",
  "_52661_",
  "_52662_",
  "_52663_",
  "_52664_",
  "_52666_",
  "_52667_",
  "_52668_",
  "_52670_",
  "_52671_",
  "_52672_",
  "_52674_",
  "_52675_",
  "_52676_",
  "_52677_",
  "_52679_",
  "_52680_",
  "_52681_",
  "_52683_",
  "_52684_",
  "_52685_",
  "_52687_",
  "_52688_",
  "_52689_",
  "_52691_",
  "_52692_",
  "_52693_",
  "_52695_",
  "_52696_",
  "_52697_",
  "_52699_",
  "_52700_",
  "_52701_",
  "_52703_",
  "_52704_",
  "_52705_",
  "_52707_",
  "_52709_",
  "_52710_",
  "_52712_",
  "_52713_",
  "_52714_",
  "_52715_",
  "_52716_",
  "_52718_",
  "_52719_",
  "_52721_",
  "_52722_",
  "_52723_",
  "_52725_",
  "_52745_",
  "_52746_",
  "_52747_",
  "_52748_",
  "_52749_",
  "_52750_",
  "_52751_",
  "_52752_",
  "_52753_",
  "_52754_",
  "_52755_",
  "_52756_",
  "_52757_",
  "_52758_",
  "_52759_",
  "_52760_",
  "_52761_",
  "_52762_",
  "_52763_",
  "_52764_",
  "_52765_",
  "_52766_",
  "_52767_",
  "_52768_",
  "_52769_",
  "_52771_",
  "_52774_",
  "_52777_",
  "_52780_",
  "_52782_",
  "_52783_",
  "_52784_",
  "_52785_",
  "_52786_",
  "_52787_",
  "_52788_",
  "_52789_",
  "_52791_",
  "_52792_",
  "_52793_",
  "_52794_",
  "_52795_",
  "_52797_",
  "fanout10107",
  "fanout10109",
  "fanout10118",
  "fanout10120",
  "fanout10121",
  "fanout10126",
  "fanout10145",
  "fanout10148",
  "fanout8157",
  "fanout8160",
  "fanout9493",
  "rebuffer5427",
  "rebuffer5513",
  "rebuffer5514",
  "rebuffer5516",
  "rebuffer5517",
  "rebuffer5518",
  "rebuffer5519",
  "rebuffer5520",
  "rebuffer5521",
  "rebuffer5585",
  "rebuffer5586",
  "rebuffer5587",
  "rebuffer5621",
  "rebuffer5622",
  "rebuffer5623",
  "rebuffer5627",
  "rebuffer5628",
  "rebuffer5629",
  "rebuffer5630",
  "rebuffer5631",
  "rebuffer5632",
  "rebuffer5633",
  "rebuffer5634",
  "rebuffer5635",
  "rebuffer5637",
  "rebuffer5669",
  "rebuffer5670",
  "rebuffer5671",
  "rebuffer5672",
  "rebuffer5673",
  "rebuffer5674",
  "rebuffer5675",
  "rebuffer5676",
  "rebuffer5677",
  "rebuffer5678",
  "rebuffer5680",
  "rebuffer5681",
  "rebuffer5682",
  "rebuffer5709",
  "rebuffer5713",
  "rebuffer5714",
  "rebuffer5715",
  "rebuffer5740",
  "rebuffer5742",
  "rebuffer6137",
  "rebuffer6138",
  "rebuffer6139",
  "rebuffer6140",
  "rebuffer6169",
  "rebuffer6170",
  "rebuffer6171",
  "rebuffer6172",
  "rebuffer6173",
  "rebuffer6174",
  "rebuffer6175",
  "rebuffer7269",
  "rebuffer7281",
  "rebuffer9001",
  "rebuffer9002",
  "rebuffer9003",
  "rebuffer9016",
  "rebuffer9017",
  "rebuffer9018",
  "rebuffer9019",
  "rebuffer9095",
  "rebuffer9405",
  "rebuffer9406",
]
reason = "gates of the old logic that drove only the patched endpoints, left dead by the functional patch and removed by its sweep"
