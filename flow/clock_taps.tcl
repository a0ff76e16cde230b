# free registers of each clock under one tap buffer for each side of each of the named blocks,
# by the block they stand beside, as the scan chains group them
proc gather_free_registers {block_masters master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set centers {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $block_masters [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    lappend centers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set taps 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set root [$block findNet [get_full_name $source]]
      set groups {}
      foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match ICG* $cell] || [string match BUF* $cell]} continue
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach center $centers {
          if {$best eq "" || abs($y - [lindex $center 2]) < abs($y - [lindex $best 2])} {
            set best $center
          }
        }
        lassign $best block_name block_x block_y
        set side [expr {$x < $block_x ? "west" : "east"}]
        dict lappend groups "${side}_[regsub {.*_} $block_name {}]" $iterm
      }
      dict for {key sinks} $groups {
        set x 0
        set y 0
        foreach sink $sinks {
          lassign [$sink getAvgXY] found sx sy
          incr x $sx
          incr y $sy
        }
        set name "clock_tap_[get_name $clock]_$key"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        foreach pin [$buffer getITerms] {
          if {[$pin isInputSignal]} {
            $pin connect $root
          } elseif {[$pin isOutputSignal]} {
            $pin connect $net
          }
        }
        foreach sink $sinks {
          $sink disconnect
          $sink connect $net
        }
        puts "clock tap $name: [llength $sinks] registers"
        incr taps
      }
    }
  }
  puts "clock taps: $taps"
}
