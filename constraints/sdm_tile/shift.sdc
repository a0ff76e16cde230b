# core clock, 100 MHz shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: every scan mux selects SI and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# west inputs, as in the functional mode
set_input_delay {*}$outside -max 300 [get_ports {west_sym[*] west_valid core_rst_n}]
set_input_delay {*}$outside -max 460 [get_ports {west_cand[*]}]
set_input_delay {*}$outside -max 600 [get_ports {west_noise[*]}]
set_input_delay {*}$outside -min 0 [get_ports {west_sym[*] west_valid core_rst_n west_cand[*] west_noise[*]}]

# east outputs, as in the functional mode
set_output_delay {*}$outside -max 300 [get_ports {east_llr[*] east_valid}]
set_output_delay {*}$outside -min 0 [get_ports {east_llr[*] east_valid}]

# scan chains from the tester
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
