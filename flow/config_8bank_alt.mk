# Jericho-SCL layout settings of the eight-bank derivative's second layout: the derivative's settings with
# another global placement seed and detailed routing seed, on four threads, as release 1.4's second layout

include $(dir $(lastword $(MAKEFILE_LIST)))config_8bank.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/placement_seed.mk

export NUM_CORES = 4
export OR_SEED = 7
