source [file join [file dirname [info script]] func.sdc]

# implementation only: scan_en and test_mode are left free, so that placement and repair
# also see the shift paths and their hold
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# both stay static through a test and change only between its phases, so they get ten core
# cycles as at the shift clock; sign-off holds them by case analysis, and their paths into
# the fabric domain are left to it
set_input_delay {*}$core_outside -max 370 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]

# implementation only: the tiles' views time the reset's path inside a tile without the 5% derate
# and at a sharp input slew, so flat timing read it about 45 ps worse than the top's own timing did
# (-10.6 ps into tile 0's stage clock gates). The top's part, from the register's clock to the tile
# pin, is held to 300 ps, about 30 ps under that layout's: the bound is the tiles' setup arc of
# 236 ps at SS plus 300. This only tightens a path that sign-off times by its clocks.
set_max_delay -ignore_clock_latency 536 -from [get_cells {core_reset_n$*}] -to [get_pins {u_tile_*/core_rst_n}]
