set_thread_count $::env(THREADS)

# libraries of every corner: the slow one for setup, the fast and typical ones for hold and the clock's slew
suppress_message STA 1212
define_corners slow fast typical
foreach {corner libs macro_libs} {slow SLOW_LIBS MACRO_LIBS fast FAST_LIBS MACRO_LIBS_FAST typical TYPICAL_LIBS MACRO_LIBS_TYPICAL} {
  foreach lib [concat $::env($libs) $::env($macro_libs)] {
    read_liberty -corner $corner $lib
  }
}

# open.tcl reads the slow libraries alone, with no corner named, which a session of several
# corners refuses, so its lists are emptied here
set ::env(SLOW_LIBS) {}
set ::env(MACRO_LIBS_SLOW) $::env(MACRO_LIBS)
set ::env(MACRO_LIBS) {}
source flow/open.tcl

# slack of each corner, and the clock at the registers: latency and its spread at the slow corner,
# the highest clock-pin slew at the typical one
proc report_corners {name} {
  set file [open $::env(OUT)/reports/$name.rpt a]
  foreach corner {slow fast typical} {
    set scene [sta::find_scene $corner]
    puts $file [format "%-8s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set clock_pins [sta::all_registers -clock_pins]
  if {[llength $clock_pins]} {
    set latencies {}
    set slew 0
    foreach pin $clock_pins {
      lappend latencies [get_property $pin arrival_max_rise]
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list [sta::find_scene typical]] max 0 3])}]
      }
    }
    set latencies [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $file [format "clock at %d registers, slow corner: insertion %.1f ps mean, %.1f to %.1f ps, skew %.1f ps" \
      [llength $latencies] $mean [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
    puts $file [format "clock slew at the registers, typical corner: %.1f ps at most" $slew]
  }
  close $file
  puts [exec cat $::env(OUT)/reports/$name.rpt]
}
