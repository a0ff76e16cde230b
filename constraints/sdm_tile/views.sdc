# core clock through the built tree, for the timing views
create_clock -name core_clk -period 927.5 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

# no driving cell, since write_timing_model counts it into every arc, and no uncertainty,
# derate or mode, which the top applies to the views
