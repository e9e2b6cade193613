# Flat timing across both levels

set check_name flat
source [file join [file dirname [info script]] common.tcl]

# inputs of this session
foreach variable {CHECK_MODE CHECK_CORNER} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {$mode ni {func shift}} {
  stop "mode $mode is neither func nor shift"
}
say "mode $mode, corner $corner, one corner in this session"
set tile_netlist [input_file CHECK_TILE_NETLIST "tile netlist"]
set tile_spef [input_file CHECK_TILE_SPEF "tile SPEF"]
set top_netlist [input_file CHECK_TOP_NETLIST "top netlist"]
set top_spef [input_file CHECK_TOP_SPEF "top SPEF"]
set targets_file [input_file CHECK_TARGETS "targets"]
set targets [read_targets $targets_file {setup_slack_min hold_slack_min insertion_max tile_skew_max block_skew_max slvt_max tiles srams}]
set sdc_file constraints/cfr_top.$mode.sdc
if {![file isfile $sdc_file]} {
  stop "missing constraints $sdc_file"
}
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
file mkdir $out_dir

# libraries of this corner
read_libraries $corner
set_cmd_units -time ps

# link the top over the tile netlist
step "reading $tile_netlist" {read_verilog $tile_netlist}
step "reading $top_netlist" {read_verilog $top_netlist}
step "linking cfr_top" {link_design cfr_top}

# find the tiles by their master
set tiles [lsort -dictionary [lmap tile [get_cells -quiet -filter "ref_name == cfr_tile" *] {get_full_name $tile}]]
if {[llength $tiles] == 0} {
  stop "no instance of cfr_tile in $top_netlist"
}
set first_tile [lindex $tiles 0]
if {![get_property [get_cells $first_tile] is_hierarchical]} {
  stop "cfr_tile is a black box, $tile_netlist does not define it"
}
judge [expr {[llength $tiles] == [dict get $targets tiles]}] "tile instances" "[llength $tiles] of master cfr_tile" "[dict get $targets tiles]"
say "tiles: [join $tiles {, }]"

# check that every cell has a library view
check_masters [get_cells *] {cfr_tile}
check_masters [get_cells $first_tile/*]

# read the parasitics of the top and of each tile
step "reading $top_spef" {read_spef $top_spef}
foreach tile $tiles {
  step "reading $tile_spef into $tile" {read_spef -path $tile $tile_spef}
}
set unannotated [unannotated_drivers]
judge [expr {[llength $unannotated] == 0}] parasitics "[llength $unannotated] drivers with loads unannotated [lrange $unannotated 0 2]" "none"

# port budgets from the mean arrival at the top's own registers
# The SDC counts each port budget from the register nearest the mean clock
# arrival over the registers that it sees. Sign-off times the top with the
# tiles as macros, so that mean is over the top's own registers. Read flat,
# the tiles' registers would pull it later and move every port budget with
# it, so the reference is chosen here outside the tiles, as sign-off does.
proc top_port_reference {clock} {
  global tiles
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    set in_tile 0
    foreach tile $tiles {
      if {[string first "$tile/" $name] == 0} {
        set in_tile 1
        break
      }
    }
    if {$in_tile} {
      continue
    }
    # Registers that the rising edge does not reach read as infinite.
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[catch {expr {($early + $late) / 2.0}} arrival] || abs($arrival) > 1e6} {
      continue
    }
    lappend arrivals [list $pin $arrival]
  }
  if {[llength $arrivals] == 0} {
    stop "no register outside the tiles takes the rising edge of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set best ""
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$best eq "" || abs($arrival - $mean) < $best_distance} {
      set best $pin
      set best_distance [expr {abs($arrival - $mean)}]
    }
  }
  say [format "port budgets of %s: mean arrival %.1f ps over %d registers outside the tiles, reference %s" \
    $clock $mean [llength $arrivals] [get_full_name $best]]
  return [list -clock $clock -reference_pin $best]
}
set sdc_in [open $sdc_file]
set sdc_text [read $sdc_in]
close $sdc_in
set references [regsub -all {\[at_mean_arrival (\S+)\]} $sdc_text {[top_port_reference \1]} sdc_text]
if {$references == 0} {
  stop "$sdc_file sets no budget from at_mean_arrival"
}
set flat_sdc $out_dir/flat_${mode}_${corner}.sdc
set sdc_out [open $flat_sdc w]
puts $sdc_out $sdc_text
close $sdc_out

# time with the tree built
set ::clock_tree_built 1
step "reading $sdc_file with propagated clocks, budgets from the top's registers" {read_sdc $flat_sdc}

# Free scan_en in shift mode
# OpenSTA passes no rising edge through a clock gate whose test input is
# held at 1, though the gate passes the clock in shift. scan_en is set free,
# as the flow leaves it, and its own paths are not timed, since it holds
# still while the chains shift. The D paths are then timed beside the scan
# paths, a superset of shift's paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  say "shift: scan_en set free so that the clock passes the clock gates; D paths are timed beside the scan paths"
}
step "updating timing" {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

# setup and hold over the whole design
foreach {kind wns tns limit} [list setup $setup_wns $setup_tns [dict get $targets setup_slack_min] \
                                   hold $hold_wns $hold_tns [dict get $targets hold_slack_min]] {
  if {abs($wns) > 1e6} {
    judge 0 "$kind slack" "no timed path" ">= $limit ps"
    continue
  }
  judge [expr {$wns >= $limit}] "$kind slack" [format "WNS %.1f ps, TNS %.1f ps" $wns $tns] ">= $limit ps"
}

# describe a path, marking SRAM paths
# The SRAMs have a typical view only, so a path that starts or ends at one
# gives an estimate.
proc describe {path} {
  set ends {}
  set estimate ""
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    lappend ends [get_full_name $pin]
    if {![get_property $pin is_port] && [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set estimate "  (SRAM, estimate)"
    }
  }
  return [format "%9.1f ps  %s -> %s%s" [get_property $path slack] {*}$ends $estimate]
}

# list the worst paths
foreach {delay kind} {max setup min hold} {
  say "worst $kind paths:"
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
  set paths [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
  foreach entry [lrange $paths 0 4] {
    say "  [describe [lindex $entry 1]]"
  }
}
set paths_file $out_dir/flat_${mode}_${corner}_paths.txt
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
}
set handle [open $paths_file w]
puts $handle $text
close $handle
say "wrote $paths_file"

# worst SRAM paths
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *]
judge [expr {[llength $srams] == [dict get $targets srams]}] "SRAM instances" "[llength $srams] of masters fakeram*" "[dict get $targets srams]"
if {[llength $srams] > 0} {
  set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
  # The timer frees the paths of one search at the next, so each is
  # described at once.
  foreach {delay kind} {max setup min hold} {
    foreach {direction option objects} [list into -to $sram_inputs from -from $srams] {
      set path [find_timing_paths -path_delay $delay $option $objects -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path] == 0} {
        say "SRAM $kind $direction: no timed path"
      } else {
        say "SRAM $kind $direction: [describe [lindex $path 0]]"
      }
    }
  }
}

# clock arrival at every register
# The SRAM clock pins are reported apart, because the macros may be clocked
# early on purpose.
say "insertion: late arrival of the rising clk edge at a register or SRAM clock pin, counted from the clk port with the SDC's driving cell"
say "skew: largest less smallest insertion over the group's registers, SRAM clock pins left out"
set sram_pins {}
foreach sram $srams {
  dict set sram_pins [get_full_name [get_pins -of_objects $sram -filter "is_register_clock == 1"]] 1
}
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
proc finite_arrivals {pins} {
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[finite $arrival]} {
      lappend found $arrival
    }
  }
  return $found
}
proc group_of {name} {
  global tiles
  set head [lindex [split $name /] 0]
  return [expr {$head in $tiles ? $head : "top"}]
}
set all_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $sram_pins $name]} {
    dict incr all_pins [group_of $name]
  }
}

# A pin that clk reaches without a rising edge, as through a clock gate
# whose Liberty has no rising arc in a mode, has an infinite arrival. It
# is counted apart and fails its group.
set arrivals {}
set sram_arrivals {}
set edgeless {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![finite $arrival]} {
    dict incr edgeless [expr {[dict exists $sram_pins $name] ? "srams" : [group_of $name]}]
  } elseif {[dict exists $sram_pins $name]} {
    dict set sram_arrivals $name $arrival
  } else {
    dict lappend arrivals [group_of $name] $arrival
  }
}
proc edgeless_count {group} {
  global edgeless
  return [expr {[dict exists $edgeless $group] ? [dict get $edgeless $group] : 0}]
}
set host_registers [llength [all_registers -clock axil_clk -clock_pins]]
say "registers on axil_clk: $host_registers"

# spread of one group's arrivals
proc spread {values} {
  if {[llength $values] == 0} {
    return {0 0 0}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}]]
}

# arrival at the port's own loads
set port_loads [get_pins -quiet -of_objects [get_nets -quiet clk] -filter "direction == input && is_hierarchical == 0"]
set port_arrivals [finite_arrivals $port_loads]
if {[llength $port_arrivals] > 0} {
  lassign [spread $port_arrivals] low high
  say [format "clk port net: %d loads, arrival %.1f to %.1f ps (driving cell and port wire)" [llength $port_arrivals] $low $high]
}

# insertion and skew of each tile
set insertion_max [dict get $targets insertion_max]
set tile_skew_max [dict get $targets tile_skew_max]
foreach tile $tiles {
  set values [expr {[dict exists $arrivals $tile] ? [dict get $arrivals $tile] : {}}]
  set total [expr {[dict exists $all_pins $tile] ? [dict get $all_pins $tile] : 0}]
  set missing [edgeless_count $tile]
  lassign [spread $values] low high skew
  set clocked "[llength $values] of $total registers on the rising clk edge"
  if {$missing > 0} {
    append clocked ", $missing without it"
  }
  set roots [get_pins -quiet -of_objects [get_nets -quiet $tile/clk] -filter "direction == input && is_hierarchical == 0"]
  set root_arrivals [finite_arrivals $roots]
  if {[llength $root_arrivals] > 0} {
    append clocked [format ", %.1f ps at the tile's root buffers" [lindex [spread $root_arrivals] 1]]
  }
  judge [expr {[llength $values] > 0 && [llength $values] == $total && $high <= $insertion_max}] \
    "insertion $tile" [format "%.1f to %.1f ps, %s" $low $high $clocked] "<= $insertion_max ps, every register"
  judge [expr {[llength $values] > 0 && $missing == 0 && $skew <= $tile_skew_max}] "skew $tile" \
    [format "%.1f ps over %d registers" $skew [llength $values]] "<= $tile_skew_max ps, every register"
}

# insertion of the top's own registers and the SRAMs
set values [expr {[dict exists $arrivals top] ? [dict get $arrivals top] : {}}]
set total [expr {[dict exists $all_pins top] ? [dict get $all_pins top] : 0}]
set missing [edgeless_count top]
set unclocked [expr {$total - [llength $values] - $missing - $host_registers}]
lassign [spread $values] low high
judge [expr {[llength $values] > 0 && $unclocked == 0 && $missing == 0 && $high <= $insertion_max}] "insertion top registers" \
  [format "%.1f to %.1f ps, %d on the rising clk edge, %d without it, %d unclocked" $low $high [llength $values] $missing $unclocked] \
  "<= $insertion_max ps, every register"
lassign [spread [dict values $sram_arrivals]] low high
judge [expr {[dict size $sram_arrivals] == [llength $srams] && [llength $srams] > 0 && $high <= $insertion_max}] \
  "insertion SRAMs (estimate)" [format "%.1f to %.1f ps, %d of %d clock pins on the rising clk edge" $low $high [dict size $sram_arrivals] [llength $srams]] \
  "<= $insertion_max ps"

# insertion of the host registers from the axil_clk port
# It is reported for the integration notes and not judged, because the
# paths between the two clocks are timed like any other.
set values [finite_arrivals [all_registers -clock axil_clk -clock_pins]]
lassign [spread $values] low high
say [format "insertion host registers: %.1f to %.1f ps, %d of %d registers on the rising axil_clk edge" \
  $low $high [llength $values] $host_registers]

# skew across the block
set block_skew_max [dict get $targets block_skew_max]
set missing [expr {[tcl::mathop::+ 0 {*}[dict values $edgeless]] - [edgeless_count srams]}]
lassign [spread [concat {*}[dict values $arrivals]]] low high skew
judge [expr {[dict size $arrivals] > 0 && $missing == 0 && $skew <= $block_skew_max}] "skew block" \
  [format "%.1f ps (%.1f to %.1f ps, tiles and top), %d registers without the rising edge" $skew $low $high $missing] \
  "<= $block_skew_max ps, every register"

# worst setup slack of each register-file read port
# Synthesis names each port's operand register after the port it drives
# (port0_data, from port0_data_q), so both names are matched.
set setup_min [dict get $targets setup_slack_min]
foreach tile $tiles {
  for {set port 0} {$port < 4} {incr port} {
    set registers [get_cells -quiet -filter "ref_name =~ SDF*" $tile/u_regfile/port${port}_data*]
    if {[llength $registers] == 0} {
      judge 0 "read port $port $tile" "no data registers found" ">= $setup_min ps"
      continue
    }
    set data_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
    set path [find_timing_paths -path_delay max -to $data_pins -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path] == 0} {
      judge 0 "read port $port $tile" "no timed path to [llength $registers] registers" ">= $setup_min ps"
      continue
    }
    set path [lindex $path 0]
    say "read port $port $tile: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    set slack [get_property $path slack]
    judge [expr {$slack >= $setup_min}] "read port $port $tile" [format "%.1f ps, %d registers" $slack [llength $registers]] ">= $setup_min ps"
  }
}

# SLVT share by level and for the whole design
set slvt_max [dict get $targets slvt_max]
lassign [vt_count [get_cells $first_tile/*]] tile_cells tile_slvt
lassign [vt_count [get_cells *]] top_cells top_slvt
set design_cells [expr {[llength $tiles] * $tile_cells + $top_cells}]
set design_slvt [expr {[llength $tiles] * $tile_slvt + $top_slvt}]
foreach {level slvt cells} [list tile $tile_slvt $tile_cells top $top_slvt $top_cells \
                                 "design, [llength $tiles] tiles and top" $design_slvt $design_cells] {
  if {$cells == 0} {
    judge 0 "SLVT $level" "no cells counted" "<= $slvt_max%"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  judge [expr {$share <= $slvt_max}] "SLVT $level" [format "%.1f%% (%d of %d cells)" $share $slvt $cells] "<= $slvt_max%"
}

finish "results, mode $mode, corner $corner"
