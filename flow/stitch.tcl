set block [ord::get_db_block]

# chains as BIT:CLOCK entries, each on the flops of its clock, or as a bare count N for chains
# 0 to N-1 over every scan flop
set chains {}
if {[string is integer -strict $::env(SCAN_CHAINS)]} {
  for {set bit 0} {$bit < $::env(SCAN_CHAINS)} {incr bit} {
    lappend chains [list $bit ""]
  }
} else {
  foreach entry $::env(SCAN_CHAINS) {
    lappend chains [split $entry :]
  }
}
set clocks [lsort -unique [lmap chain $chains {lindex $chain 1}]]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# clock domain of every flop, macros aside
set domain {}
foreach clock $clocks {
  if {$clock eq ""} continue
  foreach register [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $domain $name]} {
      error "$name is clocked by both [dict get $domain $name] and $clock"
    }
    dict set domain $name $clock
  }
}

set flops {}
foreach clock $clocks {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set name [$inst getName]
  if {[matches_any $name $::env(SCAN_ASYNC_FLOPS)]} continue
  set clock ""
  if {[dict exists $domain $name]} {
    set clock [dict get $domain $name]
  }
  if {![dict exists $flops $clock]} {
    error "$name is on [expr {$clock eq "" ? "no clock" : $clock}], which has no chain"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {block iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# removes a net that drives nothing any more, with the tie cell or buffers behind it
proc prune_driver {net} {
  if {[llength [$net getBTerms]]} return
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      error "[$net getName] is driven by [$inst getName], not by a tie cell or a buffer"
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    prune_driver $input
  }
}

# index in order of the flop nearest a port, leaving out flops of the excluded patterns and the
# last skip entries, or -1
proc nearest_flop {order port excluded skip} {
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $order] - $skip} {incr index} {
    lassign [lindex $order $index] inst flop_x flop_y
    if {[matches_any [$inst getName] $excluded]} continue
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# the driver of a flop's clock pin before the tree is built: its clock gate, or the clock's port
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ""
}

# a chain in clock groups, each group the flops of one clock branch beside one of the named
# blocks on one side of their column: the west side from south to north, then the east side
# back, and each group in height order, so that a chain leaves a branch once
set group_blocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(SCAN_GROUP_BLOCKS) [[$inst getMaster] getName]] < 0} continue
  set box [$inst getBBox]
  lappend group_blocks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc grouped_order {members} {
  set groups {}
  foreach flop $members {
    lassign $flop inst x y
    set best ""
    foreach center $::group_blocks {
      lassign $center block_x block_y
      if {$best eq "" || abs($y - $block_y) < abs($y - [lindex $best 1])} {
        set best $center
      }
    }
    lassign $best block_x block_y
    set side [expr {$x < $block_x ? 0 : 1}]
    set band [expr {$side ? -$block_y : $block_y}]
    dict lappend groups [list $side $band [clock_branch $inst]] $flop
  }
  set ::flop_groups $groups
  set keys [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict keys $groups]]]]

  # a chain on one side only goes north over every other group and comes back south over the
  # rest, since a single pass left one hop of about 700 um back to its port at the south edge
  set sides [lsort -unique [lmap key $keys {lindex $key 0}]]
  if {[llength $sides] == 1} {
    if {$sides == 1} {
      set keys [lreverse $keys]
    }
    set outward {}
    set back {}
    foreach key $keys {
      if {[llength $outward] == [llength $back]} {
        lappend outward $key
      } else {
        lappend back $key
      }
    }
    set keys [concat $outward [lreverse $back]]
  }
  set order {}
  set downward 0
  foreach key $keys {
    if {[llength $sides] == 1} {
      set downward [expr {[lsearch -exact $back $key] >= 0}]
    }
    lappend order {*}[lsort -integer -index 2 {*}[expr {$downward ? "-decreasing" : ""}] [dict get $groups $key]]
    set downward [expr {!$downward}]
  }
  return $order
}

# the chains of a clock are of equal length and lie side by side from west to east
foreach chain $chains {
  lassign $chain bit clock
  set bits {}
  foreach other $chains {
    if {[lindex $other 1] eq $clock} {
      lappend bits [lindex $other 0]
    }
  }
  set part [lsearch -exact $bits $bit]
  set domain_flops [lsort -integer -index 1 [dict get $flops $clock]]
  set count [llength $domain_flops]
  set parts [llength $bits]
  set members [lrange $domain_flops [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  if {![llength $members]} {
    error "chain $bit on [expr {$clock eq "" ? "every clock" : $clock}] has no flops"
  }

  # each chain is a serpentine over an even number of columns, so that it starts and ends
  # at the south edge, and the columns are about as wide as the mean spacing of its flops
  set xs [lmap flop $members {lindex $flop 1}]
  set ys [lmap flop $members {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set pitch [expr {sqrt(2.0 * $width * $height / [llength $members])}]
  set columns [expr {max(2, 2 * round($width / (2.0 * $pitch)))}]
  set left [tcl::mathfunc::min {*}$xs]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set cells {}
    foreach flop $members {
      if {min($columns - 1, int(([lindex $flop 1] - $left) * $columns / $width)) == $column} {
        lappend cells $flop
      }
    }
    lappend order {*}[lsort -integer -index 2 {*}[expr {$column % 2 ? "-decreasing" : ""}] $cells]
  }
  if {$::env(SCAN_GROUP_BLOCKS) ne ""} {
    set order [grouped_order $members]
  }

  # with SCAN_ENDS_AT_PORTS, the chain is turned round behind the flop nearest its scan_out port
  # and ahead of the one nearest its scan_in port, because a serpentine over flops that stop short
  # of the south edge ends far from its port, and the port's budget is only part of a cycle
  set scan_in [$block findBTerm "$::env(SCAN_IN)\[$bit\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$bit\]"]
  foreach {port name} [list $scan_in $::env(SCAN_IN) $scan_out $::env(SCAN_OUT)] {
    if {$port eq "NULL"} {
      error "no port $name\[$bit\]"
    }
  }
  if {$::env(SCAN_ENDS_AT_PORTS)} {
    set end [nearest_flop $order $scan_out $::env(SCAN_NOT_LAST) 0]
    if {$end < 0} {
      error "chain $bit: every flop is one that must not end a chain"
    }
    set order [concat [lrange $order 0 $end-1] [lreverse [lrange $order $end end]]]
    set start [nearest_flop $order $scan_in {} 1]
    set order [concat [lreverse [lrange $order 0 $start]] [lrange $order $start+1 end]]
  }

  # a flop that must not drive the scan output swaps places with the last one that may
  set last [llength $order]
  while {$last > 0 && [matches_any [[lindex $order $last-1 0] getName] $::env(SCAN_NOT_LAST)]} {
    incr last -1
  }
  if {$last == 0} {
    error "chain $bit: every flop is one that must not end a chain"
  }
  if {$last < [llength $order]} {
    set order [concat [lreplace $order $last-1 $last-1] [list [lindex $order $last-1]]]
  }

  # scan_in, SI to QN along the order, scan_out
  set net [net_of $block $scan_in "$::env(SCAN_IN)\[$bit\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # the rtl ties scan_out low: its tie cell and buffers go, the last QN drives the port
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    prune_driver $tied
  }
  $scan_out connect $net
  set layout [expr {$::env(SCAN_GROUP_BLOCKS) eq "" ? "$columns columns" : "[dict size $::flop_groups] clock groups"}]
  puts "chain $bit[expr {$clock eq "" ? "" : " on $clock"}]: [llength $order] flops in $layout"
}
