source flow/open.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $out/synth.v
link_design $::env(DESIGN)

# every DFFHQNx1 becomes an SDFHx1 on the same CLK, D and QN, its SE on the scan enable
# and its SI left open until the chains are stitched by location
set block [ord::get_db_block]
lassign $::env(SCAN_FLOP) plain scan
set scan_master [[ord::get_db] findMaster $scan]
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  [$block findBTerm $::env(SCAN_ENABLE)] connect $enable
}
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable
  incr swapped
}
puts "scan flops: $swapped"

# flops left without scan
set plain_flops {}
foreach register [all_registers -cells -edge_triggered] {
  if {![string match SDFH* [get_property $register ref_name]]} {
    lappend plain_flops [get_full_name $register]
  }
}
puts "flops without scan: [llength $plain_flops] $plain_flops"

save_checkpoint scan
write_verilog $out/scan.v
