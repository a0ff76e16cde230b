include = "signoff/gondola_sdm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/gondola_sdm/1_synth.v"
odb = "build/gondola_sdm/6_final.odb"
gds = "build/gondola_sdm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gondola_sdm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gondola_sdm/shift.sdc"]

[[macro]]
name = "sdm_tile"
lef = "build/sdm_tile/views/sdm_tile.lef"
gds = "build/sdm_tile/6_final.gds"
lib = { slow = "build/sdm_tile/views/sdm_tile_ss.lib", fast = "build/sdm_tile/views/sdm_tile_ff.lib" }

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, so scan_en and the top's own chains exist only in the layout"
