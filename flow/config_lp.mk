# Jericho-SCL layout settings of release 1.4: release 1.0's settings, and what the power and area recovery changes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Placement: spare cell groups after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)spares.tcl

# Clock tree: the macros stay on their own clock gates, and their arrival is set after the tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)cts_pre_lp.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)cts_post_lp.tcl
