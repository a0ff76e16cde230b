# core_clk from the port to one node per lane on each side of the tiles, over a binary spine
# whose every node lies at the same wire length; the tree builder builds below the nodes only

proc spine_buffer {name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_SPINE_BUFFER)] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend ::spine_insts $buffer
  lappend ::spine_nets $net
  return $buffer
}

# a wire of the spine from a driving net to a new node buffer, with repeaters at most
# CTS_SPINE_STEP apart along an L from the parent, horizontal first
proc spine_edge {net from_x from_y name x y {step ""}} {
  if {$step eq ""} {
    set step $::env(CTS_SPINE_STEP)
  }
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set segments [expr {max(1, int(ceil($length / $step)))}]
  for {set index 1} {$index < $segments} {incr index} {
    set along [expr {$length * $index / $segments}]
    set horizontal [expr {abs($x - $from_x)}]
    if {$along <= $horizontal} {
      set px [expr {$from_x + ($x > $from_x ? $along : -$along)}]
      set py $from_y
    } else {
      set px $x
      set py [expr {$from_y + ($y > $from_y ? 1 : -1) * ($along - $horizontal)}]
    }
    set repeater [spine_buffer ${name}_r$index $px $py]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  set node [spine_buffer $name $x $y]
  [$node findITerm A] connect $net
  return [[$node findITerm Y] getNet]
}

# a binary split of the lanes below a node, each half's node at the mean height of its lanes
proc spine_split {net x y side lanes} {
  if {[llength $lanes] == 1} {
    set lane [lindex $lanes 0]
    dict set ::spine_nodes $side $lane [list $net $x $y]
    return
  }
  set half [expr {[llength $lanes] / 2}]
  foreach part [list [lrange $lanes 0 [expr {$half - 1}]] [lrange $lanes $half end]] {
    set heights [lmap lane $part {dict get $::lane_heights $lane}]
    set child_y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    set child [spine_edge $net $x $y "clock_spine_${side}_[join $part _]" $x $child_y]
    spine_split $child $x $child_y $side $part
  }
}

proc build_clock_spine {clock_net_name} {
  set block [ord::get_db_block]
  set root [$block findNet $clock_net_name]
  set ::spine_insts {}
  set ::spine_nets {}
  set ::spine_nodes {}

  # lanes by their tile's clock pin, which lies on the tile's west edge at mid-height
  set ::lane_heights {}
  set tile_pins {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {_([0-9]+)$} [$inst getName] -> lane]} continue
    lassign [$iterm getAvgXY] found x y
    dict set ::lane_heights $lane [ord::dbu_to_microns $y]
    dict set tile_pins $lane $iterm
  }
  set lanes [lsort -integer [dict keys $::lane_heights]]

  # the spine's columns: the feeder channel west of the tiles and the east channel, and its
  # split in the channel between the two middle tiles
  set tiles [lmap lane $lanes {[[dict get $tile_pins $lane] getInst] getBBox}]
  set west [ord::dbu_to_microns [[lindex $tiles 0] xMin]]
  set east [ord::dbu_to_microns [[lindex $tiles 0] xMax]]
  set west_x [expr {$west - $::env(CTS_SPINE_INSET)}]
  set east_x [expr {$east + $::env(CTS_SPINE_INSET)}]
  set middle [expr {[llength $lanes] / 2}]
  set split_y [expr {([ord::dbu_to_microns [[lindex $tiles [expr {$middle - 1}]] yMin]] + \
    [ord::dbu_to_microns [[lindex $tiles $middle] yMax]]) / 2}]
  set split_x [expr {($west + $east) / 2}]

  # port, the split, and one half-spine each side, every lane node at the same wire length
  set port [lindex [$root getBTerms] 0]
  set port_x [ord::dbu_to_microns [[$port getBBox] xMin]]
  set entry_net [spine_edge $root $port_x $split_y clock_spine_entry [expr {$port_x + 2}] $split_y]
  set port_net [spine_edge $entry_net [expr {$port_x + 2}] $split_y clock_spine_feeder $west_x $split_y [expr {$::env(CTS_MAX_WIRE) / 2.0}]]
  set split_net [spine_edge $port_net $west_x $split_y clock_spine_split $split_x $split_y]
  set mid_nodes {}
  foreach {side x} [list west $west_x east $east_x] {
    set side_net [spine_edge $split_net $split_x $split_y clock_spine_$side $x $split_y]
    dict set mid_nodes $side [list $side_net $x $split_y]
    spine_split $side_net $x $split_y $side $lanes
  }

  # a lane tap below each node, for that node's registers; the tile hangs on the west node
  # ahead of the tap, since its own tree makes it the latest sink of the lane
  set taps {}
  dict for {side nodes} $::spine_nodes {
    dict for {lane node} $nodes {
      lassign $node net x y
      set tap [spine_buffer clock_lane_${side}_$lane $x $y]
      [$tap findITerm A] connect $net
      dict set taps "$side $lane" [list [[$tap findITerm Y] getNet] $x $y]
      if {$side eq "west"} {
        set iterm [dict get $tile_pins $lane]
        $iterm disconnect
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pin_buffer [spine_buffer clock_tile_$lane [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
        [$pin_buffer findITerm A] connect $net
        $iterm connect [[$pin_buffer findITerm Y] getNet]
      }
    }
  }

  # a middle tap on each side, from the spine's root there, for the registers at mid-height (the
  # table port and the noise feed), whose wide branches are the deepest below any tap
  dict for {side node} $mid_nodes {
    lassign $node net x y
    set tap [spine_buffer clock_lane_${side}_middle $x $y]
    [$tap findITerm A] connect $net
    dict set taps "$side middle" [list [[$tap findITerm Y] getNet] $x $y]
  }

  # a free-register tap to the tap of its own lane and side, as the scan chains group its
  # registers, and every clock gate to the nearest tap
  set moved 0
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[lsearch -exact $::spine_insts [$iterm getInst]] >= 0} continue
    if {[regexp {^clock_tap_.*_(west|east)_([0-9]+)$} [[$iterm getInst] getName] -> side lane]} {
      set best [lindex [dict get $taps "$side $lane"] 0]
    } else {
      lassign [$iterm getAvgXY] found sink_x sink_y
      set sink_x [ord::dbu_to_microns $sink_x]
      set sink_y [ord::dbu_to_microns $sink_y]
      set best ""
      set best_distance 1e30
      dict for {key tap} $taps {
        lassign $tap net x y
        set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }

  # the lane taps' nets are left free for the tree builder
  set ::spine_taps [lmap {key tap} $taps {[lindex $tap 0] getName}]
  foreach object [concat $::spine_insts $::spine_nets] {
    if {[lsearch -exact $::spine_taps [$object getName]] < 0} {
      $object setDoNotTouch 1
    }
  }
  puts "clock spine of $clock_net_name: [llength $::spine_insts] buffers, [dict size $taps] lane taps, $moved sinks moved to them"
}

# nets that the tree builder is to build: the lane taps, every clock gate's output and every
# free-register tap, and the other clocks' roots
proc spine_tree_nets {} {
  set nets $::spine_taps
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] && ![string match clock_tap_* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [[$output getNet] getName]
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {$name ne $::env(CTS_SPINE_CLOCK)} {
        lappend nets $name
      }
    }
  }
  return $nets
}
