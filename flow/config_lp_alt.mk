# Jericho-SCL layout settings of release 1.4's second layout: the same settings on four threads with
# another detailed routing seed

include $(dir $(lastword $(MAKEFILE_LIST)))config_lp.mk

export NUM_CORES = 4
export OR_SEED = 7
