source flow/open.tcl
load_checkpoint scan

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# macros by master, lanes by the number in their names
set tables {}
set tiles {}
set noise_table ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    fakeram7_256x256 {
      regexp {u_cand_ram_(\d+)} [$inst getName] -> lane
      dict set tables $lane $inst
    }
    sdm_tile {
      regexp {u_tile_(\d+)} [$inst getName] -> lane
      dict set tiles $lane $inst
    }
    fakeregfile_32x46 {
      set noise_table $inst
    }
  }
}
set lanes [dict size $tiles]
if {[dict size $tables] != $lanes || $lanes == 0 || $noise_table eq ""} {
  error "expected a table and a tile per lane and one noise table, found [dict size $tables] tables, $lanes tiles"
}

set table_master [[dict get $tables 0] getMaster]
set tile_master [[dict get $tiles 0] getMaster]
set table_width [um [$table_master getWidth]]
set table_height [um [$table_master getHeight]]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# every space between two hard blocks, and between the table and tile columns, is a channel of at most
# this width. Lanes stand at the taller block's height plus a channel, each tile level with its table.
set channel $::env(FLOORPLAN_CHANNEL)
set end_space $::env(FLOORPLAN_END_SPACE)
set lane_height [expr {max($tile_height, $table_height)}]
set lane_column [expr {$lanes * $lane_height + ($lanes - 1) * $channel}]

# die: table column, channel, tile column, east channel, east column
set margin $::env(FLOORPLAN_CORE_SPACE)
set core_width [expr {$table_width + $channel + $tile_width + $::env(FLOORPLAN_EAST_CHANNEL) + $::env(FLOORPLAN_EAST_COLUMN)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set core_height [expr {ceil(($lane_column + 2 * $end_space) / $row_height - 1e-6) * $row_height}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set west [um [$core xMin]]
set north [um [$core yMax]]
set table_east [expr {$west + $table_width}]

# place_macro snaps each macro to the tracks of its pins, which can widen a channel by a fraction of a
# track; a block that lands too far from its neighbours is stepped towards them until both channels fit
proc place_within {inst x y orientation {east_limit ""} {north_limit ""} {south_limit ""}} {
  for {set step 0} {$step < 40} {incr step} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
    set box [$inst getBBox]
    set fits 1
    if {$east_limit ne "" && [ord::dbu_to_microns [$box xMin]] > $east_limit + 1e-6} {
      set x [expr {$x - 0.048}]
      set fits 0
    }
    if {$north_limit ne "" && [ord::dbu_to_microns [$box yMax]] < $north_limit - 1e-6} {
      set y [expr {$y + 0.048}]
      set fits 0
    }
    if {$south_limit ne "" && [ord::dbu_to_microns [$box yMin]] > $south_limit + 1e-6} {
      set y [expr {$y - 0.048}]
      set fits 0
    }
    if {$fits} {
      return $box
    }
  }
  error "[$inst getName]: no position within a channel of its neighbours"
}

# lanes from the north, lane 0 first. A tile stands a channel below the one above it, and its table,
# mirrored so that its pins face the tiles, is centred on the tile and at most a channel below the
# table above.
set tile_west [expr {$table_east + $channel}]
set top [expr {$north - $end_space - ($lane_height - $tile_height) / 2}]
set tile_boxes {}
set table_boxes {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set north_limit ""
  set table_limit ""
  if {$lane > 0} {
    set top [expr {$top - $channel}]
    set north_limit $top
    set table_limit [expr {[um [[dict get $table_boxes [expr {$lane - 1}]] yMin]] - $channel}]
  }
  set box [place_within [dict get $tiles $lane] $tile_west [expr {$top - $tile_height}] R0 $tile_west $north_limit]
  dict set tile_boxes $lane $box
  set top [um [$box yMin]]

  set centre [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  dict set table_boxes $lane [place_within [dict get $tables $lane] $west [expr {$centre - $table_height / 2}] MY "" $table_limit]
}
set tile_west [um [[dict get $tile_boxes 0] xMin]]
set tile_east [um [[dict get $tile_boxes 0] xMax]]
set middle [expr {([um [[dict get $tile_boxes [expr {$lanes / 2 - 1}]] yMin]] + [um [[dict get $tile_boxes [expr {$lanes / 2}]] yMax]]) / 2}]

# noise table in the channel between the columns at mid-height, its pins east
set noise_width [um [[$noise_table getMaster] getWidth]]
set noise_height [um [[$noise_table getMaster] getHeight]]
place_macro -macro_name [$noise_table getName] -orientation MY \
  -location [list [expr {($table_east + $tile_west - $noise_width) / 2}] [expr {$middle - $noise_height / 2}]]

set halo $::env(FLOORPLAN_HALO_X)

# rows end this far from every macro, which keeps cells off the pin edges of the tables, the
# noise table and the tiles; the endcaps then stand at the new row ends
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $::env(FLOORPLAN_HALO_Y)

proc soft_keepout {block x0 y0 x1 y1} {
  set box [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $box setSoft
}

# the channels between tiles carry every signal that crosses the tile column, so the placer
# keeps out of them; they stay open to repair, whose buffers on those signals land there
for {set lane 1} {$lane < $lanes} {incr lane} {
  set above [[dict get $tiles [expr {$lane - 1}]] getBBox]
  set below [[dict get $tiles $lane] getBBox]
  soft_keepout $block [um [$below xMin]] [um [$below yMax]] [um [$below xMax]] [um [$above yMin]]
}

# every channel as placed
proc gap {upper lower} {
  ord::dbu_to_microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
}
set spaces {}
for {set lane 1} {$lane < $lanes} {incr lane} {
  set above [expr {$lane - 1}]
  lappend spaces [format "tiles %d-%d %.3f" $above $lane [gap [dict get $tiles $above] [dict get $tiles $lane]]]
  lappend spaces [format "tables %d-%d %.3f" $above $lane [gap [dict get $tables $above] [dict get $tables $lane]]]
}
lappend spaces [format "columns %.3f" [expr {$tile_west - $table_east}]]
puts "channels (um): [join $spaces {, }]"

# the east channel carries the llrs to the east column
soft_keepout $block [expr {$tile_east + $halo}] [um [$core yMin]] \
  [expr {$tile_east + $::env(FLOORPLAN_EAST_CHANNEL)}] $north

source flow/gondola_sdm/pins.tcl

report_stage floorplan
save_checkpoint floorplan
