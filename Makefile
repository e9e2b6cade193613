# Hoatzin-CFR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
OPENROAD := openroad -threads 4 -no_splash -exit
OPENROAD8 := openroad -threads 8 -no_splash -exit
# The top's detailed routes run alone, on twelve threads.
OPENROAD12 := openroad -threads 12 -no_splash -exit

.PHONY: all bench tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-report tile-early tile-cells FORCE
all: tile-report

# content stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage reruns when the content of an input changes and never
# for a newer date alone. Whole-line comments of scripts, makefiles and
# constraints are left out of the hash, so that a comment alone restarts no
# stage.
define stamp
	@mkdir -p $(dir $@)
	@{ for f in $(sort $(filter-out FORCE,$^)); do \
	     case $$f in \
	       *.tcl|*.py|*.mk|*.sdc) printf '%s  %s\n' "$$(grep -v '^[[:space:]]*#' $$f | sha256sum | cut -c1-64)" $$f ;; \
	       *) sha256sum $$f ;; \
	     esac; \
	   done; echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Extraction of a routed stage's database (level folder, stage, time-out).
# It is stamped on the database's and the script's content like the stages,
# since the SPEF carries its date and a new one would restart every later
# stage.
define extract_stage
$(1)/stamps/$(2)_spef: $(1)/$(2).odb flow/tile/extract.tcl FORCE
	$$(call stamp)

$(1)/$(2).spef: $(1)/stamps/$(2)_spef
	@mkdir -p $(1)/logs
	EXTRACT_DB=$(1)/$(2).odb EXTRACT_SPEF=$$@ timeout $(3) $$(OPENROAD) flow/tile/extract.tcl 2>&1 | tee $(1)/logs/$(2)_extract.log
endef

# tile sources and build
TILE := build/cfr_tile
TILE_RTL := rtl/common/cfr_pkg.sv \
            $(filter-out rtl/common/cfr_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
            $(sort $(wildcard rtl/tile/*.sv))
TILE_NETLIST := $(TILE)/results/asap7/cfr_tile/base/1_2_yosys.v
TILE_STAMPS := $(TILE)/stamps
TILE_LOGS := $(TILE)/logs

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 is barred because it has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
TILE_ORFS := -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tile/config.mk \
             WORK_HOME=$(TILE) NUM_CORES=4 DONT_USE_CELLS='$(TILE_DONT_USE)'

# tile synthesis
tile-synth: $(TILE_NETLIST)

$(TILE_STAMPS)/synth: $(TILE_RTL) flow/tile/config.mk constraints/cfr_tile.func.sdc FORCE
	$(call stamp,$(TILE_DONT_USE))

$(TILE_NETLIST): $(TILE_STAMPS)/synth
	$(MAKE) $(TILE_ORFS) clean_synth
	timeout 5400 $(MAKE) $(TILE_ORFS) synth
	touch $@

# per-unit cell counts
tile-cells: $(TILE)/reports/unit_cells.txt

$(TILE)/reports/unit_cells.txt: $(TILE_NETLIST) flow/tile/unit_cells.tcl
	@mkdir -p $(dir $@)
	tclsh flow/tile/unit_cells.tcl $(TILE_NETLIST) cfr_tile | tee $@

# tile stages
tile-floorplan: $(TILE)/1_floorplan.odb
tile-pdn: $(TILE)/2_pdn.odb
tile-scan: $(TILE)/3_scan.odb
tile-place: $(TILE)/4_place.odb
tile-report: $(TILE)/reports/placed.txt

$(TILE_STAMPS)/floorplan: $(TILE_NETLIST) flow/tile/1_floorplan.tcl flow/tile/libraries.tcl constraints/cfr_tile.func.sdc FORCE
	$(call stamp)

$(TILE)/1_floorplan.odb: $(TILE_STAMPS)/floorplan
	@mkdir -p $(TILE_LOGS)
	timeout 1800 $(OPENROAD) flow/tile/1_floorplan.tcl 2>&1 | tee $(TILE_LOGS)/1_floorplan.log

$(TILE_STAMPS)/pdn: $(TILE)/1_floorplan.odb flow/tile/2_pdn.tcl flow/tile/libraries.tcl FORCE
	$(call stamp)

$(TILE)/2_pdn.odb: $(TILE_STAMPS)/pdn
	@mkdir -p $(TILE_LOGS)
	timeout 1800 $(OPENROAD) flow/tile/2_pdn.tcl 2>&1 | tee $(TILE_LOGS)/2_pdn.log

$(TILE_STAMPS)/scan: $(TILE)/2_pdn.odb flow/tile/3_scan.tcl flow/tile/libraries.tcl FORCE
	$(call stamp)

$(TILE)/3_scan.odb: $(TILE_STAMPS)/scan
	@mkdir -p $(TILE_LOGS)
	timeout 3600 $(OPENROAD) flow/tile/3_scan.tcl 2>&1 | tee $(TILE_LOGS)/3_scan.log

$(TILE_STAMPS)/place: $(TILE)/3_scan.odb flow/tile/4_place.tcl flow/tile/libraries.tcl constraints/cfr_tile.func.sdc FORCE
	$(call stamp)

$(TILE)/4_place.odb: $(TILE_STAMPS)/place
	@mkdir -p $(TILE_LOGS)
	timeout 7200 $(OPENROAD) flow/tile/4_place.tcl 2>&1 | tee $(TILE_LOGS)/4_place.log

$(TILE_STAMPS)/report: $(TILE)/4_place.odb flow/tile/report.tcl flow/tile/libraries.tcl constraints/cfr_tile.func.sdc FORCE
	$(call stamp)

$(TILE)/reports/placed.txt: $(TILE_STAMPS)/report
	@mkdir -p $(TILE_LOGS) $(TILE)/reports
	timeout 3600 $(OPENROAD) flow/tile/report.tcl 2>&1 | tee $(TILE_LOGS)/report.log

# early sign-off on the placed tile
tile-early: $(TILE)/4_place.odb
	signoff run signoff/cfr_tile.toml --early $(TILE)/4_place.odb 2>&1 | tee $(TILE_LOGS)/early.log

# top bench on the RTL
bench:
	@mkdir -p build/logs
	signoff run signoff/cfr_top.toml --only lock,design,bench 2>&1 | tee build/logs/bench.log

# tile clock tree and routing
include flow/tile/route.mk

# top flow
include flow/top/top.mk

# floorplan and scan targets
check-tile: $(TILE)/4_place.odb
	CHECK_LEVEL=cfr_tile CHECK_DB=$(TILE)/4_place.odb $(OPENROAD) flow/check_targets.tcl

check-top: build/cfr_top/4_place.odb
	CHECK_LEVEL=cfr_top CHECK_DB=build/cfr_top/4_place.odb $(OPENROAD) flow/check_targets.tcl

# continuous integration, as CI runs it
ci:
	bash .ci/run

# scan shift and four-state reset simulations
include tests/checks.mk

# flat timing and the targets that sign-off does not measure
include flow/checks/checks.mk

# hand-off views
include flow/handoff.mk

# layout pictures of the final databases
include flow/pictures.mk

# whole sign-off of both levels and the project's own checks
# Each step runs even when an earlier one fails, and the target fails at the
# end if any did.
.PHONY: signoff
signoff: handoff
	@failed=0; \
	for step in "signoff run signoff/cfr_tile.toml --out build/signoff/cfr_tile" \
	            "signoff run signoff/cfr_top.toml --out build/signoff/cfr_top" \
	            "$(MAKE) handoff-signoff" \
	            "$(MAKE) scan-tile" "$(MAKE) scan-top" "$(MAKE) xcheck" \
	            "$(MAKE) flat-timing" "$(MAKE) tile-metrics" \
	            "$(MAKE) check-tile-final" "$(MAKE) check-top-final"; do \
	  echo "signoff: $$step"; \
	  if ! $$step; then echo "signoff: FAILED $$step"; failed=1; fi; \
	done; \
	exit $$failed

check-tile-final: $(TILE)/6_final.odb
	CHECK_LEVEL=cfr_tile CHECK_DB=$(TILE)/6_final.odb $(OPENROAD) flow/check_targets.tcl

check-top-final: $(TOP)/6_final.odb
	CHECK_LEVEL=cfr_top CHECK_DB=$(TOP)/6_final.odb $(OPENROAD) flow/check_targets.tcl
