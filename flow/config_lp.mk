# Jericho-SCL layout settings of release 1.4: release 1.0's settings, and what the power and area recovery changes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
