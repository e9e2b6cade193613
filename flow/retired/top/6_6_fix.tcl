# Top fix on the mended database

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. eco_reroute.tcl]

read_db $top_build/6_5_mend.odb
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
  read_spef -corner $corner $top_build/6_5_mend.spef
}

# Count the misses
proc fix_report {label} {
  puts "fix: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
fix_report "before"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Upsize the drivers of clock pins over the TT slew limit
# One size up keeps the leaf's place in the tree, where a sibling buffer
# would load the net above it and move every leaf there.
set clock_slew_target 55.0
set larger {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set upsized [dict create]
foreach pin [all_registers -clock_pins] {
  utl::redirectStringBegin
  report_slews -corner TT $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "fix: no slew read for [get_full_name $pin]: $text"
  }
  if {max($rise, $fall) <= $clock_slew_target} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![dict exists $larger $master]} {
    puts "fix: [get_full_name $pin] at [format %.1f [expr {max($rise, $fall)}]] ps is driven by $master, which has no larger size here, left"
    continue
  }
  if {![dict exists $upsized [get_full_name $cell]]} {
    replace_cell $cell [dict get $larger $master]
    dict set upsized [get_full_name $cell] 1
    puts [format "fix: %s at %.1f ps, %s from %s to %s" [get_full_name $pin] [expr {max($rise, $fall)}] \
      [get_full_name $cell] $master [dict get $larger $master]]
  }
}
puts "fix: [dict size $upsized] clock drivers one size up"

# Buffer the nets over the slew or capacitance limit
# repair_design times the routed nets on wire load models here and leaves
# them. A capacitance miss gets a buffer beside its driver, and a slew miss
# one halfway from its driver to the pin.
proc net_driver {net} {
  return [get_pins -of_objects $net -filter "direction == output"]
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set inserted 0
utl::redirectStringBegin
report_check_types -max_capacitance -violators
set text [utl::redirectStringEnd]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
  regsub -all {([][])} $name {\\\1} escaped
  set pin [get_pins $escaped]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $loads -location [pin_location $pin] \
    -buffer_name fix_cap_$inserted -net_name fix_cap_${inserted}_net
  puts "fix: capacitance at $name, fix_cap_$inserted beside it"
  incr inserted
}
utl::redirectStringBegin
report_check_types -max_slew -violators
set text [utl::redirectStringEnd]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
  regsub -all {([][])} $name {\\\1} escaped
  set pin [get_pins $escaped]
  set driver [net_driver [get_nets -of_objects $pin]]
  lassign [pin_location $driver] driver_x driver_y
  lassign [pin_location $pin] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list $pin] \
    -location [list [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]] \
    -buffer_name fix_slew_$inserted -net_name fix_slew_${inserted}_net
  puts "fix: slew at $name, fix_slew_$inserted halfway from [get_full_name $driver]"
  incr inserted
}
puts "fix: $inserted buffers on slew and capacitance misses"

# Mend hold on the extracted wires
eco_legalize $block $before
mend_hold fix_hold 4 0.0 30.0
eco_legalize $block $before
check_placement -verbose
fix_report "after the changes, new nets unrouted"

# Reroute what changed
eco_destroy_wires $block $before
global_route -end_incremental -verbose
eco_detailed_route $block -output_drc $top_build/reports/6_6_fix_drc.rpt -verbose 1
check_antennas -report_file $top_build/reports/6_6_fix_antennas.rpt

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

write_db $top_build/6_6_fix.odb
puts "fix: wrote $top_build/6_6_fix.odb"
