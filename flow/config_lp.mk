# Jericho-SCL layout settings of release 1.4: release 1.0's settings, and what the power and area recovery changes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Placement: spare cell groups after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)spares.tcl

# Clock tree: the macros stay on their own clock gates, and their arrival is set after the tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)cts_pre_lp.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)cts_post_lp.tcl

# Target of each bank macro's clock against the mean clock arrival of its bank's registers at the slow
# corner, in ps, for bank 0 to 6, with the buffer that steps it and the tolerance of each step
export MACRO_CLOCK_TARGETS = 0 35 1 35 2 35 3 35 4 35 5 35 6 35
export MACRO_CLOCK_BUFFER = BUFx2_ASAP7_75t_L
export MACRO_CLOCK_TOLERANCE = 20

# Clock tree stage: setup slack kept when cells are sized down and moved to a higher Vt
export RECOVER_SETUP_MARGIN = 15

# Hold margin: 10 ps where release 1.0 took 15, since the constraints carry 8 ps of hold uncertainty and the
# first layout missed the area goal by 71 um2, most of it in repair buffers
export HOLD_SLACK_MARGIN = 10
