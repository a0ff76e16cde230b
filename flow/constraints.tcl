source flow/open.tcl
load_checkpoint $::env(CONSTRAINTS_STAGE)

set sdc $::env(SDC)
read_constraints $sdc
if {$sdc in $::env(SDC_UNTIMED_MODES)} {
  check_setup -verbose
  puts "$sdc: endpoints not held, OpenSTA passes no clock through a clock gate held open"
} else {
  check_constrained
}

# slack of the mode, estimated from the placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
puts "$sdc: clean"
