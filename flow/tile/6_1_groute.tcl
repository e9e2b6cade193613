# cfr_tile global route

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# read SS for setup and FF for hold
define_corners slow fast
foreach {corner lib_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${lib_corner}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
}

read_db build/cfr_tile/5_cts.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}
set ::scan_free 1
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc constraints/cfr_tile.func.sdc

# route M2 to M5, clocks on M4 and M5
# M2 and M3 carry most of the demand, so they give up more of their tracks
# to keep the detailed router out of crowded M2.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M5 0.15

# route globally
file mkdir build/cfr_tile/reports
pin_access
global_route -verbose -congestion_report_file build/cfr_tile/reports/6_congestion.rpt
estimate_parasitics -global_routing
puts "route: global route, before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# repair with global-route parasitics
# Wires found by the router put setup behind the tree stage's estimate at
# SS, so the repairs of the tree stage run once more here. The register
# file's select nets of over 96 loads come out of extraction well above
# this stage's estimates, so slew is repaired with a margin and a fanout
# limit of 96, set here only, splits every such net before the detailed
# route.
set_max_fanout 96 [current_design]
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file build/cfr_tile/reports/6_congestion_repaired.rpt

# report timing after global route
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "route: global route, worst paths at $corner"
  report_checks -scenes $corner -path_delay max -format end -group_path_count 5 -digits 1
  report_checks -scenes $corner -path_delay min -format end -group_path_count 5 -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set cells [get_cells -filter "ref_name !~ TAPCELL*"]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
puts [format "route: SLVT %.1f%% of %d cells" [expr {100.0 * [llength $slvt] / [llength $cells]}] [llength $cells]]
write_db build/cfr_tile/6_1_groute.odb
puts "route: wrote build/cfr_tile/6_1_groute.odb"
