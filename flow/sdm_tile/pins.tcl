set die [[ord::get_db_block] getDieArea]
set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# west: symbols, table word, noise word, valid, reset and the clock near mid-height
set_io_pin_constraint -region left:* -pin_names [get_ports {west_* core_rst_n}]
set_io_pin_constraint -region left:[expr {$middle - 2}]-[expr {$middle + 2}] -pin_names [get_ports core_clk]

# east: llrs and valid
set_io_pin_constraint -region right:* -pin_names [get_ports {east_*}]

# south: test
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_* test_mode}]

place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) -corner_avoidance 2
