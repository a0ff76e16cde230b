# clock arrival of the core clock's registers by group, and the port registers' offset from the mean,
# in a session of one corner with the mode's constraints read after the tree

# the clock gate above a register's clock pin, or the free tree and the register's unit, with lane
# numbers folded
proc clock_group {pin} {
  set net [$pin net]
  while {$net ne "NULL"} {
    set driver ""
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver]} {
        set driver $other
      }
    }
    $pins finish
    if {$driver eq "" || [$driver is_top_level_port]} break
    set cell [[$driver instance] cell]
    if {[string match ICG* [$cell name]]} {
      set gate [sta::get_full_name [$driver instance]]
      regsub {\.u_icg$} $gate {} gate
      regsub -all {_\d+\.} $gate {_*.} gate
      return "gated $gate"
    }

    # buffers and inverters of the tree
    set input [sta::find_pin [sta::get_full_name [$driver instance]]/A]
    if {$input eq "" || $input eq "NULL"} break
    set net [$input net]
  }
  set name [sta::get_full_name [$pin instance]]
  set unit [lindex [split $name .] 0]
  if {$unit eq $name} {
    set unit top
  }
  regsub {_\d+$} $unit {_*} unit
  return "free $unit"
}

# targets: a dict of port (largest offset from the mean), group and all (largest spreads) in ps
proc report_clock_spread {clock file_name {targets {}}} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "clock spread: $clock has no propagated arrival at any register"
  }
  set corner [lindex [dict keys $means] 0]
  if {[dict exists $means slow]} {
    set corner slow
  }
  set mean [dict get $means $corner]

  # registers on paths from or to the clock's data ports
  set port_registers {}
  foreach register [concat [get_fanout -from [get_ports -quiet {west_*}] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports -quiet {east_*}] -startpoints_only -only_cells]] {
    dict set port_registers [sta::get_full_name $register] 1
  }

  set groups {}
  set port_offsets {}
  dict for {pin corners} $pins {
    set time [dict get $corners $corner]
    dict lappend groups [clock_group $pin] $time
    if {[dict exists $port_registers [sta::get_full_name [$pin instance]]]} {
      lappend port_offsets [list [expr {$time - $mean}] [sta::get_full_name $pin]]
    }
  }

  set file [open $file_name w]
  puts $file [format "%s at %d registers, corner %s: mean %.1f ps" $name [dict size $pins] $corner [sta::time_sta_ui $mean]]
  puts $file [format "%-32s %6s %8s %8s %8s %8s" group flops first mean last spread]
  set all {}
  set widest 0.0
  foreach group [lsort [dict keys $groups]] {
    set times [lsort -real [dict get $groups $group]]
    lappend all {*}$times
    set spread [sta::time_sta_ui [expr {[lindex $times end] - [lindex $times 0]}]]
    set widest [expr {max($widest, $spread)}]
    puts $file [format "%-32s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $times] \
      [sta::time_sta_ui [lindex $times 0]] [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
      [sta::time_sta_ui [lindex $times end]] $spread]
  }
  set all [lsort -real $all]
  set all_spread [sta::time_sta_ui [expr {[lindex $all end] - [lindex $all 0]}]]
  puts $file [format "all registers: %.1f to %.1f ps, spread %.1f ps" [sta::time_sta_ui [lindex $all 0]] \
    [sta::time_sta_ui [lindex $all end]] $all_spread]

  if {![llength $port_offsets]} {
    close $file
    error "clock spread: no register on a path from or to a west or east port"
  }
  set port_offsets [lsort -real -index 0 $port_offsets]
  lassign [lindex $port_offsets 0] early early_pin
  lassign [lindex $port_offsets end] late late_pin
  set worst [expr {max(-$early, $late)}]
  puts $file [format "port registers: %d, %.1f to %+.1f ps from the mean, worst %.1f ps" [llength $port_offsets] \
    [sta::time_sta_ui $early] [sta::time_sta_ui $late] [sta::time_sta_ui $worst]]
  puts $file "  earliest $early_pin"
  puts $file "  latest   $late_pin"
  set status ok
  foreach {key value text} [list port [sta::time_sta_ui $worst] "port register offset" \
      group $widest "widest group spread" all $all_spread "spread of all registers"] {
    if {![dict exists $targets $key]} continue
    set limit [dict get $targets $key]
    set verdict [expr {$value <= $limit ? "ok" : "over"}]
    if {$verdict ne "ok"} {
      set status over
    }
    puts $file [format "%s %.1f ps against the target of %.1f ps: %s" $text $value $limit $verdict]
  }
  close $file
  puts [exec cat $file_name]
  return $status
}
