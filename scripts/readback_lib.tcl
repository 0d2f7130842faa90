# Timing model read-back against the routed block

foreach name {READBACK_SIDE READBACK_CORNER READBACK_SDC READBACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "readback_lib: FAIL $name is not set"
    exit 2
  }
}
set side $::env(READBACK_SIDE)
set corner $::env(READBACK_CORNER)
set figures [file join $::env(READBACK_OUT) lib_${corner}_$side.tsv]

# Ports whose arcs are compared, with their clock
set probe_inputs {{layer0_tdata[0] clk} {sync_frame clk} {out_tready clk} {psel pclk}}
set probe_outputs {{out_tvalid clk} {layer0_tready clk} {prdata[0] pclk}}

proc sdc_lines {pattern} {
  set handle [open $::env(READBACK_SDC)]
  set found [lsearch -all -inline -regexp [split [read $handle] \n] $pattern]
  close $handle
  return $found
}

if {$side eq "block"} {
  # Load the routed block with the constraints that the model was written from
  foreach library $::env(READBACK_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(READBACK_NETLIST)
  link_design jericho_scl
  read_spef $::env(READBACK_SPEF)
  read_sdc $::env(READBACK_SDC)
  foreach probe [concat $probe_inputs $probe_outputs] {
    unset_input_delay [get_ports [lindex $probe 0]]
    unset_output_delay [get_ports [lindex $probe 0]]
  }
} else {
  # Load the model inside a wrapper of the same ports
  read_liberty $::env(READBACK_LIB)
  set cell [lindex [get_lib_cells */jericho_scl] 0]
  if {$cell eq ""} {
    puts "readback_lib: FAIL the Liberty has no cell jericho_scl"
    exit 1
  }
  array set width {}
  array set direction {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      set width($base) [expr {max([info exists width($base)] ? $width($base) : 0, $index + 1)}]
      set direction($base) [get_property $pin direction]
    } elseif {![info exists direction($name)]} {
      set direction($name) [get_property $pin direction]
    }
  }
  set ports [lsort [array names direction]]
  set wrapper [file join $::env(READBACK_OUT) lib_${corner}_wrapper.v]
  set handle [open $wrapper w]
  puts $handle "module readback_top ([join $ports {, }]);"
  foreach port $ports {
    set range [expr {[info exists width($port)] ? "\[[expr {$width($port) - 1}]:0\] " : ""}]
    puts $handle "  $direction($port) $range$port;"
  }
  puts $handle "  jericho_scl block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design readback_top

  # Take the clocks, uncertainty, loads and on-chip variation of the same constraints. The model's
  # delay arcs leave the variation out and its check arcs hold it, so the top derates the delays alone.
  foreach line [sdc_lines {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) |^set_timing_derate -(early|late) [0-9.]+$}] {
    eval $line
  }
}

# Same port budgets on both sides: nothing outside the block
foreach probe $probe_inputs {
  lassign $probe port clock
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach probe $probe_outputs {
  lassign $probe port clock
  set_output_delay 0 -clock $clock [get_ports $port]
}

proc worst {type args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $type -group_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.2f $slack]}]
}

# Slack of each probe, from the port for an input and to it for an output
set results {}
foreach probe $probe_inputs {
  set port [lindex $probe 0]
  lappend results [list "$port setup_slack" [worst max -from [get_ports $port]]]
  lappend results [list "$port hold_slack" [worst min -from [get_ports $port]]]
}
foreach probe $probe_outputs {
  set port [lindex $probe 0]
  lappend results [list "$port output_setup_slack" [worst max -to [get_ports $port]]]
  lappend results [list "$port output_hold_slack" [worst min -to [get_ports $port]]]
}

# Clock insertion without on-chip variation: over every clock pin of the block, and over its registers
# alone for the skew, or the model's clock tree arcs at an ideal input slew
if {$side eq "block"} {
  unset_timing_derate
  set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
  # The coefficient file reads on clk and is written on pclk
  array set macro_clock_pins {clk {clk rclk} pclk {wclk}}
  foreach clock {clk pclk} {
    set registers {}
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend registers [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
      }
    }
    foreach pin [get_pins -quiet -of_objects $macros] {
      if {[get_property $pin lib_pin_name] in $macro_clock_pins($clock)} {
        lappend sinks [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
      }
    }
    set sinks [concat $sinks $registers]
    lappend results [list "$clock insertion_min" [format %.2f [tcl::mathfunc::min {*}$sinks]]]
    lappend results [list "$clock insertion_max" [format %.2f [tcl::mathfunc::max {*}$sinks]]]
    lappend results [list "$clock register_insertion_min" [format %.2f [tcl::mathfunc::min {*}$registers]]]
    lappend results [list "$clock register_insertion_max" [format %.2f [tcl::mathfunc::max {*}$registers]]]
  }
} else {
  set handle [open $::env(READBACK_LIB)]
  set text [read $handle]
  close $handle
  foreach clock {clk pclk} {
    foreach type {min max} {
      set value none
      set pattern [format {pin\("%s"\).*?timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+),} \
        $clock $type]
      if {[regexp $pattern $text -> first]} {
        set value [format %.2f $first]
      }
      lappend results [list "$clock insertion_$type" $value]
    }
  }
}

set handle [open $figures w]
foreach result $results {
  puts $handle [join $result \t]
}
close $handle
puts "readback_lib: $side figures at the $corner corner written to $figures"

# The model side compares with the block's figures
if {$side eq "model"} {
  set block_file [file join $::env(READBACK_OUT) lib_${corner}_block.tsv]
  if {![file exists $block_file]} {
    puts "readback_lib: FAIL no block figures in $block_file"
    exit 1
  }
  set handle [open $block_file]
  array set block {}
  foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] name value
    set block($name) $value
  }
  close $handle
  set tolerance $::env(READBACK_TOLERANCE_PS)
  set pessimism [expr {[info exists ::env(READBACK_PESSIMISM_PS)] ? $::env(READBACK_PESSIMISM_PS) : 2 * $tolerance}]
  set failures 0
  puts [format "%-34s %10s %10s %8s" "$corner corner, ps" model block diff]
  foreach result $results {
    lassign $result name value
    set other [expr {[info exists block($name)] ? $block($name) : "none"}]
    unset -nocomplain block($name)
    if {$value eq "none" || $other eq "none"} {
      puts [format "%-34s %10s %10s %8s  FAIL missing" $name $value $other -]
      incr failures
      continue
    }
    set diff [expr {$value - $other}]
    # A model slack below the block's is pessimistic and may differ more
    set limit [expr {[string match *_slack $name] && $diff < 0 ? $pessimism : $tolerance}]
    set verdict [expr {abs($diff) <= $limit ? "" : "FAIL over $limit ps"}]
    # The latest clock pin may be a macro's, which the model need not count, but every register it must
    set registers [string map {insertion_max register_insertion_max} $name]
    if {[string match *insertion_max $name] && [info exists block($registers)]} {
      set verdict [expr {$value >= $block($registers) - $tolerance && $diff <= $tolerance ? "" :
        "FAIL outside the registers' [format %.2f $block($registers)] to every clock pin's [format %.2f $other]"}]
      if {$verdict eq "" && $diff < -$tolerance} {
        set verdict "covers the registers, not every macro clock pin"
      }
    }
    if {[string match FAIL* $verdict]} {
      incr failures
    }
    puts [format "%-34s %10.2f %10.2f %8.2f  %s" $name $value $other $diff $verdict]
  }
  foreach name [lsort [array names block]] {
    puts [format "%-34s %10s %10s" $name - $block($name)]
  }
  if {$failures > 0} {
    puts "readback_lib: FAIL $failures figures of the $corner model are missing or differ from the block's"
    exit 1
  }
  puts "readback_lib: PASS the $corner model is within $tolerance ps of the routed block, or at most $pessimism ps pessimistic"
}
exit 0
