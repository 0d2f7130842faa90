# Hand-off views for one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_INPUT)
set corner $::env(CORNERS)
set out $::env(VIEWS_DIR)

# Constraints without the driving cells, which would count the slow library into every arc
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set_propagated_clock [all_clocks]

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/jericho_scl.$corner.spef
read_spef $out/jericho_scl.$corner.spef

# Write this corner's Liberty, and the views without a corner once
write_timing_model -library_name jericho_scl_$corner $out/jericho_scl.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/jericho_scl.box.lef
  write_verilog $out/jericho_scl.v
  write_sdc $out/jericho_scl.sdc
}
puts "Views: $corner written to $out"
