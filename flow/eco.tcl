# every change swaps a cell for its twin of another threshold flavour, with the same layout and
# pins, so that every wire stays as routed
source flow/corners.tcl
load_checkpoint detail_route
source flow/plain_names.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)

# both sign-off modes hold scan_en and test_mode by case analysis, so their hold paths, which
# the flow's constraints leave free for repair, are never judged there and are left out here
set_false_path -hold -from [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
file delete $out/reports/eco_change.rpt $out/reports/eco_swaps.rpt

proc flavour_twin {master_name flavour} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master_name "_ASAP7_75t_$flavour" twin]} {
    return ""
  }
  set master [[ord::get_db] findMaster $twin]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc log_swap {inst from why} {
  set file [open $::env(OUT)/reports/eco_swaps.rpt a]
  puts $file [format "%-60s %-26s -> %-26s %s" [$inst getName] $from [[$inst getMaster] getName] $why]
  close $file
}

proc swap_flavour {inst flavour why} {
  set from [[$inst getMaster] getName]
  set twin [flavour_twin $from $flavour]
  if {$twin eq "" || $twin eq [$inst getMaster]} {
    return 0
  }
  # the swap leaves the supply pins unconnected, and global connection skips do-not-touch cells,
  # so each supply pin is joined again to the net it was on
  set supplies {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend supplies [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set done [$inst swapMaster $twin]
  foreach {pin net} $supplies {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
  $inst setDoNotTouch $held
  if {$done} {
    log_swap $inst $from $why
  }
  return $done
}

# the highest slew at each register clock pin at the typical corner, where the limit is judged
proc clock_pin_slews {} {
  set scenes [list [sta::find_scene typical]]
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew 0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
    lappend slews [list $pin $slew]
  }
  return $slews
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc eco_report {when} {
  set file [open $::env(OUT)/reports/eco_change.rpt a]
  puts $file $when
  foreach corner {slow fast typical} {
    set scene [sta::find_scene $corner]
    puts $file [format "  %-8s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set worst 0
  set over 0
  foreach entry [clock_pin_slews] {
    lassign $entry pin slew
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60} {
      incr over
    }
  }
  puts $file [format "  clock pins over 60 ps at typical: %d, highest %.1f ps" $over $worst]
  puts $file [format "  SLVT share %.1f%%" [slvt_share]]
  close $file
}

# instances of a path's data part, clock network aside
proc path_insts {path_end} {
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

proc worst_pin_slack {inst min_max} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$min_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc repair_clock_slew {} {
  set count 0
  foreach entry [clock_pin_slews] {
    lassign $entry pin slew
    if {$slew <= $::env(ECO_CLOCK_SLEW)} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr count [swap_flavour [$iterm getInst] SL [format "clock pin slew %.1f ps" $slew]]
      }
    }
  }
  return $count
}

# the failing paths as slack and instances, each instance with its worst slack of the other kind,
# all read out before any swap, since a swap updates timing and frees the timer's paths
proc failing_paths {guard args} {
  set paths {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 500 -endpoint_path_count 1] {
    lappend paths [list [get_property $path_end slack] [path_insts $path_end]]
  }
  set found {}
  foreach path $paths {
    lassign $path slack path_insts
    set insts {}
    foreach inst $path_insts {
      lappend insts [list $inst [worst_pin_slack $inst $guard]]
    }
    lappend found [list $slack $insts]
  }
  return $found
}

proc repair_setup_by_flavour {} {
  set count 0
  foreach path [failing_paths min -path_delay max -scenes slow -slack_max $::env(ECO_SETUP_MARGIN)] {
    lassign $path slack insts
    if {[slvt_share] >= $::env(ECO_SLVT_SHARE)} break
    foreach entry $insts {
      lassign $entry inst hold_slack
      if {[string match *_SL [[$inst getMaster] getName]]} continue
      if {$hold_slack < $::env(ECO_HOLD_MARGIN) + 10} continue
      incr count [swap_flavour $inst SL [format "setup %.1f ps" $slack]]
    }
  }
  return $count
}

# one cell a failing path and round, the one with the most setup slack, since the slower cells of
# one path add up against its setup slack
proc repair_hold_by_flavour {} {
  set count 0
  foreach path [failing_paths max -path_delay min -slack_max $::env(ECO_HOLD_MARGIN)] {
    lassign $path slack insts
    set best ""
    set best_slack $::env(ECO_SETUP_RESERVE)
    foreach entry $insts {
      lassign $entry inst setup_slack
      if {[string match *_R [[$inst getMaster] getName]] || [flavour_twin [[$inst getMaster] getName] R] eq ""} continue
      if {$setup_slack >= $best_slack} {
        set best $inst
        set best_slack $setup_slack
      }
    }
    if {$best ne ""} {
      incr count [swap_flavour $best R [format "hold %.1f ps" $slack]]
    }
  }
  return $count
}

# how far the hold checks fall short of ECO_HOLD_MARGIN, summed over the failing endpoints
proc hold_shortfall {} {
  set margin [sta::time_ui_sta $::env(ECO_HOLD_MARGIN)]
  set total 0.0
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
      -group_path_count 1000 -endpoint_path_count 1] {
    set total [expr {$total + $margin - [get_property $path_end slack]}]
  }
  return $total
}

# how far setup falls short of ECO_SETUP_MARGIN at the slow corner, summed over the endpoints
proc setup_shortfall {} {
  set margin [sta::time_ui_sta $::env(ECO_SETUP_MARGIN)]
  set total 0.0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ECO_SETUP_MARGIN) \
      -group_path_count 1000 -endpoint_path_count 1] {
    set total [expr {$total + $margin - [get_property $path_end slack]}]
  }
  return $total
}

# the cells of a register's clock path, leaf first, up to ECO_CLOCK_DEPTH cells towards the root
proc clock_path_cells {register} {
  set cells {}
  set pin [$register findITerm CLK]
  while {$pin ne "NULL" && [llength $cells] < $::env(ECO_CLOCK_DEPTH)} {
    set net [$pin getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lappend cells $driver
    set pin [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return $cells
}

# the cells at one side of each hold check left under 1 ps, each with the flavours to try: the
# launch register's clock path, one flavour slower; the capture register itself, in either other
# flavour, since its hold time differs between them; and its clock path, one flavour faster
proc hold_side_cells {side} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 1 -group_path_count 20 -endpoint_path_count 1] {
    set pin [get_property $path_end [dict get {launch startpoint capture endpoint} $side]]
    set register [sta::sta_to_db_inst [$pin instance]]
    if {$register eq "NULL" || [[$register getMaster] isBlock]} continue
    set candidates {}
    if {$side eq "capture" && [regexp {_ASAP7_75t_(SL|L|R)$} [[$register getMaster] getName] -> flavour]} {
      lappend candidates [$register getName] [lsearch -all -inline -not -exact {L SL R} $flavour]
    }
    foreach cell [clock_path_cells $register] {
      if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$cell getMaster] getName] -> flavour]} {
        set step [dict get {launch {SL L L R R {}} capture {R L L SL SL {}}} $side $flavour]
        lappend candidates [$cell getName] $step
      }
    }
    foreach {name flavours} $candidates {
      if {$flavours ne "" && ![dict exists $cells $name]} {
        dict set cells $name $flavours
      }
    }
  }
  return $cells
}

# a flavour stays only if the hold shortfall shrinks and the setup shortfall does not grow
proc repair_hold_by_side {side} {
  set count 0
  dict for {name flavours} [hold_side_cells $side] {
    set inst [[ord::get_db_block] findInst $name]
    set from [regsub {.*_ASAP7_75t_} [[$inst getMaster] getName] ""]
    foreach flavour $flavours {
      set hold_before [hold_shortfall]
      set setup_before [setup_shortfall]
      if {![swap_flavour $inst $flavour "hold, $side side"]} continue
      if {[hold_shortfall] < $hold_before && [setup_shortfall] <= $setup_before} {
        incr count
        break
      }
      swap_flavour $inst $from "hold, undone"
    }
  }
  return $count
}

proc nets_without_wire {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# a delay buffer beside each capture pin whose hold stays under ECO_HOLD_TARGET ps after the swaps,
# where its setup slack leaves room, with the nets that it splits unrouted
proc insert_hold_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
  # path ends are read out before any pin is asked for its slack, which frees them
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_TARGET) \
      -group_path_count 200 -endpoint_path_count 1] {
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  set pins {}
  foreach end $ends {
    lassign $end pin hold
    if {[get_property $pin is_port]} continue
    lappend pins [list [get_full_name $pin] $hold [get_property $pin slack_max]]
  }
  set count 0
  foreach entry $pins {
    lassign $entry name hold setup
    if {$setup < $::env(ECO_SETUP_RESERVE)} {
      log_hold_buffer $name $hold $setup "left, setup too short"
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer_name eco_hold_$count
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name -net_name ${buffer_name}_net
    $net setDoNotTouch $held

    # the buffer and its net take the names given with a number appended
    set buffer_net [$iterm getNet]
    set buffer [[$buffer_net getFirstOutput] getInst]
    lappend ::new_buffers [$buffer getName]
    lappend ::touched_nets [$net getName] [$buffer_net getName]
    log_hold_buffer $name $hold $setup "buffered by [$buffer getName]"
    incr count
  }
  return $count
}

# a register clock pin that the swaps left over ECO_CLOCK_SLEW ps gets a clock buffer beside it:
# its driver is then already SLVT, and the wire to the pin sets the slew
proc insert_clock_buffers {} {
  set count 0
  foreach entry [clock_pin_slews] {
    lassign $entry pin slew
    if {$slew <= $::env(ECO_CLOCK_SLEW)} continue
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer_name eco_clock_$count
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name -net_name ${buffer_name}_net
    $net setDoNotTouch $held

    set buffer_net [$iterm getNet]
    $buffer_net setSigType CLOCK
    set buffer [[$buffer_net getFirstOutput] getInst]
    lappend ::new_buffers [$buffer getName]
    lappend ::touched_nets [$net getName] [$buffer_net getName]
    set file [open $::env(OUT)/reports/eco_swaps.rpt a]
    puts $file [format "%-60s clock pin slew %.1f ps: buffered by %s on %s" $name $slew [$buffer getName] [$net getName]]
    close $file
    incr count
  }
  return $count
}

proc log_hold_buffer {pin hold setup action} {
  set file [open $::env(OUT)/reports/eco_swaps.rpt a]
  puts $file [format "%-60s hold %6.1f ps, setup %6.1f ps: %s" $pin $hold $setup $action]
  close $file
}

# the new buffers are legalized with every other cell held, their nets' wires destroyed, and
# those nets routed again, globally and then in detail
proc route_new_buffers {} {
  set block [ord::get_db_block]
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::new_buffers [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name [lsort -unique $::touched_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count $::env(DRT_THREADS)
  detailed_route -verbose 1 -output_drc $::env(OUT)/reports/eco_route_drc.rpt
  set_thread_count $::env(THREADS)
  filler_placement $::env(FILL_CELLS)
  set violations [drt::detailed_route_num_drvs]
  if {$violations} {
    error "the new buffers' routing left $violations violations, see $::env(OUT)/reports/eco_route_drc.rpt"
  }
}

# the core clock at the registers, as make clock_spread groups it: largest arrival (the slow
# corner) at each register's clock pin, and from it the port registers' largest offset from the
# mean, the widest group's spread and the spread of all registers, each over its target in
# ECO_CLOCK_SPREAD less ECO_CLOCK_SPREAD_MARGIN; the worst of the three names the earliest and the
# latest register that set it
proc clock_spread_cost {} {
  lassign $::env(ECO_CLOCK_SPREAD) clock port_target group_target all_target
  set margin $::env(ECO_CLOCK_SPREAD_MARGIN)
  set times {}
  foreach pin $::trim_pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst [list -1e30 "" "" ""]
  set all_first 0
  set all_last 0
  set port_first -1
  set port_last -1
  set group_ends {}
  for {set i 0} {$i < [llength $times]} {incr i} {
    set time [lindex $times $i]
    if {$time < [lindex $times $all_first]} { set all_first $i }
    if {$time > [lindex $times $all_last]} { set all_last $i }
    if {[lindex $::trim_ports $i]} {
      if {$port_first < 0 || $time < [lindex $times $port_first]} { set port_first $i }
      if {$port_last < 0 || $time > [lindex $times $port_last]} { set port_last $i }
    }
    set group [lindex $::trim_groups $i]
    if {![dict exists $group_ends $group]} {
      dict set group_ends $group [list $i $i]
    } else {
      lassign [dict get $group_ends $group] first last
      if {$time < [lindex $times $first]} { set first $i }
      if {$time > [lindex $times $last]} { set last $i }
      dict set group_ends $group [list $first $last]
    }
  }
  set items [list [list all $all_first $all_last $all_target]]
  dict for {group ends} $group_ends {
    lappend items [list "group $group" {*}$ends $group_target]
  }
  set early [expr {$mean - [lindex $times $port_first]}]
  set late [expr {[lindex $times $port_last] - $mean}]
  foreach item $items {
    lassign $item name first last target
    set over [expr {[lindex $times $last] - [lindex $times $first] - ($target - $margin)}]
    if {$over > [lindex $worst 0]} {
      set worst [list $over $name $first $last]
    }
  }
  # a port register's offset is mended by moving that register towards the mean
  set over [expr {max($early, $late) - ($port_target - $margin)}]
  if {$over > [lindex $worst 0]} {
    if {$early > $late} {
      set worst [list $over port $port_first ""]
    } else {
      set worst [list $over port "" $port_last]
    }
  }
  return $worst
}

# the cells of a register's clock path up to the clock's port, leaf first
proc clock_root_path {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    lappend cells $driver
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return $cells
}

# the routes part from the estimates that the tree's padding read, by branch: on the routed top of
# one trial the address registers' group spread over 50.0 ps where the global routes had 22.4 ps.
# So the routed clock is trimmed by flavour: each round takes the worst of the targets, tries the
# cells of its early register's clock path one flavour slower and those of its late register's one
# flavour faster, leaving out the cells that the two paths share, and keeps the one swap that
# lowers that worst figure most, where setup at the slow corner falls short by no more than before
proc trim_clock_spread {} {
  lassign $::env(ECO_CLOCK_SPREAD) clock
  set ::trim_pins {}
  set ::trim_groups {}
  set ::trim_ports {}
  set port_registers {}
  foreach register [concat [get_fanout -from [get_ports -quiet {west_*}] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports -quiet {east_*}] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $register] 1
  }
  # registers only: the memories' and the tiles' clock pins are no members of the targets
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend ::trim_pins $pin
    lappend ::trim_groups [clock_group $pin]
    lappend ::trim_ports [dict exists $port_registers [get_full_name [$pin instance]]]
  }
  set file [open $::env(OUT)/reports/eco_change.rpt a]
  puts $file "clock trim of $clock at [llength $::trim_pins] registers, [llength [dict keys $port_registers]] of them port registers"
  set count 0
  for {set round 1} {$round <= $::env(ECO_CLOCK_TRIM_ROUNDS)} {incr round} {
    lassign [clock_spread_cost] over name first last
    puts $file [format "  clock trim round %d: %s %.1f ps over its target less the margin" $round $name $over]
    flush $file
    if {$over <= 0} break
    set early_cells [expr {$first eq "" ? {} : [clock_root_path [lindex $::trim_pins $first]]}]
    set late_cells [expr {$last eq "" ? {} : [clock_root_path [lindex $::trim_pins $last]]}]
    set candidates {}
    foreach {cells steps} [list $early_cells {SL L L R} $late_cells {R L L SL}] {
      foreach cell $cells {
        if {$cell in $early_cells && $cell in $late_cells} continue
        if {![regexp {_ASAP7_75t_(SL|L|R)$} [[$cell getMaster] getName] -> flavour]} continue
        if {![dict exists $steps $flavour]} continue
        lappend candidates $cell [dict get $steps $flavour]
      }
    }
    set setup_before [setup_shortfall]
    set best ""
    set best_over $over
    foreach {cell flavour} $candidates {
      set from [regsub {.*_ASAP7_75t_} [[$cell getMaster] getName] ""]
      if {![swap_flavour $cell $flavour "clock trim, tried"]} continue
      set trial [lindex [clock_spread_cost] 0]
      if {$trial < $best_over - 0.1 && [setup_shortfall] <= $setup_before} {
        set best [list $cell $flavour]
        set best_over $trial
      }
      swap_flavour $cell $from "clock trim, undone"
    }
    if {$best eq ""} {
      puts $file "  clock trim: no swap lowers it"
      break
    }
    lassign $best cell flavour
    swap_flavour $cell $flavour [format "clock trim, %s to %.1f ps over" $name $best_over]
    incr count
  }
  close $file
  return $count
}

# read once, since a flavour swap keeps its nets' parasitics, and each new read of the top holds
# about 280 MB more
foreach corner {slow fast typical} {
  read_spef -corner $corner $out/detail_route.spef
}
set open_nets [nets_without_wire]
eco_report "routed, before the change"
# a swap tells the global router of the cell's nets, whose grid must then exist; its
# incremental mode is never ended, so no net is routed again
global_route -start_incremental
if {$::env(REPAIR_CELLS) ne ""} {
  unset_dont_use $::env(REPAIR_CELLS)
  set_dont_use $::env(DONT_USE)
}
if {$::env(ECO_CLOCK_SPREAD) ne ""} {
  source flow/clock_spread.tcl
  set trimmed [trim_clock_spread]
  set file [open $out/reports/eco_change.rpt a]
  puts $file "clock trim: $trimmed clock cells swapped"
  close $file
}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set clock [repair_clock_slew]
  set setup [repair_setup_by_flavour]
  set hold [repair_hold_by_flavour]
  set file [open $out/reports/eco_change.rpt a]
  puts $file "round $round: $clock clock drivers, $setup cells for setup, $hold cells for hold swapped"
  close $file
  if {$clock + $setup + $hold == 0} break
}
foreach side {launch capture} {
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set kept [repair_hold_by_side $side]
    set file [open $out/reports/eco_change.rpt a]
    puts $file "$side side round $round: $kept cells kept in another flavour"
    close $file
    if {$kept == 0} break
  }
}

# the timing after the swaps is read by the final stage, in a session of its own: after them the
# timer's worst slack and total negative slack by corner read -2,076.7 ps on a trial of the top,
# where report_checks in the same session and the final stage read -20.0 ps

set ::new_buffers {}
set ::touched_nets {}
if {$::env(ECO_CLOCK_BUFFER) ne ""} {
  set buffered [insert_clock_buffers]
  set file [open $out/reports/eco_change.rpt a]
  puts $file "clock buffers beside register clock pins: $buffered"
  close $file
}
if {$::env(ECO_HOLD_BUFFER) ne ""} {
  set buffered [insert_hold_buffers]
  set file [open $out/reports/eco_change.rpt a]
  puts $file "hold buffers beside capture pins: $buffered"
  close $file
}
if {[llength $::new_buffers]} {
  route_new_buffers
}

# every net that had a wire has one again
if {[nets_without_wire] != $open_nets} {
  error "the change left [expr {[nets_without_wire] - $open_nets}] more nets without wires"
}
# global connection skips do-not-touch cells, which left the clock cells that the tree stage holds
# (the buffers of the hung table pins and the tree nets that feed them) without supply nets
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "supply pins of [llength $held] do-not-touch cells connected"
check_supply_pins
check_constrained
report_stage eco
puts [exec cat $out/reports/eco_change.rpt]
save_checkpoint eco
