# cfr_tile clock tree and routing

.PHONY: tile-cts tile-route
tile-cts: $(TILE)/5_cts.odb
tile-route: $(TILE)/6_route.odb

$(TILE_STAMPS)/cts: $(TILE)/4_place.odb flow/tile/5_cts.tcl constraints/cfr_tile.func.sdc FORCE
	$(call stamp)

$(TILE)/5_cts.odb: $(TILE_STAMPS)/cts
	@mkdir -p $(TILE_LOGS)
	timeout 3600 $(OPENROAD) flow/tile/5_cts.tcl 2>&1 | tee $(TILE_LOGS)/5_cts.log

$(TILE_STAMPS)/route: $(TILE)/5_cts.odb flow/tile/6_route.tcl constraints/cfr_tile.func.sdc FORCE
	$(call stamp)

$(TILE)/6_route.odb: $(TILE_STAMPS)/route
	@mkdir -p $(TILE_LOGS) $(TILE)/reports
	timeout 7200 $(OPENROAD) flow/tile/6_route.tcl 2>&1 | tee $(TILE_LOGS)/6_route.log
