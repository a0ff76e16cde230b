source flow/open.tcl
load_checkpoint scan

# near-square core sized from the cell area, scan flops included
initialize_floorplan -site $::env(SITE) \
  -utilization $::env(FLOORPLAN_UTILIZATION) \
  -aspect_ratio $::env(FLOORPLAN_ASPECT_RATIO) \
  -core_space $::env(FLOORPLAN_CORE_SPACE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# well taps at the platform's 25 um pitch, inside the 30 um rule
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# pins, placed again against the logic after global placement
source flow/sdm_tile/pins.tcl

report_stage floorplan
save_checkpoint floorplan
