# core clock
create_clock -name core_clk -period 927.5 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock, asynchronous to the core clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the tables have a typical view only, so their own delays take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_32x46}]

# functional mode: the scan mux selects D, clock gates follow their enables, the reset
# synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# symbols from carrier recovery
set_input_delay {*}$core_outside -max 370 [get_ports {west_sym[*] west_valid west_slot[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {west_sym[*] west_valid west_slot[*]}]

# llrs to the FEC deinterleaver
set_output_delay {*}$core_outside -max 465 [get_ports {east_llr[*] east_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {east_llr[*] east_valid}]

# AHB-Lite from the fabric hub
set_input_delay {*}$fabric_outside -max 1250 [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# test ports: the chains shift only in the shift mode, so here the ports carry no data and get
# a small budget outside; bits 0 to 18 are on the core clock and bit 19 on hclk
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}
set core_scan_in [get_ports [lmap bit $core_chains {format {scan_in[%d]} $bit}]]
set core_scan_out [get_ports [lmap bit $core_chains {format {scan_out[%d]} $bit}]]
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 100 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_outside -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[19]}]

# core reset, asynchronous to both clocks: it clears the reset synchronizers of both domains
# at once, so its paths get a bound of one core period and no hold check, and its input delay
# only names a clock
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 927.5 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# RUN and the request enter the core through two-flop synchronizers, bounded to one core period
set_max_delay -ignore_clock_latency 927.5 -from [get_cells {run$*}] -to [get_cells {u_table_port.u_run_sync.stage1$*}]
set_false_path -hold -from [get_cells {run$*}] -to [get_cells {u_table_port.u_run_sync.stage1$*}]
set_max_delay -ignore_clock_latency 927.5 -from [get_cells {request$*}] -to [get_cells {u_table_port.u_request_sync.stage1$*}]
set_false_path -hold -from [get_cells {request$*}] -to [get_cells {u_table_port.u_request_sync.stage1$*}]

# the command and the staging word are loaded with the request and held until the acknowledge,
# and the core takes them two edges after its synchronized request, so one core period is ample
set_max_delay -ignore_clock_latency 927.5 -from [get_cells {command[*]$*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {command[*]$*}] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 927.5 -from [get_cells {stage_word[*]$*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {stage_word[*]$*}] -to [get_clocks core_clk]

# the acknowledge, IDLE and the core's release reach hclk through two-flop synchronizers, bounded
# to one fabric period
set_max_delay -ignore_clock_latency 2500 -from [get_cells {acknowledge$*}] -to [get_cells {u_ahb_slave.u_acknowledge_sync.stage1$*}]
set_false_path -hold -from [get_cells {acknowledge$*}] -to [get_cells {u_ahb_slave.u_acknowledge_sync.stage1$*}]
set_max_delay -ignore_clock_latency 2500 -from [get_cells {core_idle$*}] -to [get_cells {u_ahb_slave.u_idle_sync.stage1$*}]
set_false_path -hold -from [get_cells {core_idle$*}] -to [get_cells {u_ahb_slave.u_idle_sync.stage1$*}]
set_max_delay -ignore_clock_latency 2500 -from [get_cells {core_ready$*}] -to [get_cells {u_ahb_slave.u_core_ready_sync.stage1$*}]
set_false_path -hold -from [get_cells {core_ready$*}] -to [get_cells {u_ahb_slave.u_core_ready_sync.stage1$*}]

# the refusal flag and the capture register settle with the acknowledge and are taken on hclk only
# once the synchronized acknowledge is seen, one fabric period later at the soonest
set_max_delay -ignore_clock_latency 2500 -from [get_cells {refused$*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {refused$*}] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 2500 -from [get_cells {capture_word[*]$*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {capture_word[*]$*}] -to [get_clocks hclk]

# the noise table crosses inside its macro: its write pins are timed on hclk and its read pins on
# core_clk, and no arc of its view joins the two, so it needs no exception
