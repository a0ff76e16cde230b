set out $::env(OUT)
set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)

# one corner's libraries only: with several loaded, a fast view would get the slow delays
set corner $::env(HANDOFF_CORNER)
set suffix [dict get {slow ss fast ff} $corner]
suppress_message STA 1212
foreach lib [concat $::env([dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]) \
    $::env([dict get {slow MACRO_LIBS fast MACRO_LIBS_FAST} $corner])] {
  read_liberty $lib
}
read_db $out/final.odb
read_spef $out/final.spef
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name ${design}_$suffix -cell_name $design $handoff/${design}_$suffix.lib
if {$corner eq "slow"} {
  # every layer that the block uses is closed to routing over it
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}
