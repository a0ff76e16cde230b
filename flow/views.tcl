set_thread_count $::env(THREADS)
set out $::env(OUT)
set design $::env(DESIGN)

# one corner's libraries only: with several loaded, every view would get the slow clock to output
set corner $::env(VIEWS_CORNER)
set suffix [dict get {slow ss fast ff typical tt} $corner]
suppress_message STA 1212
foreach lib [concat $::env([dict get {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS} $corner]) \
    $::env([dict get {slow MACRO_LIBS fast MACRO_LIBS_FAST typical MACRO_LIBS_TYPICAL} $corner])] {
  read_liberty $lib
}
read_db $out/final.odb
read_spef $out/final.spef
read_sdc $::env(VIEWS_SDC)

file mkdir $out/views
write_timing_model -library_name ${design}_$suffix -cell_name $design $out/views/${design}_$suffix.lib
if {$corner eq "slow"} {
  # every layer that the block uses is closed to the top's routing over it
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
