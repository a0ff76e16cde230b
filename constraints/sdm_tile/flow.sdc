source [file join [file dirname [info script]] func.sdc]

# scan_en and test_mode are left free in the flow, so that repair also sees the shift paths
# and their hold
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
