# Blend-mode ECO: routing, repair and finishing

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X


# Read the nets that the patch touched
proc read_list {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}
set touched [read_list $::env(RESULTS_DIR)/eco_nets.txt]

# Note every cell's master and place, to find the nets that repair touches
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# Route the touched nets, with every other wire kept
proc reroute {names} {
  global_route -end_incremental
  set count 0
  foreach name [lsort -unique $names] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  puts "ECO: rerouting $count nets"
  detailed_route -output_drc $::env(RESULTS_DIR)/eco_route_drc.rpt -verbose 0
}

# Time on extracted wires at both corners
proc extract_and_time {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$label.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts "ECO: timing $label"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# First pass: route the change. The old wires of reconnected pins touch the new nets until then, so the
# wires can be extracted only after it.
global_route -start_incremental
reroute $touched
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}

# Port budgets count from the built tree's mean arrival, so the constraints are read on the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
extract_and_time routed

# Second pass: repair what the change broke, timed on the extracted wires, and route those nets again.
# The clock tree is frozen, so its nets and buffers are kept from repair.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]
puts "ECO: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells kept from repair"

# Release 1.0's cells keep their size and place too, since a cell that grows pushes its neighbours aside in
# legalisation. Repair buffers their nets and sizes only the new cells.
set new_cells {}
foreach name [read_list $::env(RESULTS_DIR)/eco_cells.txt] {
  dict set new_cells $name 1
}
set old_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_cells $name] && ![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    lappend old_cells $inst
  }
}
set_dont_touch [get_cells [lmap inst $old_cells {$inst getName}]]
puts "ECO: [llength $old_cells] cells of release 1.0 kept from repair"

# Keep the release's untouched nets from repair too, so that no repair or hold buffer lands on a net that the
# change does not need to reroute
set touched_names {}
foreach name $touched {
  dict set touched_names $name 1
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $touched_names [$net getName]]} {
    continue
  }
  lappend kept_nets [$net getName]
}
set_dont_touch [get_nets $kept_nets]
puts "ECO: [llength $kept_nets] untouched nets of release 1.0 kept from repair"
source [file join [file dirname [info script]] eco_guard.tcl]
write_release_places $old_cells $::env(RESULTS_DIR)/eco_release_places.txt
if {[info exists ::env(ECO_REPAIR_HOOK)]} {
  source $::env(ECO_REPAIR_HOOK)
}
# Repair in rounds on the extracted wires. A round routes again the nets of every cell that it changed, so
# the next round times real wires; most of the last picoseconds come from threshold swaps, which keep the
# routing. Setup is repaired to 25 ps, so that the new paths keep release 1.0's worst slack of 30 ps at
# sign-off, whose extraction read 15 ps more slack than this stage's on the new source products.
set repaired {}
for {set round 1} {$round <= 3} {incr round} {
  set before [cell_state]

  # Lock the old cells for the whole round, since repair legalises its own changes as it goes
  set statuses {}
  foreach inst $old_cells {
    lappend statuses [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental
  if {$round == 1} {
    repair_design
  }
  repair_timing -setup -setup_margin 25 -verbose
  repair_timing -hold -hold_margin 5
  detailed_placement
  foreach inst $old_cells status $statuses {
    $inst setPlacementStatus $status
  }
  check_placement
  set after [cell_state]
  set changed {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend changed [$net getName]
        }
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      puts "ECO: repair removed $name"
    }
  }
  if {[llength $changed] == 0} {
    global_route -end_incremental
    puts "ECO: repair round $round changed nothing"
    break
  }
  set repaired [concat $repaired $changed]
  reroute $changed
  extract_and_time repaired_$round
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
    break
  }
}
set handle [open $::env(RESULTS_DIR)/eco_repaired_nets.txt w]
puts $handle [join [lsort -unique $repaired] \n]
close $handle

# Stop if any cell of release 1.0 moved, which the frozen placement does not allow
check_release_places $block $::env(RESULTS_DIR)/eco_release_places.txt

# Fill and reconnect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Scan chains after the change
source [file join [file dirname [info script]] scan_walk.tcl]
lassign [scan_chains $block] member lengths
foreach chain [lsort -integer [dict keys $lengths]] {
  lassign [dict get $lengths $chain] length last
  puts "Scan: chain $chain, $length flops, last $last"
}

# Final timing and the database
extract_and_time final
file copy -force $::env(RESULTS_DIR)/eco_final.spef $::env(RESULTS_DIR)/6_final.spef
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc
