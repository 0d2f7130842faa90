# Netlist, parasitics and constraints read-back against the sign-off record

foreach name {READBACK_LIBS READBACK_NETLIST READBACK_SPEF READBACK_SDC READBACK_MODE READBACK_CORNER
    READBACK_RECORD READBACK_NAME READBACK_TOLERANCE_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "readback_sta: FAIL $name is not set"
    exit 2
  }
}
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set tolerance $::env(READBACK_TOLERANCE_PS)
set record_name $::env(READBACK_NAME)

# Setup is judged at the slow corner and hold at the fast one
if {$corner eq "slow"} {
  set type max
  set figure setup_slack_ns
} else {
  set type min
  set figure hold_slack_ns
}

# Read the sign-off record's last figure
set handle [open $::env(READBACK_RECORD)]
set recorded ""
foreach line [split [read $handle] \n] {
  set fields [split $line ,]
  if {[lindex $fields 0] eq $record_name && [lindex $fields 1] eq $figure} {
    set recorded [expr {1000.0 * [lindex $fields 2]}]
  }
}
close $handle
if {$recorded eq ""} {
  puts "readback_sta: FAIL the sign-off record has no $figure"
  exit 1
}

# Load the views as the top would for a flat check
foreach library $::env(READBACK_LIBS) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design jericho_scl
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

# Worst path over every group
set worst ""
foreach path [find_timing_paths -path_delay $type -group_path_count 1] {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
  }
}
if {$worst eq ""} {
  puts "readback_sta: FAIL no constrained $type path in the $mode mode at the $corner corner"
  exit 1
}
set diff [expr {$worst - $recorded}]
puts [format "%s %s %s: worst %s slack %.2f ps, %s to %s" $mode $corner $type \
  [expr {$type eq "max" ? "setup" : "hold"}] $worst $startpoint $endpoint]
puts [format "%s %s %s: sign-off record %.2f ps, difference %+.2f ps" $mode $corner $type $recorded $diff]

# The record holds the worst over both modes. A mode other than the worst one only has to stay above it.
set binding [expr {abs($diff) <= $tolerance}]
if {$worst < 0} {
  puts "readback_sta: FAIL negative slack"
  exit 1
} elseif {$binding} {
  puts "readback_sta: PASS within $tolerance ps of the sign-off record"
} elseif {$diff > 0 && [info exists ::env(READBACK_ABOVE_ONLY)]} {
  puts "readback_sta: PASS above the sign-off record, which another mode sets"
} else {
  puts "readback_sta: FAIL more than $tolerance ps from the sign-off record"
  exit 1
}
exit 0
