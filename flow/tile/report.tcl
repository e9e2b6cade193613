# cfr_tile placed reports

source flow/tile/libraries.tcl
read_db build/cfr_tile/4_place.odb
read_sdc constraints/cfr_tile.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
file mkdir build/cfr_tile/reports
set report [open build/cfr_tile/reports/placed.txt w]

proc say {line} {
  global report
  puts $line
  puts $report $line
}

# count a path's cells between its start and end registers
proc levels {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [expr {max(0, [dict size $cells] - 2)}]
}

proc describe {path} {
  return [format "%8.1f ps %3d levels  %s -> %s" [get_property $path slack] [levels $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

say "cfr_tile at placement, func mode, SS, 5% OCV, estimated parasitics"

# worst slack per clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  say "clock $name: worst setup slack [format %.1f [get_property $path slack]] ps"
}
say [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# worst slack of each register-file read port
# Synthesis names each port's operand register after the port it drives
# (port0_data, from port0_data_q), so both names are matched.
for {set port 0} {$port < 4} {incr port} {
  set registers [get_cells -quiet -filter "ref_name =~ SDF*" u_regfile/port${port}_data*]
  if {[llength $registers] == 0} {
    error "report: no data registers found for read port $port"
  }
  set path [find_timing_paths -to [get_pins -of_objects $registers -filter "direction == input"] \
    -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  say "read port $port ([llength $registers] registers): [describe $path]"
}

# list the ten worst setup paths
say "worst setup paths:"
foreach path [find_timing_paths -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
  say "  [describe $path]"
}

# measure utilization and Vt mix
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
say [format "cells %d, cell area %.1f um2, taps %.1f um2, core %.1f um2" $cells $cell_area $tap_area $core_area]
say [format "utilization %.1f%% (cells and taps over the core)" [expr {100 * ($cell_area + $tap_area) / $core_area}]]
say [format "SLVT %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]

# estimate congestion by global routing
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -verbose -allow_congestion -congestion_report_file build/cfr_tile/reports/congestion.rpt
say "global route: see the congestion table in build/cfr_tile/logs/report.log"
close $report

# draw the placement by unit
set boxes [open build/cfr_tile/reports/placement.tsv w]
lassign [list [$block getDieArea]] die
puts $boxes "die\t0\t0\t[ord::dbu_to_microns [$die dx]]\t[ord::dbu_to_microns [$die dy]]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "tile"}]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set unit taps
  }
  set box [$inst getBBox]
  puts $boxes [join [list $unit {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]] \t]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $boxes [join [list pins {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]] \t]
    }
  }
}
close $boxes
exec $::env(PYTHON_EXE) flow/tile/picture.py build/cfr_tile/reports/placement.tsv build/cfr_tile/reports/4_place.png
puts "report: wrote build/cfr_tile/reports/placed.txt and 4_place.png"
