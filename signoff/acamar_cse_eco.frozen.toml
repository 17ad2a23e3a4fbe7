# written by eco/frozen.py from the ECO stage's list of removed cells, the new registers and gates, and the renamed gates; do not edit
[frozen]
except = [
  "_3215_",
  "_3218_",
  "_3219_",
  "_3220_",
  "_3221_",
  "_3224_",
  "_3225_",
  "_3226_",
  "_3227_",
  "_3228_",
  "_3229_",
  "_3230_",
  "_3231_",
  "_3232_",
  "_3233_",
  "_3235_",
  "_3236_",
  "_3237_",
  "_3238_",
  "_3239_",
  "_3240_",
  "_3241_",
  "_3242_",
  "_3243_",
  "_3244_",
  "_3245_",
  "_3246_",
  "_3247_",
  "_3248_",
  "_3249_",
  "_3250_",
  "_3251_",
  "_3252_",
  "_3253_",
  "_3254_",
  "_3255_",
  "_3256_",
  "_3257_",
  "_3258_",
  "_3259_",
  "_3260_",
  "_3261_",
  "_3262_",
  "_3263_",
  "_3264_",
  "_3265_",
  "_3362_",
  "_3363_",
  "_3364_",
  "_3365_",
  "_3566_",
  "_3567_",
  "_3568_",
  "_3648_",
  "_3651_",
  "_3652_",
  "_3654_",
  "_3657_",
  "_3658_",
  "_3659_",
  "_3660_",
  "_3661_",
  "_3662_",
  "_3663_",
  "_3664_",
  "_3665_",
  "ahb._181_",
  "ahb._204_",
  "ahb.clockgate$_20",
  "ahb.clockgate$_21",
  "ahb.clockgate$_22",
  "ahb.clockgate$_23",
  "ahb.clockgate$_24",
  "ahb.clockgate$_25",
  "ahb.drop_count[0]$_SDFFE_PP0P_",
  "ahb.drop_count[10]$_SDFFE_PP0P_",
  "ahb.drop_count[11]$_SDFFE_PP0P_",
  "ahb.drop_count[12]$_SDFFE_PP0P_",
  "ahb.drop_count[13]$_SDFFE_PP0P_",
  "ahb.drop_count[14]$_SDFFE_PP0P_",
  "ahb.drop_count[15]$_SDFFE_PP0P_",
  "ahb.drop_count[1]$_SDFFE_PP0P_",
  "ahb.drop_count[2]$_SDFFE_PP0P_",
  "ahb.drop_count[3]$_SDFFE_PP0P_",
  "ahb.drop_count[4]$_SDFFE_PP0P_",
  "ahb.drop_count[5]$_SDFFE_PP0P_",
  "ahb.drop_count[6]$_SDFFE_PP0P_",
  "ahb.drop_count[7]$_SDFFE_PP0P_",
  "ahb.drop_count[8]$_SDFFE_PP0P_",
  "ahb.drop_count[9]$_SDFFE_PP0P_",
  "ahb.irq_status_range$_SDFFE_PP0P_",
  "ahb.phase_address[0]$_DFFE_PP_",
  "ahb.phase_address[10]$_DFFE_PP_",
  "ahb.phase_address[11]$_DFFE_PP_",
  "ahb.phase_address[1]$_DFFE_PP_",
  "ahb.phase_address[2]$_DFFE_PP_",
  "ahb.phase_address[3]$_DFFE_PP_",
  "ahb.phase_address[4]$_DFFE_PP_",
  "ahb.phase_address[5]$_DFFE_PP_",
  "ahb.phase_address[6]$_DFFE_PP_",
  "ahb.phase_address[7]$_DFFE_PP_",
  "ahb.phase_address[8]$_DFFE_PP_",
  "ahb.phase_address[9]$_DFFE_PP_",
  "ahb.phase_size_ok$_DFFE_PP_",
  "ahb.phase_write$_DFFE_PP_",
  "atom_in._0440_",
  "atom_in._0441_",
  "atom_in._0443_",
  "atom_in._0444_",
  "atom_in._0445_",
  "atom_in._0447_",
  "atom_in._0448_",
  "atom_in._0450_",
  "atom_in._0451_",
  "atom_in._0453_",
  "atom_in._0454_",
  "atom_in._0456_",
  "atom_in._0457_",
  "atom_in._0459_",
  "atom_in._0460_",
  "atom_in._0462_",
  "atom_in._0463_",
  "atom_in._0465_",
  "atom_in._0466_",
  "atom_in._0468_",
  "atom_in._0469_",
  "atom_in._0471_",
  "atom_in._0472_",
  "atom_in._0474_",
  "atom_in._0475_",
  "atom_in._0477_",
  "atom_in._0478_",
  "atom_in._0480_",
  "atom_in._0481_",
  "atom_in._0483_",
  "atom_in._0484_",
  "atom_in._0486_",
  "atom_in._0487_",
  "atom_in._0489_",
  "atom_in._0490_",
  "atom_in._0492_",
  "atom_in._0493_",
  "atom_in._0495_",
  "atom_in._0496_",
  "atom_in._0498_",
  "atom_in._0499_",
  "atom_in._0501_",
  "atom_in._0502_",
  "atom_in._0504_",
  "atom_in._0505_",
  "atom_in._0507_",
  "atom_in._0508_",
  "atom_in._0510_",
  "atom_in._0511_",
  "atom_in._0513_",
  "atom_in._0514_",
  "atom_in._0516_",
  "atom_in._0517_",
  "atom_in._0519_",
  "atom_in._0520_",
  "atom_in._0549_",
  "atom_in._0550_",
  "atom_in._0552_",
  "atom_in._0553_",
  "atom_in._0555_",
  "atom_in._0556_",
  "atom_in._0558_",
  "atom_in._0559_",
  "atom_in._0561_",
  "atom_in._0562_",
  "atom_in._0564_",
  "atom_in._0565_",
  "atom_in._0567_",
  "atom_in._0568_",
  "atom_in._0570_",
  "atom_in._0571_",
  "atom_in._0573_",
  "atom_in._0574_",
  "atom_in._0576_",
  "atom_in._0577_",
  "atom_in._0579_",
  "atom_in._0580_",
  "atom_in._0582_",
  "atom_in._0583_",
  "atom_in._0585_",
  "atom_in._0586_",
  "atom_in._0588_",
  "atom_in._0589_",
  "atom_in._0591_",
  "atom_in._0592_",
  "atom_in._0594_",
  "atom_in._0595_",
  "atom_in._0597_",
  "atom_in._0598_",
  "atom_in._0600_",
  "atom_in._0601_",
  "atom_in._0603_",
  "atom_in._0604_",
  "atom_in._0606_",
  "atom_in._0607_",
  "atom_in._0609_",
  "atom_in._0610_",
  "atom_in._0612_",
  "atom_in._0613_",
  "atom_in._0615_",
  "atom_in._0616_",
  "atom_in._0618_",
  "atom_in._0619_",
  "atom_in._0621_",
  "atom_in._0622_",
  "atom_in._0624_",
  "atom_in._0625_",
  "atom_in._0627_",
  "atom_in._0628_",
  "atom_in._0630_",
  "atom_in._0631_",
  "atom_in._0633_",
  "atom_in._0634_",
  "atom_in._0636_",
  "atom_in._0637_",
  "atom_in._0639_",
  "atom_in._0640_",
  "atom_in._0642_",
  "atom_in._0643_",
  "atom_in._0645_",
  "atom_in._0646_",
  "atom_in._0648_",
  "atom_in._0649_",
  "atom_in._0651_",
  "atom_in._0652_",
  "atom_in._0654_",
  "atom_in._0655_",
  "atom_in._0657_",
  "atom_in._0658_",
  "atom_in._0660_",
  "atom_in._0661_",
  "atom_in._0663_",
  "atom_in._0664_",
  "atom_in._0666_",
  "atom_in._0667_",
  "atom_in._0669_",
  "atom_in._0670_",
  "atom_in._0672_",
  "atom_in._0673_",
  "atom_in._0675_",
  "atom_in._0676_",
  "atom_in._0678_",
  "atom_in._0679_",
  "atom_in._0681_",
  "atom_in._0682_",
  "atom_in._0684_",
  "atom_in._0685_",
  "atom_in._0687_",
  "atom_in._0688_",
  "atom_in._0690_",
  "atom_in._0691_",
  "atom_in._0693_",
  "atom_in._0694_",
  "atom_in._0696_",
  "atom_in._0697_",
  "atom_in._0699_",
  "atom_in._0700_",
  "atom_in._0702_",
  "atom_in._0703_",
  "atom_in._0705_",
  "atom_in._0706_",
  "atom_in._0708_",
  "atom_in._0709_",
  "atom_in._0711_",
  "atom_in._0712_",
  "atom_in._0714_",
  "atom_in._0715_",
  "atom_in._0716_",
  "atom_in._0718_",
  "atom_in._0719_",
  "atom_in._0721_",
  "atom_in._0722_",
  "atom_in._0782_",
  "atom_in._0783_",
  "atom_in._0784_",
  "atom_in._0785_",
  "atom_in._0786_",
  "atom_in.head_outside$_DFFE_PP_",
  "atom_in.second_outside$_DFFE_PP_",
  "ctrl._182_",
  "ctrl._183_",
  "ctrl._184_",
  "ctrl._186_",
  "ctrl._187_",
  "ctrl._189_",
  "ctrl._191_",
  "ctrl._193_",
  "ctrl._195_",
  "ctrl._197_",
  "ctrl._199_",
  "ctrl._201_",
  "ctrl._202_",
  "ctrl._203_",
  "ctrl._204_",
  "ctrl._206_",
  "ctrl._207_",
  "ctrl._208_",
  "ctrl._209_",
  "ctrl._210_",
  "ctrl._211_",
  "ctrl._212_",
  "ctrl._213_",
  "ctrl._215_",
  "ctrl._216_",
  "ctrl._218_",
  "ctrl._219_",
  "ctrl._221_",
  "ctrl._222_",
  "ctrl._223_",
  "ctrl._225_",
  "ctrl._226_",
  "ctrl._228_",
  "ctrl._229_",
  "ctrl._230_",
  "ctrl._232_",
  "ctrl._233_",
  "ctrl._234_",
  "ctrl._236_",
  "ctrl._237_",
  "ctrl._239_",
  "ctrl._240_",
  "ctrl._241_",
  "ctrl._242_",
  "ctrl._243_",
  "ctrl._245_",
  "ctrl._246_",
  "ctrl._248_",
  "ctrl._249_",
  "ctrl._250_",
  "ctrl._251_",
  "ctrl._252_",
  "ctrl._253_",
  "ctrl._254_",
  "ctrl._256_",
  "ctrl._258_",
  "ctrl._259_",
  "ctrl._260_",
  "ctrl._261_",
  "ctrl._262_",
  "ctrl._264_",
  "ctrl._265_",
  "ctrl._266_",
  "ctrl._267_",
  "ctrl._269_",
  "ctrl._270_",
  "ctrl._272_",
  "ctrl._273_",
  "ctrl.done_drops[0]$_DFFE_PP_",
  "ctrl.done_drops[10]$_DFFE_PP_",
  "ctrl.done_drops[11]$_DFFE_PP_",
  "ctrl.done_drops[12]$_DFFE_PP_",
  "ctrl.done_drops[13]$_DFFE_PP_",
  "ctrl.done_drops[14]$_DFFE_PP_",
  "ctrl.done_drops[15]$_DFFE_PP_",
  "ctrl.done_drops[1]$_DFFE_PP_",
  "ctrl.done_drops[2]$_DFFE_PP_",
  "ctrl.done_drops[3]$_DFFE_PP_",
  "ctrl.done_drops[4]$_DFFE_PP_",
  "ctrl.done_drops[5]$_DFFE_PP_",
  "ctrl.done_drops[6]$_DFFE_PP_",
  "ctrl.done_drops[7]$_DFFE_PP_",
  "ctrl.done_drops[8]$_DFFE_PP_",
  "ctrl.done_drops[9]$_DFFE_PP_",
  "ctrl.drop_count[0]$_DFFE_PP_",
  "ctrl.drop_count[10]$_DFFE_PP_",
  "ctrl.drop_count[11]$_DFFE_PP_",
  "ctrl.drop_count[12]$_DFFE_PP_",
  "ctrl.drop_count[13]$_DFFE_PP_",
  "ctrl.drop_count[14]$_DFFE_PP_",
  "ctrl.drop_count[15]$_DFFE_PP_",
  "ctrl.drop_count[1]$_DFFE_PP_",
  "ctrl.drop_count[2]$_DFFE_PP_",
  "ctrl.drop_count[3]$_DFFE_PP_",
  "ctrl.drop_count[4]$_DFFE_PP_",
  "ctrl.drop_count[5]$_DFFE_PP_",
  "ctrl.drop_count[6]$_DFFE_PP_",
  "ctrl.drop_count[7]$_DFFE_PP_",
  "ctrl.drop_count[8]$_DFFE_PP_",
  "ctrl.drop_count[9]$_DFFE_PP_",
  "eco_ahb.clockgate$_5",
  "eco_ahb.clockgate$_6",
  "eco_ahb.clockgate$_7",
  "eco_ctrl.clockgate$_1",
  "eco_ctrl.clockgate$_2",
  "eco_ctrl.clockgate$_3",
  "fanout3087",
  "fanout3369",
  "fanout3370",
  "fanout3371",
  "fanout3525",
  "fanout3662",
  "fanout3663",
  "fanout3664",
  "hold5626",
  "hold5629",
  "hold5688",
  "hold5994",
  "hold5995",
  "hold5996",
  "hold5997",
  "hold5998",
  "hold5999",
  "hold6000",
  "hold6001",
  "hold6002",
  "hold6008",
  "hold6009",
  "hold6010",
  "hold6011",
  "hold6012",
  "hold6022",
  "hold6023",
  "hold6030",
  "hold6031",
  "hold6041",
  "hold6042",
  "hold6051",
  "hold6052",
  "hold6057",
  "hold6058",
  "hold6063",
  "hold6064",
  "hold6071",
  "hold6072",
  "hold6073",
  "hold6074",
  "hold6087",
  "hold6088",
  "hold6095",
  "hold6096",
  "hold6097",
  "hold6098",
  "hold6099",
  "hold6100",
  "hold6101",
  "hold6102",
  "hold6103",
  "hold6104",
  "hold6107",
  "hold6108",
  "hold6111",
  "hold6112",
  "hold6115",
  "hold6116",
  "hold6121",
  "hold6122",
  "hold6123",
  "hold6124",
  "hold6127",
  "hold6128",
  "hold6131",
  "hold6132",
  "hold6135",
  "hold6136",
  "hold6137",
  "hold6138",
  "hold6139",
  "hold6140",
  "hold6145",
  "hold6146",
  "hold6149",
  "hold6150",
  "hold6153",
  "hold6154",
  "hold6155",
  "hold6156",
  "hold6157",
  "hold6158",
  "hold6159",
  "hold6160",
  "hold6161",
  "hold6162",
  "hold6173",
  "hold6174",
  "hold6175",
  "hold6176",
  "hold6177",
  "hold6178",
  "hold6189",
  "hold6190",
  "hold6193",
  "hold6194",
  "hold6201",
  "hold6202",
  "hold6207",
  "hold6208",
  "hold6219",
  "hold6220",
  "hold6223",
  "hold6224",
  "hold6225",
  "hold6226",
  "hold6229",
  "hold6230",
  "hold6231",
  "hold6232",
  "hold6233",
  "hold6234",
  "hold6239",
  "hold6240",
  "hold6241",
  "hold6242",
  "hold6245",
  "hold6246",
  "hold6265",
  "hold6266",
  "hold6267",
  "hold6268",
  "hold6271",
  "hold6272",
  "hold6273",
  "hold6274",
  "hold6283",
  "hold6284",
  "hold6285",
  "hold6286",
  "hold6287",
  "hold6288",
  "hold6289",
  "hold6290",
  "hold6291",
  "hold6292",
  "hold6293",
  "hold6294",
  "hold6297",
  "hold6298",
  "hold6299",
  "hold6300",
  "hold6301",
  "hold6302",
  "hold6303",
  "hold6304",
  "hold6307",
  "hold6308",
  "hold6309",
  "hold6310",
  "hold6311",
  "hold6312",
  "hold6313",
  "hold6314",
  "hold6327",
  "hold6328",
  "hold6333",
  "hold6334",
  "hold6337",
  "hold6338",
  "hold6349",
  "hold6350",
  "hold6371",
  "hold6372",
  "hold6413",
  "hold6414",
  "hold6451",
  "hold6452",
  "hold6467",
  "hold6468",
  "hold6491",
  "hold6492",
  "hold6518",
  "hold6519",
  "hold6520",
  "hold6521",
  "hold6765",
  "hold6796",
  "hold6873",
  "hold6942",
  "hold7029",
  "hold7067",
  "hold7096",
  "hold7609",
  "hold7666",
  "hold7695",
  "hold7699",
  "hold7885",
  "hold7888",
  "hold7892",
  "hold7959",
  "hold7968",
  "hold8068",
  "hold8093",
  "hold8130",
  "hold8163",
  "hold8479",
  "hold8485",
  "hold8493",
  "hold8543",
  "hold8565",
  "hold8592",
  "hold8624",
  "hold8639",
  "hold8803",
  "hold8826",
  "hold8903",
  "rebuffer2084",
  "rebuffer2263",
  "rebuffer2264",
  "rebuffer2265",
  "rebuffer2266",
  "rebuffer2267",
  "rebuffer2268",
  "rebuffer2269",
  "rebuffer2270",
  "rebuffer2271",
  "rebuffer2272",
  "rebuffer4358",
  "remap4425",
  "remap4427",
  "remap4428",
  "scan_lockup_1",
  "table_clock_gate._02_",
  "weight._2420_",
  "weight._2421_",
  "weight._2422_",
  "weight._2423_",
  "weight._2424_",
  "weight._2425_",
  "weight._2426_",
  "weight._2427_",
  "weight._2430_",
  "weight._2432_",
  "weight._2434_",
  "weight._2436_",
  "weight._2437_",
  "weight._2479_",
]
reason = "released logic that drives nothing once the changed cones are copied in, buffers of the scan paths that the restitched chains no longer use, the new registers and the copies of released gates that clock some of them, which are new sinks of the released clock tree, and clock gates renamed to the names that 1.1 synthesis gives them, each under its old and its new name and with the cells that it clocks"
