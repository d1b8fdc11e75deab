# Level vmg_compact: the slot of 187.92 x 139.86 um, a core of 183.600 x 135.540 um inside the same 2.16 um margin.
# The posterior pairs keep the south row and the sample buffers move up under the pin band, split into their two
# halves (run r23).
export DIE_AREA = 0 0 187.920 139.860
export CORE_AREA = 2.160 2.160 185.760 137.700
export MACRO_ARRANGEMENT = samples_split

# The placer swells cells until the routing demand it estimates is at most 85% of capacity, not 100%. At the
# default the band between the posterior row and the sample buffers left the global route a few tracks over.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

# The tree builder weighs the data paths by default and spends skew on them. In this outline that skew took more
# hold buffers than the budget allows, while setup had margin to spare, so the tree is built balanced (run r32).
ifeq ($(BALANCED_TREE_OPTION),)
$(error BALANCED_TREE_OPTION is not set; it comes from tools/tools.mk)
endif
export CTS_ARGS = -buf_list "$(CTS_BUF_LIST)" $(BALANCED_TREE_OPTION)
