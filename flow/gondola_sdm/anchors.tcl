proc um {dbu} { ord::dbu_to_microns $dbu }

# the cell that drives an input pin, and the buffers and inverters behind it back to a register
proc driver_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} break
    lappend chain $driver
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

# each lane's table register set beside the table pins that it drives: write data, address, enables
# and the gates between them. Held in place during global placement, the 4,000 cells stacked on the
# pin edges made the placer diverge (GPL-0305), so they are moved once it is done.
proc anchor_table_registers {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu [expr {$::env(FLOORPLAN_HALO_X) + 0.5}]]
  set anchored {}
  foreach table [$block getInsts] {
    if {[[$table getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$table getBBox]
    set x [expr {[$table getOrient] eq "MY" ? [$box xMax] + $halo : [$box xMin] - $halo}]
    foreach iterm [$table getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      foreach inst [driver_chain $iterm] {
        if {[dict exists $anchored [$inst getName]]} continue
        $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
        dict set anchored [$inst getName] 1
      }
    }
  }
  puts "table registers and gates anchored beside their pins: [dict size $anchored]"
  return [dict keys $anchored]
}

# every clock gate at the centre of the registers that it clocks, so that its branch stays local
proc place_clock_gates {} {
  set block [ord::get_db_block]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $gate setLocation $x $y
    incr moved
  }
  puts "clock gates moved to the centre of their registers: $moved"
}
