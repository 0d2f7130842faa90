# DEF and netlist from a stage's database

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
if {[info exists ::env(NETLIST_FILE)]} {
  write_verilog $::env(NETLIST_FILE)
}
