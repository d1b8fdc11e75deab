# Level vmg_compact: the slot of 187.92 x 139.86 um, a core of 183.600 x 135.540 um inside the same 2.16 um margin
export DIE_AREA = 0 0 187.920 139.860
export CORE_AREA = 2.160 2.160 185.760 137.700
export MACRO_ARRANGEMENT = posterior_block
