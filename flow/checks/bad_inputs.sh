#!/usr/bin/env bash
# Own checks on bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/checks/bad
mkdir -p "$out"
misses=0

# Run a case that must exit non-zero with PATTERN in its output
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "$pattern" "$out/$name.log"; then
    echo "bad-inputs: failed as expected  $name: $(grep -Em1 "$pattern" "$out/$name.log")"
  else
    echo "bad-inputs: MISS  $name: status $status, '$pattern' not found (see $out/$name.log)"
    misses=$((misses + 1))
  fi
}

# targets with limits that the design cannot meet
sed -e 's/^slvt_max .*/slvt_max 1/' flow/checks/targets.txt > "$out/targets_slvt.txt"
sed -e 's/^insertion_max .*/insertion_max 100/' flow/checks/targets.txt > "$out/targets_insertion.txt"

expect tile_metrics_slvt 'tile: FAIL SLVT' \
  make --no-print-directory tile-metrics CHECK_TARGETS="$out/targets_slvt.txt" CHECK_OUT="$out/tile_slvt"
expect flat_timing_spef 'flat: FAIL .*missing.spef' \
  make --no-print-directory flat-timing-func-SS CHECK_TILE_SPEF="$out/missing.spef" CHECK_OUT="$out/flat_spef"
expect flat_timing_insertion 'flat: FAIL insertion' \
  make --no-print-directory flat-timing-func-SS CHECK_TARGETS="$out/targets_insertion.txt" CHECK_OUT="$out/flat_insertion"

# a tile core without its upper half of rows is over its utilization range
CHECK_DB=build/cfr_tile/6_final.odb BAD_DB="$out/tile_half_core.odb" \
  openroad -threads 4 -no_splash -exit flow/checks/halve_core.tcl > "$out/halve.log" 2>&1 \
  || { echo "bad-inputs: MISS  utilization: the bad database was not written (see $out/halve.log)"; misses=$((misses + 1)); }
expect utilization 'check: FAIL  utilization' \
  env CHECK_LEVEL=cfr_tile CHECK_DB="$out/tile_half_core.odb" openroad -threads 4 -no_splash -exit flow/check_targets.tcl

# a tile moved 1 um east widens a channel past 10 um
CHECK_DB=build/cfr_top/6_final.odb BAD_DB="$out/top_channel.odb" \
  openroad -threads 4 -no_splash -exit flow/checks/widen_channel.tcl > "$out/widen.log" 2>&1 \
  || { echo "bad-inputs: MISS  channel: the bad database was not written (see $out/widen.log)"; misses=$((misses + 1)); }
expect channel 'check: FAIL  channels' \
  env CHECK_LEVEL=cfr_top CHECK_DB="$out/top_channel.odb" openroad -threads 4 -no_splash -exit flow/check_targets.tcl

# the tile's GDS for the top's merge, with a wrong library list
expect tile_stream_no_library 'uses no library cell' \
  python3 flow/top/tile_stream.py build/cfr_tile/6_final.gds "$out/tile_stream.gds" "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SRAM_220121a.gds"
expect tile_stream_tile_as_library 'has child cells' \
  python3 flow/top/tile_stream.py build/cfr_tile/6_final.gds "$out/tile_stream.gds" build/cfr_tile/6_final.gds

# hand-off timing on the project's own constraints, which need the sign-off
# helper, and on a tile budget moved by 50 ps
no_signoff_path=$(echo "$PATH" | tr ':' '\n' | grep -vxF "$(dirname "$(command -v signoff || echo /nonexistent/signoff)")" | paste -sd:)
openroad_bin=$(command -v openroad)
handoff_session() {
  local level=$1 views=$2 sdc=$3
  shift 3
  env PATH="$no_signoff_path" CHECK_OUT="$out/handoff" CHECK_LEVEL=$level CHECK_MODE=func CHECK_CORNER=SS \
    CHECK_NETLIST=$views/$level.v CHECK_SPEF=${views}/${level}_SS.spef CHECK_SDC="$sdc" \
    CHECK_REFERENCE=build/handoff_work/$level.func.SS.slack.tsv "$@" \
    timeout 1800 "$openroad_bin" -threads 4 -no_splash -exit flow/checks/handoff_timing.tcl
}
expect handoff_unresolved 'handoff: FAIL unresolved constraint' \
  handoff_session cfr_top build/handoff constraints/cfr_top.func.sdc \
  CHECK_TILE_LEF=build/handoff/cfr_tile/cfr_tile.lef CHECK_TILE_LIB=build/handoff/cfr_tile/cfr_tile_SS.lib
awk 'moved == 0 && /^set_input_delay .* -max / {
       for (i = 1; i < NF; i++) if ($i == "-max") { $(i + 1) = sprintf("%.3f", $(i + 1) + 50); moved = 1; break }
     } { print }' build/handoff/cfr_tile/cfr_tile.func.SS.sdc > "$out/handoff_moved.sdc"
if cmp -s build/handoff/cfr_tile/cfr_tile.func.SS.sdc "$out/handoff_moved.sdc"; then
  echo "bad-inputs: MISS  handoff_budget_moved: no input budget was moved"
  misses=$((misses + 1))
else
  expect handoff_budget_moved 'handoff: FAIL port slacks' \
    handoff_session cfr_tile build/handoff/cfr_tile "$out/handoff_moved.sdc"
fi

# the cell report on a database that does not exist
expect cell_classes_missing 'cells: FAIL no database' \
  env CELL_DB="$out/missing.odb" openroad -threads 4 -no_splash -exit flow/checks/cell_classes.tcl

# the hold census on a database that does not exist
expect hold_census_missing 'hold census: FAIL no database' \
  env CELL_DB="$out/missing.odb" openroad -threads 4 -no_splash -exit flow/checks/hold_census.tcl

# the tile's sign-off figures with its slow-corner setup 1 ps off
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["setup_slack_func_SS_ns"] += 0.001; json.dump(report, open(sys.argv[2], "w"))' \
  build/signoff/cfr_tile/report.json "$out/report_moved.json"
expect handoff_signoff_moved 'handoff signoff: FAIL func SS worst setup' \
  python3 flow/checks/handoff_signoff.py --level cfr_tile --report "$out/report_moved.json" --work build/handoff_work

# the top's power groups from a sign-off run without its clock power
mkdir -p "$out/power_run/power"
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["clock_power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
  build/signoff/cfr_top/report.json "$out/power_run/report.json"
cp build/signoff/cfr_top/power/instances.tsv "$out/power_run/power/instances.tsv"
expect power_groups_missing 'power groups: FAIL clock_power_mw is missing' \
  python3 flow/checks/power_groups.py --run "$out/power_run"

if [ $misses -eq 0 ]; then
  echo "bad-inputs: PASS, every case failed as expected"
else
  echo "bad-inputs: FAIL, $misses cases did not fail as expected"
  exit 1
fi
