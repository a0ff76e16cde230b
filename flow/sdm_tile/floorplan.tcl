source flow/open.tcl
load_checkpoint scan

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# cell area after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# the die is no taller than a candidate table, so that each tile stands level with its table and the
# tiles keep the tables' channels. The width follows from the cell area at the starting utilization.
set margin $::env(FLOORPLAN_CORE_SPACE)
set rows [expr {int(floor(($::env(FLOORPLAN_DIE_HEIGHT) - 2 * $margin) / $row_height + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($cell_area / ($::env(FLOORPLAN_UTILIZATION) / 100.0) / $core_height / $site_width - 1e-6) * $site_width}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, %d rows" $cell_area $core_width $core_height $rows]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# well taps at the platform's 25 um pitch, inside the 30 um rule
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# pins, placed again against the logic after global placement
source flow/sdm_tile/pins.tcl

report_stage floorplan
save_checkpoint floorplan
