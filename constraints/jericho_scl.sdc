# Jericho-SCL timing constraints

# Read alone, this file is the layout view. It has the functional clocks and leaves scan_en and test_mode
# free, so that the scan paths get hold repair too. The mode files set constraint_mode to func or shift.
if {![info exists constraint_mode]} {
    set constraint_mode layout
}
switch -- $constraint_mode {
    func -
    layout {
        set core_period 1000
        set apb_period 5000
    }
    shift {
        set core_period 10000
        set apb_period 10000
    }
    default {
        error "constraint_mode must be func, shift or layout, not $constraint_mode"
    }
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
if {$constraint_mode eq "func"} {
    # Hold scan off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # Let the reset synchronisers and port gates work in functional mode
    set_case_analysis 0 [get_ports test_mode]
} elseif {$constraint_mode eq "shift"} {
    # Shift every flop from its scan input through open clock gates
    set_case_analysis 1 [get_ports scan_en]
    # Hold both domains out of reset during shift
    set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The line banks and the coefficient file have only a typical view, so they get a 10% derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# Layer streams and line requests
set layer_inputs [get_ports {layer*_tdata* layer*_tvalid layer*_tlast layer*_req_ready}]
set layer_outputs [get_ports {layer*_tready layer*_req_valid layer*_req_line*}]
set_input_delay {*}$core_side -max 400 $layer_inputs
set_input_delay {*}$core_side -min 0 $layer_inputs
set_output_delay {*}$core_side -max 400 $layer_outputs
set_output_delay {*}$core_side -min 0 $layer_outputs

# Output stream
set_input_delay {*}$core_side -max 350 [get_ports out_tready]
set_input_delay {*}$core_side -min 0 [get_ports out_tready]
set stream_outputs [get_ports {out_tdata* out_tvalid out_tlast out_tuser}]
set_output_delay {*}$core_side -max 350 $stream_outputs
set_output_delay {*}$core_side -min 0 $stream_outputs

# Timing generator
set_input_delay {*}$core_side -max 550 [get_ports {sync_frame sync_line}]
set_input_delay {*}$core_side -min 0 [get_ports {sync_frame sync_line}]

# APB completer and interrupt
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata* pstrb*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb_side -max 2500 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 2500 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# Scan chains 0 to 6 shift on clk and chain 7 on pclk. The tester drives scan_in and strobes scan_out
# with 40% of the chain's period on each side, which leaves a fifth of it for the pad and the wire.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max [expr {0.4 * $core_period}] $core_scan
set_input_delay {*}$core_side -min 0 $core_scan
set_output_delay {*}$core_side -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$apb_side -max [expr {0.4 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_side -max [expr {0.4 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[7]}]

# In the layout view scan_en is free. It gets the scan pins' share of the core period, so the flow builds its
# tree and repairs hold on the scan paths. test_mode only holds the reset synchronisers open and stays untimed.
if {$constraint_mode eq "layout"} {
    set_input_delay {*}$core_side -max [expr {0.4 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core_side -min 0 [get_ports scan_en]
    set_input_delay {*}$apb_side -max [expr {0.4 * $apb_period}] -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_side -min 0 -add_delay [get_ports scan_en]
    # scan_en enables the flops of both clocks. Each flop takes it on its own clock's budget, so the
    # pairing of one clock's budget with the other clock's flops is no path.
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
    set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# Asynchronous resets
# The raw resets get a clock only so that the bounds below have a start. They take no reference pin,
# so each bound stays a plain wire delay after the tree is built.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# rst_n is asynchronous to clk and enters only the first stage of the core reset synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.stage1*/D}]
# The synchroniser resolves the raw reset, so its first stage has no hold check.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset.stage1*/D}]
# presetn is asynchronous to pclk and enters only the first stage of the APB reset synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn] -to [get_pins {u_apb_reset.stage1*/D}]
# The synchroniser resolves the raw reset, so its first stage has no hold check.
set_false_path -hold -from [get_ports presetn] -to [get_pins {u_apb_reset.stage1*/D}]

# From pclk to clk
set request_first [get_pins {u_shadow_regs.u_request_sync.meta*/D}]
# The commit request enters a two-flop synchroniser. A bound of one core period lets the core see a request
# cleared by an APB reset, and end any copy, well within the two pclk cycles before the working registers clear.
set_max_delay 1000 -ignore_clock_latency -to $request_first
# The synchroniser resolves the request, so its first stage has no hold check.
set_false_path -hold -to $request_first
set working [get_pins {u_apb_regs.frame_width*/CLK u_apb_regs.frame_height*/CLK u_apb_regs.background*/CLK
    u_apb_regs.blend_order*/CLK u_apb_regs.enable*/CLK u_apb_regs.hmode*/CLK u_apb_regs.vmode*/CLK
    u_apb_regs.x0*/CLK u_apb_regs.y0*/CLK u_apb_regs.width*/CLK u_apb_regs.height*/CLK
    u_apb_regs.src_width*/CLK u_apb_regs.src_height*/CLK u_apb_regs.hstep*/CLK u_apb_regs.vstep*/CLK
    u_apb_regs.hoffset*/CLK u_apb_regs.srcx0*/CLK}]
set shadow [get_pins {u_shadow_regs.staged_eff_width*/D u_shadow_regs.layer_cfg*/D u_shadow_regs.frame_cfg*/D}]
# The working registers are held from before the commit request rises until its acknowledge has returned,
# and the shadow registers sample them only behind the synchronised request. They are written at least two
# pclk cycles before the request rises, so a bound of one pclk period settles the copy before it starts.
set_max_delay 5000 -ignore_clock_latency -from $working -to $shadow
# The copy is taken only while the working registers are held, so it has no hold check.
set_false_path -hold -from $working -to $shadow

# From clk to pclk
set acknowledge_first [get_pins {u_apb_regs.u_ack_sync.meta*/D}]
# The commit acknowledge enters a two-flop synchroniser.
set_max_delay 1000 -ignore_clock_latency -to $acknowledge_first
# The synchroniser resolves the acknowledge, so its first stage has no hold check.
set_false_path -hold -to $acknowledge_first
set status_first [get_pins {u_apb_regs.u_status_sync.meta*/D}]
# Status events leave the core as levels held for 16 cycles and each bit enters its own synchroniser.
set_max_delay 1000 -ignore_clock_latency -to $status_first
# The synchronisers resolve the levels, so their first stages have no hold check.
set_false_path -hold -to $status_first
set active_first [get_pins {u_apb_regs.u_active_sync.meta*/D}]
# The active layer enables change only at a shadow load, and each bit enters its own synchroniser.
set_max_delay 1000 -ignore_clock_latency -to $active_first
# The synchronisers resolve the enables, so their first stages have no hold check.
set_false_path -hold -to $active_first

unset constraint_mode
