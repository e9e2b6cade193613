# cfr_top synthesis

export DESIGN_NAME = cfr_top
export DESIGN_NICKNAME = cfr_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# sources, package first
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_ROOT)/rtl/common/cfr_pkg.sv \
                       $(filter-out %/cfr_pkg.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(TOP_ROOT)/constraints/cfr_top.func.sdc

# slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Keep every unit as its own module so that cells carry their unit's name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map gives slow adders on this kit, as in the tile.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep the tile instances free of parameters
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/top/synth_canonicalize.tcl

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The tile is a black box declared by its RTL, whatever views the build
# folder holds, so that the top netlist does not depend on build order.
export VERILOG_FILES += $(sort $(wildcard $(TOP_ROOT)/rtl/tile/*.sv))
export SYNTH_BLACKBOXES = cfr_tile
