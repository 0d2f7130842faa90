# Jericho-SCL layout settings of release 1.4's second layout: the same settings with another global placement
# seed and detailed routing seed, on four threads. Four threads alone gave a placement identical to eight.

include $(dir $(lastword $(MAKEFILE_LIST)))config_lp.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/placement_seed.mk

export NUM_CORES = 4
export OR_SEED = 7
