# Revision register database

# Read the spliced DEF and write the database and netlist from it
foreach lef $::env(REVISION_LEFS) {
  read_lef $lef
}
read_def $::env(REVISION_DEF)
write_db $::env(REVISION_ODB)
write_verilog $::env(REVISION_VERILOG)
