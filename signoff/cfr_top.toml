include = "signoff/cfr_top.limits.toml"
design = "design.json"
patience = 6

# clk and axil_clk come from one source with rising edges aligned
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/cfr_top/results/asap7/cfr_top/base/1_2_yosys.v"
odb = "build/cfr_top/6_final.odb"
gds = "build/cfr_top/6_final.gds"

# Ports that the specification gives no budget (test, resets in shift) get
# at least the tightest stream budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/cfr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_top.shift.sdc"]

# matrix store
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# delay line
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }

# hardened tile, views written from the tile's latest database
[[macro]]
name = "cfr_tile"
lef = "build/cfr_top/tile/cfr_tile.lef"
gds = "build/cfr_tile/6_final.gds"
lib = { slow = "build/cfr_top/tile/cfr_tile_SS.lib", typical = "build/cfr_top/tile/cfr_tile_TT.lib", fast = "build/cfr_top/tile/cfr_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

# Each reset port reaches only the first stage of its own synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized in its own clock domain by cfr_reset_sync"

# Each compute chain enters its tile first, as the RTL connects it. In func
# mode scan_en is held at 0, so no tile flop selects its scan input, and the
# scan data ports carry no function there; shift mode times them at 100 MHz.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["gen_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "scan_in[k] reaches only tile k's scan input, which scan_en held at 0 deselects in func mode; the port is timed in shift mode"

# The interface's AXI4-Lite slave answers OKAY (0) or SLVERR (2) only, so
# bit 0 of each response is always 0.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the interface specifies only the OKAY and SLVERR responses, whose bit 0 is 0"

# Registers are 32 bits wide at byte addresses, and the interface ignores
# address bits 1:0.
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the interface addresses 32-bit registers and ignores address bits 1:0"

# released hand-off views against the ones that make handoff builds
[[rebuilt]]
committed = "views/cfr_top/cfr_top.lef"
built = "build/handoff/cfr_top.lef"

[[rebuilt]]
committed = "views/cfr_top/cfr_top_*.lib"
built = "build/handoff/cfr_top_*.lib"

[[rebuilt]]
committed = "views/cfr_top/cfr_top.*.sdc"
built = "build/handoff/cfr_top.*.sdc"

[[rebuilt]]
committed = "views/cfr_top/cfr_top.v"
built = "build/handoff/cfr_top.v"
