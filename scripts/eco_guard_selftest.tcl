# Self-test of the ECO's moved-cell guard

read_db $::env(GUARD_DB)
source [file join [file dirname [info script]] .. flow eco_guard.tcl]
set block [ord::get_db_block]

# Pass on the routed database as written
check_release_places $block $::env(GUARD_PLACES)

# Move one release cell by one site, in this session only, and expect the guard to stop
set handle [open $::env(GUARD_PLACES)]
set name [lindex [gets $handle] 0]
close $handle
set inst [$block findInst $name]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
if {[catch {check_release_places $block $::env(GUARD_PLACES)} message]} {
  puts "eco-guard-selftest: PASS the guard rejected $name moved by one site: $message"
} else {
  puts "eco-guard-selftest: FAIL the guard passed $name moved by one site"
  exit 1
}
