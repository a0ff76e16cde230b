# core clock through the built tree, for the timing views
create_clock -name core_clk -period 927.5 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

# No driving cell, load, uncertainty or derate: write_timing_model would count a driving cell
# into every arc, and the top applies its own uncertainty and derates to the views. Neither
# mode is set, so that the views hold the functional and the scan arcs.
