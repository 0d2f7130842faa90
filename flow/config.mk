# Jericho-SCL layout settings

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = jericho_scl
export DESIGN_NICKNAME = jericho_scl
export PLATFORM = asap7

# Netlist and constraints from synthesis, under a name of our own for the hooks
export SDC_FILE = $(SCL_SDC_FILE)
export SCL_SDC_FILE ?= $(abspath build/synth/jericho_scl.sdc)

# Macros: the line banks and the coefficient register file
MACRO_LEF_DIR = $(PLATFORM_HOME)/asap7/lef
MACRO_LIB_DIR = $(PLATFORM_HOME)/asap7/lib/NLDM
export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeram_256x128.lef $(MACRO_LEF_DIR)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeram_256x128.lib $(MACRO_LIB_DIR)/fakeregfile_128x64.lib

# The register file has no layout, so the merge takes it as an empty cell.
export GDS_ALLOW_EMPTY = fake.*

# Slow corner for setup and fast for hold, with the macros' typical views in both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = RVT LVT SLVT

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl

# Scan flops, swapped after the floorplan and stitched after a first global placement.
# The synchroniser instances are named u_*_sync and u_*_reset, and their flops stay plain.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_swap.tcl
export SCAN_EXCLUDE = (^|\.)u_[a-z_]+_(sync|reset)\.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.56
export TNS_END_PERCENT = 100

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Build the tree from LVT buffers. RVT ones took 50 to 67 ps a level at the slow corner, and the registers'
# clock then arrived 450 ps after the pin.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CTS_TOOL_ARGS)
export HOLD_SLACK_MARGIN = 15

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)layer_rc.tcl

# Runs
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
