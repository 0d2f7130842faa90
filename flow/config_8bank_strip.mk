# Jericho-SCL layout settings of a trial on the eight-bank derivative: its settings, with placement blockages
# over the rows under the eight line bank macros (flow/strip_blockage.tcl, run as the power grid's script)

include $(dir $(lastword $(MAKEFILE_LIST)))config_8bank.mk

export PDN_TCL = $(FLOW_SCRIPTS)strip_blockage.tcl
export SCL_PDN_BASE = $(FLOW_SCRIPTS)pdn.tcl
