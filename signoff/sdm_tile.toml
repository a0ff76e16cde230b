include = "signoff/sdm_tile.limits.toml"
design = "designs/sdm_tile.json"

[files]
synth = "build/sdm_tile/synth.v"
odb = "build/sdm_tile/final.odb"
gds = "build/sdm_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sdm_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_tile/shift.sdc"]

# tile port budgets, derived in the specification (Budgets, tile ports)
[[timing.port]]
name = "west_cand*"
input_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "west_noise*"
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "west_*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "east_*"
output_ns = [0.0, 0.300]
load_ff = 5.0

# chains, shifted at 100 MHz
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.300]
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the top's memories, met by the bench that tests the tile where it stands
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, so scan_en and the chains exist only in the layout"
