# the top is sized by its columns, not by a utilization. The requirements ask for about four times as
# tall as wide; with every channel at 12 um or less the columns give 4.81 (specification, Floorplan).
set utilization {}
set utilization_band {}
set aspect 4.8
set aspect_band 0.1

# layers: signals to M7, the grid to M9 with its pins there
set top_layer M7
set top_supply_layer M9
set supply_pin_layer M9

# port classes by edge; each tile's scan ports lie on the east edge beside it
set pin_sides {
  west {core_clk core_rst_n west_*}
  east {east_* {scan_in\[[0-9]\]} {scan_out\[[0-9]\]} {scan_in\[1[0-5]\]} {scan_out\[1[0-5]\]}}
  north {hclk hresetn ahb_*}
  south {scan_en test_mode {scan_in\[1[6-9]\]} {scan_out\[1[6-9]\]}}
}

# scan: the top's own chains on bits 16 to 19, the tiles' chains pass through on bits 2t and 2t+1
set scan_chains 4
set scan_chain_bits {16 17 18 19}
set passed_chains {}
for {set tile 0} {$tile < 8} {incr tile} {
  foreach chain {0 1} {
    dict set passed_chains [expr {2 * $tile + $chain}] [list u_tile_$tile $chain]
  }
}
set async_flops {u_core_reset_sync.stage1* u_core_reset_sync.stage2* u_ahb_slave.u_core_reset_sync.stage1* u_ahb_slave.u_core_reset_sync.stage2* core_ready$*}

# macros: tables and the noise table mirrored with their pins east, tiles upright; rows stop at
# the halo around each, and soft keep-outs cover the seven tile channels and the east channel
set macro_orientations {fakeram7_256x256 MY fakeregfile_32x46 MY sdm_tile R0}
set macro_keepout 0
set macro_halo {2.16 0.54}
set soft_keepouts 8
