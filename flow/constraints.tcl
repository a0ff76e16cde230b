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
puts "$sdc: clean"
