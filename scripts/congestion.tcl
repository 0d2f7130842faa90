# Full global route of a final database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CONGESTION_INPUT)
read_sdc $::env(CONGESTION_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Remove the signal wires in memory, so that the router starts from the placement as the routing stage did.
# No database is written, so the copy on disk keeps its wires.
set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
puts "Congestion: removed the wires of $wired nets"

# Set the routing layers and their adjustments from the platform's file, as the floorplan stage did
source $::env(FASTROUTE_TCL)
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $bottom && $level <= $top} {
    lappend layers $layer
  }
}
puts "Congestion layers: [lmap layer $layers {$layer getName}]"
puts "Congestion arguments: $::env(GLOBAL_ROUTE_ARGS)"

# Route the whole block with the routing stage's arguments
pin_access
global_route -congestion_report_file $::env(CONGESTION_REPORT) {*}$::env(GLOBAL_ROUTE_ARGS)

# Find the g-cells that a square window touches, as a first and last index along one axis
proc touched {edges end low high} {
  set first -1
  set last -1
  set count [llength $edges]
  for {set index 0} {$index < $count} {incr index} {
    set lower [lindex $edges $index]
    set upper [expr {$index + 1 < $count ? [lindex $edges [expr {$index + 1}]] : $end}]
    if {$upper > $low && $lower < $high} {
      if {$first < 0} {
        set first $index
      }
      set last $index
    }
  }
  if {$first < 0} {
    error "Congestion: the window misses the g-cell grid"
  }
  return [list $first $last [lindex $edges $first] [expr {$last + 1 < $count ? [lindex $edges [expr {$last + 1}]] : $end}]]
}

lassign $::env(CONGESTION_WINDOW) centre_x centre_y side
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set half [expr {$side * $dbu / 2.0}]
lassign [touched [$grid getGridX] [$die xMax] [expr {$centre_x * $dbu - $half}] [expr {$centre_x * $dbu + $half}]] \
  column_first column_last x_low x_high
lassign [touched [$grid getGridY] [$die yMax] [expr {$centre_y * $dbu - $half}] [expr {$centre_y * $dbu + $half}]] \
  row_first row_last y_low y_high
puts [format "Congestion window g-cells: %s um square centred on (%s, %s) um, columns %d to %d, rows %d to %d, (%.2f, %.2f) to (%.2f, %.2f) um" \
  $side $centre_x $centre_y $column_first $column_last $row_first $row_last \
  [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] [expr {double($x_high) / $dbu}] [expr {double($y_high) / $dbu}]]

# Sum capacity, usage and overflow of each layer over the window's g-cells
set totals {0 0 0 0}
foreach layer $layers {
  set capacity 0
  set usage 0
  set overflow 0
  set over 0
  for {set column $column_first} {$column <= $column_last} {incr column} {
    for {set row $row_first} {$row <= $row_last} {incr row} {
      set cell_capacity [expr {round([$grid getCapacity $layer $column $row])}]
      set cell_usage [expr {round([$grid getUsage $layer $column $row])}]
      incr capacity $cell_capacity
      incr usage $cell_usage
      if {$cell_usage > $cell_capacity} {
        incr overflow [expr {$cell_usage - $cell_capacity}]
        incr over
      }
    }
  }
  puts [format "Congestion window %s: capacity %d usage %d overflow %d over %d" [$layer getName] $capacity $usage $overflow $over]
  set totals [lmap sum $totals value [list $capacity $usage $overflow $over] {expr {$sum + $value}}]
}
puts [format "Congestion window total: capacity %d usage %d overflow %d over %d" {*}$totals]
