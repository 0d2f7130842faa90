# Clock tree completion, macro clock arrival and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the built tree with the constraints read again
set ::clock_tree_built 1
source $::env(SCL_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Mean late clock arrival at the registers of one bank port
proc bank_register_arrival {bank} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet "u_scaler_array.banks.g_bank\[$bank\].port.*/CLK"] {
    set cell [get_cells -of_objects $pin]
    if {![string match "*ICG*" [get_property $cell ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers found in bank $bank"
  }
  return [expr {$sum / $count}]
}

# Line bank macros by name
proc bank_macros {} {
  set names {}
  foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    lappend names [get_full_name $cell]
  }
  return [lsort -dictionary $names]
}

# Delay each bank macro's clock to its target against the bank's registers. The tree builder
# ignores clock latency on pins, so buffers go between the macro's own gate and its clock pin.
set targets [dict create {*}$::env(MACRO_CLOCK_TARGETS)]
set step_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set added 0
foreach macro [bank_macros] {
  regexp {g_bank\[(\d+)\]} $macro -> bank
  set target [dict get $targets $bank]
  set inst [$block findInst $macro]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffers 0
  while {1} {
    set macro_arrival [get_property [get_pins "$macro/clk"] arrival_max_rise]
    set registers [bank_register_arrival $bank]
    set offset [expr {$macro_arrival - $registers}]
    if {$buffers == 0} {
      puts [format "Macro clock: bank %s from its gate alone, offset %+.1f ps" $bank $offset]
    }
    if {$offset >= $target - $::env(MACRO_CLOCK_TOLERANCE) || $buffers >= 8} {
      break
    }

    # Put one more buffer ahead of the macro pin, beside it
    set name [format "clkbuf_macro_%d_%d" $bank $buffers]
    set buffer [odb::dbInst_create $block $step_buffer $name]
    set branch [odb::dbNet_create $block "clknet_macro_${bank}_$buffers"]
    $branch setSigType CLOCK
    set source [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr buffers
    incr added
    estimate_parasitics -placement
  }
  puts [format "Macro clock: bank %s target %+.1f ps, macro %.1f ps, registers %.1f ps, offset %+.1f ps, %d buffers" \
    $bank $target $macro_arrival $registers $offset $buffers]
}
puts "Macro clock: $added buffers added"
global_connect

# Repair at both corners, give the slack above the margin back as smaller cells and higher Vt, then repair
# again for the hold that the smaller cells lose
repair_timing_helper
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# Record each macro's clock against its bank, with the setup at its pins and its gate's enable and the hold
proc worst_pin_slack {pattern property} {
  set worst ""
  foreach pin [get_pins -quiet $pattern] {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
foreach macro [bank_macros] {
  regexp {g_bank\[(\d+)\]} $macro -> bank
  set port [string range $macro 0 end-[string length ".ram.macro"]]
  set inputs "$macro/addr_in* $macro/wd_in* $macro/ce_in $macro/we_in"
  puts [format "Macro clock: bank %s offset %+.1f ps, macro pins setup %.1f ps hold %.1f ps, gate enable setup %.1f ps" \
    $bank [expr {[get_property [get_pins "$macro/clk"] arrival_max_rise] - [bank_register_arrival $bank]}] \
    [worst_pin_slack $inputs slack_max] [worst_pin_slack $inputs slack_min] \
    [worst_pin_slack "$port.ram_gate.latch_gate/ENA" slack_max]]
}

# Count the repair's cells by the step that named them
set classes {hold 0 rebuffer 0 clkbuf 0 spare 0}
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set prefix other
  regexp {^([a-z]+)} [$inst getName] -> prefix
  if {![dict exists $classes $prefix]} {
    set prefix other
  }
  dict incr classes $prefix
  dict set area $prefix [expr {([dict exists $area $prefix] ? [dict get $area $prefix] : 0.0) + $cell_area}]
}
dict for {prefix count} $classes {
  puts [format "Cell area: %-8s %6d cells %9.1f um2" $prefix $count [expr {[dict exists $area $prefix] ? [dict get $area $prefix] : 0.0}]]
}
