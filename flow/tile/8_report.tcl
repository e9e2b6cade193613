# cfr_tile final reports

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
read_db build/cfr_tile/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/cfr_tile.func.sdc

# read the parasitics into each corner
# The kit has one set of extraction rules, so both corners read the same
# SPEF. Reading it once annotates only the first corner.
read_spef -corner slow build/cfr_tile/6_final.spef
read_spef -corner fast build/cfr_tile/6_final.spef

# report extracted timing
file mkdir build/cfr_tile/reports
set report [open build/cfr_tile/reports/final.txt w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
say "cfr_tile routed, func mode, extracted parasitics, 5% OCV"
foreach corner {slow fast} {
  # read each path before the next search, which frees it
  set setup [find_timing_paths -corner $corner -path_delay max -sort_by_slack -group_path_count 1]
  say [format "%s: setup WNS %.1f ps at %s" $corner [get_property $setup slack] [get_full_name [get_property $setup endpoint]]]
  set hold [find_timing_paths -corner $corner -path_delay min -sort_by_slack -group_path_count 1]
  say [format "%s: hold WNS %.1f ps at %s" $corner [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
  report_checks -corner $corner -path_delay max -format end -group_path_count 5 -digits 1
  report_checks -corner $corner -path_delay min -format end -group_path_count 5 -digits 1
  report_checks -corner $corner -path_delay max -digits 1 -fields {slew cap fanout}
  report_clock_latency -scenes $corner -digits 1
}
say [format "setup TNS %.1f ps, hold TNS %.1f ps" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# check slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst slack of each register-file read port
for {set port 0} {$port < 4} {incr port} {
  set registers [get_cells -quiet -filter "ref_name =~ SDF*" u_regfile/port${port}_data*]
  if {[llength $registers] == 0} {
    error "final: no data registers found for read port $port"
  }
  set path [find_timing_paths -corner slow -to [get_pins -of_objects $registers -filter "direction == input"] \
    -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  say [format "read port %d (%d registers): setup %.1f ps at SS, from %s" $port [llength $registers] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# count cells and the Vt mix
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || ![string match CORE* [$master getType]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
say [format "cells %d (fill and taps excluded), SLVT %.1f%%" \
  $cells [expr {100.0 * $slvt / $cells}]]
close $report
puts "final: wrote build/cfr_tile/reports/final.txt"
