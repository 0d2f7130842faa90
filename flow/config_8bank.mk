# Jericho-SCL layout settings of the eight-bank derivative: release 1.4's settings, with the eighth bank's
# macro clock target

include $(dir $(lastword $(MAKEFILE_LIST)))config_lp.mk

# Target of each bank macro's clock against the mean clock arrival of its bank's registers at the slow
# corner, in ps, for bank 0 to 7
export MACRO_CLOCK_TARGETS = 0 35 1 35 2 35 3 35 4 35 5 35 6 35 7 35

# Outline frozen with the RTL at 264.00 x 257.04 um, the box that the core-area rule derives from the frozen
# netlist
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)outline_frozen.tcl
export OUTLINE_BOX = 264.0 257.04
