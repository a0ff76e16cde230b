set report_lines {}
set failures 0

proc say {text} {
  global report_lines
  puts $text
  lappend report_lines $text
}

proc verdict {ok text} {
  global failures
  if {$ok} {
    say "ok    $text"
  } else {
    say "FAIL  $text"
    incr failures
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc number {name default} {
  set value [setting $name $default]
  if {$value ne "" && ![string is double -strict $value]} {
    error "$name is not a number: '$value'"
  }
  return $value
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc write_report {} {
  global report_lines report_file
  file mkdir [file dirname $report_file]
  set file [open $report_file w]
  puts $file [join $report_lines \n]
  close $file
}

set odb [setting LAYOUT_ODB ""]
set report_file [setting LAYOUT_REPORT [expr {$odb eq "" ? "build/layout_checks/layout_checks.rpt" :
  "build/layout_checks/[file tail [file dirname $odb]]_[file rootname [file tail $odb]].rpt"}]]

proc run_checks {} {
  global odb slvt_limit tolerance outline_tolerance middle_band utilization_limit
  global channel east_channel east_column lane_offset

  # limits, from the specification unless set in the environment
  set slvt_limit [number SLVT_LIMIT 32]
  set tolerance [number CHANNEL_TOLERANCE 0.5]
  set outline_tolerance [number OUTLINE_TOLERANCE 0.01]
  set middle_band [number MIDDLE_BAND 10]
  set utilization_limit [number UTILIZATION_LIMIT ""]
  set channel [number FLOORPLAN_CHANNEL 12]
  set east_channel [number EAST_CHANNEL 10]
  set east_column [number EAST_COLUMN 26]
  set lane_offset [number LANE_OFFSET 0.1]

  if {$odb eq "" || ![file readable $odb]} {
    error "LAYOUT_ODB not set or not readable: '$odb'"
  }
  read_db $odb
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$odb holds no block"
  }
  set design [$block getName]
  say "database $odb, design $design"

  # per-level figures of the specification
  switch $design {
    sdm_tile {
      set outline {76.41 83.97}
      set cell_ceiling 54000
      set starting_utilization 52
      set pin_sides {west {core_clk core_rst_n west_*} east {east_*} south {scan_* test_mode}}
      set top_layer M6
    }
    gondola_sdm {
      set outline {159.82 768.96}
      set cell_ceiling 28000
      set starting_utilization ""
      # each tile's chain ports beside it on the east edge, the top's own chains on the south
      set pin_sides {west {core_clk core_rst_n west_*} east {east_* {scan_in\[[0-9]\]} {scan_out\[[0-9]\]} {scan_in\[1[0-5]\]} {scan_out\[1[0-5]\]}} north {hclk hresetn ahb_*} south {scan_en test_mode {scan_in\[1[6-9]\]} {scan_out\[1[6-9]\]}}}
      set top_layer M7
    }
    default {
      error "no figures for design $design"
    }
  }
  set cell_ceiling [number CELL_CEILING $cell_ceiling]

  # cell classes
  set classes {fill 0 decap 0 tap 0 tie 0 logic 0 slvt 0 macro 0 other 0}
  set areas {fill 0.0 decap 0.0 tap 0.0 tie 0.0 logic 0.0 slvt 0.0 macro 0.0}
  set vt_counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set class macro
    } elseif {![string match CORE* $type]} {
      set class other
    } elseif {[string match FILLER* $name]} {
      set class fill
    } elseif {[string match DECAP* $name]} {
      set class decap
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      set class tap
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $name]} {
      set class tie
    } elseif {$type eq "CORE_SPACER"} {
      set class fill
    } else {
      set class logic
    }
    dict incr classes $class
    if {$class ne "other"} {
      dict set areas $class [expr {[dict get $areas $class] + $area}]
    }
    if {$class eq "logic"} {
      set vt [expr {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag] ? $tag : "unknown"}]
      dict incr vt_counts $vt
      if {[string match *_SL $name]} {
        dict incr classes slvt
        dict set areas slvt [expr {[dict get $areas slvt] + $area}]
      }
    }
  }
  set logic [dict get $classes logic]
  if {$logic == 0} {
    error "no logic cells found"
  }

  say ""
  say "slvt share"
  say [format "excluded: fill %d, decap %d, tap %d, tie %d cells" \
    [dict get $classes fill] [dict get $classes decap] [dict get $classes tap] [dict get $classes tie]]
  say "logic cells $logic, by threshold voltage: [lsort -stride 2 $vt_counts]"
  set slvt_share [expr {100.0 * [dict get $classes slvt] / $logic}]
  set slvt_area_share [expr {100.0 * [dict get $areas slvt] / [dict get $areas logic]}]
  verdict [expr {$slvt_share <= $slvt_limit}] [format "slvt %d of %d logic cells, %.2f%%, limit %s%%" \
    [dict get $classes slvt] $logic $slvt_share $slvt_limit]
  say [format "info  slvt by area %.1f of %.1f um2, %.2f%%, reported only" \
    [dict get $areas slvt] [dict get $areas logic] $slvt_area_share]
  if {[dict get $classes other]} {
    say "info  [dict get $classes other] instances of neither a core cell nor a macro, not counted"
  }
  if {[dict exists $vt_counts unknown]} {
    say "info  [dict get $vt_counts unknown] logic cells carry no threshold voltage tag"
  }

  # utilization, outline and size
  say ""
  say "utilization and size"
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
      set macro_area [expr {$macro_area + [um $dx] * [um $dy]}]
    }
  }
  set free_area [expr {$core_area - $macro_area}]
  if {$free_area <= 0} {
    error "no core area left beside the macros"
  }
  set cell_area [expr {[dict get $areas logic] + [dict get $areas tie] + [dict get $areas tap]}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  set logic_utilization [expr {100.0 * [dict get $areas logic] / $free_area}]
  say [format "die %.3f x %.3f um, core %.3f x %.3f um, %.1f um2, macros %d with %.1f um2" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $core_area [dict get $classes macro] $macro_area]
  set text [format "utilization %.1f%% (logic, tie and tap %.1f um2 over %.1f um2 of core beside the macros, fill and decap excluded), logic cells alone %.1f%%" \
    $utilization $cell_area $free_area $logic_utilization]
  if {$utilization_limit ne ""} {
    verdict [expr {$utilization <= $utilization_limit}] "$text, limit $utilization_limit%"
  } elseif {$starting_utilization ne ""} {
    say "info  $text, reported only: the specification gives $starting_utilization% as the starting utilization and no bound after it"
  } else {
    say "info  $text, reported only: the specification sizes this level by its columns and gives no utilization"
  }
  verdict [expr {$utilization > 0 && $utilization <= 100}] [format "utilization %.1f%% within 0 to 100%%" $utilization]
  lassign $outline width height
  verdict [expr {abs([um [$die dx]] - $width) <= $outline_tolerance && abs([um [$die dy]] - $height) <= $outline_tolerance}] \
    [format "die %.3f x %.3f um, specification %s x %s um +- %s" [um [$die dx]] [um [$die dy]] $width $height $outline_tolerance]
  verdict [expr {$logic <= $cell_ceiling}] "logic cells $logic, ceiling $cell_ceiling"

  # macros by role and lane
  set tables {}
  set tiles {}
  set noise_table ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x256" && [regexp {u_cand_ram_(\d+)} [$inst getName] -> lane]} {
      dict set tables $lane $inst
    } elseif {$master eq "sdm_tile" && [regexp {u_tile_(\d+)} [$inst getName] -> lane]} {
      dict set tiles $lane $inst
    } elseif {$master eq "fakeregfile_32x46"} {
      set noise_table $inst
    }
  }

  say ""
  say "channels"
  if {$design eq "sdm_tile"} {
    say "info  the tile holds no macros, no channels to measure"
  } else {
    check_channels $block $tables $tiles $noise_table
  }

  say ""
  say "pin sides"
  check_ports $block $pin_sides $top_layer $tables $tiles
  if {$design eq "gondola_sdm"} {
    check_macro_pins $block $tables $tiles $noise_table
  }
}

# gap between two boxes, zero where they touch or overlap
proc gap {a b} {
  set dx [expr {max(0, [$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
  set dy [expr {max(0, [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
  return [um [expr {hypot($dx, $dy)}]]
}

# space across one axis between two boxes {xMin yMin xMax yMax} that face each other, or empty where
# they do not: their spans along the other axis overlap and no other box stands between them
proc facing_space {first second others across} {
  set across_end [expr {$across + 2}]
  set along [expr {1 - $across}]
  set along_end [expr {$along + 2}]
  set low [expr {max([lindex $first $along], [lindex $second $along])}]
  set high [expr {min([lindex $first $along_end], [lindex $second $along_end])}]
  if {$high <= $low} {
    return ""
  }
  if {[lindex $first $across_end] <= [lindex $second $across]} {
    set near [lindex $first $across_end]
    set far [lindex $second $across]
  } elseif {[lindex $second $across_end] <= [lindex $first $across]} {
    set near [lindex $second $across_end]
    set far [lindex $first $across]
  } else {
    return ""
  }

  # a block between the pair hides only the part of their common span it covers, so they face wherever a part stays open
  set open [list [list $low $high]]
  foreach other $others {
    if {[lindex $other $across_end] <= $near || [lindex $other $across] >= $far} continue
    set from [lindex $other $along]
    set to [lindex $other $along_end]
    set left {}
    foreach part $open {
      lassign $part start end
      if {$to <= $start || $from >= $end} {
        lappend left $part
        continue
      }
      if {$start < $from} {
        lappend left [list $start $from]
      }
      if {$to < $end} {
        lappend left [list $to $end]
      }
    }
    set open $left
  }
  if {![llength $open]} {
    return ""
  }
  return [expr {$far - $near}]
}

proc check_channels {block tables tiles noise_table} {
  global tolerance middle_band channel east_channel east_column lane_offset
  set lanes [dict size $tiles]
  verdict [expr {$lanes == 8 && [dict size $tables] == 8 && $noise_table ne ""}] \
    "macros: $lanes tiles, [dict size $tables] candidate tables, noise table [expr {$noise_table eq "" ? "missing" : "found"}]"
  if {$lanes == 0 || [dict size $tables] != $lanes} {
    error "tiles and tables do not pair up by lane"
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set limit [expr {round($channel * [[ord::get_db_tech] getDbUnitsPerMicron])}]

  # lane order in the columns, lane 0 at the north
  set disorder {}
  for {set lane 1} {$lane < $lanes} {incr lane} {
    foreach column {tiles tables} {
      set upper [dict get [set $column] [expr {$lane - 1}]]
      set lower [dict get [set $column] $lane]
      if {[[$lower getBBox] yMax] > [[$upper getBBox] yMin]} {
        lappend disorder "[$lower getName] not below [$upper getName]"
      }
    }
  }
  verdict [expr {![llength $disorder]}] "lanes in order, lane 0 at the north [lrange $disorder 0 5]"

  # each tile level with its table
  set offsets {}
  set off {}
  dict for {lane tile} $tiles {
    set tile_box [$tile getBBox]
    set table_box [[dict get $tables $lane] getBBox]
    set offset [um [expr {abs(([$tile_box yMin] + [$tile_box yMax]) - ([$table_box yMin] + [$table_box yMax])) / 2.0}]]
    lappend offsets $offset
    if {$offset > $lane_offset} {
      lappend off [format "lane %d %.3f" $lane $offset]
    }
  }
  verdict [expr {![llength $off]}] [format "tile centres from their tables' centres %.3f to %.3f um, at most %s um %s" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $lane_offset [join $off {, }]]

  # every pair of hard blocks that face each other
  set macros [concat [dict values $tables] [dict values $tiles] [expr {$noise_table eq "" ? {} : [list $noise_table]}]]
  set boxes {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set spaces {}
  set wide {}
  for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
      set others [lreplace [lreplace $boxes $second $second] $first $first]
      foreach across {0 1} {
        set space [facing_space [lindex $boxes $first] [lindex $boxes $second] $others $across]
        if {$space eq ""} continue
        lappend spaces $space
        if {$space > $limit} {
          lappend wide [list $space "[[lindex $macros $first] getName]-[[lindex $macros $second] getName]"]
        }
      }
    }
  }
  if {![llength $spaces]} {
    error "no pair of hard blocks faces another"
  }
  set spaces [lsort -integer -decreasing $spaces]
  say "channels between facing hard blocks, [llength $spaces] pairs, largest first (um): [lmap space $spaces {format %.3f [um $space]}]"
  set over [lmap pair [lrange [lsort -integer -decreasing -index 0 $wide] 0 9] {format "%s %.3f" [lindex $pair 1] [um [lindex $pair 0]]}]
  verdict [expr {![llength $wide]}] \
    [format "channels at most %s um, largest %.3f um, %d of %d pairs over %s" $channel [um [lindex $spaces 0]] \
      [llength $wide] [llength $spaces] [join $over {, }]]

  # columns west to east, lane by lane
  set columns {}
  set wide {}
  set east {}
  set flush {}
  dict for {lane tile} $tiles {
    set table_box [[dict get $tables $lane] getBBox]
    set tile_box [$tile getBBox]
    set space [expr {[$tile_box xMin] - [$table_box xMax]}]
    lappend columns $space
    if {$space > $limit} {
      lappend wide [format "lane %d %.3f" $lane [um $space]]
    }
    lappend east [um [expr {[$core xMax] - [$tile_box xMax]}]]
    lappend flush [um [expr {[$table_box xMin] - [$core xMin]}]]
  }
  verdict [expr {![llength $wide]}] \
    [format "table column to tile column, lane by lane, %.3f to %.3f um, at most %s um %s" \
      [um [tcl::mathfunc::min {*}$columns]] [um [tcl::mathfunc::max {*}$columns]] $channel [join $wide {, }]]
  set wanted [expr {$east_channel + $east_column}]
  set low [tcl::mathfunc::min {*}$east]
  set high [tcl::mathfunc::max {*}$east]
  verdict [expr {$low >= $wanted - $tolerance && $high <= $wanted + $tolerance}] \
    [format "tile column to the core's east edge %.3f to %.3f um, specification %s + %s um +- %s" $low $high $east_channel $east_column $tolerance]
  say [format "info  tables to the core's west edge %.3f to %.3f um, reported only" \
    [tcl::mathfunc::min {*}$flush] [tcl::mathfunc::max {*}$flush]]

  # the east channel has no macro beside it, only the placer's keep-out east of the tiles
  set tile_east [[[dict get $tiles 0] getBBox] xMax]
  set channel ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $tile_east && [$box yMax] - [$box yMin] > [$core dy] / 2} {
      set channel $box
    }
  }
  if {$channel eq ""} {
    verdict 0 "east channel keep-out east of the tiles found"
  } else {
    set width [um [expr {[$channel xMax] - $tile_east}]]
    set column [um [expr {[$core xMax] - [$channel xMax]}]]
    verdict [expr {abs($width - $east_channel) <= $tolerance}] \
      [format "east channel, tile to the end of its keep-out, %.3f um, specification %s +- %s um" $width $east_channel $tolerance]
    verdict [expr {abs($column - $east_column) <= $tolerance}] \
      [format "east column %.3f um, specification %s +- %s um" $column $east_column $tolerance]
  }

  # noise table in the channel between the columns at mid-height
  if {$noise_table ne ""} {
    set box [$noise_table getBBox]
    set west_limit [tcl::mathfunc::max {*}[lmap table [dict values $tables] {[$table getBBox] xMax}]]
    set east_limit [tcl::mathfunc::min {*}[lmap tile [dict values $tiles] {[$tile getBBox] xMin}]]
    verdict [expr {[$box xMin] >= $west_limit && [$box xMax] <= $east_limit}] \
      [format "noise table inside the channel between the columns, %.3f um from the tables and %.3f um from the tiles" \
        [um [expr {[$box xMin] - $west_limit}]] [um [expr {$east_limit - [$box xMax]}]]]
    set offset [um [expr {abs(([$box yMin] + [$box yMax]) - ([$die yMin] + [$die yMax])) / 2}]]
    verdict [expr {$offset <= $middle_band}] [format "noise table %.3f um from mid-height, band %s um" $offset $middle_band]
  }

  # closest pair of all
  set closest ""
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set distance [gap [$first getBBox] [$second getBBox]]
      if {$closest eq "" || $distance < [lindex $closest 0]} {
        set closest [list $distance [$first getName] [$second getName]]
      }
    }
  }
  lassign $closest distance first second
  verdict [expr {$distance > 0}] [format "closest macros %s and %s, %.3f um apart" $first $second $distance]
}

# edge of a box within an outline, or inside
proc edge_of {box outline slack} {
  set distances [list \
    west [expr {[$box xMin] - [$outline xMin]}] \
    east [expr {[$outline xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$outline yMin]}] \
    north [expr {[$outline yMax] - [$box yMax]}]]
  set best inside
  set nearest $slack
  foreach {edge distance} $distances {
    if {$distance <= $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

proc side_class {name pin_sides} {
  set base [regsub {\[.*} $name ""]
  set found {}
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match $pattern $base]} {
        lappend found $side
      }
    }
  }
  return [lsort -unique $found]
}

proc bit_of {name} {
  return [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
}

proc check_ports {block pin_sides top_layer tables tiles} {
  global middle_band
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set design [$block getName]
  set counts {}
  set misplaced {}
  set unclassed {}
  set layers {}
  set high {}
  set lanes_off {}
  set off_middle {}
  set middle_offsets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [side_class $name $pin_sides]
    if {[llength $side] != 1} {
      lappend unclassed $name
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
      lappend misplaced "$name has no pin shape"
      continue
    }
    dict incr counts $side
    foreach box $boxes {
      set edge [edge_of $box $die 0]
      if {$edge ne $side} {
        lappend misplaced "$name on $edge, not $side"
      }
      set layer [$box getTechLayer]
      dict set layers $side [lsort -unique [concat [expr {[dict exists $layers $side] ? [dict get $layers $side] : {}}] [$layer getName]]]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "$name on [$layer getName]"
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]

      # top: each lane's ports beside its own table or tile, the rest of the west and east ports at mid-height
      if {$design ne "gondola_sdm"} continue
      set base [regsub {\[.*} $name ""]
      set bit [bit_of $name]
      set neighbour ""
      if {$base eq "west_sym"} {
        set neighbour [dict get $tables [expr {$bit / 32}]]
      } elseif {$base eq "east_llr"} {
        set neighbour [dict get $tiles [expr {$bit / 42}]]
      } elseif {$base in {core_clk core_rst_n west_valid west_slot east_valid}} {
        set offset [um [expr {abs($centre - $middle)}]]
        lappend middle_offsets $offset
        if {$offset > $middle_band} {
          lappend off_middle [format "%s %.1f um" $name $offset]
        }
      }
      if {$neighbour ne ""} {
        set span [$neighbour getBBox]
        if {[$box yMin] < [$span yMin] || [$box yMax] > [$span yMax]} {
          lappend lanes_off "$name not beside [$neighbour getName]"
        }
      }
    }
  }
  say "signal ports by side: $counts, layers: $layers"
  verdict [expr {![llength $unclassed]}] "every signal port in exactly one side class [lrange $unclassed 0 9]"
  verdict [expr {![llength $misplaced]}] "every signal port on its side ([llength $misplaced] off) [lrange $misplaced 0 9]"
  verdict [expr {![llength $high]}] "every signal port on $top_layer or below [lrange $high 0 9]"
  if {$design eq "sdm_tile"} {
    set west [expr {[dict exists $layers west] ? [dict get $layers west] : {}}]
    verdict [expr {[llength $west] && [lsearch -all -inline -not -regexp $west {^M[46]$}] eq ""}] "west ports on M4 and M6: $west"
  }
  if {$design eq "gondola_sdm"} {
    verdict [expr {![llength $lanes_off]}] "west_sym beside each lane's table, east_llr beside each lane's tile [lrange $lanes_off 0 9]"
    verdict [expr {[llength $middle_offsets] && ![llength $off_middle]}] \
      [format "mid-height ports within %s um of mid-height, at most %.1f um %s" $middle_band \
        [expr {[llength $middle_offsets] ? [tcl::mathfunc::max {*}$middle_offsets] : -1}] [lrange $off_middle 0 9]]
  }
}

# sides of a macro's signal pins, in the top's coordinates
proc pin_edges {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    dict lappend edges [edge_of [$iterm getBBox] $box [ord::microns_to_dbu 0.5]] [[$iterm getMTerm] getName]
  }
  return $edges
}

proc pin_layers {inst} {
  set layers {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

proc check_macro_pins {block tables tiles noise_table} {
  # the tables face their tiles, which stand east of them
  dict for {lane table} $tables {
    set edges [pin_edges $table]
    set tile_box [[dict get $tiles $lane] getBBox]
    set table_box [$table getBBox]
    set facing [expr {[$tile_box xMin] + [$tile_box xMax] > [$table_box xMin] + [$table_box xMax] ? "east" : "west"}]
    set summary [lmap {edge names} $edges {format "%s %d" $edge [llength $names]}]
    verdict [expr {[dict keys $edges] eq $facing}] \
      "[$table getName] orientation [$table getOrient], pins on [join $summary {, }] ([pin_layers $table]), its tile to the $facing"
  }
  if {$noise_table ne ""} {
    set summary [lmap {edge names} [pin_edges $noise_table] {format "%s %d" $edge [llength $names]}]
    say "info  [$noise_table getName] orientation [$noise_table getOrient], pins on [join $summary {, }] ([pin_layers $noise_table]), reported only"
  }

  # each tile's pins as placed, against the tile's own side classes
  set tile_sides {west {core_clk core_rst_n west_*} east {east_*} south {scan_* test_mode}}
  dict for {lane tile} $tiles {
    set wrong {}
    set total 0
    dict for {edge names} [pin_edges $tile] {
      foreach name $names {
        incr total
        set side [side_class $name $tile_sides]
        if {$side ne $edge} {
          lappend wrong "$name on $edge"
        }
      }
    }
    verdict [expr {$total > 0 && ![llength $wrong]}] \
      "[$tile getName] orientation [$tile getOrient], $total signal pins on their sides [lrange $wrong 0 5]"
  }
}

set started [clock milliseconds]
if {[catch run_checks message]} {
  say "FAIL  check could not run: $message"
  incr failures
}
say ""
say [format "%s, %.1f s" [expr {$failures ? "$failures checks failed" : "all checks passed"}] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[catch write_report message]} {
  puts stderr "FAIL  report not written: $message"
  exit 1
}
puts "report $report_file"
exit [expr {$failures ? 1 : 0}]
