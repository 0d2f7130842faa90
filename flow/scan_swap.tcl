# Scan flop swap

# Every functional flop becomes its scan twin, which adds SE and SI and keeps CLK, D and QN.
# The synchronisers' flops stay plain, so that no shift path runs through them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(.*)$} $master_name -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $::env(SCAN_EXCLUDE) $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFH${drive}_${suffix}]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  # Create the twin, move the connections over, then take the old name
  set scan_flop [odb::dbInst_create $block $twin ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "Scan: $swapped flops swapped, $kept synchroniser flops kept"

if {$swapped == 0} {
  error "no flops were swapped"
}
