# Outline derived from a netlist, without a floorplan

foreach lef $::env(QUERY_LEFS) {
  read_lef $lef
}
read_verilog $::env(QUERY_NETLIST)
link_design jericho_scl

# The outline script reads the scan exclusion from the flow's settings
set ::env(SCAN_EXCLUDE) {(^|\.)u_[a-z_]+_(sync|reset)\.}
source flow/outline.tcl
puts "Outline: die $::env(DIE_AREA)"
