if {![info exists ::cts_in_session]} {
  source flow/corners.tcl
  load_checkpoint cts_tree
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FLOW)
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
  estimate_parasitics -placement
}

source flow/early_inputs.tcl

# setup at the slow corner, then hold at every corner with margin for the flat analysis at the top
if {$::env(REPAIR_CELLS) ne ""} {
  unset_dont_use $::env(REPAIR_CELLS)
  set_dont_use $::env(DONT_USE)
}
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
detailed_placement
if {$::env(CTS_MIRRORING)} {
  optimize_mirroring
}
check_placement -verbose
if {[catch check_constrained problem]} {
  save_checkpoint cts_failed
  error $problem
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -scenes slow \
  -fields {slew cap fanout input_pins} -digits 1 > $out/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -scenes fast \
  -fields {slew cap fanout input_pins} -digits 1 > $out/reports/cts_hold_paths.rpt
file delete $out/reports/cts_clock.rpt
foreach corner {slow fast typical} {
  report_clock_latency -scenes $corner -digits 1 >> $out/reports/cts_clock.rpt
}
report_register_slack $out/reports/cts_registers.rpt
if {$::env(CTS_SPREAD_CLOCK) ne ""} {
  source flow/clock_spread.tcl
  report_clock_spread $::env(CTS_SPREAD_CLOCK) $out/reports/cts_clock_spread.rpt
}
report_stage cts
report_corners cts
save_checkpoint cts
