set design $::env(READBACK_DESIGN)

# every warning or error of a read is a problem of the view
proc read_clean {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  puts $log
  foreach line [split $log \n] {
    if {[regexp {Warning|Error|WARNING|ERROR} $line]} {
      puts "problem $line"
    }
  }
  if {$failed} {
    puts "problem $command: $message"
    exit 1
  }
}

# the kit's cells and memories, and for the top the tile's own view of the same corner
suppress_msg 1212
foreach lib $::env(READBACK_KIT_LIBS) {
  read_liberty $lib
}
foreach lib $::env(READBACK_BLOCK_LIBS) {
  read_clean [list read_liberty $lib]
}
read_clean [list read_verilog $::env(READBACK_NETLIST)]
read_clean [list link_design $design]

# fill, decap and tap cells have no timing view and no pins; anything else without a view is a black box
set physical 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst liberty_cell] ne "NULL"} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [get_property $inst ref_name]] && ![llength [get_pins -quiet -of_objects $inst]]} {
    incr physical
  } else {
    puts "problem black box [get_full_name $inst] ([get_property $inst ref_name])"
  }
}
puts "physical $physical"
read_clean [list read_spef $::env(READBACK_SPEF)]
read_clean [list read_sdc $::env(READBACK_SDC)]

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "unannotated $unannotated"
}
sta::redirect_string_begin
check_setup -verbose
set setup [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup -> unconstrained
puts "unconstrained $unconstrained"
puts [format "slack setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]

# worst setup and hold slack through each group of ports
set groups {}
foreach port [get_ports *] {
  regsub {\[[0-9]+\]$} [get_full_name $port] {} group
  dict lappend groups $group $port
}
dict for {group ports} $groups {
  set direction [get_property [lindex $ports 0] direction]
  set slacks {}
  foreach delay {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay $delay]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay]
    }
    lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts "group $group $direction [llength $ports] [join $slacks { }]"
}
