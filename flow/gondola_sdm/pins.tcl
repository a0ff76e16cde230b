set block [ord::get_db_block]

# lanes by their tiles, lane 0 at the north
set lane_centres {}
set tile_west 0
set tile_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sdm_tile"} continue
  regexp {u_tile_(\d+)} [$inst getName] -> lane
  set box [$inst getBBox]
  dict set lane_centres $lane [expr {([$box yMin] + [$box yMax]) / 2}]
  set tile_west [$box xMin]
  set tile_east [$box xMax]
}
set lanes [dict size $lane_centres]
set lane_pitch [expr {[dict get $lane_centres 0] - [dict get $lane_centres 1]}]
set middle [expr {[dict get $lane_centres [expr {$lanes / 2}]] + $lane_pitch / 2}]

# the groups on the west and east edges sit a sixteenth of a lane above the lane's centre or
# boundary, midway between two M6 straps of the grid
set offset [expr {$lane_pitch / 16}]

# tracks of a layer along one edge that no supply strap reaching within 5 um of that edge covers,
# once the grid exists
proc free_tracks {edge layer_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {$edge in {north south}}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set reach [ord::microns_to_dbu 5]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set near [switch $edge {
          west  { expr {[$box xMin] < [$die xMin] + $reach} }
          east  { expr {[$box xMax] > [$die xMax] - $reach} }
          south { expr {[$box yMin] < [$die yMin] + $reach} }
          north { expr {[$box yMax] > [$die yMax] - $reach} }
        }]
        if {!$near} continue
        if {$vertical} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  return [lmap track $tracks {
    set hit 0
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set hit 1
        break
      }
    }
    if {$hit} continue
    set track
  }]
}

# a group of pins on one edge, on every step-th free track, centred on a position along the edge
proc place_group {names edge layer_name centre step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set length [expr {4 * $width}]
  set tracks [free_tracks $edge $layer_name]
  set span [expr {[llength $names] * $step}]
  set index 0
  while {$index < [llength $tracks] && [lindex $tracks $index] < $centre} {
    incr index
  }
  set index [expr {max(0, $index - $span / 2)}]
  foreach name $names {
    set position [lindex $tracks $index]
    switch $edge {
      west  { set location [list [expr {[$die xMin] + $length / 2}] $position] }
      east  { set location [list [expr {[$die xMax] - $length / 2}] $position] }
      north { set location [list $position [expr {[$die yMax] - $length / 2}]] }
      south { set location [list $position [expr {[$die yMin] + $length / 2}]] }
    }
    set size [expr {$edge in {west east} ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name $name -layer $layer_name -placed_status \
      -location [lmap value $location {ord::dbu_to_microns $value}] \
      -pin_size [lmap value $size {ord::dbu_to_microns $value}]
    incr index $step
  }
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# west: each lane's samples beside its table, crossing it on M6, the clock, reset, valid
# and slot at mid-height between lanes 3 and 4
dict for {lane centre} $lane_centres {
  place_group [bits west_sym [expr {32 * $lane}] [expr {32 * $lane + 31}]] west M6 [expr {$centre + $offset}] 4
}
place_group [list {*}[bits west_slot 0 4] west_valid core_clk core_rst_n] west M6 [expr {$middle + $offset}] 4

# east: each lane's llrs beside its tile and the valid at mid-height
dict for {lane centre} $lane_centres {
  place_group [bits east_llr [expr {42 * $lane}] [expr {42 * $lane + 41}]] east M6 [expr {$centre + $offset}] 3
}
place_group east_valid east M6 [expr {$middle + $offset}] 1

# north: the AHB-Lite slave and its clock over the east column
set ahb [list hclk hresetn ahb_hsel {*}[bits ahb_haddr 0 11] {*}[bits ahb_htrans 0 1] ahb_hwrite \
  {*}[bits ahb_hsize 0 2] ahb_hready ahb_hreadyout ahb_hresp {*}[bits ahb_hwdata 0 31] {*}[bits ahb_hrdata 0 31]]
place_group $ahb north M7 [expr {($tile_east + [[$block getDieArea] xMax]) / 2}] 4

# east: each tile's chain ports level with the channel under it, where its own scan pins face,
# and clear of east_valid at mid-height. At the south edge, tile 0's scan_out crossed 800 um of
# die against its 100 ps functional budget.
dict for {lane centre} $lane_centres {
  set chain_ports {}
  foreach bit [list [expr {2 * $lane}] [expr {2 * $lane + 1}]] {
    lappend chain_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  place_group $chain_ports east M6 [expr {$centre - $lane_pitch / 2 + 2 * $offset}] 4
}

# south: the shift enable, the test mode and the top's own chains under the tile column
set test [list scan_en test_mode]
for {set bit 16} {$bit < 20} {incr bit} {
  lappend test "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_group $test south M7 [expr {($tile_west + $tile_east) / 2}] 8
