# Clock tree completion and timing repair

set block [ord::get_db_block]

# Does this clock net hang below the given net, through the tree's buffers and inverters?
proc below {net root_name} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return 0
    }
    set net $next
  }
  return 0
}

# Hang each macro clock pin on the leaf net of the nearest register of its old clock net
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && ![[$inst getMaster] isBlock]
      && [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list [$clock getNet] $x $y]
  }
}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin root_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  set leaf ""
  foreach candidate [lsort -real -index 0 [lmap register $registers {
      lassign $register net rx ry
      list [expr {abs($rx - $x) + abs($ry - $y)}] $net
    }]] {
    if {[below [lindex $candidate 1] $root_name]} {
      set leaf [lindex $candidate 1]
      break
    }
  }
  if {$leaf eq ""} {
    set leaf [$block findNet $root_name]
    puts "Clock tree: $inst_name/$pin goes back on $root_name, no register leaf found"
  }

  # Give the macro pin a buffer of its own at the pin, so that the leaf's registers carry neither the long
  # wire nor the macro's pin load. On a shared leaf they reached 94 ps of clock slew at the typical corner.
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "clkbuf_macro_$index"]
  set branch [odb::dbNet_create $block "clknet_macro_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $branch
  [$inst findITerm $pin] connect $branch
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "Clock tree: $inst_name/$pin on [$leaf getName] through [$buffer getName]"
}
global_connect

# Time the built tree with the constraints read again, then repair at both corners
set ::clock_tree_built 1
source $::env(SCL_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
