# Hand-off views for chip integration

.PHONY: handoff integration-tables

HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF

HANDOFF_TOP := $(HANDOFF)/cfr_top.gds $(HANDOFF)/cfr_top.lef $(HANDOFF)/cfr_top.v \
               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cfr_top_$(corner).lib $(HANDOFF)/cfr_top_$(corner).spef) \
               $(HANDOFF)/cfr_top.func.sdc $(HANDOFF)/cfr_top.shift.sdc
HANDOFF_TILE := $(HANDOFF)/cfr_tile/cfr_tile.gds $(HANDOFF)/cfr_tile/cfr_tile.lef $(HANDOFF)/cfr_tile/cfr_tile.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cfr_tile/cfr_tile_$(corner).lib $(HANDOFF)/cfr_tile/cfr_tile_$(corner).spef) \
                $(HANDOFF)/cfr_tile/cfr_tile.func.sdc $(HANDOFF)/cfr_tile/cfr_tile.shift.sdc

handoff: $(HANDOFF_TOP) $(HANDOFF_TILE)
	@echo "handoff: $(words $^) views in $(HANDOFF)"

# top abstract and timing models from the final database
$(TOP_STAMPS)/handoff: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_TILE_LEF) $(TOP_TILE_LIBS) \
                       constraints/cfr_top.func.sdc flow/top/views.tcl flow/top/abstract_pins.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(HANDOFF)/cfr_top.lef: $(TOP_STAMPS)/handoff
	@mkdir -p $(TOP_LOGS)
	HANDOFF_DIR=$(HANDOFF) TOP_VIEW=lef timeout 1800 $(OPENROAD) flow/top/views.tcl 2>&1 | tee $(TOP_LOGS)/handoff_lef.log

# One session for each corner, or the fast view takes the slow clock-to-output.
$(HANDOFF)/cfr_top_%.lib: $(TOP_STAMPS)/handoff
	@mkdir -p $(TOP_LOGS)
	HANDOFF_DIR=$(HANDOFF) TOP_VIEW=$* timeout 1800 $(OPENROAD) flow/top/views.tcl 2>&1 | tee $(TOP_LOGS)/handoff_$*.log

# top layout, netlist, parasitics and constraints
# The top's GDS already holds the tiles' layout, merged by the GDS stage. The
# kit has one set of extraction rules, so each corner's SPEF is the same
# extraction under the corner's name.
$(HANDOFF)/cfr_top.gds: $(TOP)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/cfr_top.v: $(TOP)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/cfr_top_%.spef: $(TOP)/6_final.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/cfr_top.%.sdc: constraints/cfr_top.%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# tile views, the ones that the top was built and timed with
$(TILE)/6_final.v: $(TILE)/6_final.odb ;

$(HANDOFF)/cfr_tile/cfr_tile.lef: $(TOP_TILE_LEF)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/cfr_tile/cfr_tile_%.lib: $(TOP)/tile/cfr_tile_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/cfr_tile/cfr_tile.gds: $(TILE)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/cfr_tile/cfr_tile.v: $(TILE)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/cfr_tile/cfr_tile_%.spef: $(TILE)/6_final.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/cfr_tile/cfr_tile.%.sdc: constraints/cfr_tile.%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# per-tile tables and open items of the integration notes
# The tables are read from the func sessions of make flat-timing at SS and
# FF, and INTEGRATION_RUN names the run that they timed.
INTEGRATION_RUN ?=
INTEGRATION_TABLES := doc/integration_tables.rst

integration-tables:
	@if [ -z "$(INTEGRATION_RUN)" ]; then echo "integration tables: FAIL INTEGRATION_RUN does not name the run"; exit 1; fi
	python3 flow/checks/integration_tables.py --run $(INTEGRATION_RUN) \
	  --ss $(CHECK_OUT)/flat_func_SS.log --ff $(CHECK_OUT)/flat_func_FF.log \
	  --pending signoff/pending --out $(INTEGRATION_TABLES)
