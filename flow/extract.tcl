# Parasitics of the hand-off views

# Read the final layout as the integrator's tools read it
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give every cut layer the platform's via resistance. The platform sets them in kilohms for estimates only,
# and has none for V9, which carries only supply and takes V8's value.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set settings [read $handle]
close $handle
set tech [ord::get_db_tech]
set ohms {}
foreach {line via kilohms} [regexp -all -inline {set_layer_rc -via (V\d) -resistance (\S+)} $settings] {
  dict set ohms $via [expr {$kilohms * 1000.0}]
}
if {![dict exists $ohms V8]} {
  error "Extraction: no via resistances in $::env(PLATFORM_DIR)/setRC.tcl"
}
dict set ohms V9 [dict get $ohms V8]
dict for {via value} $ohms {
  [$tech findLayer $via] setResistance $value
  puts "Extraction: $via [format %.1f $value] ohm"
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: $::env(EXTRACT_SPEF) written"
