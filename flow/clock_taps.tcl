# free registers of each clock, grouped by floorplan bins under a tap buffer each
proc gather_free_registers {bin_um master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set bin [ord::microns_to_dbu $bin_um]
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
        dict lappend groups "[expr {$x / $bin}] [expr {$y / $bin}]" $iterm
      }
      set index 0
      dict for {key sinks} $groups {
        set x 0
        set y 0
        foreach sink $sinks {
          lassign [$sink getAvgXY] found sx sy
          incr x $sx
          incr y $sy
        }
        set name "clock_tap_[get_name $clock]_$index"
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
        incr index
        incr taps
      }
    }
  }
  puts "clock taps: $taps"
}
