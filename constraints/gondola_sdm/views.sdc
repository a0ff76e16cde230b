# both clocks through the built trees, for the timing views
create_clock -name core_clk -period 927.5 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_groups -asynchronous -group core_clk -group hclk
set_propagated_clock [all_clocks]

# no driving cell, load, uncertainty, derate or mode, as in the tile's views
