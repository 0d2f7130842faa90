# Scan chain walk

# From a flip-flop's output the chain goes on at the one scan input pin that is reached through buffers and
# inverters alone (repair shares them with the functional loads), since every other load is functional.
proc next_scan_pin {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] > 1} {
    error "ECO: [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Chain of every scanned flip-flop, and the length of every chain, walked from the scan inputs
proc scan_chains {block} {
  set member {}
  set lengths {}
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
      continue
    }
    set length 0
    set last ""
    set flop [next_scan_pin [$port getNet]]
    while {$flop ne ""} {
      incr length
      if {$length > 20000} {
        error "scan chain $chain does not end"
      }
      dict set member [$flop getName] $chain
      set last [$flop getName]
      set flop [next_scan_pin [[$flop findITerm QN] getNet]]
    }
    dict set lengths $chain [list $length $last]
  }
  return [list $member $lengths]
}
