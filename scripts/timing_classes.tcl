# Worst slack by path class

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLASSES_INPUT)
set stage $::env(CLASSES_STAGE)

# Time in the functional mode: ideal clocks before the tree, propagated after it
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(CLASSES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "place"} {
  estimate_parasitics -placement
} elseif {$stage in {route eco}} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLASSES_SPEF)
  }
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
if {$stage in {route eco}} {
  set_propagated_clock [all_clocks]
}

# Worst slack over a set of paths at one corner, or "none"
proc worst {delay corner args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f $worst]
}

# Report one class: setup at the slow corner, hold at the fast one
proc report_class {name args} {
  set setup [worst max slow {*}$args]
  set hold [worst min fast {*}$args]
  puts [format "class %-24s setup %8s  hold %8s" $name $setup $hold]
}

puts "Path classes: $stage, [file tail $::env(CLASSES_INPUT)]"
set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set coefficients [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set taps [get_cells -quiet "u_scaler_array.g_layer*.layer.taps.*"]

# Whole block
report_class all
report_class blender_products -to [get_pins -quiet {u_blender.*product*/D}]
report_class blender -to [get_pins -quiet {u_blender.*/D}]
report_class scaler_array -to [get_pins -quiet {u_scaler_array.*/D}]
report_class input_ports -from [all_inputs]
report_class output_ports -to [all_outputs]
report_class bank_writes -to $banks
report_class bank_reads -from $banks
report_class coefficient_writes -to $coefficients
report_class coefficient_reads -from $coefficients

# Each bank's crossbar: into its arrival registers, to the macro, from the macro and on to the taps
foreach macro [lsort -dictionary [lmap cell $banks {get_full_name $cell}]] {
  regexp {^(.*)\.ram\.macro$} $macro -> port
  regexp {g_bank\[(\d+)\]} $port -> bank
  set arrival [get_cells -quiet "${port}.arrival*"]
  set output [get_cells -quiet "${port}.return_*"]
  set worst_setup ""
  foreach group [list [list -to $arrival] [list -to [get_cells $macro]] [list -from [get_cells $macro]] \
      [list -from $output -to $taps]] {
    set slack [worst max slow {*}$group]
    if {$slack ne "none" && ($worst_setup eq "" || $slack < $worst_setup)} {
      set worst_setup $slack
    }
  }
  puts [format "class %-24s setup %8s" "crossbar_bank_$bank" $worst_setup]
}

# The worst paths of the block
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 5
