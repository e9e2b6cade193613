# Scan shift and four-state reset checks

SCAN_TILE_NETLIST ?= build/cfr_tile/6_final.v
SCAN_TOP_NETLIST ?= build/cfr_top/6_final.v
SCAN_TILE_CHAINS ?= build/cfr_tile/scan_chains.txt
SCAN_TOP_CHAINS ?= build/cfr_top/scan_chains.txt
SCAN_SIMULATOR ?= verilator

.PHONY: scan-tile scan-top xcheck

# shift through both tile chains
scan-tile:
	@mkdir -p build/scan/tile
	timeout 7200 python3 tests/scan/scan_shift.py --level tile --simulator $(SCAN_SIMULATOR) \
	  --tile-netlist $(SCAN_TILE_NETLIST) --tile-chains $(SCAN_TILE_CHAINS) \
	  --work build/scan/tile 2>&1 | tee build/scan/tile/scan_shift.log

# shift through the 17 chains of the flat top, with the tile netlist in all 16 tiles
# The Verilator build of about 800,000 cells takes about 10 minutes.
scan-top:
	@mkdir -p build/scan/top
	timeout 7200 python3 tests/scan/scan_shift.py --level top --simulator $(SCAN_SIMULATOR) \
	  --tile-netlist $(SCAN_TILE_NETLIST) --tile-chains $(SCAN_TILE_CHAINS) \
	  --top-netlist $(SCAN_TOP_NETLIST) --top-chains $(SCAN_TOP_CHAINS) \
	  --work build/scan/top 2>&1 | tee build/scan/top/scan_shift.log

# check the top's control outputs for unknown bits after reset
xcheck:
	@mkdir -p build/xcheck
	timeout 3600 python3 tests/xcheck/xcheck.py --work build/xcheck 2>&1 | tee build/xcheck/xcheck.log
