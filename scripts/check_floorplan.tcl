# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)

# Flow settings that the layout must follow
set config [open $::env(CHECK_CONFIG)]
set settings [read $config]
close $config
if {![regexp {SCAN_EXCLUDE\s*=\s*(\S+)} $settings -> scan_exclude]} {
  error "no SCAN_EXCLUDE in $::env(CHECK_CONFIG)"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc report {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Outline: box, notch corner and core margin
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set notch_x $die_x1
set notch_y $die_y1
set corners 0
foreach point [[$block getDieAreaPolygon] getPoints] {
  incr corners
  lassign $point x y
  set x [um $x]
  set y [um $y]
  if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
    set notch_x $x
    set notch_y $y
  }
}
set notch_area [expr {($die_x1 - $notch_x) * ($die_y1 - $notch_y)}]
set box_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
report outline [expr {$corners == 6 && $notch_x < $die_x1 && abs($notch_area / $box_area - 0.25) < 0.05}] \
  [format "box %.2f x %.2f um, notch from (%.2f, %.2f), %.1f%% of the box" \
    $die_x1 $die_y1 $notch_x $notch_y [expr {100 * $notch_area / $box_area}]]

proc in_notch {x0 y0 x1 y1} {
  global notch_x notch_y die_x1 die_y1
  return [expr {$x1 > $notch_x + 0.001 && $y1 > $notch_y + 0.001}]
}

# Core: rows' extent, with the notch grown by the core margin
set row_x0 1e9
set row_y0 1e9
set row_x1 -1e9
set row_y1 -1e9
set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [expr {min($row_x0, [um [$box xMin]])}]
  set row_y0 [expr {min($row_y0, [um [$box yMin]])}]
  set row_x1 [expr {max($row_x1, [um [$box xMax]])}]
  set row_y1 [expr {max($row_y1, [um [$box yMax]])}]
  if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
    incr rows_in_notch
  }
}
set margin [expr {$row_x0 - $die_x0}]
set core_x1 [expr {$die_x1 - $margin}]
set core_y1 [expr {$die_y1 - $margin}]
set core_area [expr {($core_x1 - $row_x0) * ($core_y1 - $row_y0)
  - ($core_x1 - ($notch_x - $margin)) * ($core_y1 - ($notch_y - $margin))}]

# Utilisation: cells, taps and macros over the L-shaped core
set cell_area 0.0
set insts_in_notch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  if {[$inst isPlaced] && [in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
    lappend insts_in_notch [$inst getName]
  }
}
set utilisation [expr {100.0 * $cell_area / $core_area}]
report utilisation [expr {abs($utilisation - 46.0) <= 2.0}] \
  [format "%.1f%% (%.0f of %.0f um2), target 46 +- 2" $utilisation $cell_area $core_area]

# Keep-out: no rows, cells, supply straps or wires in the notch
report notch_rows [expr {$rows_in_notch == 0}] "$rows_in_notch rows"
report notch_cells [expr {[llength $insts_in_notch] == 0}] \
  "[llength $insts_in_notch] cells [lrange $insts_in_notch 0 4]"
set straps_in_notch 0
set signal_in_notch 0
set signal_shapes 0
set high_signal 0
set power_layers {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        incr straps_in_notch
      }
      if {![$box isVia]} {
        dict set power_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    incr signal_shapes
    if {[in_notch [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]} {
      incr signal_in_notch
    }
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high_signal
    }
  }
}
report notch_straps [expr {$straps_in_notch == 0}] "$straps_in_notch supply shapes"
report notch_wires [expr {$signal_in_notch == 0}] "$signal_in_notch of $signal_shapes signal shapes"

# Routing layers: signals on M1 to M7, power on M8 and M9
set top_ok [regexp {MAX_ROUTING_LAYER\s*=\s*M7\s} $settings]
report signal_layers [expr {$top_ok && $high_signal == 0}] \
  "flow's top routing layer M7: [expr {$top_ok ? {yes} : {no}}], $high_signal signal shapes above M7"
set supply_pin_layers {}
set signal_pin_high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pin_layers $layer 1
      } elseif {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend signal_pin_high [$bterm getName]
      }
    }
  }
}
set mesh_ok [expr {[dict exists $power_layers M8] && [dict exists $power_layers M9]}]
report power_layers [expr {$mesh_ok && [dict keys $supply_pin_layers] eq "M9" && [llength $signal_pin_high] == 0}] \
  "supply wires on [lsort [dict keys $power_layers]], supply pins on [dict keys $supply_pin_layers], [llength $signal_pin_high] signal pins above M7"

# Pin sides: layer ports on the west edge with layer 0 northmost, out_* on the notch edge, the rest south
set wrong {}
set sides {west 0 notch 0 south 0}
foreach layer {0 1 2 3} {
  set band_low($layer) 1e9
  set band_high($layer) -1e9
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$x0 <= $die_x0 + 0.01} {
    set side west
  } elseif {$x1 <= $notch_x && $notch_x - $x1 <= 0.1 && $y0 >= $notch_y} {
    set side notch
  } elseif {$y0 <= $die_y0 + 0.01} {
    set side south
  } else {
    set side [format "(%.2f, %.2f)" $x0 $y0]
  }
  if {[regexp {^layer([0-9])_} $name -> layer]} {
    set expected west
    set band_low($layer) [expr {min($band_low($layer), $y0)}]
    set band_high($layer) [expr {max($band_high($layer), $y1)}]
  } elseif {[string match out_* $name]} {
    set expected notch
  } else {
    set expected south
  }
  if {$side ne $expected} {
    lappend wrong "$name on $side"
  } else {
    dict incr sides $side
  }
}
report pin_sides [expr {[llength $wrong] == 0}] \
  "west [dict get $sides west], notch [dict get $sides notch], south [dict get $sides south]; misplaced [llength $wrong] [lrange $wrong 0 4]"
set ordered 1
foreach layer {1 2 3} {
  if {$band_high($layer) > $band_low([expr {$layer - 1}])} {
    set ordered 0
  }
}
report pin_bands $ordered "each layer's pins in its own band, layer 0 northmost"

# Macros: inside the L, on the grid, no overlap, orientation as placed by the floorplan
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set problems {}
foreach entry $macros {
  lassign $entry inst x0 y0 x1 y1
  set name [$inst getName]
  if {$x0 < $row_x0 || $y0 < $row_y0 || $x1 > $core_x1 || $y1 > $core_y1 || [in_notch $x0 $y0 $x1 $y1]} {
    lappend problems "$name outside the L-shaped core"
  }
  lassign [$inst getLocation] lx ly
  if {$lx % 1 != 0 || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "$name not fixed"
  }
  set column [expr {($x0 - $row_x0) / 0.054}]
  set row [expr {($y0 - $row_y0) / 0.27}]
  if {abs($column - round($column)) > 0.01 || abs($row - round($row)) > 0.01} {
    lappend problems "$name off the site grid"
  }
  foreach other $macros {
    lassign $other inst2 a0 b0 a1 b1
    if {$inst2 ne $inst && $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      lappend problems "$name overlaps [$inst2 getName]"
    }
  }
}
report macro_legal [expr {[llength $problems] == 0}] "[llength $macros] macros; [lrange $problems 0 3]"

set orientation_problems {}
set banks {}
foreach entry $macros {
  lassign $entry inst x0 y0 x1 y1
  switch -- [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      if {[$inst getOrient] ne "MY" || $x0 > 12.0 || $y0 > 12.0} {
        lappend orientation_problems "coefficient macro [$inst getOrient] at ($x0, $y0)"
      }
    }
    fakeram_256x128 {
      if {$y1 <= $notch_y} {
        lappend banks [list $x0 $x1 [$inst getOrient]]
      }
    }
  }
}
set banks [lsort -real -index 0 $banks]
set channels {}
for {set index 0} {$index + 1 < [llength $banks]} {incr index 2} {
  lassign [lindex $banks $index] left_x0 left_x1 left_orient
  lassign [lindex $banks [expr {$index + 1}]] right_x0 right_x1 right_orient
  set channel [expr {$right_x0 - $left_x1}]
  lappend channels [format %.2f $channel]
  if {$left_orient ne "MY" || $right_orient ne "R0" || abs($channel - 14.0) > 0.5} {
    lappend orientation_problems "pair at x $left_x0: $left_orient $right_orient, channel $channel"
  }
}
report macro_orientation [expr {[llength $orientation_problems] == 0 && [llength $banks] >= 6}] \
  "[llength $banks] banks in the south row, pin channels $channels; [lrange $orientation_problems 0 3]"

# Scan: eight chains from scan_in to scan_out, one clock each, synchronisers left out
proc clock_port {net} {
  global clock_port_of
  set key [$net getName]
  if {[info exists clock_port_of($key)]} {
    return $clock_port_of($key)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set port [clock_port [$input getNet]]
        }
      }
    }
  }
  set clock_port_of($key) $port
  return $port
}

# Loads on a net, looking through buffers and inverters
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets reached from a net through buffers and inverters
proc nets_through_buffers {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[nets_through_buffers [$output getNet]]
        }
      }
    }
  }
  return $nets
}

set chained 0
set chain_sizes {}
set scan_problems {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend scan_problems "chain $chain has no ports"
    continue
  }
  set end_net [$scan_out getNet]
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set last ""
  while {$length < 100000} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set last $next
    dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
  }
  # The last flop must reach scan_out, directly or through buffers
  set reaches [expr {$last ne "" && [lsearch -exact [nets_through_buffers [[$last findITerm QN] getNet]] $end_net] >= 0}]
  set expected [expr {$chain < 7 ? "clk" : "pclk"}]
  if {!$reaches} {
    lappend scan_problems "chain $chain does not reach scan_out"
  }
  if {[dict keys $clocks] ne $expected} {
    lappend scan_problems "chain $chain clocks [dict keys $clocks]"
  }
  if {$last ne "" && [regexp $scan_exclude [$last getName]]} {
    lappend scan_problems "chain $chain ends on [$last getName]"
  }
  lappend chain_sizes $length
  incr chained $length
}
set scan_flops 0
set unscanned {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[regexp $scan_exclude [$inst getName]]} {
      lappend scan_problems "synchroniser flop [$inst getName] is scanned"
    }
    if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
      lappend scan_problems "spare flop [$inst getName] is scanned"
    }
  } elseif {[regexp {^spare_[0-9]+_flop$} [$inst getName]]} {
    incr spare_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp $scan_exclude [$inst getName]]} {
    lappend unscanned [$inst getName]
  }
}
set core_sizes [lrange $chain_sizes 0 6]
set balanced [expr {[llength $core_sizes] == 7
  && [tcl::mathfunc::max {*}$core_sizes] - [tcl::mathfunc::min {*}$core_sizes] <= 1}]
report scan_chains [expr {[llength $chain_sizes] == 8 && $chained == $scan_flops && $balanced
    && [llength $unscanned] == 0 && [llength $scan_problems] == 0}] \
  "lengths $chain_sizes, $chained of $scan_flops scan flops chained, [llength $unscanned] functional flops unscanned, $spare_flops spare flops outside the chains; [lrange $scan_problems 0 3]"

# The scan enable must reach its flops through a buffer tree
set enable [$block findBTerm scan_en]
set fanout [expr {$enable eq "NULL" || [$enable getNet] eq "NULL" ? 0 : [llength [[$enable getNet] getITerms]]}]
report scan_enable_tree [expr {$fanout > 0 && $fanout <= 32}] "scan_en port drives $fanout pins"

if {$failures > 0} {
  puts "Floorplan check: $failures checks failed"
  exit 1
}
puts "Floorplan check: all checks passed"
exit 0
