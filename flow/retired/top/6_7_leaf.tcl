# Top leaf fix on the fixed database

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. eco_reroute.tcl]

read_db $top_build/6_6_fix.odb
read_top_liberty {SS TT FF}
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $top_root/constraints/cfr_top.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_top_dont_use
set_max_transition 320 [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {SS TT FF} {
  read_spef -corner $corner $top_build/6_6_fix.spef
}

# Count the misses
proc leaf_report {label} {
  puts "leaf: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
leaf_report "before"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Buffer the clock pins over the TT slew limit
# A register placed across a macro from its leaf driver takes its clock
# through a long wire, which a larger driver does not shorten. A buffer
# beside the pin drives it over a short wire. The register's clock then
# comes about one buffer later, and hold is mended below.
set clock_slew_target 55.0
set inserted 0
foreach pin [all_registers -clock_pins] {
  utl::redirectStringBegin
  report_slews -corner TT $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "leaf: no slew read for [get_full_name $pin]: $text"
  }
  if {max($rise, $fall) <= $clock_slew_target} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name leaf_slew_$inserted -net_name leaf_slew_${inserted}_net
  [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
  puts [format "leaf: %s at %.1f ps, leaf_slew_%d beside it" [get_full_name $pin] [expr {max($rise, $fall)}] $inserted]
  incr inserted
}
puts "leaf: $inserted clock pins buffered"

# Mend hold on the extracted wires
eco_legalize $block $before
mend_hold leaf_hold 4 0.0 30.0
eco_legalize $block $before
check_placement -verbose
leaf_report "after the changes, new nets unrouted"

# Reroute what changed
eco_destroy_wires $block $before
global_route -end_incremental -verbose
eco_detailed_route $block -output_drc $top_build/reports/6_7_leaf_drc.rpt -verbose 1
check_antennas -report_file $top_build/reports/6_7_leaf_antennas.rpt

# Fill again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $top_build/6_7_leaf.odb
puts "leaf: wrote $top_build/6_7_leaf.odb"
