# Top placement

source [file join [file dirname [info script]] libraries.tcl]

read_db $top_build/3_scan.odb
read_top_liberty SS

# Time the functional mode only
# Shift paths need hold repair after the clock tree, not here, and a free
# scan_en would be timed at 1 GHz across the whole die.
read_sdc $top_root/constraints/cfr_top.func.sdc
source $platform/setRC.tcl
set_top_dont_use

# Route the top on M2 to M7
# M6 and M7 carry the buses over the tiles to the channels below each tile.
set_routing_layers -signal M2-M7 -clock M2-M7

# Hold every pin to the cells' 320 ps slew limit
# The tile's timing model carries no limit on its pins, so the long bus wires
# up the columns would otherwise go unrepaired.
set_max_transition 320 [current_design]

# Drop the synthesis buffers and buffer the ports
# buffer_ports and repair_design pass over the test controls while they are
# held by case analysis, and their nets reach every flop and tile.
set test_controls [get_ports {scan_en test_mode}]
remove_buffers
unset_case_analysis $test_controls
buffer_ports
set_case_analysis 0 $test_controls

# Place for timing
# The bins are about 2 um a side. The default grid, with bins the size of a
# cell on a die that is mostly macros, diverged.
global_placement -timing_driven -routability_driven -density 0.6 -bin_grid_count 256
estimate_parasitics -placement
puts "place: after global placement"
report_worst_slack -max
report_tns

# Bring down the cells left above the spine
# The placer leaves a few thousand cells over the channels and tiles, bus
# pipe logic pulled towards the tile pins and its own repeaters, up to a row
# of tiles above the spine. That is too far for the legalizer to search, so
# each is dropped straight down into the spine's top band first.
set block [ord::get_db_block]
set spine_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_tile"} {
    lappend spine_top [[$inst getBBox] yMin]
  }
}
set spine_top [tcl::mathfunc::min {*}$spine_top]
set band_y [expr {$spine_top - [ord::microns_to_dbu 4.0]}]
set dropped 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y > $band_y} {
    $inst setLocation $x $band_y
    incr dropped
  }
}
puts "place: dropped $dropped cells from above the spine"
detailed_placement

# Open the channels to the bus repeaters
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

# Give every tied pin a tie cell of its own
# Synthesis leaves one tie cell of each kind, whose nets reach the tile_id
# pins of all sixteen tiles.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_$primary_vt/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_$primary_vt/H]

# Repair and legalize, twice
# Repair puts repeaters along the buses over the tiles, and legalizing moves
# them up to half a tile into a channel, so a second round follows.
foreach round {1 2} {
  estimate_parasitics -placement
  unset_case_analysis $test_controls
  repair_design
  set_case_analysis 0 $test_controls
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  detailed_placement -max_displacement {100 100}
  estimate_parasitics -placement
  puts "place: after repair round $round"
  report_worst_slack -max
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
optimize_mirroring
check_placement -verbose
report_design_area

write_db $top_build/4_place.odb
puts "place: wrote $top_build/4_place.odb"
