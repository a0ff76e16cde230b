source flow/corners.tcl
load_checkpoint placed
read_constraints $::env(SDC_FLOW)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

if {$::env(CTS_HUNG_CLOCK_PINS) ne ""} {
  source flow/macro_clocks.tcl
  detach_macro_clocks
}

# the tree builder splits a clock's sinks into one tree for the clock gates and one for the free
# registers, which part at the root, so the free registers go under tap buffers, which it takes
# for gates
if {$::env(CTS_TAP_BLOCKS) ne ""} {
  source flow/clock_taps.tcl
  gather_free_registers $::env(CTS_TAP_BLOCKS) $::env(CTS_TAP_BUFFER)
}

# with a spine of the level's own, the tree builder builds only the nets below it
set tree_nets {}
if {$::env(CTS_SPINE_CLOCK) ne ""} {
  source flow/$::env(LEVEL)/clock_spine.tcl
  build_clock_spine $::env(CTS_SPINE_CLOCK)
  set tree_nets [list -clk_nets [join [spine_tree_nets] " "]]
}

# clock tree on wires estimated as M5, with the gated branches balanced against the free ones
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$::env(CTS_ARGS) {*}$tree_nets

# double spacing on the trunk, every clock net that reaches no register directly. The width stays:
# the next width that the width tables of M2 to M6 allow is five times the least.
set leaves {}
foreach net [get_nets -of_objects [sta::all_registers -clock_pins]] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net ne "NULL"} {
    dict set leaves [$db_net getName] 1
  }
}
create_ndr -name clock_trunk -spacing *2
set trunk 0
foreach net [sta::find_all_clk_nets] {
  if {![dict exists $leaves [$net getName]]} {
    $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule clock_trunk]
    incr trunk
  }
}
puts "clock trunk: $trunk nets on double spacing"
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
estimate_parasitics -placement
if {$::env(CTS_HUNG_CLOCK_PINS) ne ""} {
  # the top's long tree wires left clock pins with 100 to 190 ps of slew at TT, over the 60 ps limit.
  # A spine's wires are longer by design, and this repair stops on its held nets (RSZ-3006).
  if {$tree_nets eq ""} {
    repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE)
  }

  # the long-wire repair buffers in the first flavour and as small as BUFx4f, which left 60 to 90 ps
  # of slew at their registers, so its buffers on the tree become the tree's largest buffer
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set tree_buffer [lindex $::env(CTS_BUFFERS) end]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {wire*} [$inst getName]] && ![string match {max_length*} [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || ![dict exists $clock_nets [[$output getNet] getName]]} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $tree_buffer
    $inst setDoNotTouch $kept
    incr resized
  }
  puts "clock long-wire buffers resized to $tree_buffer: $resized"
  buffer_block_clock_pins
  estimate_parasitics -placement
  attach_macro_clocks
  global_connect
  detailed_placement
}

# OpenSTA keeps its clock network from before any macro was hung, so repair then starts afresh
# in a session of its own
save_checkpoint cts_tree
if {$::env(CTS_HUNG_CLOCK_PINS) eq ""} {
  set ::cts_in_session 1
  source flow/cts_repair.tcl
}

