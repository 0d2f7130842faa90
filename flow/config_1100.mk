# Jericho-SCL layout settings of the 1.1 GHz speed grade: release 1.0's settings, and what the grade changes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
