include = "signoff/cfr_tile.limits.toml"
design = "designs/cfr_tile.json"
patience = 3

[files]
synth = "build/cfr_tile/results/asap7/cfr_tile/base/1_2_yosys.v"
odb = "build/cfr_tile/6_final.odb"
gds = "build/cfr_tile/6_final.gds"

# Every registered port has 600 ps outside the tile, which covers the spine
# register and the wire to the tile's pins.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/cfr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_tile.shift.sdc"]

# SRAMs of the top, simulated around the tile in the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the two chains are stitched after placement"

# released hand-off views against the ones that make handoff builds
[[rebuilt]]
committed = "views/cfr_tile/cfr_tile.lef"
built = "build/handoff/cfr_tile/cfr_tile.lef"

[[rebuilt]]
committed = "views/cfr_tile/cfr_tile_*.lib"
built = "build/handoff/cfr_tile/cfr_tile_*.lib"

[[rebuilt]]
committed = "views/cfr_tile/cfr_tile.*.sdc"
built = "build/handoff/cfr_tile/cfr_tile.*.sdc"

[[rebuilt]]
committed = "views/cfr_tile/cfr_tile.v"
built = "build/handoff/cfr_tile/cfr_tile.v"
