# Hand-off views for one corner, or one mode's constraints

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_INPUT)
set corner $::env(CORNERS)
set out $::env(VIEWS_DIR)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

# Resolve a mode's port budgets against this corner's clock arrival and write them as plain SDC.
# The mode files take the mean arrival from at_mean_arrival in /opt/signoff/sdc.tcl, which the integrator
# does not have.
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
  read_spef $out/jericho_scl.$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_MODE_SDC)
  write_sdc $out/jericho_scl.$mode.sdc
  puts "Views: $mode constraints written to $out"
  exit
}

# Constraints without the driving cells, which would count the slow library into every arc
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires, or take the parasitics that were extracted from the final DEF beforehand
if {[info exists ::env(VIEWS_PARASITICS)]} {
  file copy -force $::env(VIEWS_PARASITICS) $out/jericho_scl.$corner.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/jericho_scl.$corner.spef
}
read_spef $out/jericho_scl.$corner.spef

# Write the corner's Liberty, with the clock insertion delay as clock tree path arcs
write_timing_model -library_name jericho_scl_$corner $out/jericho_scl.$corner.lib
report_clock_latency -clock {clk pclk} > $out/jericho_scl.$corner.latency.rpt
report_clock_skew > $out/jericho_scl.$corner.skew.rpt

# Write the views without a corner once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/jericho_scl.box.lef
  write_verilog $out/jericho_scl.v
  write_sdc $out/jericho_scl.sdc
}
puts "Views: $corner written to $out"
