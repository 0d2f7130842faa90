# Blend-mode ECO: patch and placement

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock arrival at each leaf of the release's tree, timed on its extracted wires before anything changes
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set leaf_arrival {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFFHQN)} [[[$iterm getInst] getMaster] getName]]} {
      set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      dict set leaf_arrival [$net getName] [get_property [lindex $pin 0] arrival_max_rise]
      break
    }
  }
}
puts "ECO: clock arrival read at [dict size $leaf_arrival] leaves"

# Worst setup slack of the paths that each leaf's flip-flops launch, and worst hold slack of the paths that they
# capture. A new sink delays its whole leaf by a few picoseconds, which release 1.0's worst path (launched on
# clknet_leaf_69_clk) lost at sign-off, so a leaf takes new flip-flops only where both slacks leave room.
set leaf_launch_slack {}
set leaf_capture_hold {}
foreach leaf [dict keys $leaf_arrival] {
  set launch 1e30
  set capture 1e30
  foreach clock_pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
    set cell [get_cells -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set launch [expr {min($launch, [get_property $pin slack_max])}]
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set capture [expr {min($capture, [get_property $pin slack_min])}]
    }
  }
  dict set leaf_launch_slack $leaf $launch
  dict set leaf_capture_hold $leaf $capture
}
set leaf_setup_room 40.0
set leaf_hold_room 12.0
set roomy 0
foreach leaf [dict keys $leaf_arrival] {
  if {[dict get $leaf_launch_slack $leaf] >= $leaf_setup_room && [dict get $leaf_capture_hold $leaf] >= $leaf_hold_room} {
    incr roomy
  }
}
puts "ECO: $roomy of [dict size $leaf_arrival] leaves launch with at least $leaf_setup_room ps of setup slack and capture with\
  at least $leaf_hold_room ps of hold slack"

# Take the fillers out, so that the new cells find room
remove_fillers
set before [llength [$block getInsts]]

# Apply the netlist edits
source $::env(ECO_PATCH)
puts "ECO: [llength $eco_new_insts] cells added, [expr {$before + [llength $eco_new_insts] - [llength [$block getInsts]]}] removed"

# Note the unchanged cells, which stay where they are
set new_names {}
foreach name $eco_new_insts {
  dict set new_names $name 1
}
set fixed_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst isPlaced] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend fixed_cells $inst
  }
}

# Place each new cell at the mean of the cells that it connects to. Cells that reach only new cells take
# the mean of those, so the loop runs until every new cell has a place.
proc connected_places {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set fanout [llength [$net getITerms]]
    if {$fanout > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![info exists ::placed([$neighbour getName])]} {
        continue
      }
      lassign $::placed([$neighbour getName]) x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [list $xs $ys]
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![dict exists $new_names [$inst getName]]} {
    set placed([$inst getName]) [$inst getLocation]
  }
}
set pending $eco_new_insts
for {set round 0} {[llength $pending] > 0 && $round < 20} {incr round} {
  set next {}
  set found {}
  foreach name $pending {
    set inst [$block findInst $name]
    lassign [connected_places $inst] xs ys
    if {[llength $xs] == 0} {
      lappend next $name
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    dict set found $name [list $x $y]
  }
  dict for {name place} $found {
    set placed($name) $place
    [$block findInst $name] setLocation {*}$place
    [$block findInst $name] setPlacementStatus PLACED
  }
  set pending $next
}
if {[llength $pending] > 0} {
  error "ECO: [llength $pending] new cells have no placed neighbour, first [lindex $pending 0]"
}

# Keep the new cells out of global routing's tightest area, south of the notch corner, where the data flow
# allows: a cell whose mean place falls inside it moves to the nearer side edge.
set keep_out [list [expr {int(130.0 * $dbu)}] [expr {int(86.0 * $dbu)}] [expr {int(150.0 * $dbu)}] [expr {int(106.0 * $dbu)}]]
lassign $keep_out kx0 ky0 kx1 ky1
set moved_out 0
foreach name $eco_new_insts {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
    set x [expr {($x - $kx0 < $kx1 - $x) ? $kx0 : $kx1}]
    $inst setLocation $x $y
    incr moved_out
  }
}
puts "ECO: $moved_out new cells moved out of the congested area"

# The clock domain of each new flip-flop is that of the nearest flip-flop of its unit. With a chain given, the
# nearest flip-flop of that chain whose output feeds the next scan input directly.
proc nearest_flop {inst {chain ""}} {
  set unit [lindex [split [$inst getName] .] 0]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other [$::block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    if {[dict exists $::new_names [$other getName]]} {
      continue
    }
    if {$chain eq ""} {
      if {[lindex [split [$other getName] .] 0] ne $unit} {
        continue
      }
    } elseif {![dict exists $::chain_of [$other getName]] || [dict get $::chain_of [$other getName]] != $chain} {
      continue
    }
    set successor [chain_successor $other]
    if {$successor eq ""} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# The scan input pin that a flip-flop's output feeds directly
proc chain_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

# Of the six leaves nearest a new flip-flop, the one whose clock arrives first. New flip-flops launch the
# source multiplier's long paths, and an early clock leaves their own short input paths enough time.
proc early_leaves {leaves} {
  set ranked {}
  foreach leaf [lrange $leaves 0 5] {
    if {[dict exists $::leaf_arrival $leaf]} {
      lappend ranked [list $leaf [dict get $::leaf_arrival $leaf]]
    }
  }
  return [concat [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}] [lrange $leaves 6 end]]
}

# Each leaf takes at most two new sinks, so that no leaf's delay, and with it the clock of its old
# flip-flops, moves by more than a few picoseconds.
set leaf_added {}
proc free_leaf {candidates} {
  foreach leaf $candidates {
    if {![dict exists $::leaf_launch_slack $leaf] || [dict get $::leaf_launch_slack $leaf] < $::leaf_setup_room || \
        [dict get $::leaf_capture_hold $leaf] < $::leaf_hold_room} {
      continue
    }
    if {![dict exists $::leaf_added $leaf] || [dict get $::leaf_added $leaf] < 2} {
      dict incr ::leaf_added $leaf
      return $leaf
    }
  }
  return ""
}

# Leaves of the given clock, nearest sink first
proc nearby_leaves {flop clock} {
  lassign [$flop getLocation] x y
  set distance {}
  foreach other [$::block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$other getMaster] getName]]} {
      continue
    }
    set clock_net [[$other findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [lindex [split [$clock_net getName] _] end] ne $clock} {
      continue
    }
    lassign [$other getLocation] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    set leaf [$clock_net getName]
    if {![dict exists $distance $leaf] || [dict get $distance $leaf] > $d} {
      dict set distance $leaf $d
    }
  }
  set ranked {}
  dict for {leaf d} $distance {
    lappend ranked [list $leaf $d]
  }
  return [lmap entry [lsort -integer -index 1 $ranked] {lindex $entry 0}]
}

# Each new flip-flop joins the shortest chain of its clock, after that chain's nearest flip-flop, so that the
# chains stay within one flip-flop of each other as the scan plan has them. Chains 0 to 6 shift on clk and
# chain 7 on pclk.
source [file join [file dirname [info script]] scan_walk.tcl]
lassign [scan_chains $block] chain_of chain_lengths
set length_of {}
dict for {chain entry} $chain_lengths {
  dict set length_of $chain [lindex $entry 0]
}

set new_flops {}
foreach name $eco_new_flops {
  set flop [$block findInst $name]
  set domain_flop [nearest_flop $flop]
  if {$domain_flop eq ""} {
    error "ECO: no flip-flop of the same unit for $name"
  }
  set neighbour_leaf [[[$domain_flop findITerm CLK] getNet] getName]
  set clock [lindex [split $neighbour_leaf _] end]
  set chains [expr {$clock eq "pclk" ? {7} : {0 1 2 3 4 5 6}}]
  set least [tcl::mathfunc::min {*}[lmap chain $chains {dict get $length_of $chain}]]
  set neighbour ""
  lassign [$flop getLocation] x y
  foreach chain $chains {
    if {[dict get $length_of $chain] != $least} {
      continue
    }
    set candidate [nearest_flop $flop $chain]
    if {$candidate eq ""} {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$neighbour eq "" || $distance < $best_distance} {
      set neighbour $candidate
      set best_distance $distance
      set shortest $chain
    }
  }
  if {$neighbour eq ""} {
    error "ECO: no chain of clock $clock takes $name"
  }
  dict incr length_of $shortest
  set leaf [free_leaf [early_leaves [nearby_leaves $flop $clock]]]
  if {$leaf eq ""} {
    error "ECO: no clock leaf with room for $name"
  }
  [$flop findITerm CLK] connect [$block findNet $leaf]
  [$flop findITerm SE] connect [[$domain_flop findITerm SE] getNet]
  set successor [chain_successor $neighbour]
  set chain_net [$successor getNet]
  $successor disconnect
  [$flop findITerm SI] connect $chain_net
  $successor connect [[$flop findITerm QN] getNet]
  lappend new_flops $name
  puts [format "ECO: flop %s on chain %d after %s, clock %s (%.1f ps, launch slack %.1f ps, hold %.1f ps)" $name \
    $shortest [$neighbour getName] $leaf [dict get $leaf_arrival $leaf] [dict get $leaf_launch_slack $leaf] \
    [dict get $leaf_capture_hold $leaf]]
}

# Legalise the new cells with every other cell locked
set statuses {}
foreach inst $fixed_cells {
  lappend statuses [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed_cells status $statuses {
  $inst setPlacementStatus $status
}
check_placement

# Report how far legalisation moved the new cells
set moves {}
foreach name $eco_new_insts {
  lassign $placed($name) x0 y0
  lassign [[$block findInst $name] getLocation] x y
  lappend moves [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
}
set moves [lsort -real $moves]
puts [format "ECO: legalisation moved new cells by %.2f um at the median and %.2f um at most" \
  [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]

# Note the nets to reroute
set touched [lsort -unique $eco_touched_nets]
foreach name $eco_new_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
set handle [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $handle [join $touched \n]
close $handle
set handle [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $handle [join $eco_new_insts \n]
close $handle
puts "ECO: [llength $touched] nets to reroute"

# Time the placed change with estimated wires. Port budgets count from the built tree's mean arrival, so the
# constraints are read as after the tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/eco_place.odb
