# Functional constraints with the core clock cut to 300 ps, for the negative test of the crossbar slack check
source [file join [file dirname [info script]] .. .. .. constraints jericho_scl_func.sdc]
create_clock -name clk -period 300 [get_ports clk]
set_propagated_clock [get_clocks clk]
