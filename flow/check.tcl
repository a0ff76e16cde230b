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

# targets that a level may leave out
foreach {name value} {aspect 1.0 top_supply_layer "" middle_pins {} middle_band 0 scan_chain_bits ""
    passed_chains {} macro_halo {0 0} soft_keepouts ""} {
  if {![info exists $name]} {
    set $name $value
  }
}
if {$top_supply_layer eq ""} {
  set top_supply_layer $top_layer
}
if {$scan_chain_bits eq ""} {
  for {set bit 0} {$bit < $scan_chains} {incr bit} {
    lappend scan_chain_bits $bit
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# settings of the flow
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*([A-Z_]+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key [string map {$$ $} $value]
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
if {$utilization ne ""} {
  verdict [expr {abs($start - $utilization) <= $utilization_band}] \
    [format "utilization at the floorplan %.1f%%, target %s +- %s" $start $utilization $utilization_band]
  verdict [expr {[setting FLOORPLAN_UTILIZATION] == $utilization}] \
    "FLOORPLAN_UTILIZATION [setting FLOORPLAN_UTILIZATION], target $utilization"
} else {
  puts [format "utilization at the floorplan %.1f%%, no target" $start]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_aspect [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($die_aspect - $aspect) <= $aspect_band}] [format "die aspect %.3f, target %s +- %s" $die_aspect $aspect $aspect_band]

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
set top_supply [layer_number $top_supply_layer]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply} {
        lappend high [$net getName]/[$layer getName]
      }
    }
  }
}
verdict [expr {![llength $high]}] "no supply wire above $top_supply_layer [lsort -unique $high]"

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
      if {[string match $pattern $name] || [string match $pattern [regsub {\[.*} $name ""]]} {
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

# what a scan net reaches: scan output ports, SI pins and macro scan inputs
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
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend stops [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match "[setting SCAN_IN]\\\[*" $pin]} {
      lappend stops [list macro $inst $pin]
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

# chains of the settings, BIT:CLOCK or a bare count
set chain_clocks {}
if {[string is integer -strict [setting SCAN_CHAINS]]} {
  for {set bit 0} {$bit < [setting SCAN_CHAINS]} {incr bit} {
    dict set chain_clocks $bit ""
  }
} else {
  foreach entry [setting SCAN_CHAINS] {
    lassign [split $entry :] bit clock
    dict set chain_clocks $bit $clock
  }
}
verdict [expr {[dict size $chain_clocks] == $scan_chains && [lsort -integer [dict keys $chain_clocks]] eq [lsort -integer $scan_chain_bits]}] \
  "scan chains on bits [dict keys $chain_clocks] in the settings, target $scan_chain_bits"

# clock domain of every register, from the flow's constraints
set domain {}
set clocks [lsort -unique [lsearch -all -inline -not [dict values $chain_clocks] {}]]
if {[llength $clocks]} {
  read_sdc $::env(SDC_FLOW)
  foreach clock $clocks {
    foreach register [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
      dict lappend domain [[sta::sta_to_db_inst $register] getName] $clock
    }
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
set broken {}
set strays {}
set last_flops {}
dict for {bit clock} $chain_clocks {
  set scan_in [$block findBTerm "[setting SCAN_IN]\[$bit\]"]
  if {$scan_in eq "NULL"} {
    lappend broken "chain $bit has no scan_in port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set end ""
  set last ""
  while {$net ne "NULL" && $end eq ""} {
    set stops [chain_stops $net]
    if {[llength $stops] != 1} {
      lappend broken "chain $bit: [llength $stops] scan loads on [$net getName]"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind ne "flop"} {
      lappend broken "chain $bit runs into [$object getName]"
      break
    }
    set name [$object getName]
    dict incr scan_flops $name
    if {[dict get $scan_flops $name] > 1} {
      lappend broken "chain $bit: loop at $name"
      break
    }
    if {$clock ne "" && (![dict exists $domain $name] || [dict get $domain $name] ne $clock)} {
      lappend strays "$name on chain $bit"
    }
    set last $name
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "[setting SCAN_OUT]\[$bit\]"} {
    lappend broken "chain $bit ends at '$end'"
  }
  if {[matches_any $last [setting SCAN_NOT_LAST]]} {
    lappend last_flops "chain $bit ends at $last"
  }
  dict lappend lengths $clock $length
}
verdict [expr {![llength $broken]}] "every chain runs from its scan_in to its scan_out [lrange $broken 0 9]"
dict for {clock counts} $lengths {
  verdict [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] <= 1}] \
    "chain lengths balanced[expr {$clock eq "" ? "" : " on $clock"}]: $counts"
}
verdict [expr {![llength $strays]}] "every chain holds only flops of its own clock [lrange $strays 0 9]"
verdict [expr {![llength $last_flops]}] "no chain ends on a flop of SCAN_NOT_LAST [setting SCAN_NOT_LAST] $last_flops"
set off [dict keys [dict filter $scan_flops value 0]]
set twice [dict keys [dict filter $scan_flops script {name count} {expr {$count > 1}}]]
verdict [expr {![llength $off] && ![llength $twice]}] \
  "every one of [dict size $scan_flops] scan flops on exactly one chain: [llength $off] on none [lrange $off 0 4], [llength $twice] on several"

# chains of hardened blocks, from the top's scan_in through the block to the top's scan_out
set passed {}
dict for {bit target} $passed_chains {
  lassign $target instance chain
  set scan_in [$block findBTerm "[setting SCAN_IN]\[$bit\]"]
  set stops {}
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    set stops [chain_stops [$scan_in getNet]]
  }
  lassign [lindex $stops 0] kind object pin
  if {[llength $stops] != 1 || $kind ne "macro" || [$object getName] ne $instance || $pin ne "[setting SCAN_IN]\[$chain\]"} {
    lappend passed "scan_in\[$bit\] does not reach $instance alone"
    continue
  }
  set net [[$object findITerm "[setting SCAN_OUT]\[$chain\]"] getNet]
  set stops {}
  if {$net ne "NULL"} {
    set stops [chain_stops $net]
  }
  if {$stops ne [list [list port "[setting SCAN_OUT]\[$bit\]"]]} {
    lappend passed "$instance scan_out\[$chain\] reaches '$stops', not scan_out\[$bit\]"
  }
}
if {[dict size $passed_chains]} {
  verdict [expr {![llength $passed]}] "[dict size $passed_chains] chains of hardened blocks pass through [lrange $passed 0 4]"
}
set unused {}
for {set bit 0} {[$block findBTerm "[setting SCAN_IN]\[$bit\]"] ne "NULL"} {incr bit} {
  if {![dict exists $chain_clocks $bit] && ![dict exists $passed_chains $bit]} {
    lappend unused $bit
  }
}
verdict [expr {![llength $unused]}] "every scan_in bit is a chain of this level or of a block [lrange $unused 0 9]"

# flops without scan: only those of SCAN_ASYNC_FLOPS, and each pattern of it in use
set plain {}
set used {}
foreach register [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  set name [$inst getName]
  if {[dict exists $scan_flops $name] || [[$inst getMaster] isBlock]} continue
  set matched 0
  foreach pattern $async_flops {
    if {[string match $pattern $name]} {
      dict incr used $pattern
      set matched 1
    }
  }
  if {!$matched} {
    lappend plain $name
  }
}
verdict [expr {![llength $plain]}] "no flop without scan beyond the listed asynchronous ones [lrange $plain 0 9]"
set idle {}
foreach pattern $async_flops {
  if {![dict exists $used $pattern]} {
    lappend idle $pattern
  }
}
verdict [expr {![llength $idle]}] "every asynchronous flop pattern matches a flop without scan [lrange $idle 0 9]"
verdict [expr {[lsort [setting SCAN_ASYNC_FLOPS]] eq [lsort $async_flops]}] "SCAN_ASYNC_FLOPS matches the target list"

# macros: orientation by master, halo and keep-out free of cells, the placer's soft keep-outs
if {[llength $macro_halo] && [lindex $macro_halo 0] > 0} {
  verdict [expr {[setting FLOORPLAN_HALO_X] == [lindex $macro_halo 0] && [setting FLOORPLAN_HALO_Y] == [lindex $macro_halo 1]}] \
    "FLOORPLAN_HALO_X [setting FLOORPLAN_HALO_X], FLOORPLAN_HALO_Y [setting FLOORPLAN_HALO_Y], target $macro_halo"
}
# global placement leaves cells in the halos, which only the rows keep clear, so before the detailed
# placement just the keep-out counts
if {[file tail $::env(CHECK_ODB)] eq "global_place.odb"} {
  set macro_halo {0 0}
}
set margin_x [ord::microns_to_dbu [expr {max($macro_keepout, [lindex $macro_halo 0])}]]
set margin_y [ord::microns_to_dbu [expr {max($macro_keepout, [lindex $macro_halo 1])}]]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend cells [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set name [$inst getName]
  set allowed [expr {[dict exists $macro_orientations [$master getName]] ? [dict get $macro_orientations [$master getName]] : "none"}]
  verdict [expr {[$inst getOrient] eq $allowed}] "$name orientation [$inst getOrient], target $allowed"
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin_x}]
  set y0 [expr {[$box yMin] - $margin_y}]
  set x1 [expr {[$box xMax] + $margin_x}]
  set y1 [expr {[$box yMax] + $margin_y}]
  set crowd {}
  foreach cell $cells {
    lassign $cell cell_name cx0 cy0 cx1 cy1
    if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
      lappend crowd $cell_name
    }
  }
  verdict [expr {![llength $crowd]}] [format "%s clear by %.2f x %.2f um: %d cells inside %s" $name \
    [ord::dbu_to_microns $margin_x] [ord::dbu_to_microns $margin_y] [llength $crowd] [lrange $crowd 0 4]]
}
puts "macros: $macros"
if {$soft_keepouts ne ""} {
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  verdict [expr {$soft == $soft_keepouts}] "soft placement keep-outs: $soft, target $soft_keepouts"
}

if {$faults} {
  error "$faults checks failed"
}
puts "all checks passed"
