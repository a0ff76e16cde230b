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

# the driving cell that the constraints name comes from the kit
foreach lib $::env(READBACK_KIT_LIBS) {
  read_liberty $lib
}
read_clean [list read_liberty $::env(READBACK_LIB)]
read_clean [list read_verilog $::env(READBACK_WRAPPER)]
read_clean [list link_design ${design}_wrapper]
read_clean [list read_sdc $::env(READBACK_SDC)]

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
  puts [format "clock %s period %.1f ports %s" [get_name $clock] [get_property $clock period] \
    [join [lmap pin [get_property $clock sources] {get_full_name $pin}]]]
}
sta::redirect_string_begin
check_setup -verbose
foreach line [split [sta::redirect_string_end] \n] {
  puts "check_setup $line"
}

# worst setup and hold slack through each port, or none where no arc reaches it
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  set slacks {}
  foreach delay {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay]
    }
    lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts "port $name $direction [join $slacks { }]"
}
