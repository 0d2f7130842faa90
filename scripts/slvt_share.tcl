# SLVT share of standard cells
#
# Usage: tclsh scripts/slvt_share.tcl NETLIST.v [LIMIT_PERCENT]
# Counts the instances of ASAP7 standard cells in a flat netlist by threshold
# flavour and fails when SLVT cells exceed the limit (32% by default).

set netlist [lindex $argv 0]
set limit 32.0
if {[llength $argv] > 1} {
  set limit [lindex $argv 1]
}
if {$netlist eq "" || ![file readable $netlist]} {
  puts "slvt_share: FAIL cannot read netlist '$netlist'"
  exit 2
}

# count cells by flavour
set handle [open $netlist r]
set text [read $handle]
close $handle
array set count {R 0 L 0 SL 0 SRAM 0}
foreach {match flavour} [regexp -all -inline -line {^\s*[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)\s} $text] {
  incr count($flavour)
}
set total [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$total == 0} {
  puts "slvt_share: FAIL no ASAP7 standard cells found in $netlist"
  exit 2
}

# report and judge
set share [expr {100.0 * $count(SL) / $total}]
puts [format "slvt_share: cells %d  RVT %d  LVT %d  SLVT %d  SRAM-Vt %d" $total $count(R) $count(L) $count(SL) $count(SRAM)]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit} {
  puts [format "slvt_share: FAIL %.2f%% of cells are SLVT, limit %.1f%%" $share $limit]
  exit 1
}
puts [format "slvt_share: PASS %.2f%% of cells are SLVT, limit %.1f%%" $share $limit]
