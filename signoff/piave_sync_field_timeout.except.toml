# Frozen-check exceptions of the functional ECO
# Written by scripts/eco_except.tcl from the change's record
# (make eco_except); make eco stops when the layout no longer matches.

[frozen]
except = [
  # new registers, which are new sinks of the clock tree
  "u_core_regs.field_timeout[0]$_DFFE_PP0P_",
  "u_core_regs.field_timeout[1]$_DFFE_PP1P_",
  "u_core_regs.field_timeout[2]$_DFFE_PP0P_",
  "u_core_regs.field_timeout[3]$_DFFE_PP1P_",
  "u_core_regs.field_timeout[4]$_DFFE_PP1P_",
  "u_core_regs.field_timeout[5]$_DFFE_PP1P_",
  "u_core_regs.field_timeout[6]$_DFFE_PP0P_",
  "u_core_regs.field_timeout[7]$_DFFE_PP0P_",
  "u_core_regs.field_timeout[8]$_DFFE_PP1P_",
  # old next-state logic of u_core_regs.core_rdata, removed once nothing read it
  "_28729_",
  "_28735_",
  "_28741_",
  "_28744_",
  "_28747_",
  "_28749_",
  "_28753_",
  "_28754_",
  "_28757_",
  "_28763_",
  "_28764_",
  "_28766_",
  "_28767_",
  "_28768_",
  "_28770_",
  "_28771_",
  "_28773_",
  "_28774_",
  "_28775_",
  "_28776_",
  "_28777_",
  "_28782_",
  "_28784_",
  "_28785_",
  "_28786_",
  "_28788_",
  "_28789_",
  "_28791_",
  "_28792_",
  "_28793_",
  "_28794_",
  "_28795_",
  "_28796_",
  "_28797_",
  "_28798_",
  "_28799_",
  "_28800_",
  "_28801_",
  "_28802_",
  "_28803_",
  "_28804_",
  "_28805_",
  "_28806_",
  "_28809_",
  "_28810_",
  "_28811_",
  "_28812_",
  "_28813_",
  "_28814_",
  "_28815_",
  "_28816_",
  "_28817_",
  "_28819_",
  "_28820_",
  "_28821_",
  "_28822_",
  "_28823_",
  "_28824_",
  "_28825_",
  "_28826_",
  "_28828_",
  "_28829_",
  "_28830_",
  "_28831_",
  "_28832_",
  "_28833_",
  "_28834_",
  "_28835_",
  "_28836_",
  "_28837_",
  "_28838_",
  "_28839_",
  "_28840_",
  "_28841_",
  "_28842_",
  "_28843_",
  "_28844_",
  "_28845_",
  "_28846_",
  "_28847_",
  "_28848_",
  "_28849_",
  "_28850_",
  "_28852_",
  "_28853_",
  "_28854_",
  "_28855_",
  "_28856_",
  "_28857_",
  "_28859_",
  "_28860_",
  "_28863_",
  "_28864_",
  "_28865_",
  "_28866_",
  "_28867_",
  "_28868_",
  "fanout3976",
  "fanout3988",
  "fanout4052",
  "rebuffer1506",
  "rebuffer1712",
  "rebuffer1730",
  "rebuffer1733",
  "rebuffer3196",
  "rebuffer3518",
  # old next-state logic of u_field_sync.field_lock, removed once nothing read it
  "_46695_",
  "_46696_",
  "_46697_",
  # old next-state logic of u_field_sync.wraps_since_field, removed once nothing read it
  "_46467_",
  "_46468_",
  "_46469_",
  "_46470_",
  "_46471_",
  "_46472_",
  "_46473_",
  "_46474_",
  "_46475_",
  "_46476_",
  "_46477_",
  "_46478_",
  "_46479_",
  "_46480_",
  "_46481_",
  "_46482_",
  "_46483_",
  "_46484_",
  "_46485_",
  "_46486_",
  "_46487_",
  "_46488_",
  "_46489_",
  "_46491_",
  "_46492_",
  "_46493_",
  "_46494_",
  "_46495_",
]
