set_thread_count $::env(THREADS)
set out $::env(OUT)

# the libraries' timing groups on output pins are ignored, as the platform does
suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

proc load_checkpoint {name} {
  read_db $::env(OUT)/$name.odb
  setup_parasitics
}

proc setup_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # signals are estimated as M2 and M3 wires and clocks as M5, which has 19 ohm/um against
  # the 51 of the platform's clock estimate
  set_wire_rc -signal -layers {M2 M3}
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE)
  if {$::env(REPAIR_CELLS) ne ""} {
    set_dont_use $::env(REPAIR_CELLS)
  }
}

proc save_checkpoint {name} {
  write_db $::env(OUT)/$name.odb
}

# a constraint that names nothing only warns in OpenSTA, so every warning of the read fails the stage
proc read_constraints {sdc} {
  tee -variable ::constraints_log -quiet [list read_sdc $sdc]
  puts $::constraints_log
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $::constraints_log]
  if {[llength $problems]} {
    error "$sdc: [llength $problems] warnings while reading constraints:\n[join $problems \n]"
  }
}

proc check_constrained {} {
  if {![check_setup -verbose]} {
    error "timing setup is not clean: unconstrained endpoints, unclocked registers or loops"
  }
}

# every supply pin on a net
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
  }
  puts "supply pins: all connected"
}

# supply pins and the grid itself. check_power_grid takes minutes a net at the top, so the stages
# after the power grid check only the pins.
proc check_supplies {} {
  check_supply_pins
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}

# macros must be fixed, inside the core, on the placement grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} continue
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  puts "macros: [llength $macros], faults: [llength $faults]"
  if {[llength $faults]} {
    error [join $faults \n]
  }
}

proc report_stage {name} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set die [$block getDieArea]

  set file [open $::env(OUT)/reports/$name.rpt w]
  puts $file "stage $name"
  puts $file [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts $file "instances [llength [$block getInsts]], logic cells $cells"
  puts $file [format "cell area %.1f um2, utilization %.1f%%" $area [expr {100.0 * $area / $core_area}]]
  puts $file [format "slvt cells %d, %.1f%%" $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  if {[llength [all_clocks]]} {
    puts $file [format "wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
  }
  close $file
  puts [exec cat $::env(OUT)/reports/$name.rpt]
}

# worst setup slack for each register, bit indices folded
proc report_register_slack {file_name} {
  set worst {}
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || [get_property $pin is_register_clock]} continue
    regsub -all {\[[0-9]+\]} [file dirname [get_full_name $pin]] {} register
    regsub {\$_.*} $register {} register
    if {![dict exists $worst $register] || $slack < [dict get $worst $register]} {
      dict set worst $register $slack
    }
  }
  set file [open $file_name w]
  foreach {register slack} [lsort -stride 2 -index 1 -real $worst] {
    puts $file [format "%-60s %8.1f" $register $slack]
  }
  close $file
}
