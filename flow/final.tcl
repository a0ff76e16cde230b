source flow/corners.tcl
load_checkpoint $::env(FINAL_FROM)
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)

global_connect
check_placement -verbose
check_supplies
check_constrained

# the database and its DEF come ahead of extraction, which drops the router's patches
save_checkpoint final
write_def $out/final.def
write_verilog $out/final.v

# one set of extraction rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $out/final.spef
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -scenes slow \
  -fields {slew cap fanout input_pins} -digits 1 > $out/reports/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -scenes fast \
  -fields {slew cap fanout input_pins} -digits 1 > $out/reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.rpt
file delete $out/reports/final_clock.rpt
foreach corner {slow fast typical} {
  report_clock_latency -scenes $corner -digits 1 >> $out/reports/final_clock.rpt
}
report_register_slack $out/reports/final_registers.rpt
report_stage final
report_corners final
