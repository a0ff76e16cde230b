set_thread_count $::env(THREADS)
set out $::env(OUT)

# one corner's libraries only: with several loaded, every view would get the slow clock to output
set corner $::env(VIEWS_CORNER)
set suffix [dict get {slow ss fast ff typical tt} $corner]
suppress_message STA 1212
foreach lib $::env([dict get {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS} $corner]) {
  read_liberty $lib
}
read_db $::env(PLACED_TILE)

# the tile's own views constraints, with the clock left ideal because the placed tile has no tree yet
read_sdc constraints/sdm_tile/views.sdc
unset_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M2 M3}
estimate_parasitics -placement

file mkdir $out/views
write_timing_model -library_name sdm_tile_$suffix -cell_name sdm_tile $out/views/sdm_tile_$suffix.lib
if {$corner eq "slow"} {
  # every layer that the tile uses is closed to the top's routing over it
  write_abstract_lef -bloat_occupied_layers $out/views/sdm_tile.lef
}
