# Clock tree figures at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_INPUT)
set corner $::env(CORNERS)

# Time the routed tree in the functional mode on the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_REPORT_SPEF)

puts "Clock report: $corner corner, [file tail $::env(CLOCK_REPORT_SPEF)]"
report_clock_latency -clock {clk pclk} -digits 1
report_clock_skew -setup -clock {clk pclk} -digits 1
report_clock_skew -hold -clock {clk pclk} -digits 1

# Walk each tree from its port, counting buffer levels to every sink
set block [ord::get_db_block]
foreach clock {clk pclk} {
  set level 0
  set nets [list [[$block findBTerm $clock] getNet]]
  array unset masters
  array unset depths
  while {[llength $nets] > 0 && $level < 64} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set output $candidate
          }
        }
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && $output ne ""
            && [[$output getNet] getSigType] eq "CLOCK"} {
          incr masters($master)
          lappend next [$output getNet]
        } else {
          incr depths($level)
        }
      }
    }
    set nets $next
    incr level
  }
  set sinks 0
  foreach depth [lsort -integer [array names depths]] {
    incr sinks $depths($depth)
  }
  puts [format "Clock tree %s: %d sinks, levels %s" $clock $sinks \
    [join [lmap depth [lsort -integer [array names depths]] {format "%d:%d" $depth $depths($depth)}] " "]]
  set total 0
  foreach master [lsort [array names masters]] {
    incr total $masters($master)
  }
  puts [format "Clock tree %s: %d buffers and gates, %s" $clock $total \
    [join [lmap master [lsort [array names masters]] {format "%s %d" $master $masters($master)}] ", "]]
}
