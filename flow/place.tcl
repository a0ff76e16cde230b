source flow/open.tcl
load_checkpoint global_place
read_constraints $::env(SDC_FLOW)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
estimate_parasitics -placement

# electrical repair
buffer_ports
repair_design {*}$::env(PLACE_DESIGN_ARGS)
detailed_placement

# setup repair, ideal clocks; the repair threshold voltage is open here only
estimate_parasitics -placement
if {$::env(REPAIR_CELLS) ne ""} {
  unset_dont_use $::env(REPAIR_CELLS)
  set_dont_use $::env(DONT_USE)
}
repair_timing -setup

# a second round reaches the paths on which the first one gave up
repair_timing -setup
detailed_placement
if {$::env(PLACE_MIRRORING)} {
  optimize_mirroring
}
check_placement -verbose

global_connect
check_supply_pins
check_constrained

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $out/reports/placed_paths.rpt
report_design_area
report_register_slack $out/reports/placed_registers.rpt
report_stage placed
save_checkpoint placed
write_sdc $out/placed.sdc
