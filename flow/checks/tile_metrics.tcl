# Tile read ports and SLVT share

set check_name tile
source [file join [file dirname [info script]] common.tcl]

# read the inputs and targets
set tile_netlist [input_file CHECK_TILE_NETLIST "tile netlist"]
set tile_spef [input_file CHECK_TILE_SPEF "tile SPEF"]
set targets_file [input_file CHECK_TARGETS "targets"]
set targets [read_targets $targets_file {setup_slack_min hold_slack_min insertion_max tile_skew_max block_skew_max slvt_max tiles srams}]
set sdc_file constraints/cfr_tile.func.sdc
if {![file isfile $sdc_file]} {
  stop "missing constraints $sdc_file"
}

# load the routed tile
read_libraries SS
set_cmd_units -time ps
step "reading $tile_netlist" {read_verilog $tile_netlist}
step "linking cfr_tile" {link_design cfr_tile}
check_masters [get_cells *]
step "reading $tile_spef" {read_spef $tile_spef}
set unannotated [unannotated_drivers]
judge [expr {[llength $unannotated] == 0}] parasitics "[llength $unannotated] drivers with loads unannotated [lrange $unannotated 0 2]" "none"

# time with the tree built
set ::clock_tree_built 1
step "reading $sdc_file with propagated clocks" {read_sdc $sdc_file}
step "updating timing" {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
say [format "tile setup WNS %.1f ps at SS" $setup_wns]

# worst setup slack of each register-file read port
# Synthesis names each port's operand register after the port it drives
# (port0_data, from port0_data_q), so both names are matched.
set setup_min [dict get $targets setup_slack_min]
for {set port 0} {$port < 4} {incr port} {
  set registers [get_cells -quiet -filter "ref_name =~ SDF*" u_regfile/port${port}_data*]
  if {[llength $registers] == 0} {
    judge 0 "read port $port" "no data registers found" ">= $setup_min ps"
    continue
  }
  set data_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
  set path [find_timing_paths -path_delay max -to $data_pins -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path] == 0} {
    judge 0 "read port $port" "no timed path to [llength $registers] registers" ">= $setup_min ps"
    continue
  }
  set path [lindex $path 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  say "read port $port: $start -> $end"
  set slack [get_property $path slack]
  judge [expr {$slack >= $setup_min}] "read port $port" [format "%.1f ps, %d registers" $slack [llength $registers]] ">= $setup_min ps"
}

# SLVT share of the tile
set slvt_max [dict get $targets slvt_max]
lassign [vt_count [get_cells *]] cells slvt
if {$cells == 0} {
  judge 0 "SLVT tile" "no cells counted" "<= $slvt_max%"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  judge [expr {$share <= $slvt_max}] "SLVT tile" [format "%.1f%% (%d of %d cells)" $share $slvt $cells] "<= $slvt_max%"
}

finish "results, cfr_tile, mode func, corner SS"
