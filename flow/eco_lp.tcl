# Timing ECO and power recovery on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "ECO: before"
report_tns
report_wns
report_worst_slack -min

# Note every cell's master and place, to find the nets that the fixes touch
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair setup, then hold, with the fillers out of the way
remove_fillers
global_route -start_incremental
repair_timing_helper

# Give the slack above the margin back as smaller cells and higher Vt, then repair hold again. The margin
# covers the difference between this extraction and sign-off's.
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose
repair_timing_helper
detailed_placement
check_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![info exists before($name)] || $before($name) ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "ECO: [dict size $touched] nets touched"

# Remove the old wires of the touched nets and route them again
global_route -end_incremental
if {[dict size $touched] > 0} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $::env(RESULTS_DIR)/eco_route_drc.rpt -verbose 0
}

# Fill and reconnect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result on fresh parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_final.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "ECO: after"
report_tns
report_wns
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc
