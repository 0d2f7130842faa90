# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the box and the notch corner from the die outline
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set notch_x $width
set notch_y $height
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
puts [format "Pins: box %.2f x %.2f, notch corner (%.2f, %.2f)" $width $height $notch_x $notch_y]

# Snap a coordinate onto a layer's track grid
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Port names matching a pattern, in bit order
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly along one edge, skipping reserved spots
proc place_along {names layer edge low high fixed {reserved {}}} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set slots {}
  set step [expr {($high - $low) / double($count + [llength $reserved])}]
  set position [expr {$low + $step / 2}]
  while {[llength $slots] < $count} {
    set free 1
    foreach spot $reserved {
      if {abs($position - $spot) < 0.5} {
        set free 0
      }
    }
    if {$free} {
      lappend slots $position
    }
    set position [expr {$position + $step}]
    if {$position > $high + 10 * $step} {
      error "no room for [llength $names] pins on the $edge edge"
    }
  }
  # Pins are 0.192 um long and lie wholly inside the die
  set half 0.096
  foreach name $names position $slots {
    switch -- $edge {
      south {
        set x [on_track $position 0.012 0.048]
        place_pin -pin_name $name -layer $layer -location [list $x $half] -pin_size {0.024 0.192}
      }
      west {
        set y [on_track $position 0.012 0.048]
        place_pin -pin_name $name -layer $layer -location [list $half $y] -pin_size {0.192 0.024}
      }
      notch {
        # The router counts the notch as wide metal, so these pins stop two M4 pitches short of
        # its edge, beyond the 72 nm that wide metal needs.
        set y [on_track $position 0.012 0.048]
        set x [expr {$fixed - 0.096 - $half}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.192 0.024}
      }
    }
  }
}

# Layer streams and line requests on the west edge, layer 0 at the north
set west_low [expr {$height / 6.0}]
set west_high [expr {$height - 4.0}]
set band [expr {($west_high - $west_low) / 4.0}]
for {set layer 0} {$layer < 4} {incr layer} {
  set top [expr {$west_high - $layer * $band}]
  set names [concat \
    [port_names layer${layer}_req_*] \
    [port_names layer${layer}_tvalid] [port_names layer${layer}_tready] [port_names layer${layer}_tlast] \
    [port_names layer${layer}_tdata*]]
  place_along [lreverse $names] M4 west [expr {$top - $band + 0.5}] [expr {$top - 0.5}] 0
  puts "Pins: layer $layer, [llength $names] on the west edge"
}

# Output stream on the notch's east-facing edge
set names [port_names out_*]
place_along $names M4 notch [expr {$notch_y + 4.0}] [expr {$height - 4.0}] $notch_x
puts "Pins: [llength $names] output pins on the notch edge at x = $notch_x"

# Scan ports at the south end of each chain's stripe, chain 7 with the APB group.
# The pairs sit 2 um east of the stripe centres, which keeps chain 3 off the clock pin.
set reserved {}
set stripe [expr {$width / 7.0}]
for {set chain 0} {$chain < 7} {incr chain} {
  set centre [expr {($chain + 0.5) * $stripe + 2.0}]
  place_along [port_names scan_in\[$chain\]] M5 south [expr {$centre - 1.5}] [expr {$centre - 0.5}] 0
  place_along [port_names scan_out\[$chain\]] M5 south [expr {$centre + 0.5}] [expr {$centre + 1.5}] 0
  lappend reserved [expr {$centre - 1.0}] [expr {$centre + 1.0}]
}

# Clock and reset of the core at the middle of the south edge
set clock_x [expr {$width / 2.0}]
place_along [port_names clk] M5 south [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}] 0
place_along [port_names rst_n] M5 south [expr {$clock_x + 1.0}] [expr {$clock_x + 2.0}] 0
lappend reserved $clock_x [expr {$clock_x + 1.5}]

# APB, its clock and reset, and chain 7 in the south strip beside the coefficient macro
set names [concat [port_names p*] [port_names irq] [port_names scan_in\[7\]] [port_names scan_out\[7\]]]
place_along $names M5 south 4.0 54.0 0 $reserved
puts "Pins: [llength $names] APB pins on the south edge"

# Timing generator and test controls east of the APB group
set names [concat [port_names sync_*] [port_names scan_en] [port_names test_mode]]
place_along $names M5 south 56.0 64.0 0 $reserved

# Every port must have a place by now
set missing 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "Pins: [$bterm getName] has no place"
    incr missing
  }
}
if {$missing > 0} {
  error "$missing ports left unplaced"
}
