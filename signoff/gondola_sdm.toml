include = ["signoff/gondola_sdm.limits.toml", "signoff/gondola_sdm.sources.toml"]
design = "design.json"
patience = 4

# the tile's views: its own by default, those of the placed tile with -D tile_views=build/gondola_sdm/views
[vars]
tile_views = "build/sdm_tile/views"

[files]
synth = "build/gondola_sdm/synth.v"
odb = "build/gondola_sdm/final.odb"
gds = "build/gondola_sdm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gondola_sdm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gondola_sdm/shift.sdc"]

[[macro]]
name = "sdm_tile"
lef = "$tile_views/sdm_tile.lef"
gds = "build/sdm_tile/final.gds"
lib = { slow = "$tile_views/sdm_tile_ss.lib", typical = "$tile_views/sdm_tile_tt.lib", fast = "$tile_views/sdm_tile_ff.lib" }

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.v"]

# AHB-Lite: a transfer is NONSEQ or SEQ, both with htrans[1] set, and a slave that takes every
# transfer alike needs only that bit (interface, AHB-Lite slave ports)
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is sampled when htrans[1] is 1 (interface, AHB-Lite slave ports): NONSEQ and SEQ are served alike, so htrans[0] is read by nothing"

# clock crossings, as the specification lists them (Clocks, crossings and resets; Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "core_idle", "core_ready", "request", "run"]
reason = "RUN, IDLE, the core's release, the request and the acknowledge each pass through an sdm_sync (specification, Crossings)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_ahb_slave.u_core_reset_sync.stage1", "u_ahb_slave.u_core_reset_sync.stage2", "u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the asynchronous core reset enters each clock through an sdm_reset_sync, then an sdm_sync (specification, Crossings and Resets)"

[[crossing]]
scheme = "qualified"
from = ["command", "stage_word"]
reason = "held from the request's rise until it falls, and taken by the table port after the synchronized request rises (specification, Handshake, steps 1 and 2)"

[[crossing]]
scheme = "qualified"
from = ["capture_word", "refused"]
reason = "held from the acknowledge's rise until the request falls, and taken by the slave when the synchronized acknowledge rises (specification, Handshake, steps 4 and 5)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, so scan_en and the top's own chains exist only in the layout"

# port budgets that the locked limits leave open, as the constraints state them
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# chains, shifted at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the data ports keep their functional budgets in the shift mode
[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 0.465]
load_ff = 10.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
