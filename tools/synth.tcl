# Jericho-SCL synthesis

lassign $argv out_dir view
if {$view ni {flat hier}} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR flat|hier"
}
file mkdir $out_dir
puts "synthesis: $view build into $out_dir"

# Read the slow corner, RVT first, so that its units and its cells come first
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Map only to flops with a scan twin (DFFHQNx1 to x3 for SDFHx1 to x3), so that layout can swap them.
# The platform's own bars stay, and the clock gate wrapper keeps its ICGx1.
set_dont_use {DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_R

# Read the RTL
read_rtl -top jericho_scl -parameter NUM_BANKS=$::env(NUM_BANKS) {*}$::env(SYNTH_RTL)

# Keep every register of the RTL under its own name and polarity, for the sign-off RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$view eq "hier"} {
    set_keep_hierarchy -all -across
}
set_thread_count 4

# Constraints of the layout view, which time the scan enable too
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
if {$view eq "flat"} {
    synthesize -stages $out_dir/stages
} else {
    synthesize
}
report_results > $out_dir/results.txt

if {$view eq "hier"} {
    # Count cells by module
    report_cell_usage > $out_dir/cells_by_module.txt
    set module ""
    set own [dict create]
    set children [dict create]
    set text [open $out_dir/cells_by_module.txt]
    while {[gets $text line] >= 0} {
        if {[regexp {^=== (.+) ===} $line -> module]} {
            # the last section sums the whole design
            if {$module eq "design hierarchy"} {
                set module ""
                continue
            }
            dict set children $module {}
        } elseif {[regexp {^\s+(\d+)\s+[0-9.]+ cells$} $line -> count] && $module ne ""} {
            dict set own $module $count
        } elseif {[regexp {^\s+(\d+)\s+-   (\S+)$} $line -> count child] && $module ne ""} {
            dict lappend children $module $child $count
        }
    }
    close $text

    # Walk down from the top, and add up the variants of each module
    set instances [dict create jericho_scl 1]
    set queue jericho_scl
    while {[llength $queue]} {
        set queue [lassign $queue parent]
        foreach {child count} [dict get $children $parent] {
            dict incr instances $child [expr {$count * [dict get $instances $parent]}]
            lappend queue $child
        }
    }
    set totals [dict create]
    dict for {variant count} $instances {
        regsub {(\$\d+|__[0-9a-f]+)$} $variant {} base
        dict incr totals $base,instances $count
        dict incr totals $base,cells [expr {$count * [dict get $own $variant]}]
        dict set totals $base,name $base
    }
    set rows {}
    foreach key [dict keys $totals *,name] {
        set base [dict get $totals $key]
        lappend rows [list $base [dict get $totals $base,instances] [dict get $totals $base,cells]]
    }
    set summary [open $out_dir/cells_by_module_summary.txt w]
    puts $summary [format "%-20s %9s %9s" module instances cells]
    set sum 0
    foreach row [lsort -integer -decreasing -index 2 $rows] {
        puts $summary [format "%-20s %9d %9d" {*}$row]
        incr sum [lindex $row 2]
    }
    puts $summary [format "%-20s %9s %9d" total "" $sum]
    close $summary
    puts "synthesis: $sum cells by module in $out_dir/cells_by_module_summary.txt"
} else {
    # Write the netlist and the reports
    write_netlist $out_dir/jericho_scl.v
    report_cell_usage > $out_dir/cells.txt
    report_estimate -path_count 4 > $out_dir/estimate.txt
    report_checks -path_count 20 > $out_dir/setup_paths.txt
    report_checks -path_count 200 -format end > $out_dir/setup_ends.txt
    report_check_types > $out_dir/design_rules.txt

    # Count the threshold flavours
    set flavours [dict create R 0 L 0 SL 0]
    set macros 0
    foreach cell [get_cells *] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
            dict incr flavours $flavour
        } else {
            incr macros
        }
    }
    set cells [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
    set share [open $out_dir/vt_share.txt w]
    puts $share [format "%-8s %8s %8s" flavour cells share]
    foreach {flavour label} {R RVT L LVT SL SLVT} {
        set count [dict get $flavours $flavour]
        puts $share [format "%-8s %8d %7.1f%%" $label $count [expr {100.0 * $count / $cells}]]
    }
    puts $share [format "%-8s %8d" macros $macros]
    close $share
    puts "synthesis: [format %.1f [expr {100.0 * [dict get $flavours SL] / $cells}]]% of $cells standard cells are SLVT"
}
