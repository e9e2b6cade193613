# cfr_tile floorplan

source flow/tile/libraries.tcl

# read the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog build/cfr_tile/results/asap7/cfr_tile/base/1_2_yosys.v
link_design cfr_tile
set ::scan_free 1
read_sdc constraints/cfr_tile.func.sdc

# measure the standard-cell area
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cell_count
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "floorplan: %d cells, %.1f um2 of standard cells" $cell_count $cell_area]

# size a square core at 52%
# The side is rounded up to whole rows (0.27 um, five sites).
set row 0.27
set side [expr {ceil(sqrt($cell_area / 0.52) / $row) * $row}]
set margin 1.08
set die [expr {$side + 2 * $margin}]
puts [format "floorplan: core %.2f um square, die %.2f um" $side $die]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $platform/openRoad/make_tracks.tcl

# tie cells near their loads
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# order the pins along the south edge
# Each phase keeps its broadcast input beside its gather output. The load
# bus and the controls sit next to clk, which is at the middle of the edge.
proc port_names {groups} {
  set names {}
  foreach group $groups {
    set members {}
    foreach port [get_ports $group] {
      lappend members [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $members]
  }
  return $names
}
set west [port_names {ld_valid ld_addr* ld_data* bc_e1_* ga_y1_* bc_x_* ga_e1_*}]
set east [port_names {rst_n tile_id* scan_en test_mode scan_in* scan_out* bc_y1_* ga_e2_* bc_e2_* ga_corr_*}]

# space the pins on M5 tracks
# M5 tracks start at 0.012 um with a 0.048 um pitch. Pins are 0.024 um wide
# and 0.192 um long, which meets the layer's minimum area.
set pitch 0.048
set center_track [expr {round(($die / 2 - 0.012) / $pitch)}]
set free_tracks [expr {int(($die / 2 - 2.0) / $pitch)}]
set step [expr {$free_tracks / max([llength $west], [llength $east])}]
puts "floorplan: [llength $west] pins west and [llength $east] east of clk, every $step tracks"
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + $center_track * $pitch}] 0.096] -pin_size {0.024 0.192} -force_to_die_boundary
set k 0
foreach name $west {
  incr k
  set x [expr {0.012 + ($center_track - $k * $step) * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} -force_to_die_boundary
}
set k 0
foreach name $east {
  incr k
  set x [expr {0.012 + ($center_track + $k * $step) * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} -force_to_die_boundary
}

# check that every port has a pin
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: port [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "floorplan: $unplaced ports without a pin"
}

write_db build/cfr_tile/1_floorplan.odb
puts "floorplan: wrote build/cfr_tile/1_floorplan.odb"
