# Placed top report

source [file join [file dirname [info script]] libraries.tcl]

set mode $::env(TOP_MODE)
file mkdir $top_build/reports
set report_file $top_build/reports/placed_$mode.txt
set report [open $report_file w]

proc note {text} {
  global report
  puts $text
  puts $report $text
}

# Load the placed top at both corners
read_db $top_build/4_place.odb
read_top_liberty {SS FF}
read_sdc $top_root/constraints/cfr_top.$mode.sdc
source $platform/setRC.tcl

# Hold the tile pins to the cells' slew limit, as placement does
set_max_transition 320 [current_design]
estimate_parasitics -placement
note "placed top, mode $mode, estimated parasitics, SS for setup and FF for hold"

# Sum the failing endpoints of one group
proc group_slack {group delay} {
  set worst ""
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  return [list $worst $tns $failing]
}

# Worst slack per path group
# The group list comes back as one string, so the two-word groups are looked
# for by name.
proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
set groups [lmap clock [all_clocks] {get_name $clock}]
foreach special {{path delay} {gated clock} asynchronous} {
  if {[string first $special [sta::path_group_names]] >= 0} {
    lappend groups $special
  }
}
note ""
note [format "%-14s %10s %12s %8s %10s %12s %8s" group setup_wns setup_tns failing hold_wns hold_tns failing]
foreach group $groups {
  lassign [group_slack $group max] setup_wns setup_tns setup_failing
  lassign [group_slack $group min] hold_wns hold_tns hold_failing
  note [format "%-14s %10s %12.1f %8d %10s %12.1f %8d" $group [ps $setup_wns] $setup_tns $setup_failing \
    [ps $hold_wns] $hold_tns $hold_failing]
}

# Count the electrical misses
note [format "slew misses %d, capacitance misses %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]

# Show the worst paths of the mode
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 3 -sort_by_slack] {
    note [format "%s %8.1f ps  %s" $delay [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}
set paths_file $top_build/reports/placed_${mode}_paths.txt
report_checks -path_delay max -group_path_count 3 -format end > $paths_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $paths_file
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $paths_file
report_check_types -max_slew -max_capacitance -violators >> $paths_file

# Stop here for the test mode
if {$mode ne "func"} {
  close $report
  exit
}

# Measure the areas
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set areas {cells 0.0 taps 0.0 macros 0.0}
set counts {cells 0 taps 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set kind [expr {[$master isBlock] ? "macros" : [string match TAPCELL* [$master getName]] ? "taps" : "cells"}]
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
dict with areas {
  note ""
  note [format "core %.0f um2, %d cells %.0f um2, %d taps %.0f um2, %d macros %.0f um2" $core_area \
    [dict get $counts cells] $cells [dict get $counts taps] $taps [dict get $counts macros] $macros]
  note [format "utilization %.1f%% of the core with macros, %.1f%% of the area outside the macros" \
    [expr {100.0 * ($cells + $taps + $macros) / $core_area}] \
    [expr {100.0 * ($cells + $taps) / ($core_area - $macros)}]]
}

# Measure the channels between neighbouring tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_tile"} {
    lappend tiles [$inst getBBox]
  }
}
set widths {x {} y {}}
foreach a $tiles {
  set nearest {}
  foreach b $tiles {
    if {[$a yMin] == [$b yMin] && [$b xMin] > [$a xMax]} {
      dict lappend nearest x [expr {[$b xMin] - [$a xMax]}]
    }
    if {[$a xMin] == [$b xMin] && [$b yMin] > [$a yMax]} {
      dict lappend nearest y [expr {[$b yMin] - [$a yMax]}]
    }
  }
  dict for {axis gaps} $nearest {
    dict lappend widths $axis [tcl::mathfunc::min {*}$gaps]
  }
}
foreach axis {x y} {
  set gaps [lsort -integer -unique [dict get $widths $axis]]
  note "channels along $axis: [llength [dict get $widths $axis]], widths [lmap gap $gaps {format %.3f [ord::dbu_to_microns $gap]}] um"
}

# Count the cells that repair put in the channels
set in_channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      dict incr in_channels [regsub {x[0-9p]+f?_ASAP7_75t_\w+$} [$master getName] {}]
    }
  }
}
note "cells in the channels and margins: [expr {$in_channels eq {} ? 0 : $in_channels}]"

close $report

# Draw the placed top
# The viewer leaves out cells smaller than a pixel, so the picture is drawn
# at 0.12 um a pixel and then scaled down.
set full_image $top_build/reports/placed_full.png
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "
  gui::fit
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls {Misc/Instances/Blockages} visible true
  save_image -resolution 0.12 $full_image
" false
exec magick $full_image -resize 1000x $top_build/reports/placed.png
file delete $full_image

# Draw the estimated congestion
set full_image $top_build/reports/congestion_full.png
gui::show "
  gui::fit
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls {Heat Maps/Estimated Congestion (RUDY)} visible true
  save_image -resolution 0.5 $full_image
" false
exec magick $full_image -resize 600x -colors 64 $top_build/reports/congestion.png
file delete $full_image
puts "report: wrote $report_file, placed.png and congestion.png in $top_build/reports"
