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

# lanes are stacked at the table pitch, unless the tile and its channel need more
set lane_pitch [expr {max($table_height, $tile_height + $::env(FLOORPLAN_TILE_CHANNEL))}]

# die: table column, feeder channel, tile column, east channel, east column
set margin $::env(FLOORPLAN_CORE_SPACE)
set core_width [expr {$table_width + $::env(FLOORPLAN_FEEDER_WIDTH) + $tile_width \
  + $::env(FLOORPLAN_EAST_CHANNEL) + $::env(FLOORPLAN_EAST_COLUMN)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set core_height [expr {ceil($lanes * $lane_pitch / $row_height - 1e-6) * $row_height}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set west [um [$core xMin]]
set north [um [$core yMax]]
set feeder_west [expr {$west + $table_width}]
set tile_west [expr {$feeder_west + $::env(FLOORPLAN_FEEDER_WIDTH)}]
set tile_east [expr {$tile_west + $tile_width}]
set middle [expr {$north - $lanes / 2 * $lane_pitch}]

# tables flush with the west edge of the core, mirrored so that their pins face the feeder
# channel, each tile beside its own table, lane 0 at the north
for {set lane 0} {$lane < $lanes} {incr lane} {
  set centre [expr {$north - ($lane + 0.5) * $lane_pitch}]
  place_macro -macro_name [[dict get $tables $lane] getName] -orientation MY \
    -location [list $west [expr {$centre - $table_height / 2}]]
  place_macro -macro_name [[dict get $tiles $lane] getName] -orientation R0 \
    -location [list $tile_west [expr {$centre - $tile_height / 2}]]
}

# noise table at mid-height in the feeder channel, clear of the tables' pins, its own pins east
set halo $::env(FLOORPLAN_HALO_X)
place_macro -macro_name [$noise_table getName] -orientation MY \
  -location [list [expr {$feeder_west + 2 * $halo}] [expr {$middle - [um [[$noise_table getMaster] getHeight]] / 2}]]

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

# the east channel carries the llrs to the east column
soft_keepout $block [expr {$tile_east + $halo}] [um [$core yMin]] \
  [expr {$tile_east + $::env(FLOORPLAN_EAST_CHANNEL)}] $north

puts [format "lane pitch %.3f um, tile channel %.3f um, feeder channel %.3f um, east channel %.3f um" \
  $lane_pitch [expr {$lane_pitch - $tile_height}] $::env(FLOORPLAN_FEEDER_WIDTH) $::env(FLOORPLAN_EAST_CHANNEL)]

source flow/gondola_sdm/pins.tcl

report_stage floorplan
save_checkpoint floorplan
