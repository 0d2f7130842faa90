# Revision register routing

# Route the changed nets alone on M2 to M4. The router would otherwise move wires of nets that did not
# change, so every other net's wiring is fixed as special wiring in this scratch session, and only the
# changed nets' wiring is copied back into the database's DEF afterwards.
foreach lef $::env(REVISION_LEFS) {
  read_lef $lef
}
read_def $::env(REVISION_EDIT_DEF)
set block [ord::get_db_block]
set changed [split [string trim [read [open $::env(REVISION_NETS)]]] \n]

# Remove the changed nets' old wiring
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "revision: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Fix every other net's wiring as special wiring of its own net
set shape [odb::dbShape]
set fixed 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net FIXED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr fixed
}
puts "revision: $fixed nets fixed with $boxes shapes, [llength $changed] nets to route"

# Route the changed nets
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_def $::env(REVISION_ROUTE_DEF)
