# Revision register paths at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_INPUT)
set corner $::env(CORNERS)
set cells {_103338_ spare_03_nor2 spare_03_oai21 spare_03_xor2 spare_07_xor2}

# Time each mode on the extracted parasitics
foreach mode {func shift} {
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC_DIR)/jericho_scl_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(PATHS_SPEF)
  foreach cell $cells {
    set pin [get_pins $cell/Y]
    foreach {delay kind} {max setup min hold} {
      set path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
      if {[llength $path] == 0} {
        error "Revision paths: no $kind path through $cell/Y in mode $mode"
      }
      set path [lindex $path 0]
      puts [format "Revision paths: %s %s %s through %s/Y to %s: %.1f ps" $corner $mode $kind $cell \
        [get_full_name [[$path endpoint] pin]] [expr {[$path slack] * 1e12}]]
    }
  }
  puts [format "Revision paths: %s %s worst setup %.1f ps, worst hold %.1f ps" $corner $mode \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
