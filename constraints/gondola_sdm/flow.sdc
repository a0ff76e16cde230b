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
