# cfr_tile synthesis

export DESIGN_NAME = cfr_tile
export DESIGN_NICKNAME = cfr_tile
export PLATFORM = asap7

# sources, package first
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/common/cfr_pkg.sv \
                       $(filter-out rtl/common/cfr_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                       $(sort $(wildcard rtl/tile/*.sv))
export SDC_FILE = constraints/cfr_tile.func.sdc

# slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Keep every unit as its own module, down to the smallest, so that cells
# carry their unit's name and the read ports can be found by instance.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow
# multipliers on this kit, so leave both out and let the flow's ABC map
# for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
