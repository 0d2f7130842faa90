# Bank macro clock offsets at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(OFFSETS_INPUT)
set corner $::env(CORNERS)

# Time the routed tree in the functional mode on the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(OFFSETS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OFFSETS_SPEF)

# Report each macro's clock against the mean arrival of its bank port's registers
set names {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  lappend names [get_full_name $cell]
}
set banks 0
foreach cell [lsort -dictionary $names] {
  if {![regexp {g_bank\[(\d+)\]} $cell -> bank]} {
    error "macro $cell has no bank index"
  }
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet "u_scaler_array.banks.g_bank\[$bank\].port.*/CLK"] {
    if {![string match "*ICG*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers found in bank $bank"
  }
  set registers [expr {$sum / $count}]
  set macro [get_property [get_pins "$cell/clk"] arrival_max_rise]
  puts [format "Macro offset: %s bank %s macro %.1f ps, registers %.1f ps (%d), offset %+.1f ps" \
    $corner $bank $macro $registers $count [expr {$macro - $registers}]]
  incr banks
}
puts "Macro offset: $corner $banks banks"
