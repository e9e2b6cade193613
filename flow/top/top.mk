# cfr_top flow

.PHONY: top-synth top-cells top-tile-lef top-tile-libs top-floorplan top-pdn top-scan top-place top-report

# top sources and build
TOP := build/cfr_top
TOP_RTL := rtl/common/cfr_pkg.sv \
           $(filter-out rtl/common/cfr_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
           $(sort $(wildcard rtl/tile/*.sv rtl/top/*.sv))
TOP_NETLIST := $(TOP)/results/asap7/cfr_top/base/1_2_yosys.v
TOP_STAMPS := $(TOP)/stamps
TOP_LOGS := $(TOP)/logs
TOP_COMMON := flow/top/libraries.tcl flow/top/config.mk
TOP_SDC := constraints/cfr_top.func.sdc constraints/cfr_top.shift.sdc
TOP_TILE_LEF := $(TOP)/tile/cfr_tile.lef
TOP_TILE_LIBS := $(TOP)/tile/cfr_tile_SS.lib $(TOP)/tile/cfr_tile_TT.lib $(TOP)/tile/cfr_tile_FF.lib

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 and DFFLQx4 are barred because they have no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
TOP_ORFS := -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk \
            WORK_HOME=$(TOP) NUM_CORES=4 DONT_USE_CELLS='$(TOP_DONT_USE)'

# top synthesis
# Only the netlist is made here. ORFS's 1_synth.odb would need the tile's
# LEF, which the top's own floorplan reads instead.
top-synth: $(TOP_NETLIST)

$(TOP_STAMPS)/synth: $(TOP_RTL) flow/top/config.mk flow/top/synth_canonicalize.tcl constraints/cfr_top.func.sdc FORCE
	$(call stamp,$(TOP_DONT_USE))

$(TOP_NETLIST): $(TOP_STAMPS)/synth
	$(MAKE) $(TOP_ORFS) clean_synth
	timeout 3600 $(MAKE) $(TOP_ORFS) $(TOP_NETLIST)
	touch $@

# per-unit cell counts
top-cells: $(TOP)/reports/unit_cells.txt

$(TOP)/reports/unit_cells.txt: $(TOP_NETLIST) flow/top/unit_cells.tcl
	@mkdir -p $(dir $@)
	tclsh flow/top/unit_cells.tcl $(TOP_NETLIST) cfr_top 2 | tee $@

# tile views from the routed tile
top-tile-lef: $(TOP_TILE_LEF)
top-tile-libs: $(TOP_TILE_LIBS)

$(TILE)/6_final.spef: $(TILE)/6_final.odb ;

$(TOP_STAMPS)/tile: $(TILE)/6_final.odb $(TILE)/6_final.spef constraints/cfr_tile.func.sdc flow/top/tile_views.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP_TILE_LEF): $(TOP_STAMPS)/tile
	@mkdir -p $(TOP_LOGS)
	TILE_VIEW=lef timeout 1800 $(OPENROAD) flow/top/tile_views.tcl 2>&1 | tee $(TOP_LOGS)/tile_lef.log

# One session for each corner, or the fast view takes the slow clock-to-output.
$(TOP)/tile/cfr_tile_%.lib: $(TOP_STAMPS)/tile
	@mkdir -p $(TOP_LOGS)
	TILE_VIEW=$* timeout 1800 $(OPENROAD) flow/top/tile_views.tcl 2>&1 | tee $(TOP_LOGS)/tile_$*.log

# top stages
top-floorplan: $(TOP)/1_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-scan: $(TOP)/3_scan.odb
top-place: $(TOP)/4_place.odb
top-report: $(TOP)/reports/placed_func.txt $(TOP)/reports/placed_shift.txt

$(TOP_STAMPS)/floorplan: $(TOP_NETLIST) $(TOP_TILE_LEF) flow/top/1_floorplan.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP)/1_floorplan.odb: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_LOGS)
	timeout 1800 $(OPENROAD) flow/top/1_floorplan.tcl 2>&1 | tee $(TOP_LOGS)/1_floorplan.log

$(TOP_STAMPS)/pdn: $(TOP)/1_floorplan.odb flow/top/2_pdn.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP)/2_pdn.odb: $(TOP_STAMPS)/pdn
	@mkdir -p $(TOP_LOGS)
	timeout 1800 $(OPENROAD) flow/top/2_pdn.tcl 2>&1 | tee $(TOP_LOGS)/2_pdn.log

$(TOP_STAMPS)/scan: $(TOP)/2_pdn.odb flow/top/3_scan.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP)/3_scan.odb: $(TOP_STAMPS)/scan
	@mkdir -p $(TOP_LOGS)
	timeout 3600 $(OPENROAD) flow/top/3_scan.tcl 2>&1 | tee $(TOP_LOGS)/3_scan.log

$(TOP_STAMPS)/place: $(TOP)/3_scan.odb $(TOP_TILE_LIBS) $(TOP_SDC) flow/top/4_place.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP)/4_place.odb: $(TOP_STAMPS)/place
	@mkdir -p $(TOP_LOGS)
	timeout 7200 $(OPENROAD) flow/top/4_place.tcl 2>&1 | tee $(TOP_LOGS)/4_place.log

# placed reports, one session for each mode
$(TOP_STAMPS)/report: $(TOP)/4_place.odb $(TOP_TILE_LIBS) $(TOP_SDC) flow/top/report.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP)/reports/placed_%.txt: $(TOP_STAMPS)/report
	@mkdir -p $(TOP_LOGS) $(TOP)/reports
	TOP_MODE=$* timeout 3600 $(OPENROAD) flow/top/report.tcl 2>&1 | tee $(TOP_LOGS)/report_$*.log

# clock trees, routing and final views
.PHONY: top-cts top-groute top-route top-final top-gds
top-cts: $(TOP)/5_cts.odb
top-groute: $(TOP)/6_1_groute.odb
top-route: $(TOP)/6_route.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

$(TOP_STAMPS)/cts: $(TOP)/4_place.odb $(TOP_TILE_LIBS) $(TOP_SDC) flow/top/5_cts.tcl flow/top/clock_report.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP)/5_cts.odb: $(TOP_STAMPS)/cts
	@mkdir -p $(TOP_LOGS)
	timeout 10800 $(OPENROAD) flow/top/5_cts.tcl 2>&1 | tee $(TOP_LOGS)/5_cts.log

$(TOP_STAMPS)/groute: $(TOP)/5_cts.odb $(TOP_TILE_LIBS) $(TOP_SDC) flow/top/6_1_groute.tcl flow/top/clock_report.tcl flow/top/hold.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP)/6_1_groute.odb: $(TOP_STAMPS)/groute
	@mkdir -p $(TOP_LOGS)
	timeout 5400 $(OPENROAD) flow/top/6_1_groute.tcl 2>&1 | tee $(TOP_LOGS)/6_1_groute.log

$(TOP_STAMPS)/droute: $(TOP)/6_1_groute.odb flow/top/6_2_droute.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP)/6_route.odb: $(TOP_STAMPS)/droute
	@mkdir -p $(TOP_LOGS)
	timeout 14400 $(OPENROAD12) flow/top/6_2_droute.tcl 2>&1 | tee $(TOP_LOGS)/6_2_droute.log

# ECO on the routed database, on its extracted parasitics
.PHONY: top-eco
top-eco: $(TOP)/6_3_eco.odb

$(eval $(call extract_stage,$(TOP),6_route,3600))

# TOP_ECO chooses what this stage does, and is part of its stamp:
#   1    (the default) adds the full repair (repeaters, stronger drivers,
#        resizing, hold cells, gate buffers moved ahead of their gates) and
#        routes the whole top again
#   swap makes only threshold-voltage swaps, which need no new wire, and
#        passes on whatever misses they leave
#   0    passes the routed database through unrepaired
TOP_ECO ?= 1

$(TOP_STAMPS)/eco: $(TOP)/6_route.odb $(TOP)/6_route.spef $(TOP_TILE_LIBS) $(TOP_SDC) flow/top/6_3_eco.tcl flow/eco_reroute.tcl flow/top/hold.tcl $(TOP_COMMON) FORCE
	$(call stamp,TOP_ECO=$(TOP_ECO))

$(TOP)/6_3_eco.odb: $(TOP_STAMPS)/eco
	@mkdir -p $(TOP_LOGS) $(TOP)/reports
	TOP_ECO=$(TOP_ECO) timeout 10800 $(OPENROAD12) flow/top/6_3_eco.tcl 2>&1 | tee $(TOP_LOGS)/6_3_eco.log

# second round on the repaired and rerouted wires, threshold-voltage swaps only
# The ECO's reroute can move setup, so the swaps run again on the new wires'
# extraction. With nothing to mend, the database passes through unchanged.
$(eval $(call extract_stage,$(TOP),6_3_eco,3600))

$(TOP_STAMPS)/swap: $(TOP)/6_3_eco.odb $(TOP)/6_3_eco.spef $(TOP_TILE_LIBS) $(TOP_SDC) flow/top/6_3_eco.tcl flow/eco_reroute.tcl flow/top/hold.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP)/6_4_swap.odb: $(TOP_STAMPS)/swap
	@mkdir -p $(TOP_LOGS) $(TOP)/reports
	ECO_IN=6_3_eco ECO_OUT=6_4_swap TOP_ECO=swap timeout 3600 $(OPENROAD) flow/top/6_3_eco.tcl 2>&1 | tee $(TOP_LOGS)/6_4_swap.log

# last round on the swapped database, on the same extraction
# Registers and clock gates that still miss setup take their clock through a
# delay buffer, hold cells and stronger drivers mend what is left, and only
# the nets on and beside the changed cells are routed again
# (flow/top/6_5_skew.tcl).
$(TOP_STAMPS)/skew: $(TOP)/6_4_swap.odb $(TOP)/6_3_eco.spef $(TOP_TILE_LIBS) $(TOP_SDC) flow/top/6_5_skew.tcl flow/top/6_3_eco.tcl flow/eco_reroute.tcl flow/top/hold.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP)/6_5_skew.odb: $(TOP_STAMPS)/skew
	@mkdir -p $(TOP_LOGS) $(TOP)/reports
	timeout 10800 $(OPENROAD12) flow/top/6_5_skew.tcl 2>&1 | tee $(TOP_LOGS)/6_5_skew.log

# the launch decision rebuilt around finish, on the last ECO's wires
# finish passes one AO31 to launch_real instead of five gates; the clock
# delay buffers that the rebuilt paths no longer need, a net over its
# capacitance limit and hold are mended, and the nets on and beside the
# changed cells are routed again (flow/top/6_6_launch.tcl).
$(eval $(call extract_stage,$(TOP),6_5_skew,3600))

$(TOP_STAMPS)/launch: $(TOP)/6_5_skew.odb $(TOP)/6_5_skew.spef $(TOP_TILE_LIBS) $(TOP_SDC) flow/top/6_6_launch.tcl flow/eco_reroute.tcl flow/top/hold.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP)/6_6_launch.odb: $(TOP_STAMPS)/launch
	@mkdir -p $(TOP_LOGS) $(TOP)/reports
	timeout 10800 $(OPENROAD12) flow/top/6_6_launch.tcl 2>&1 | tee $(TOP_LOGS)/6_6_launch.log

# threshold-voltage swaps for the last ps of hold
# A route moves hold by a few ps from what its session timed; a cell of each
# path still under 2 ps goes one flavour slower, with no new wire
# (flow/top/6_7_trim.tcl).
$(eval $(call extract_stage,$(TOP),6_6_launch,3600))

$(TOP_STAMPS)/trim: $(TOP)/6_6_launch.odb $(TOP)/6_6_launch.spef $(TOP_TILE_LIBS) $(TOP_SDC) flow/top/6_7_trim.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP)/6_7_trim.odb: $(TOP_STAMPS)/trim
	@mkdir -p $(TOP_LOGS)
	timeout 3600 $(OPENROAD) flow/top/6_7_trim.tcl 2>&1 | tee $(TOP_LOGS)/6_7_trim.log

$(TOP_STAMPS)/final: $(TOP)/6_7_trim.odb $(TOP_TILE_LIBS) $(TOP_SDC) flow/top/7_final.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TOP)/6_final.odb: $(TOP_STAMPS)/final
	@mkdir -p $(TOP_LOGS)
	timeout 3600 $(OPENROAD) flow/top/7_final.tcl 2>&1 | tee $(TOP_LOGS)/7_final.log

$(TOP)/6_final.spef $(TOP)/6_final.v: $(TOP)/6_final.odb ;

# The merge streams the DEF with the cells' GDS and the tile's. The tile's
# GDS goes in with its library cells emptied, since the merge keeps the
# shapes of a cell read twice (flow/top/tile_stream.py).
TOP_CELL_GDS := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*.gds)

$(TOP_STAMPS)/tile_stream: $(TILE)/6_final.gds flow/top/tile_stream.py $(TOP_CELL_GDS) FORCE
	$(call stamp)

$(TOP)/tile_stream.gds: $(TOP_STAMPS)/tile_stream
	python3 flow/top/tile_stream.py $(TILE)/6_final.gds $@ $(TOP_CELL_GDS)

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP)/tile_stream.gds
	timeout 3600 $(MAKE) $(TOP_ORFS) ADDITIONAL_GDS=$(abspath $(TOP)/tile_stream.gds) do-gds
	cp $(TOP)/results/asap7/cfr_top/base/6_final.gds $@
