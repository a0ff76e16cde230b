# GONDOLA-SDM demap tile, as the specification states it

kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9275
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# the outline frozen at RTL freeze: 88.776 um square, from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7881.3
