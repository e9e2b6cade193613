# Top global route

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $top_build/5_cts.odb
read_top_liberty {SS FF}
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $top_root/constraints/cfr_top.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_top_dont_use
set_max_transition 320 [current_design]

# route M2 to M7, clocks on M4 to M7
# The spine holds most of the demand on M2 and M3, so those layers give up
# more of their tracks. M6 and M7 keep all of theirs, because over the
# delay-line SRAM only M6 runs east-west and the launch vector crosses it to
# the pins on its east edge. M6 overflows there if it gives up tracks too.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0

# route globally
file mkdir $top_build/reports
pin_access
global_route -verbose -congestion_report_file $top_build/reports/6_congestion.rpt
estimate_parasitics -global_routing
puts "route: global route, before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# repair slew, then route again
# Slew is repaired with a margin, because long nets of one load from small
# drivers come out of extraction well over this stage's estimates. Repair
# runs on placement parasitics, since with global-route parasitics every
# repeater reroutes the nets around it and repair_design stalls.
estimate_parasitics -placement
repair_design -slew_margin 35 -cap_margin 15
detailed_placement -max_displacement {100 100}
global_route -verbose -congestion_report_file $top_build/reports/6_congestion_slew.rpt
estimate_parasitics -global_routing
puts "route: global route after slew repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance

# repair timing with global-route parasitics
# Buffer removal is left out, because removing a buffer under incremental
# routing stops the stage with GRT-0229 (an edge usage of 65535).
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_buffer_removal
# Repair buffers on nets that cross a tile land over it, where no row is
# free, so the search reaches the nearest channel as placement's does.
detailed_placement -max_displacement {100 100}
# Hold is mended here, so that the ECO on the routed database has few cells
# to add, and by hand, because repair_timing -hold stalls under incremental
# global routing. The limit is that of the pass below, so that each pin
# takes the cell that covers its whole miss at once.
mend_hold groute_hold 8 10.0 5.0
detailed_placement -max_displacement {100 100}
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $top_build/reports/6_congestion_repaired.rpt

# mend hold again on the repaired global route, with the routed wires' margin
# The first pass reads the incremental route's estimates, and hold falls
# further from global route to the extracted wires, so this pass mends
# every endpoint under 10 ps with the same setup room.
estimate_parasitics -global_routing
global_route -start_incremental
mend_hold groute_hold_final 3 10.0 5.0
detailed_placement -max_displacement {100 100}
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $top_build/reports/6_congestion_final.rpt

# report timing after global route
estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts "route: global route, worst paths at $corner"
  report_checks -corner $corner -path_delay max -format end -group_path_count 5 -digits 1
  report_checks -corner $corner -path_delay min -format end -group_path_count 5 -digits 1
}
# the worst paths in full, to read the cause
report_checks -corner SS -path_delay max -group_path_count 3 -digits 1 -fields {slew cap fanout input_pin}
report_checks -corner FF -path_delay min -group_path_count 3 -digits 1 -fields {slew cap fanout input_pin}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators
foreach corner {SS FF} {
  report_clock_groups route $corner
}
write_db $top_build/6_1_groute.odb
puts "route: wrote $top_build/6_1_groute.odb"
