# L-shaped outline from the netlist area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist without its dead logic, which the floorplan step removes anyway
eliminate_dead_logic
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set bank_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "fakeram_256x128"} {
      incr bank_count
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]
        && ![regexp $::env(SCAN_EXCLUDE) [$inst getName]]} {
      incr scan_flops
    }
  }
}

# Each scan twin is five sites (0.27 um) wider than its flop.
set scan_area [expr {$scan_flops * 0.27 * 0.27}]

# Repair, hold buffers and the clock tree were estimated at 8% of the scanned cells.
set growth 1.08
set target 0.46
set margin 1.08

# Width from the bank row: west column, then mirrored pairs with halos and a shared channel
set bank_width 16.72
set halo 2.0
set channel 14.0
set row_start 56.0
set row_banks [expr {min($bank_count, 8)}]
set pairs [expr {($row_banks + 1) / 2}]
set pair_pitch [expr {2 * $bank_width + $channel + 2 * $halo}]
set width [expr {2 * ceil(($row_start + $pairs * $pair_pitch + $margin) / 2.0)}]

# Height for the target, with the north-east quarter of the box cut out as the notch
# Taps and end caps take about half a percent of the rows.
set tap_share 0.005
set need [expr {(($cell_area + $scan_area) * $growth + $macro_area) / ($target - $tap_share)}]
set height [expr {($need + 2 * $margin * ($width - 2 * $margin)) / (0.75 * $width - 2 * $margin)}]
set height [expr {ceil($height / 2.16) * 2.16}]
puts [format "Outline: cells %.0f um2, scan %.0f um2, macros %.0f um2 (%d banks)" \
  $cell_area $scan_area $macro_area $bank_count]
puts [format "Outline: derived box %.2f x %.2f um" $width $height]

# Keep the outline frozen with the RTL at seven banks. The derivation above is only reported, so that a
# netlist that outgrows the box shows in the log instead of moving the pins and the top's floorplan.
if {$bank_count == 7} {
  set width 264.0
  set height 237.6
}
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]
puts [format "Outline: box %.2f x %.2f um, notch from (%.2f, %.2f)" $width $height $notch_x $notch_y]

set x1 [expr {$width - $margin}]
set y1 [expr {$height - $margin}]
set nx [expr {$notch_x - $margin}]
set ny [expr {$notch_y - $margin}]
set ::env(DIE_AREA) [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set ::env(CORE_AREA) [list $margin $margin $x1 $margin $x1 $ny $nx $ny $nx $y1 $margin $y1]
