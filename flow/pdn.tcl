# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.2 -pitch 4.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}

# A strap of each net every 4 um keeps the rail runs short, since the rails carry most of the drop.
# Single-cut stacks of minimum-width metal keep most M3 to M8 tracks under the straps free.
# Core M8 straps are left out: every rail beside one lost its stacks to M9.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -min_width_layers {M3 M4 M5 M6 M7 M8}

# Macro grids: M5 stripes over the M4 supply pins, M8 straps across the macro, joined to M9.
# The stripes are dense because each macro's current enters through its own small grid.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid macros -layer M8 -width 0.8 -spacing 1.2 -pitch 4.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}

# Spread the cuts of these arrays, else the V6 and V8 cuts break the cut spacing rule.
add_pdn_connect -grid macros -layers {M5 M8} -max_columns 2 -max_rows 2 -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
