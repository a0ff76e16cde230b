set_thread_count 4
source flow/clock_spread.tcl

# one corner alone, as sign-off loads it
suppress_message STA 1212
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layers {M2 M3}
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set targets [dict create port $::env(CLOCK_PORT_TARGET) group $::env(CLOCK_GROUP_TARGET) all $::env(CLOCK_ALL_TARGET)]
if {[report_clock_spread core_clk $::env(CLOCK_REPORT) $targets] ne "ok"} {
  exit 1
}
