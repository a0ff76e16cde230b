# hold margin at chosen inputs: their earliest arrival moves earlier by the margin, in this session only
if {$::env(REPAIR_EARLY_INPUTS) ne ""} {
  set early_ports [lassign $::env(REPAIR_EARLY_INPUTS) early_clock early_margin]
  set_input_delay {*}[at_mean_arrival $early_clock] -min -$early_margin [get_ports $early_ports]
  puts "early inputs: [llength [get_ports $early_ports]] ports $early_margin ps earlier for hold"
}
