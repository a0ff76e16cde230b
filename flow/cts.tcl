source flow/corners.tcl
load_checkpoint placed
read_constraints $::env(SDC_FLOW)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

if {$::env(CTS_HUNG_CLOCK_PINS) ne ""} {
  source flow/macro_clocks.tcl
  detach_macro_clocks
}

# clock tree on wires estimated as M5, with the gated branches balanced against the free ones
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$::env(CTS_ARGS)

# double spacing on the trunk, every clock net that reaches no register directly. The width stays:
# the next width that the width tables of M2 to M6 allow is five times the least.
set leaves {}
foreach net [get_nets -of_objects [sta::all_registers -clock_pins]] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net ne "NULL"} {
    dict set leaves [$db_net getName] 1
  }
}
create_ndr -name clock_trunk -spacing *2
set trunk 0
foreach net [sta::find_all_clk_nets] {
  if {![dict exists $leaves [$net getName]]} {
    $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule clock_trunk]
    incr trunk
  }
}
puts "clock trunk: $trunk nets on double spacing"
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
estimate_parasitics -placement
if {$::env(CTS_HUNG_CLOCK_PINS) ne ""} {
  attach_macro_clocks
  estimate_parasitics -placement
}

# setup at the slow corner, then hold at every corner with margin for the flat analysis at the top
if {$::env(REPAIR_CELLS) ne ""} {
  unset_dont_use $::env(REPAIR_CELLS)
  set_dont_use $::env(DONT_USE)
}
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
detailed_placement
optimize_mirroring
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
report_stage cts
report_corners cts
save_checkpoint cts
