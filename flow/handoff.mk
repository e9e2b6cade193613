# Hand-off views for chip integration

.PHONY: handoff handoff-signoff integration-tables

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))

HANDOFF_TOP := $(HANDOFF)/cfr_top.gds $(HANDOFF)/cfr_top.lef $(HANDOFF)/cfr_top.v \
               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cfr_top_$(corner).lib $(HANDOFF)/cfr_top_$(corner).spef) \
               $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF)/cfr_top.$(session).sdc)
HANDOFF_TILE := $(HANDOFF)/cfr_tile/cfr_tile.gds $(HANDOFF)/cfr_tile/cfr_tile.lef $(HANDOFF)/cfr_tile/cfr_tile.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cfr_tile/cfr_tile_$(corner).lib $(HANDOFF)/cfr_tile/cfr_tile_$(corner).spef) \
                $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF)/cfr_tile/cfr_tile.$(session).sdc)
HANDOFF_CHECKS := $(foreach level,cfr_tile cfr_top,$(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/$(level).$(session).check.log))

handoff: $(HANDOFF_TOP) $(HANDOFF_TILE) $(HANDOFF_CHECKS)
	@echo "handoff: $(words $(HANDOFF_TOP) $(HANDOFF_TILE)) views in $(HANDOFF), $(words $(HANDOFF_CHECKS)) timing sessions on them pass"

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

# Hand-off constraints, one session for each mode and corner
# Each port budget is written as a number, counted from the register
# arrival that the project's constraints take it from at that corner.
$(TOP_STAMPS)/handoff_sdc: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_TILE_LIBS) \
                           constraints/cfr_top.func.sdc constraints/cfr_top.shift.sdc \
                           flow/handoff_sdc.tcl flow/kit_liberty.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(TILE_STAMPS)/handoff_sdc: $(TILE)/6_final.odb $(TILE)/6_final.spef \
                            constraints/cfr_tile.func.sdc constraints/cfr_tile.shift.sdc \
                            flow/handoff_sdc.tcl flow/kit_liberty.tcl $(TOP_COMMON) FORCE
	$(call stamp)

$(HANDOFF)/cfr_top.%.sdc: $(TOP_STAMPS)/handoff_sdc
	@mkdir -p $(TOP_LOGS)
	HANDOFF_LEVEL=cfr_top HANDOFF_MODE=$(word 1,$(subst ., ,$*)) HANDOFF_CORNER=$(word 2,$(subst ., ,$*)) \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	  timeout 1800 $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(TOP_LOGS)/handoff_sdc_$*.log

$(HANDOFF)/cfr_tile/cfr_tile.%.sdc: $(TILE_STAMPS)/handoff_sdc
	@mkdir -p $(TILE_LOGS)
	HANDOFF_LEVEL=cfr_tile HANDOFF_MODE=$(word 1,$(subst ., ,$*)) HANDOFF_CORNER=$(word 2,$(subst ., ,$*)) \
	  HANDOFF_DIR=$(HANDOFF)/cfr_tile HANDOFF_WORK=$(HANDOFF_WORK) \
	  timeout 1800 $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(TILE_LOGS)/handoff_sdc_$*.log

# Hand-off timing, from the hand-off views alone
# The session runs with the sign-off installation off its search path and
# must give the closed block's port slacks within 0.5 ps.
HANDOFF_BIN := $(shell command -v openroad)
HANDOFF_PATH := $(shell echo "$$PATH" | tr ':' '\n' | grep -vxF "$$(dirname "$$(command -v signoff || echo /nonexistent/signoff)")" | paste -sd:)

# Run one hand-off session into its log, kept only on a pass
# $(1): level, $(2): session (mode.corner), $(3): netlist, SPEF and view environment
define handoff_check
	@mkdir -p $(HANDOFF_WORK)
	@env PATH='$(HANDOFF_PATH)' CHECK_OUT=$(HANDOFF_WORK) CHECK_LEVEL=$(1) \
	  CHECK_MODE=$(word 1,$(subst ., ,$(2))) CHECK_CORNER=$(word 2,$(subst ., ,$(2))) $(3) \
	  timeout 1800 $(HANDOFF_BIN) -threads 4 -no_splash -exit flow/checks/handoff_timing.tcl > $@.new 2>&1; \
	status=$$?; grep -E '^handoff: (PASS|FAIL|off|missing)' $@.new; \
	if [ $$status -eq 0 ] && tail -n 1 $@.new | grep -q '^handoff: PASS'; then mv $@.new $@; exit 0; fi; \
	echo "handoff: FAIL $(1) $(2), status $$status (see $@.new)"; exit 1
endef

$(HANDOFF_WORK)/cfr_top.%.check.log: $(HANDOFF)/cfr_top.%.sdc $(HANDOFF)/cfr_top.v $(HANDOFF_TILE) \
                                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cfr_top_$(corner).spef) \
                                     flow/checks/handoff_timing.tcl flow/kit_liberty.tcl
	$(call handoff_check,cfr_top,$*,CHECK_NETLIST=$(HANDOFF)/cfr_top.v \
	  CHECK_SPEF=$(HANDOFF)/cfr_top_$(word 2,$(subst ., ,$*)).spef CHECK_SDC=$(HANDOFF)/cfr_top.$*.sdc \
	  CHECK_REFERENCE=$(HANDOFF_WORK)/cfr_top.$*.slack.tsv CHECK_TILE_LEF=$(HANDOFF)/cfr_tile/cfr_tile.lef \
	  CHECK_TILE_LIB=$(HANDOFF)/cfr_tile/cfr_tile_$(word 2,$(subst ., ,$*)).lib)

$(HANDOFF_WORK)/cfr_tile.%.check.log: $(HANDOFF)/cfr_tile/cfr_tile.%.sdc $(HANDOFF)/cfr_tile/cfr_tile.v \
                                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cfr_tile/cfr_tile_$(corner).spef) \
                                      flow/checks/handoff_timing.tcl flow/kit_liberty.tcl
	$(call handoff_check,cfr_tile,$*,CHECK_NETLIST=$(HANDOFF)/cfr_tile/cfr_tile.v \
	  CHECK_SPEF=$(HANDOFF)/cfr_tile/cfr_tile_$(word 2,$(subst ., ,$*)).spef CHECK_SDC=$(HANDOFF)/cfr_tile/cfr_tile.$*.sdc \
	  CHECK_REFERENCE=$(HANDOFF_WORK)/cfr_tile.$*.slack.tsv)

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

# hand-off sessions against the last sign-off run of each level
handoff-signoff: $(HANDOFF_CHECKS)
	@status=0; \
	for level in cfr_tile cfr_top; do \
	  python3 flow/checks/handoff_signoff.py --level $$level --report build/signoff/$$level/report.json \
	    --work $(HANDOFF_WORK) || status=1; \
	done; \
	exit $$status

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
