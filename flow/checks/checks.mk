# Project checks beyond sign-off

.PHONY: flat-timing tile-metrics

# inputs
CHECK_TILE_NETLIST ?= build/cfr_tile/6_final.v
CHECK_TILE_SPEF ?= build/cfr_tile/6_final.spef
CHECK_TOP_NETLIST ?= build/cfr_top/6_final.v
CHECK_TOP_SPEF ?= build/cfr_top/6_final.spef
CHECK_TARGETS ?= flow/checks/targets.txt
CHECK_OUT ?= build/checks
CHECK_TIMEOUT ?= 3600

CHECK_ENV := CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) CHECK_TILE_SPEF=$(CHECK_TILE_SPEF) \
             CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) \
             CHECK_TARGETS=$(CHECK_TARGETS) CHECK_OUT=$(CHECK_OUT)
CHECK_STA := sta -threads 4 -no_splash -exit

# Run one check script into its log
# A run passes only with a zero status and a last line that says PASS. A
# crash or a time-out leaves no verdict, so one is written for it.
# $(1): script, $(2): log, $(3): line prefix, $(4): more environment
define run_check
	@mkdir -p $(CHECK_OUT)
	@$(CHECK_ENV) $(4) timeout $(CHECK_TIMEOUT) $(CHECK_STA) $(1) 2>&1 | tee $(2); \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && tail -n 1 $(2) | grep -q '^$(3): PASS'; then exit 0; fi; \
	if ! tail -n 1 $(2) | grep -q '^$(3): FAIL'; then \
	  echo "$(3): FAIL $(1) ended with status $$status and no verdict" | tee -a $(2); \
	fi; \
	exit 1
endef

# flat timing, one session for each mode and corner
flat-timing-%:
	$(call run_check,flow/checks/flat_timing.tcl,$(CHECK_OUT)/flat_$(subst -,_,$*).log,flat,CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)))

flat-timing:
	@status=0; \
	for session in func-SS func-FF shift-SS shift-FF; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-$$session || status=1; \
	done; \
	echo "flat: sessions"; \
	for session in func-SS func-FF shift-SS shift-FF; do \
	  echo "  $$session  $$(tail -n 1 $(CHECK_OUT)/flat_$${session/-/_}.log)"; \
	done; \
	exit $$status

# tile read ports and SLVT share at SS
tile-metrics:
	$(call run_check,flow/checks/tile_metrics.tcl,$(CHECK_OUT)/tile_metrics.log,tile,)

# cells and cell area of a level's own by class
CELL_DB ?= build/cfr_top/6_final.odb
.PHONY: cell-classes
cell-classes:
	CELL_DB=$(CELL_DB) timeout 1800 openroad -threads 4 -no_splash -exit flow/checks/cell_classes.tcl

# hold cells of a level by the pin they feed
.PHONY: hold-census
hold-census:
	CELL_DB=$(CELL_DB) timeout 1800 openroad -threads 4 -no_splash -exit flow/checks/hold_census.tcl

# the top's power by group from a sign-off run
POWER_RUN ?= build/signoff/cfr_top
.PHONY: power-groups
power-groups:
	python3 flow/checks/power_groups.py --run $(POWER_RUN)

# each check above, and the channel item of the targets check, once on a bad input
.PHONY: bad-inputs
bad-inputs:
	bash flow/checks/bad_inputs.sh
