# Spare cell groups

# Spare groups are placed after global placement, so that every logic cell has one within the
# cover radius. A later metal-only fix wires them in; until then each input is tied low and
# every output is left open.
global keepouts groups
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cover_radius 28.0
set grid_pitch 40.0
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inv_a INVx1_ASAP7_75t_R
  inv_b INVx1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  flop DFFHQNx1_ASAP7_75t_R
}

# Collect logic cell centres and the macros' keep-outs
set logic {}
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - 2.0}] [expr {[$box yMin] / double($dbu) - 2.0}] \
      [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMax] / double($dbu) + 2.0}]]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "Spares: [llength $logic] logic cells to cover within $cover_radius um"

proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc nearest_group {x y} {
  set best 1e9
  foreach group $::groups {
    lassign $group gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Seed one group on each grid square that holds logic, at the centroid of that logic
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
array set square_sum {}
foreach cell $logic {
  lassign $cell x y
  set key "[expr {int(($x - $core_x0) / $grid_pitch)}],[expr {int(($y - $core_y0) / $grid_pitch)}]"
  if {![info exists square_sum($key)]} {
    set square_sum($key) {0 0.0 0.0}
  }
  lassign $square_sum($key) count sum_x sum_y
  set square_sum($key) [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set groups {}
foreach key [lsort -dictionary [array names square_sum]] {
  lassign $square_sum($key) count sum_x sum_y
  if {$count < 50} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  if {![in_keepout $x $y]} {
    lappend groups [list $x $y]
  }
}
puts "Spares: [llength $groups] groups seeded on a $grid_pitch um grid"

# Add a group at each logic cell still beyond the radius, then at each point of the rows on a 4 um grid,
# since repair and the tree later place cells where global placement left none
foreach cell [lsort -real -index 1 [lsort -real -index 0 $logic]] {
  lassign $cell x y
  if {[nearest_group $x $y] > $cover_radius && ![in_keepout $x $y]} {
    lappend groups [list $x $y]
  }
}
set row_points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / double($dbu) + 2.0}]} {$x < [$box xMax] / double($dbu) - 2.0} {set x [expr {$x + 4.0}]} {
    lappend row_points [list $x $y]
  }
}
foreach point [lsort -real -index 1 [lsort -real -index 0 $row_points]] {
  lassign $point x y
  if {[nearest_group $x $y] > $cover_radius && ![in_keepout $x $y]} {
    lappend groups [list $x $y]
  }
}
puts "Spares: [llength $groups] groups after covering the rest"

# Create each group's cells in a row around its point, inputs on a tie-low cell of its own
set index 0
foreach group $groups {
  lassign $group x y
  set prefix [format "spare_%02d" $index]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_low"]
  [$tie findITerm L] connect $tie_net
  set offset [expr {-2.0}]
  foreach {kind master_name} $spare_kinds {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    set offset [expr {$offset + [$master getWidth] / double($dbu)}]
  }
  $tie setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  incr index
}
global_connect

# Report the worst distance from logic and rows to their nearest group
set worst 0.0
foreach cell [concat $logic $row_points] {
  lassign $cell x y
  set distance [nearest_group $x $y]
  if {$distance > $worst && ![in_keepout $x $y]} {
    set worst $distance
  }
}
puts [format "Spares: %d groups of %d cells, worst distance from logic or rows %.1f um" [llength $groups] \
  [expr {[llength $spare_kinds] / 2 + 1}] $worst]
