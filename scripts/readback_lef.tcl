# Abstract view read-back

foreach name {READBACK_TECH_LEF READBACK_LEF READBACK_DEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "readback_lef: FAIL $name is not set or its file is missing"
    exit 2
  }
}
set failures 0
proc check {name ok detail} {
  global failures
  puts [format "%-4s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# Read the view as the top would, with the technology alone
read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)
set db [ord::get_db]
set master [$db findMaster jericho_scl]
if {$master eq "NULL"} {
  puts "readback_lef: FAIL the view has no macro jericho_scl"
  exit 1
}
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
proc um {value} {
  return [expr {$value / $::dbu}]
}

# Read the outline and the pins of the routed block
set def [open $::env(READBACK_DEF)]
set in_pins 0
array set expected {}
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[string match "DIEAREA*" $line]} {
    set outline [lmap value [regexp -all -inline -- {-?\d+} $line] {expr {$value / double($def_units)}}]
    continue
  }
  if {[string match "PINS *" $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[string match "END PINS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) .*DIRECTION (\S+) \+ USE (\S+)} $line -> pin direction use]} {
    set expected($pin) [list $direction $use {}]
    set shapes {}
  } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend shapes [list $layer $x0 $y0 $x1 $y1]
  } elseif {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N} $line -> px py]} {
    set boxes [lmap shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      list $layer {*}[lmap value [list [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]] {
        expr {$value / double($def_units)}
      }]
    }]
    lset expected($pin) 2 [lsort $boxes]
  }
}
close $def
set xs [lmap {x y} $outline {set x}]
set ys [lmap {x y} $outline {set y}]
set width [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
set notch_x $width
set notch_y $height
foreach {x y} $outline {
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
puts [format "block: %.3f x %.3f um, notch from (%.3f, %.3f), %d pins in the layout" \
  $width $height $notch_x $notch_y [array size expected]]

# Size and class
set size_x [um [$master getWidth]]
set size_y [um [$master getHeight]]
check size [expr {abs($size_x - $width) < 0.001 && abs($size_y - $height) < 0.001}] \
  [format "%.3f x %.3f um, layout %.3f x %.3f" $size_x $size_y $width $height]
check class [expr {[$master getType] eq "BLOCK"}] [$master getType]

proc edge_of {x0 y0 x1 y1} {
  global width height notch_x notch_y
  if {$x0 < 0.001} { return west }
  if {$y0 < 0.001} { return south }
  if {$x1 > $width - 0.001} { return east }
  if {$y1 > $height - 0.001} { return north }
  if {$x1 > $notch_x - 0.2 && $x1 <= $notch_x && $y0 >= $notch_y} { return notch }
  if {$y1 > $notch_y - 0.2 && $y1 <= $notch_y && $x0 >= $notch_x} { return notch }
  return inside
}

proc in_notch {x0 y0 x1 y1} {
  global notch_x notch_y
  return [expr {$x1 > $notch_x + 0.0005 && $y1 > $notch_y + 0.0005}]
}

# Pins: name, direction, use, layer and shape against the layout
set seen {}
set pins_in_notch 0
set mismatched {}
array set by_edge {}
array set supply_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend seen $name
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set shape [list $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      lappend boxes $shape
      if {[in_notch {*}[lrange $shape 1 end]]} {
        incr pins_in_notch
      }
    }
  }
  set use [$mterm getSigType]
  if {$use in {POWER GROUND}} {
    set supply_shapes($name) $boxes
  } elseif {[llength $boxes] == 1} {
    set edge [edge_of {*}[lrange [lindex $boxes 0] 1 end]]
    lappend by_edge($edge,[lindex $boxes 0 0]) $name
  } else {
    lappend by_edge(several,shapes) $name
  }
  if {![info exists expected($name)]} {
    lappend mismatched "$name (not in the layout)"
    continue
  }
  lassign $expected($name) direction expected_use expected_boxes
  set direction_ok [expr {$direction eq [$mterm getIoType]}]
  set use_ok [expr {$expected_use eq $use}]
  set shapes_ok [expr {[llength $boxes] == [llength $expected_boxes]}]
  foreach got [lsort $boxes] want $expected_boxes {
    if {!$shapes_ok} {
      break
    }
    if {[lindex $got 0] ne [lindex $want 0]} {
      set shapes_ok 0
    }
    foreach a [lrange $got 1 end] b [lrange $want 1 end] {
      if {abs($a - $b) > 0.001} {
        set shapes_ok 0
      }
    }
  }
  if {!($direction_ok && $use_ok && $shapes_ok)} {
    lappend mismatched $name
  }
}
set missing {}
foreach name [lsort [array names expected]] {
  if {$name ni $seen} {
    lappend missing $name
  }
}
set signal_count [expr {[llength $seen] - [array size supply_shapes]}]
check pin_count [expr {[llength $seen] == [array size expected] && [llength $missing] == 0}] \
  "[llength $seen] pins ($signal_count signal), layout [array size expected]; missing: [expr {[llength $missing] ? [lrange $missing 0 9] : "none"}]"
check pin_shapes [expr {[llength $mismatched] == 0}] \
  "[expr {[llength $seen] - [llength $mismatched]}] pins match the layout in direction, use, layer and shape; differ: [expr {[llength $mismatched] ? [lrange $mismatched 0 9] : "none"}]"

# Signal pins by edge and layer
set off_edge {}
foreach key [lsort [array names by_edge]] {
  lassign [split $key ,] edge layer
  puts [format "      pins %-8s %-6s %4d" $edge $layer [llength $by_edge($key)]]
  if {$edge ni {west south notch}} {
    lappend off_edge {*}$by_edge($key)
  }
}
check pin_edges [expr {[llength $off_edge] == 0}] \
  "every signal pin on the west, south or notch edge; off: [expr {[llength $off_edge] ? [lrange $off_edge 0 9] : "none"}]"

# Supply pins: the M9 straps
foreach {net use} {VDD POWER VSS GROUND} {
  set layers {}
  set shapes {}
  if {[info exists supply_shapes($net)]} {
    set shapes $supply_shapes($net)
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  }
  set want [expr {[info exists expected($net)] ? [llength [lindex $expected($net) 2]] : -1}]
  check supply_$net [expr {$layers eq "M9" && [llength $shapes] == $want}] \
    "[llength $shapes] straps on [expr {[llength $layers] ? $layers : "no layer"}], layout $want"
}

# Obstructions: inside the L, none in the notch, every routing layer of the block covered
array set obs_area {}
set obs_in_notch 0
set obs_outside 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {![info exists obs_area($layer)]} {
    set obs_area($layer) 0.0
  }
  set obs_area($layer) [expr {$obs_area($layer) + ($x1 - $x0) * ($y1 - $y0)}]
  if {[in_notch $x0 $y0 $x1 $y1]} {
    incr obs_in_notch
  }
  if {$x0 < -0.0005 || $y0 < -0.0005 || $x1 > $width + 0.0005 || $y1 > $height + 0.0005} {
    incr obs_outside
  }
}
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set uncovered {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set area [expr {[info exists obs_area($layer)] ? $obs_area($layer) : 0.0}]
  puts [format "      obstruction %-4s %6.1f%% of the L" $layer [expr {100 * $area / $l_area}]]
  if {$area < 0.99 * $l_area} {
    lappend uncovered $layer
  }
}
check obstructions [expr {[llength $uncovered] == 0 && $obs_outside == 0}] \
  "M1 to M9 obstructed over at least 99% of the L; short: [expr {[llength $uncovered] ? $uncovered : "none"}]; outside the box: $obs_outside"
check notch_free [expr {$obs_in_notch == 0 && $pins_in_notch == 0}] \
  "$obs_in_notch obstructions and $pins_in_notch pin shapes in the notch"
check pad_layer_free [expr {![info exists obs_area(Pad)]}] \
  "no obstruction on Pad, so the top reaches the straps from above"

if {$failures > 0} {
  puts "readback_lef: FAIL $failures checks"
  exit 1
}
puts "readback_lef: PASS"
exit 0
