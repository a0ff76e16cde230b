source flow/open.tcl
source flow/$::env(LEVEL)/targets.tcl

set faults 0
proc verdict {ok what} {
  global faults
  if {$ok} {
    puts "ok    $what"
  } else {
    puts "FAIL  $what"
    incr faults
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# settings of the flow
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*([A-Z_]+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    return ""
  }
  return [dict get $settings $key]
}

# floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set start [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
verdict [expr {abs($start - $utilization) <= $utilization_band}] \
  [format "utilization at the floorplan %.1f%%, target %s +- %s" $start $utilization $utilization_band]
verdict [expr {[setting FLOORPLAN_UTILIZATION] == $utilization}] \
  "FLOORPLAN_UTILIZATION [setting FLOORPLAN_UTILIZATION], target $utilization"

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($aspect - 1) <= $aspect_band}] [format "die aspect %.3f, near-square" $aspect]

# layers: settings, the database's routing range, pins and supply shapes
set top [layer_number $top_layer]
foreach key {ROUTING_LAYERS CLOCK_ROUTING_LAYERS} {
  set highest [lindex [split [setting $key] -] end]
  verdict [expr {$highest ne "" && [layer_number $highest] <= $top}] "$key [setting $key], top $top_layer"
}
foreach layer [concat [setting PIN_LAYERS_HORIZONTAL] [setting PIN_LAYERS_VERTICAL]] {
  verdict [expr {[layer_number $layer] <= $top}] "pin layer $layer, top $top_layer"
}
verdict [expr {[setting PDN_PIN_LAYER] eq $supply_pin_layer}] "PDN_PIN_LAYER [setting PDN_PIN_LAYER], target $supply_pin_layer"
set configured [$block getMaxRoutingLayer]
verdict [expr {$configured > 0 && $configured <= $top}] "routing layers of the database up to level $configured, top $top_layer"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        lappend high [$net getName]/[$layer getName]
      }
    }
  }
}
verdict [expr {![llength $high]}] "no supply wire above $top_layer [lsort -unique $high]"

# pins
set sides {}
set misplaced {}
set unclassed {}
set supply {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict lappend supply $name [[$box getTechLayer] getName]
    }
    continue
  }
  set side ""
  foreach {class patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern [regsub {\[.*} $name ""]]} {
        lappend side $class
      }
    }
  }
  set side [lsort -unique $side]
  if {[llength $side] != 1} {
    lappend unclassed $name
    continue
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $top} {
      lappend misplaced "$name on [$layer getName]"
    }
    set edge [expr {
      [$box xMin] == [$die xMin] ? "west" :
      [$box xMax] == [$die xMax] ? "east" :
      [$box yMin] == [$die yMin] ? "south" :
      [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {$edge ne $side} {
      lappend misplaced "$name on the $edge edge, not $side"
    }
  }
  if {![llength $boxes]} {
    lappend misplaced "$name has no pin shape"
  }
}
foreach name $middle_pins {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set offset [ord::dbu_to_microns [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2)}]]
  verdict [expr {$offset <= $middle_band}] "$name [format %.1f $offset] um from mid-height, at most $middle_band"
}
verdict [expr {![llength $unclassed]}] "every signal port in exactly one side class [lrange $unclassed 0 9]"
verdict [expr {![llength $misplaced]}] "signal pins on their sides [lrange $misplaced 0 9]"
foreach net {VDD VSS} {
  set layers [lsort -unique [expr {[dict exists $supply $net] ? [dict get $supply $net] : {}}]]
  verdict [expr {$layers eq $supply_pin_layer}] "$net pins on $supply_pin_layer: $layers"
}

# scan chains, traced through buffers and inverters from scan_in to scan_out
proc is_repeater {inst} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

proc chain_stops {net} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match "[setting SCAN_OUT]\\\[*" [$bterm getName]]} {
      lappend stops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend stops [list flop $inst]
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stops {*}[chain_stops [$output getNet]]
        }
      }
    }
  }
  return $stops
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
set broken {}
set chain 0
while {[set scan_in [$block findBTerm "[setting SCAN_IN]\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set stops [chain_stops $net]
    if {[llength $stops] != 1} {
      lappend broken "chain $chain: [llength $stops] scan loads on [$net getName]"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    dict incr scan_flops $name
    if {[dict get $scan_flops $name] > 1} {
      lappend broken "chain $chain: loop at $name"
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "[setting SCAN_OUT]\[$chain\]"} {
    lappend broken "chain $chain ends at '$end'"
  }
  lappend lengths $length
  incr chain
}
verdict [expr {$chain == $scan_chains && [setting SCAN_CHAINS] == $scan_chains}] \
  "scan chains: $chain in the database, [setting SCAN_CHAINS] in the settings, target $scan_chains"
verdict [expr {![llength $broken]}] "every chain runs from its scan_in to its scan_out [lrange $broken 0 9]"
verdict [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "chain lengths balanced: $lengths"
set off [dict keys [dict filter $scan_flops value 0]]
set twice [dict keys [dict filter $scan_flops script {name count} {expr {$count > 1}}]]
verdict [expr {![llength $off] && ![llength $twice]}] \
  "every one of [dict size $scan_flops] scan flops on exactly one chain: [llength $off] on none, [llength $twice] on several"
set plain {}
foreach register [all_registers -cells -edge_triggered] {
  set name [[sta::sta_to_db_inst $register] getName]
  if {![dict exists $scan_flops $name] && [get_full_name $register] ni $async_flops} {
    lappend plain $name
  }
}
verdict [expr {![llength $plain]}] "no flop without scan beyond the listed asynchronous ones [lrange $plain 0 9]"
verdict [expr {[setting SCAN_ASYNC_FLOPS] eq $async_flops}] "SCAN_ASYNC_FLOPS matches the target list"

# macros: orientation and keep-out
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  verdict [expr {[$inst getOrient] in $macro_orientations}] "$name orientation [$inst getOrient], allowed $macro_orientations"
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $macro_keepout]
  set crowd 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set near [$other getBBox]
    if {[$near xMax] > [$box xMin] - $margin && [$near xMin] < [$box xMax] + $margin &&
        [$near yMax] > [$box yMin] - $margin && [$near yMin] < [$box yMax] + $margin} {
      incr crowd
    }
  }
  verdict [expr {$crowd == 0}] "$name keeps $macro_keepout um clear: $crowd cells inside"
}
puts "macros: $macros"

if {$faults} {
  error "$faults checks failed"
}
puts "all checks passed"
