# the tree builder balances each gate's branch on its own, which left gate branches and free leaves
# up to 150 ps apart at SS, so delay buffers pad each gate's clock pin and then each early leaf net.
# OpenSTA keeps the clock network of the session's start, so the repair runs in the next session.

# The global-route stage sources this script a second time, with ::balance_on_routes set, in the
# session of its first global routes: it then pads on those routes, moves only the new pads in
# legalisation, and leaves loading, saving and routing to that stage.
set on_routes [info exists ::balance_on_routes]
set pad_prefix [expr {$on_routes ? "clock_route_pad" : "clock_pad"}]
if {!$on_routes} {
  source flow/corners.tcl
  load_checkpoint cts_tree
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FLOW)
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)]
set step $::env(CTS_PAD_DELAY)

# mean of a hardened block's earliest and latest clock paths in its slow view, in ps
proc mean_insertion_delay {master} {
  foreach lib $::env(MACRO_LIBS_SLOW) {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp "cell *\\(\"?$master\"?\\)" $text]} continue
    set delays {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if {[regexp $pattern $text -> delay]} {
        lappend delays $delay
      }
    }
    if {[llength $delays] == 2} {
      return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
    }
  }
  error "no clock tree paths for $master in MACRO_LIBS_SLOW"
}

# the clock gate above a net, through the tree's buffers, or ""
proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the lane tap above a net of the tree, through buffers and clock gates, or ""
proc tap_above {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clock_lane_* [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# leaves of a clock: a register's clock net, or a hardened block's clock pin, each with its
# members {iterm arrival} in ps, a tile's pin counted with its insertion and a hung memory's with
# its advance; and the gate above each leaf
proc collect_leaves {clock_name} {
  set leaves {}
  set ::leaf_gate {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set time [get_property $pin arrival_max_rise]
    if {[$master isBlock]} {
      set offset ""
      foreach spec $::env(CTS_HUNG_CLOCK_PINS) {
        lassign [split $spec /] hung_master hung_pin advance
        if {$hung_master eq [$master getName] && $hung_pin eq [[$iterm getMTerm] getName]} {
          set offset $advance
        }
      }
      if {$offset eq "" || $offset eq "view"} {
        set offset [mean_insertion_delay [$master getName]]
      }
      set key "pin [$inst getName]/[[$iterm getMTerm] getName]"
      dict set ::leaf_gate $key ""
      dict lappend leaves $key [list $iterm [expr {$time + $offset}]]
    } else {
      set key "leaf [[$iterm getNet] getName]"
      if {![dict exists $::leaf_gate $key]} {
        dict set ::leaf_gate $key [gate_above [$iterm getNet]]
      }
      dict lappend leaves $key [list $iterm $time]
    }
  }
  return $leaves
}

# a chain of pad buffers in front of the given sinks, fed from their present net and placed at
# their centre; with sized_last, the last buffer takes the master of the net's driver, since a pad
# of one size left a leaf of ten registers at 69 ps of slew
proc pad {sinks count name sized_last {master ""}} {
  set block [ord::get_db_block]
  set source [[lindex $sinks 0] getNet]
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  if {$master eq ""} {
    set master $::pad_master
  }
  set last_master $master
  foreach iterm [$source getITerms] {
    set master [[$iterm getInst] getMaster]
    if {$sized_last && [$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      set last_master $master
    }
  }

  # the tree's own delay nets and the hung memories' nets are held; they are joined and held again
  set held [$source isDoNotTouch]
  $source setDoNotTouch 0
  set net $source
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [expr {$index == $count - 1 ? $last_master : $master}] ${name}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    set net $output
  }
  foreach sink $sinks {
    set sink_net [$sink getNet]
    set sink_held [$sink_net isDoNotTouch]
    set inst_held [[$sink getInst] isDoNotTouch]
    $sink_net setDoNotTouch 0
    [$sink getInst] setDoNotTouch 0
    $sink disconnect
    $sink_net setDoNotTouch $sink_held
    $sink connect $net
    [$sink getInst] setDoNotTouch $inst_held
  }
  $source setDoNotTouch $held
}

proc steps {lag {step ""} {limit ""}} {
  if {$step eq ""} {
    set step $::step
    set limit $::env(CTS_PAD_LIMIT)
  }
  expr {max(0, min($limit, int(floor($lag / $step + 0.5))))}
}

# padding at the lane taps, in its own buffer where the level names one
set tap_master $pad_master
set tap_step $step
set tap_limit $::env(CTS_PAD_LIMIT)
if {[info exists ::env(CTS_TAP_PAD_BUFFER)] && $::env(CTS_TAP_PAD_BUFFER) ne ""} {
  set tap_master [[ord::get_db] findMaster $::env(CTS_TAP_PAD_BUFFER)]
  set tap_step $::env(CTS_TAP_PAD_DELAY)
  set tap_limit $::env(CTS_TAP_PAD_LIMIT)
}

set report [open $::env(OUT)/reports/[expr {$on_routes ? "global_route_balance" : "cts_balance"}].rpt w]
set buffers 0
foreach clock_name {core_clk hclk} {
  set leaves [collect_leaves $clock_name]
  set leaf_tap {}
  set means {}
  set gate_latest {}
  dict for {key members} $leaves {
    set times [lmap member $members {lindex $member 1}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $key $mean
    set gate [dict get $::leaf_gate $key]
    if {$gate ne "" && (![dict exists $gate_latest $gate] || $mean > [dict get $gate_latest $gate])} {
      dict set gate_latest $gate $mean
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts $report [format "%s: %d leaves below %d clock gates, latest leaf %.1f ps, one pad %.1f ps" \
    $clock_name [dict size $means] [dict size $gate_latest] $target $step]

  # lane taps first, by the latest gate or free leaf below them, so that a lane's registers share
  # their padding
  set tap_latest {}
  dict for {key members} $leaves {
    set gate [dict get $::leaf_gate $key]
    set net [expr {$gate eq "" ? [[lindex $members 0 0] getNet] : [[[$block findInst $gate] findITerm CLK] getNet]}]
    set tap [tap_above $net]
    dict set leaf_tap $key $tap
    if {$tap eq ""} continue
    set latest [expr {$gate eq "" ? [dict get $means $key] : [dict get $gate_latest $gate]}]
    if {![dict exists $tap_latest $tap] || $latest > [dict get $tap_latest $tap]} {
      dict set tap_latest $tap $latest
    }
  }
  set tap_pads {}
  dict for {tap latest} $tap_latest {
    set count [steps [expr {$target - $latest}] $tap_step $tap_limit]
    dict set tap_pads $tap [expr {$count * $tap_step}]
    puts $report [format "  tap   %-48s latest below %7.1f ps, %2d pads" $tap $latest $count]
    if {$count > 0} {
      pad [list [[$block findInst $tap] findITerm A]] $count "${pad_prefix}_$tap" 0 $tap_master
      incr buffers $count
    }
  }

  # then clock gates, by their latest leaf
  set gate_pads {}
  set gate_tap_moved {}
  dict for {key members} $leaves {
    set gate [dict get $::leaf_gate $key]
    set tap [dict get $leaf_tap $key]
    if {$gate ne "" && $tap ne ""} {
      dict set gate_tap_moved $gate [dict get $tap_pads $tap]
    }
  }
  dict for {gate latest} $gate_latest {
    set tap_moved [expr {[dict exists $gate_tap_moved $gate] ? [dict get $gate_tap_moved $gate] : 0}]
    set latest [expr {$latest + $tap_moved}]
    set count [steps [expr {$target - $latest}]]
    dict set gate_pads $gate $count
    puts $report [format "  gate  %-48s latest leaf %7.1f ps, %2d pads" $gate $latest $count]
    if {$count > 0} {
      pad [list [[$block findInst $gate] findITerm CLK]] $count [string map {. _ / _ \[ _ \] _} "${pad_prefix}_$gate"] 0
      incr buffers $count
    }
  }

  # then every leaf that is still early
  dict for {key members} $leaves {
    set gate [dict get $::leaf_gate $key]
    set tap [dict get $leaf_tap $key]
    set moved [expr {($gate eq "" ? 0 : [dict get $gate_pads $gate] * $step) + ($tap eq "" ? 0 : [dict get $tap_pads $tap])}]
    set count [steps [expr {$target - [dict get $means $key] - $moved}]]
    puts $report [format "  %-5s %-48s %7.1f ps, after its gate %7.1f ps, %2d pads" {*}$key \
      [dict get $means $key] [expr {[dict get $means $key] + $moved}] $count]
    if {$count > 0} {
      set sinks [lmap member $members {lindex $member 0}]
      pad $sinks $count [string map {. _ / _ \[ _ \] _} "${pad_prefix}_[lindex $key 1]"] 1
      incr buffers $count
    }
  }
}
close $report
puts "clock tree padded with $buffers buffers of $::env(CTS_PAD_BUFFER)"

if {$on_routes} {
  # only the pads move in legalisation, so that no other net changes its pins
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${pad_prefix}_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
} else {
  detailed_placement
  global_connect
  save_checkpoint cts_tree
}
