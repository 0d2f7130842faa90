# Total leakage of a final netlist at one Liberty corner (default SS). Leakage does not depend on activity,
# so no workload is needed. Run with OpenSTA:
#   NETLIST=build/.../jericho_scl.v CORNER=SS sta -no_splash -exit scripts/leakage_corner.tcl
# NETLIST: the final Verilog netlist; CORNER: SS, TT or FF (ASAP7 NLDM file names); TOP: top module
# (jericho_scl); LIB_DIR: the Liberty folder. Reads the RVT, LVT and SLVT cell libraries of the corner and the
# two macro libraries (which have one view, used at every corner). Prints the total and the leakage of the
# macros, the clock tree cells (clkbuf*), sequential cells and the rest.

set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "/opt/orfs/flow/platforms/asap7/lib/NLDM"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "jericho_scl"}]
if {![info exists ::env(NETLIST)]} { puts "leakage_corner: set NETLIST"; exit 1 }

set libs {}
foreach vt {RVT LVT SLVT} {
  foreach kind {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] == 0} { puts "leakage_corner: no $kind $vt library at $corner in $lib_dir"; exit 1 }
    # prefer the plain file where both a .lib and a .lib.gz exist
    lappend libs [lindex [lsort $found] 0]
  }
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib
foreach lib $libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $top

set sum(total) 0.0
foreach group {macros clock_tree sequential other} { set sum($group) 0.0 }
set count 0
set blind 0
foreach inst [sta::network_leaf_instances] {
  # fillers, decaps and taps have no view in these libraries, as in the sign-off power check
  if {[$inst liberty_cell] eq "NULL"} { incr blind; continue }
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  # instance_power returns internal, switching, leakage, total in W; only leakage is used
  set leak [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  set sum(total) [expr {$sum(total) + $leak}]
  if {[string match *fake* $cell]} {
    set group macros
  } elseif {[string match clkbuf* $name] || [string match *ICG* $cell]} {
    set group clock_tree
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
    set group sequential
  } else {
    set group other
  }
  set sum($group) [expr {$sum($group) + $leak}]
  incr count
}
puts [format "leakage at %s of %s (%d instances, %d without a view): total %.4f mW" $corner $::env(NETLIST) $count $blind [expr {$sum(total) * 1e3}]]
foreach group {macros clock_tree sequential other} {
  puts [format "  %-11s %.4f mW" $group [expr {$sum($group) * 1e3}]]
}
