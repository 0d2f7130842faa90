# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set die [$block getDieArea]
set height [expr {[$die yMax] / double($dbu)}]

# Snap a corner onto the site grid. A multiple of 2.16 um in y is a row boundary that also
# puts the macros' M4 pins on their tracks, so place_macro keeps the position.
proc on_grid {x y} {
  upvar core_x core_x
  set site_x [expr {$core_x + round(($x - $core_x) / 0.054) * 0.054}]
  set site_y [expr {round($y / 2.16) * 2.16}]
  return [list [format %.3f $site_x] [format %.3f $site_y]]
}

# Order the banks by the index in their instance path
proc bank_index {name} {
  if {[regexp {bank[^0-9]*([0-9]+)} $name -> index]} {
    return $index
  }
  if {[regexp {\[([0-9]+)\]} $name -> index]} {
    return $index
  }
  return 0
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [bank_index [$inst getName]] [$inst getName]]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $found]] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Coefficient macro in the south-west corner, pins facing east towards the logic
set coefficient [instances_of fakeregfile_128x64]
if {[llength $coefficient] != 1} {
  error "expected one coefficient macro, found [llength $coefficient]"
}
place_macro -macro_name [lindex $coefficient 0] -location [on_grid 2.0 2.0] -orientation MY
puts "Macros: [lindex $coefficient 0] at [on_grid 2.0 2.0] MY"

# Line banks in mirrored pairs along the south half, each pair's pins facing a shared channel
set banks [instances_of fakeram_256x128]
set bank_width 16.72
set bank_height 84.0
set halo 2.0
set channel 14.0
set row_start 56.0
set row_y 8.0
set pair_pitch [expr {2 * $bank_width + $channel + 2 * $halo}]
set index 0
foreach name $banks {
  if {$index < 8} {
    set pair [expr {$index / 2}]
    set left [expr {$row_start + $pair * $pair_pitch + $halo}]
    if {$index % 2 == 0} {
      set x $left
      set orientation MY
    } else {
      set x [expr {$left + $bank_width + $channel}]
      set orientation R0
    }
    set y $row_y
  } else {
    # A ninth bank goes to the north-west quadrant beside the blender
    set x 60.0
    set y [expr {$height / 2.0 + 8.0}]
    set orientation R0
  }
  set location [on_grid $x $y]
  place_macro -macro_name $name -location $location -orientation $orientation
  puts "Macros: $name at $location $orientation"
  incr index
}
puts "Macros: [llength $banks] line banks placed, row width [format %.2f [expr {(min([llength $banks], 8) + 1) / 2 * $pair_pitch}]] um"

# Fix every macro in place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
