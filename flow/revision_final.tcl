# Revision register database

# Read the spliced DEF and write the database and netlist from it
foreach lef $::env(REVISION_LEFS) {
  read_lef $lef
}
read_def $::env(REVISION_DEF)
write_db $::env(REVISION_ODB)
write_verilog $::env(REVISION_VERILOG)

# Extract the routed wires as release 1.4's final stage did
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REVISION_SPEF)
