# Level vmg_1ghz: core of 216.864 x 135.540 um (1.6:1, 53% of the synthesis at RELIABILITY_WINDOW 24, scan flops
# included) inside a 2.16 um margin, every macro group in one row along the south edge
export DIE_AREA = 0 0 221.184 139.860
export CORE_AREA = 2.160 2.160 219.024 137.700
export MACRO_ARRANGEMENT = south_row
