source flow/corners.tcl
set_thread_count $::env(DRT_THREADS)
load_checkpoint global_route
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# fill every gap in the rows ahead of routing, so that the router sees the decap cells' metal
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -verbose 1 -output_drc $out/reports/detail_route_drc.rpt

set violations [drt::detailed_route_num_drvs]
puts "detailed routing: $violations violations"

estimate_parasitics -global_routing
report_stage detail_route
report_corners detail_route
if {$violations} {
  save_checkpoint detail_route_drc
  if {!$::env(DRT_KEEP_VIOLATIONS)} {
    error "$violations routing violations, see $out/reports/detail_route_drc.rpt"
  }
  puts "detailed routing: $violations violations kept, for sign-off's routing check to report"
}
save_checkpoint detail_route
