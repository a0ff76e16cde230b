source flow/open.tcl
load_checkpoint pdn
read_constraints $::env(SDC_FLOW)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# spread the cells, place the pins against them, then place for timing and routability
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/$::env(LEVEL)/pins.tcl

set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)

# cells that a level places by its own rule; legalization follows in the next stage
if {[file exists flow/$::env(LEVEL)/anchors.tcl]} {
  source flow/$::env(LEVEL)/anchors.tcl
  anchor_table_registers
  place_clock_gates
}

source flow/stitch.tcl

check_constrained
check_macros
report_stage global_place
save_checkpoint global_place
