# the tree builder puts macros and clock gates on macro trees of their own, which left gated and
# free registers 250 ps apart, so the macros' clock pins come off the clock nets before the tree
# and are hung on it afterwards by a buffer each (CTS_HUNG_CLOCK_PINS: master/pin/advance in ps,
# or "view" for a block's slow-corner insertion delay)

proc hung_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach spec $::env(CTS_HUNG_CLOCK_PINS) {
      lassign [split $spec /] master pin advance
      if {[[$inst getMaster] getName] eq $master} {
        lappend pins [list [$inst findITerm $pin] $advance]
      }
    }
  }
  return $pins
}

proc detach_macro_clocks {} {
  set ::hung_clocks {}
  foreach pin [hung_clock_pins] {
    lassign $pin iterm advance
    set net [$iterm getNet]
    lappend ::hung_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $advance]
    $iterm disconnect
  }
  puts "macro clock pins detached: [llength $::hung_clocks]"
}

# insertion delay of a block's clock pin, the max_clock_tree_path of its slow view
proc insertion_delay {master} {
  foreach lib $::env(MACRO_LIBS_SLOW) {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp "cell *\\(\"?$master\"?\\)" $text]} continue
    if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
      return $delay
    }
  }
  return 0.0
}

# clock buffers below a root net, with the net each one drives
proc tree_buffers {root_net} {
  set found {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]] && ![string match CKINV* [$master getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [list $inst [$out getNet]]
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

proc is_leaf {net} {
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && [[$sink getMTerm] getSigType] eq "CLOCK" && ![[[$sink getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc clock_of_net {net_name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $net_name} {
        return [get_name $clock]
      }
    }
  }
  error "no clock has its source on $net_name"
}

proc attach_macro_clocks {} {
  set block [ord::get_db_block]
  set ::hung_report {}
  set held_insts {}
  set held_nets {}
  foreach entry $::hung_clocks {
    lassign $entry inst_name pin_name root_name advance
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root [$block findNet $root_name]
    set mean [mean_register_arrival [clock_of_net $root_name]]
    if {$advance eq "view"} {
      set advance [insertion_delay [[$inst getMaster] getName]]
    }
    set target [expr {$mean - $advance - $::env(CTS_HUNG_BUFFER_DELAY)}]
    lassign [$iterm getAvgXY] found x y

    # the net of the tree that passes within CTS_HUNG_RADIUS of the pin and arrives nearest the
    # target, by its driver or any of its sinks
    set best ""
    set best_miss 1e30
    foreach candidate [tree_buffers $root] {
      lassign $candidate driver_inst net
      set near ""
      set distance 1e30
      foreach net_pin [$net getITerms] {
        lassign [$net_pin getAvgXY] found px py
        set pin_distance [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]
        if {$pin_distance < $distance} {
          set distance $pin_distance
          set near [list $px $py]
        }
      }
      if {$distance > $::env(CTS_HUNG_RADIUS)} continue
      set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
      set arrival [get_property $driver arrival_max_rise]
      if {abs($arrival - $target) < $best_miss} {
        set best_miss [expr {abs($arrival - $target)}]
        set best [list $net $arrival $distance $near]
      }
    }
    if {$best eq ""} {
      error "no net of the $root_name tree is driven within $::env(CTS_HUNG_RADIUS) um of $inst_name/$pin_name"
    }
    lassign $best net arrival distance near

    # a buffer of its own beside the pin, so that the pin sees the slew of one short stub
    set name [string map {. _ / _} "hung_clock_${inst_name}_$pin_name"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_HUNG_BUFFER)] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set hung_net [odb::dbNet_create $block ${name}_net]
    $hung_net setSigType CLOCK
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin isInputSignal]} {
        $buffer_pin connect $net
      } elseif {[$buffer_pin isOutputSignal]} {
        $buffer_pin connect $hung_net
      }
    }
    $net setDoNotTouch $held
    $iterm connect $hung_net
    lappend held_insts $buffer
    lappend held_nets $hung_net $net
    lappend ::hung_report [list $inst_name $pin_name [$net getName] $arrival $target $mean $advance $distance]
  }

  # timing repair took the tree's delay buffers out from under the first such buffers
  foreach net $held_nets {
    foreach net_pin [$net getITerms] {
      if {[$net_pin isOutputSignal]} {
        lappend held_insts [$net_pin getInst]
      }
    }
  }
  foreach object [concat $held_insts $held_nets] {
    $object setDoNotTouch 1
  }

  estimate_parasitics -placement
  set file [open $::env(OUT)/reports/cts_macro_clocks.rpt w]
  foreach entry $::hung_report {
    lassign $entry inst_name pin_name net_name arrival target mean advance distance
    set pin_arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
    puts $file [format "%-22s %-8s from %-28s %6.1f ps, %5.1f um away; pin %6.1f ps, register mean %6.1f ps, ahead by %6.1f ps (wanted %6.1f)" \
      $inst_name $pin_name $net_name $arrival $distance $pin_arrival $mean [expr {$mean - $pin_arrival}] $advance]
  }
  close $file
  puts [exec cat $::env(OUT)/reports/cts_macro_clocks.rpt]
}

# a buffer beside each hardened block's clock pin, which the tree reaches over long wires.
# insert_buffer crashed here, so the buffer is made in the database.
proc buffer_block_clock_pins {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch]} continue
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      if {![get_property [get_pins $pin_name] is_register_clock]} continue
      lassign [$iterm getAvgXY] found x y
      set name [string map {. _ / _} "clock_pin_$pin_name"]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_HUNG_BUFFER)] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block ${name}_net]
      $pin_net setSigType CLOCK
      $iterm disconnect
      foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
          $buffer_pin connect $net
        } elseif {[$buffer_pin isOutputSignal]} {
          $buffer_pin connect $pin_net
        }
      }
      $iterm connect $pin_net
      puts "clock pin buffer: $pin_name"
    }
  }
}
