# starting utilization in percent, and the band the floorplan may land in
set utilization 52
set utilization_band 2
set aspect_band 0.25

# layers
set top_layer M6
set supply_pin_layer M6

# port classes by edge
set pin_sides {
  west {core_clk core_rst_n west_*}
  east {east_*}
  south {scan_* test_mode}
}
set middle_pins {core_clk}
set middle_band 5

# scan
set scan_chains 2
set async_flops {}

# macros
set macro_orientations {}
set macro_keepout 0
