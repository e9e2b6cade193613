# Top final database, parasitics and reports

source [file join [file dirname [info script]] libraries.tcl]
set results $top_build/results/asap7/cfr_top/base

read_db $top_build/6_7_trim.odb
read_top_liberty {SS FF}

# write the hand-off database, netlist and DEF
# They are written ahead of extraction, which drops the router's patch
# wires from the database.
write_db $top_build/6_final.odb
write_verilog $top_build/6_final.v
file mkdir $results
write_def $results/6_final.def
puts "final: wrote 6_final.odb, 6_final.v and the DEF for the GDS"

# extract and read the parasitics into each corner
# The kit has one set of extraction rules, so both corners read the same
# SPEF. Reading it once annotates only the first corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_build/6_final.spef
read_spef -corner SS $top_build/6_final.spef
read_spef -corner FF $top_build/6_final.spef

# The constraints come after the parasitics: their port budgets count from
# the register nearest the mean clock arrival, which moves by over 10 ps
# when the clock wires are timed without parasitics.
set ::clock_tree_built 1
read_sdc $top_root/constraints/cfr_top.func.sdc


# report extracted timing
file mkdir $top_build/reports
set report [open $top_build/reports/final.txt w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
say "cfr_top routed, func mode, extracted parasitics, 5% OCV, tiles by their timing models"
foreach corner {SS FF} {
  # read each path before the next search, which frees it
  # Each path group gives one path, sorted by slack, so the first is the worst.
  set setup [lindex [find_timing_paths -corner $corner -path_delay max -sort_by_slack -group_path_count 1] 0]
  say [format "%s: setup WNS %.1f ps at %s" $corner [get_property $setup slack] [get_full_name [get_property $setup endpoint]]]
  set hold [lindex [find_timing_paths -corner $corner -path_delay min -sort_by_slack -group_path_count 1] 0]
  say [format "%s: hold WNS %.1f ps at %s" $corner [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
  report_checks -corner $corner -path_delay max -format end -group_path_count 10 -digits 1
  report_checks -corner $corner -path_delay min -format end -group_path_count 10 -digits 1
  report_checks -corner $corner -path_delay max -digits 1 -fields {slew cap fanout}
}
say [format "setup TNS %.1f ps, hold TNS %.1f ps" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# count cells and the Vt mix
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![string match CORE* [$master getType]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
say [format "own cells %d (fill and taps excluded), SLVT %.1f%%" \
  $cells [expr {100.0 * $slvt / $cells}]]
close $report
puts "final: wrote $top_build/reports/final.txt"
