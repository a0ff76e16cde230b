source flow/corners.tcl
load_checkpoint cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(GRT_LAYER_ADJUSTMENT)

# global routing stops with an error on any overflow left after its congestion iterations
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/reports/global_route_congestion.rpt -verbose

# the level's clock padding once more, on these routes, which the stage keeps: only the new pads'
# nets are routed, in this session, since the router's incremental runs on routes read back from
# the database stopped with a heap underflow (GRT-0183). The constraints are read again, so that
# OpenSTA takes the pads into its clock network.
if {$::env(GRT_BALANCE) ne ""} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set ::balance_on_routes 1
  source $::env(GRT_BALANCE)
  global_route -end_incremental -congestion_report_file $out/reports/global_route_congestion_balance.rpt
  read_constraints $::env(SDC_FLOW)
  # the pads were made outside the resizer, whose next repair then stopped on the estimator's state
  # (EST-0104) until the estimate was started again from the placement
  estimate_parasitics -placement
}

# electrical and timing repair on global-route parasitics, the changed nets routed again
source flow/early_inputs.tcl
estimate_parasitics -global_routing
if {$::env(REPAIR_CELLS) ne ""} {
  unset_dont_use $::env(REPAIR_CELLS)
  set_dont_use $::env(DONT_USE)
}
repair_design {*}$::env(GRT_DESIGN_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/global_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) {*}$::env(GRT_SETUP_ARGS)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
# the top's setup repair ended at +9 ps and the buffers of the last electrical repair, with hold
# repair, left its reset's long nets at -15 ps, so setup is repaired once more after them
if {$::env(GRT_DESIGN_LAST)} {
  repair_design {*}$::env(GRT_DESIGN_ARGS)
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) {*}$::env(GRT_SETUP_ARGS)
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/global_route_congestion_timing.rpt -verbose
check_placement -verbose
check_constrained

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -scenes slow \
  -fields {slew cap fanout input_pins} -digits 1 > $out/reports/global_route_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -scenes fast \
  -fields {slew cap fanout input_pins} -digits 1 > $out/reports/global_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/global_route_electrical.rpt
report_register_slack $out/reports/global_route_registers.rpt
if {$::env(GRT_SPREAD_CLOCK) ne ""} {
  source flow/clock_spread.tcl
  report_clock_spread $::env(GRT_SPREAD_CLOCK) $out/reports/global_route_clock_spread.rpt
}
report_stage global_route
report_corners global_route
save_checkpoint global_route
