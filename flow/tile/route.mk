# cfr_tile clock tree and routing

.PHONY: tile-cts tile-route
tile-cts: $(TILE)/5_cts.odb
tile-route: $(TILE)/6_route.odb

$(TILE_STAMPS)/cts: $(TILE)/4_place.odb flow/tile/5_cts.tcl constraints/cfr_tile.func.sdc FORCE
	$(call stamp)

$(TILE)/5_cts.odb: $(TILE_STAMPS)/cts
	@mkdir -p $(TILE_LOGS)
	timeout 3600 $(OPENROAD) flow/tile/5_cts.tcl 2>&1 | tee $(TILE_LOGS)/5_cts.log

$(TILE_STAMPS)/groute: $(TILE)/5_cts.odb flow/tile/6_1_groute.tcl constraints/cfr_tile.func.sdc FORCE
	$(call stamp)

$(TILE)/6_1_groute.odb: $(TILE_STAMPS)/groute
	@mkdir -p $(TILE_LOGS) $(TILE)/reports
	timeout 3600 $(OPENROAD) flow/tile/6_1_groute.tcl 2>&1 | tee $(TILE_LOGS)/6_1_groute.log

# detailed route
$(TILE_STAMPS)/droute: $(TILE)/6_1_groute.odb flow/tile/6_2_droute.tcl FORCE
	$(call stamp)

$(TILE)/6_route.odb: $(TILE_STAMPS)/droute
	@mkdir -p $(TILE_LOGS) $(TILE)/reports
	timeout 10800 $(OPENROAD12) flow/tile/6_2_droute.tcl 2>&1 | tee $(TILE_LOGS)/6_2_droute.log

# ECO on the routed database
.PHONY: tile-eco
tile-eco: $(TILE)/6_3_eco.odb

$(eval $(call extract_stage,$(TILE),6_route,1800))

$(TILE_STAMPS)/eco: $(TILE)/6_route.odb $(TILE)/6_route.spef flow/tile/6_3_eco.tcl flow/eco_reroute.tcl constraints/cfr_tile.func.sdc FORCE
	$(call stamp)

$(TILE)/6_3_eco.odb: $(TILE_STAMPS)/eco
	@mkdir -p $(TILE_LOGS) $(TILE)/reports
	timeout 7200 $(OPENROAD12) flow/tile/6_3_eco.tcl 2>&1 | tee $(TILE_LOGS)/6_3_eco.log

# final database, parasitics and GDS
.PHONY: tile-final tile-gds
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE)/6_final.gds

$(TILE_STAMPS)/final: $(TILE)/6_3_eco.odb flow/tile/7_final.tcl constraints/cfr_tile.func.sdc FORCE
	$(call stamp)

$(TILE)/6_final.odb: $(TILE_STAMPS)/final
	@mkdir -p $(TILE_LOGS) $(TILE)/reports
	timeout 3600 $(OPENROAD) flow/tile/7_final.tcl 2>&1 | tee $(TILE_LOGS)/7_final.log

# The platform's merge streams the DEF with the cells' GDS.
$(TILE)/6_final.gds: $(TILE)/6_final.odb
	timeout 3600 $(MAKE) $(TILE_ORFS) do-gds
	cp $(TILE)/results/asap7/cfr_tile/base/6_final.gds $@

# final reports
.PHONY: tile-final-report
tile-final-report: $(TILE)/reports/final.txt

$(TILE_STAMPS)/final_report: $(TILE)/6_final.odb flow/tile/8_report.tcl constraints/cfr_tile.func.sdc FORCE
	$(call stamp)

$(TILE)/reports/final.txt: $(TILE_STAMPS)/final_report
	timeout 1800 $(OPENROAD) flow/tile/8_report.tcl 2>&1 | tee $(TILE_LOGS)/8_report.log
