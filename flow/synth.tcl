yosys -import

set design $::env(DESIGN)
set out $::env(OUT)

set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# library cells as black boxes, so that instantiated cells (ICGx1) stay as they are
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib $lib
}

# macros from their views
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty -lib $lib
}

# rtl, each hardened block cut down to its ports so that it stays a single instance
read_verilog -defer -I $::env(RTL_DIR) {*}$::env(RTL_FILES)
hierarchy -check -top $design
if {[llength $::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    blackbox $module
  }
  hierarchy -top $design
}

# generic synthesis without the built-in abc and the platform's adder cells. Left as plain
# gates, the arithmetic maps smaller and faster in the final abc than with booth or kogge-stone.
set synth_args [list -top $design -noabc]
if {$::env(SYNTH_FLATTEN)} {
  lappend synth_args -flatten
}
synth {*}$synth_args
opt -purge

# cells named after the wires they drive, so that registers keep their rtl names
yosys rename -wire

# flops, all on the primary threshold voltage
dfflibmap -liberty $::env(PRIMARY_SEQ_LIB) {*}$dont_use
opt

# logic, mapped for delay against every library of the list
set constraints $out/synth.abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $::env(PASS_BUFFER) 0]"
puts $file "set_load 3.9"
close $file
abc -script $::env(SYNTH_ABC_SCRIPT) -constr $constraints {*}$liberty {*}$dont_use

# netlist clean-up: no constants or port-to-port wires left for the placer
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PASS_BUFFER)
check -assert -mapped

tee -o $out/reports/synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
