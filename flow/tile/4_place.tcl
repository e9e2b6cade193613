# cfr_tile placement

source flow/tile/libraries.tcl
read_db build/cfr_tile/3_scan.odb
bar_cells
set ::scan_free 1
read_sdc constraints/cfr_tile.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

# drop synthesis buffers and buffer the ports
remove_buffers
buffer_ports

# place, timing driven
global_placement -timing_driven -routability_driven -density 0.65 -skip_io
estimate_parasitics -placement
report_worst_slack -max -digits 1

# repair slew, capacitance and fanout
repair_design
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

# repair setup at the slow corner
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 1

# trade SLVT for LVT off the critical paths
# Synthesis maps more cells to SLVT than the 28% cap allows. A cell with
# more than 100 ps of slack goes back to the LVT cell of the same size and
# footprint, and a second repair mends the few paths this tips over.
set swapped 0
foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set slack 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  if {$slack > 100} {
    replace_cell [get_full_name $inst] [get_lib_cells */[regsub {_SL$} [get_property $inst ref_name] _L]]
    incr swapped
  }
}
puts "place: $swapped SLVT cells now LVT"
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
set cells [get_cells -filter "ref_name !~ TAPCELL*"]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
puts [format "place: SLVT %.1f%% of %d cells" [expr {100.0 * [llength $slvt] / [llength $cells]}] [llength $cells]]

# check the placement
check_placement -verbose

write_db build/cfr_tile/4_place.odb
puts "place: wrote build/cfr_tile/4_place.odb"
