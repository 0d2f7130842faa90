# Vt recovery trial on a routed database

# Each LVT or SLVT cell off the clock tree is swapped to its RVT twin, which has the same footprint, and
# swapped back when the worst setup or hold slack falls under its floor. Cells with the most slack go first.
# Run in the router's shell with VT_DB, VT_SDC, VT_SPEF, VT_SETUP_FLOOR_PS and VT_HOLD_FLOOR_PS set.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
define_corners slow fast
foreach corner {slow fast} {
  set tag [expr {$corner eq "slow" ? "SS" : "FF"}]
  foreach file [glob $lib_dir/asap7sc7p5t_*_${tag}_nldm_*.lib*] {
    if {[regexp {_(R|L|SL)VT_} $file]} {
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
read_db $::env(VT_DB)
read_sdc $::env(VT_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VT_SPEF)
}

# Worst slack in ps; the timer's own figure is in seconds
proc worst_ps {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

# Collect the candidates with their output slack
set setup_floor $::env(VT_SETUP_FLOOR_PS)
set hold_floor $::env(VT_HOLD_FLOOR_PS)
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour] || [string match clkbuf* [$inst getName]]
      || [string match ICG* $master] || [string match TAP* $master] || [string match FILL* $master]
      || [string match DECAP* $master]} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "INF" && $value < $slack} {
      set slack $value
    }
  }
  lappend candidates [list [$inst getName] $base $flavour $slack]
}
puts "Vt trial: [llength $candidates] LVT and SLVT cells, setup floor $setup_floor ps, hold floor $hold_floor ps"
puts "Vt trial: before, worst setup [format %.1f [worst_ps max]] ps, hold [format %.1f [worst_ps min]] ps"

# Swap, most slack first, and keep a swap only while both floors hold
set kept 0
set undone 0
foreach entry [lsort -real -decreasing -index 3 $candidates] {
  lassign $entry name base flavour slack
  if {$slack < $setup_floor} {
    continue
  }
  set cell [get_cells $name]
  set old [get_property $cell ref_name]
  replace_cell $cell ${base}_ASAP7_75t_R
  if {[worst_ps max] < $setup_floor || [worst_ps min] < $hold_floor} {
    replace_cell $cell $old
    incr undone
  } else {
    incr kept
  }
}
puts "Vt trial: $kept cells moved to RVT, $undone swapped back"
puts "Vt trial: after, worst setup [format %.1f [worst_ps max]] ps, hold [format %.1f [worst_ps min]] ps"
write_verilog $::env(VT_NETLIST)
