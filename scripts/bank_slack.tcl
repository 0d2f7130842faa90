# Worst setup slack on each line bank's crossbar paths
#
# Run in an OpenROAD or OpenSTA shell with these environment variables:
#   SCL_LIBS     slow-corner Liberty files, macros' last
#   SCL_NETLIST  routed netlist
#   SCL_SPEF     parasitics of the routed netlist
#   SCL_SDC      functional-mode constraints
#   SCL_REPORTS  optional folder for each bank's worst path
# A bank's crossbar paths are those into its arrival registers, from them to the
# macro's pins, from the macro to its output register, and from that register
# to the layers' tap registers. Any negative slack, or a bank with no path,
# fails the check.

foreach name {SCL_LIBS SCL_NETLIST SCL_SPEF SCL_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "bank_slack: FAIL $name is not set"
    exit 2
  }
}

# load the routed design
foreach library $::env(SCL_LIBS) {
  read_liberty $library
}
read_verilog $::env(SCL_NETLIST)
link_design jericho_scl
read_spef $::env(SCL_SPEF)

# The constraints see a built tree, so clocks propagate and port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SCL_SDC)

# find the banks by their macros
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $macros] == 0} {
  puts "bank_slack: FAIL no fakeram_256x128 instance in the netlist"
  exit 2
}

# worst slack over a set of paths, or empty
proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set failures 0
puts [format "%-6s %12s %12s %12s %12s %12s" bank into_arrival arrival_ram ram_output output_tap worst]
set macro_names {}
foreach instance $macros {
  lappend macro_names [get_full_name $instance]
}
foreach macro [lsort -dictionary $macro_names] {
  if {![regexp {^(.*)\.ram\.macro$} $macro -> port]} {
    puts "bank_slack: FAIL macro $macro is not inside a bank port"
    incr failures
    continue
  }
  regexp {g_bank\[(\d+)\]} $port -> bank
  set arrival [get_cells -quiet "${port}.arrival*"]
  set output [get_cells -quiet "${port}.return_*"]
  set taps [get_cells -quiet "u_scaler_array.g_layer*.layer.taps.*"]
  set ram_inputs [get_pins -quiet "${macro}/addr_in* ${macro}/wd_in* ${macro}/we_in ${macro}/ce_in"]
  if {[llength $arrival] == 0 || [llength $output] == 0 || [llength $ram_inputs] == 0 || [llength $taps] == 0} {
    puts "bank_slack: FAIL bank $bank: its arrival or output registers or macro pins were not found"
    incr failures
    continue
  }

  # the four path groups of this bank
  set groups [list \
    [list -to $arrival] \
    [list -to $ram_inputs] \
    [list -from $macro -to $output] \
    [list -from $output -to $taps]]
  set slacks {}
  set worst ""
  set worst_group {}
  foreach group $groups {
    set slack [worst_slack {*}$group]
    lappend slacks $slack
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_group $group
    }
  }

  # keep the bank's worst path
  if {[info exists ::env(SCL_REPORTS)] && $worst_group ne ""} {
    file mkdir $::env(SCL_REPORTS)
    report_checks -path_delay max -format full_clock -fields {slew cap} -digits 1 {*}$worst_group \
      > [file join $::env(SCL_REPORTS) bank$bank.rpt]
  }
  set shown {}
  foreach slack [concat $slacks [list $worst]] {
    lappend shown [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  }
  puts [format "%-6s %12s %12s %12s %12s %12s" $bank {*}$shown]
  if {"" in $slacks} {
    puts "bank_slack: FAIL bank $bank has a path group with no constrained path"
    incr failures
  } elseif {$worst < 0} {
    puts "bank_slack: FAIL bank $bank has negative setup slack"
    incr failures
  }
  puts "FIGURE bank${bank}_crossbar_slack_ps [lindex $shown end]"
}

if {$failures > 0} {
  puts "bank_slack: FAIL $failures banks"
  exit 1
}
puts "bank_slack: PASS every bank's crossbar paths have non-negative setup slack"
exit 0
