# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place once without timing, because the flow skips this step when the pins are fixed
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Follow a clock net up through buffers, inverters and clock gates to its port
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
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inputs {}
      foreach candidate [[$iterm getInst] getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          lappend inputs $candidate
        }
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set port [clock_port [[[$iterm getInst] findITerm CLK] getNet]]
      } elseif {[llength $inputs] == 1} {
        set port [clock_port [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_port_of($key) $port
  return $port
}

# Order flops up one half of a stripe and down the other, in bands of four rows
proc serpentine {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set band [expr {int($y / 1.08)}]
      set sweep [expr {($band % 2 == 0) ? $x : -$x}]
      if {$direction eq "down"} {
        set band [expr {-$band}]
        set sweep [expr {-$sweep}]
      }
      lappend keyed [list $inst $band $sweep]
    }
    foreach flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Remove a net that drives nothing, with its driver and, in turn, that driver's dead inputs
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {[llength [$input getITerms]] == 0 || [llength [$input getITerms]] == 1} {
      remove_dead_driver $input
    }
  }
}

# Sort the scan flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk { lappend core_flops $entry }
    pclk { lappend apb_flops $entry }
    default { error "scan flop [$inst getName] is clocked from '$port'" }
  }
}

# Chains 0 to 6 take balanced stripes of the clk flops from west to east, chain 7 the pclk flops
set chains {}
set core_sorted [lsort -real -index 1 $core_flops]
set total [llength $core_sorted]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $total / 7}]
  set last [expr {($chain + 1) * $total / 7 - 1}]
  lappend chains [serpentine [lrange $core_sorted $first $last]]
}
lappend chains [serpentine $apb_flops]

# Connect scan_in, each QN to the next SI, and the last QN to scan_out
set chain 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
  }

  # Drop the tie cell and buffers that held the port low until now
  set old_net [$scan_out getNet]
  $scan_out connect $net
  if {$old_net ne "NULL" && $old_net ne $net} {
    remove_dead_driver $old_net
  }
  set last [lindex $flops end]
  puts "Scan: chain $chain, [llength $flops] flops, last [$last getName]"
  incr chain
}
