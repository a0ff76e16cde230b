source flow/corners.tcl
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
  error "$violations routing violations, see $out/reports/detail_route_drc.rpt"
}
save_checkpoint detail_route
