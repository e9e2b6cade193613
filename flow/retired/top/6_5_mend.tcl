# Top mend on the routed, repaired database

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. eco_reroute.tcl]

# margins (ps, percent, um)
set hold_margin 12.0
set hold_setup_room 30.0
set setup_margin 20.0
set clock_slew_limit 60.0
set clock_slew_target 55.0
set slew_margin 3
set cap_margin 5
set dead_end_limit 8.1

read_db $top_build/6_4_swap.odb
read_top_liberty {SS TT FF}
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $top_root/constraints/cfr_top.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_top_dont_use
set_max_transition 320 [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7

# Read the same SPEF into every corner
# The kit has one set of extraction rules, and the SPEF is extracted in a
# session of its own.
foreach corner {SS TT FF} {
  read_spef -corner $corner $top_build/6_4_swap.spef
}

proc mend_report {label} {
  puts "mend: $label"
  foreach corner {SS FF} {
    report_checks -corner $corner -path_delay max -format end -group_path_count 5 -digits 1
    report_checks -corner $corner -path_delay min -format end -group_path_count 5 -digits 1
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
}

# Pins over a slew limit at one corner, read from the violator report
proc slew_violators {corner} {
  utl::teeStringBegin
  report_check_types -corner $corner -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      regsub -all {([][])} $name {\\\1} escaped
      set pin [get_pins -quiet $escaped]
    }
    if {$pin eq ""} {
      error "mend: slew violator $name not found"
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0 && [regexp {VIOLATED} $text]} {
    error "mend: no slew violator read from the report"
  }
  return $pins
}

mend_report "before"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slow down the launchers of tile inputs short of hold margin
# The launch register of each tile input under the margin at FF goes one
# flavour slower (SL to L, L to R), for about 8 ps more clock-to-output and
# no new wire. The margin covers the gap between the tile's timing views and
# flat timing. The swap is undone where setup from or into the register
# would fall under the room at SS, or hold into it under zero at FF.
proc slower_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
    return [expr {$flavour eq "SL" ? "${base}L" : "${base}R"}]
  }
  return ""
}

proc worst_slack {corner side args} {
  set paths [find_timing_paths -corner $corner -path_delay $side {*}$args]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set paths [find_timing_paths -corner FF -path_delay min -sort_by_slack \
  -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin]
set pairs [lmap path $paths {list [get_property $path endpoint] [get_property $path startpoint]}]
set launchers [dict create]
set tile_pins 0
foreach pair $pairs {
  lassign $pair endpoint startpoint
  if {[$endpoint is_top_level_port] || [$startpoint is_top_level_port]} {
    continue
  }
  if {[get_property [get_cells -of_objects $endpoint] ref_name] ne "cfr_tile"} {
    continue
  }
  incr tile_pins
  set cell [get_cells -of_objects $startpoint]
  if {[string match SDF* [get_property $cell ref_name]]} {
    dict set launchers [get_full_name $cell] 1
  }
}
set swapped 0
set kept 0
foreach name [dict keys $launchers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set slower [slower_flavour $master]
  if {$slower eq ""} {
    incr kept
    continue
  }
  replace_cell $cell $slower
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set setup_from [worst_slack SS max -through $outputs]
  set setup_into [worst_slack SS max -to $cell]
  set hold_into [worst_slack FF min -to $cell]
  if {$setup_from < $hold_setup_room || $setup_into < $hold_setup_room || $hold_into < 0} {
    replace_cell $cell $master
    puts [format "mend: %s kept %s (setup from %.1f, into %.1f, hold into %.1f ps)" $name $master $setup_from $setup_into $hold_into]
    incr kept
    continue
  }
  incr swapped
}
puts "mend: $tile_pins tile input pins under $hold_margin ps of hold at FF, [dict size $launchers] launch registers, $swapped one flavour slower, $kept kept"

# Speed up the paths out of the tiles short of setup margin
# Flat timing reads the paths from a tile's registers to the top's worse
# than the tile's timing view does, most of all on the column buses from
# the top row. The top's cells on each such path under the margin at SS go
# one flavour faster (R to L, L to SL), a round at a time, and registers,
# clock gates and clock buffers keep theirs. A path whose endpoint would
# then miss hold at FF gets its cells back.
proc faster_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
    return [expr {$flavour eq "R" ? "${base}L" : "${base}SL"}]
  }
  return ""
}

set faster 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -corner SS -path_delay max -sort_by_slack \
    -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin]
  set groups {}
  foreach path $paths {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port] || [get_property [get_cells -of_objects $start] ref_name] ne "cfr_tile"} {
      continue
    }
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|ICG|DFF|DHL|DLL|cfr_tile)} $master] || [regexp {^clk|^clkbuf} [get_full_name $cell]]} {
        continue
      }
      if {[faster_flavour $master] ne ""} {
        dict set cells [get_full_name $cell] $master
      }
    }
    lappend groups [list [get_property $path endpoint] $cells]
  }
  set changed 0
  foreach group $groups {
    lassign $group endpoint cells
    dict for {name master} $cells {
      set now [get_property [get_cells $name] ref_name]
      if {$now eq $master} {
        replace_cell [get_cells $name] [faster_flavour $master]
      }
    }
    if {[worst_slack FF min -to $endpoint] < 0} {
      dict for {name master} $cells {
        replace_cell [get_cells $name] $master
      }
      puts "mend: [get_full_name $endpoint] would miss hold at FF, its cells kept"
      continue
    }
    incr changed [dict size $cells]
  }
  puts "mend: setup round $round, [llength $groups] paths from the tiles under $setup_margin ps at SS, $changed cells one flavour faster"
  incr faster $changed
  if {$changed == 0} {
    break
  }
}
puts "mend: $faster cells on paths from the tiles one flavour faster"

# Note every cell after the swaps
# The swaps need no new wire, so only what changes from here on is placed
# and rerouted.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Split the clock leaves over the slew limit at TT
# A leaf net that spans a macro reaches its far sinks through a long wire.
# Its sinks are split in two groups about the farthest sink, and the far
# group gets a buffer of the leaf driver's master, driven from the leaf
# driver's input and placed at the group's centre, so the tree keeps its
# depth. OpenSTA does not check its -clock_path limit at register clock
# pins, so each pin's slew is read from report_slews.
proc clock_pins_over {corner limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    utl::redirectStringBegin
    report_slews -corner $corner $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "mend: no slew read for [get_full_name $pin]: $text"
    }
    if {max($rise, $fall) > $limit} {
      lappend over $pin
    }
  }
  return $over
}

set split 0
set split_nets {}
set leaf_nets [dict create]
set over [clock_pins_over TT $clock_slew_target]
puts "mend: [llength $over] register clock pins over $clock_slew_target ps of slew at TT"
foreach pin $over {
  set db_net [[sta::sta_to_db_pin $pin] getNet]
  dict set leaf_nets [$db_net getName] $db_net
}
dict for {name db_net} $leaf_nets {
  set driver ""
  set sinks {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 2} {
    puts "mend: $name has no buffer driving two sinks or more, left"
    continue
  }
  set driver_inst [$driver getInst]
  set input_net [[$driver_inst findITerm A] getNet]
  lassign [$driver getAvgXY] found dx dy
  # farthest sink, then each sink to the nearer of driver and farthest sink
  set far ""
  set far_distance -1
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far $iterm
      set fx $x
      set fy $y
    }
  }
  set group {}
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $fx) + abs($y - $fy) < abs($x - $dx) + abs($y - $dy)} {
      lappend group $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $group] == 0 || [llength $group] == [llength $sinks]} {
    puts "mend: $name cannot be split, left"
    continue
  }
  set master [$driver_inst getMaster]
  set buffer [odb::dbInst_create $block $master mend_clk_$split]
  set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $group]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block mend_clk_${split}_net]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $new_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $new_net
  }
  puts [format "mend: %s split, %d of %d sinks to mend_clk_%d (%s) at (%.1f, %.1f)" $name \
    [llength $group] [llength $sinks] $split [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend split_nets $db_net
  incr split
}
puts "mend: $split clock leaf nets split"

# Repair slew and capacitance with a margin
# The detailed route leaves a few pins just over the limits that the
# earlier repair met on its global route.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
eco_legalize $block $before
# Mend the hold that the new buffers take
mend_hold mend_hold 4 0.0 30.0
eco_legalize $block $before
check_placement -verbose
mend_report "after swaps, clock splits and repair_design"

# Add straps where rails end far from their last strap
# Where an M5 strap falls into a macro's halo, the rails beside the macro
# end far past their last strap and are fed from one side only, which gives
# the worst drop where clock buffers pile up at those ends. Each run of such
# rail ends gets a copy of the last strap pair, its vias and their landing
# shapes, moved by whole M3 and M5 track pitches (0.144 um) to about 2.5 um
# inside the end. Signal nets on the new shapes are rerouted with the rest.
set pitch [expr {round(0.144 * $dbu)}]
set rail_vias [dict create]
set rail_segments {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[string match VIA23* [$via getName]]} {
          dict lappend rail_vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDY] < $dbu / 10} {
        lappend rail_segments [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
}
# Group the rail ends by side and end x
set runs [dict create]
foreach segment $rail_segments {
  lassign $segment y x0 x1
  if {![dict exists $rail_vias $y]} {
    continue
  }
  set xs {}
  foreach x [dict get $rail_vias $y] {
    if {$x >= $x0 && $x <= $x1} {
      lappend xs $x
    }
  }
  if {[llength $xs] == 0} {
    error "mend: rail at y [expr {double($y) / $dbu}] from [expr {double($x0) / $dbu}] to [expr {double($x1) / $dbu}] um has no strap"
  }
  set xs [lsort -integer $xs]
  if {$x1 - [lindex $xs end] > $dead_end_limit * $dbu} {
    dict lappend runs [list R $x1] [list $y [lindex $xs end]]
  }
  if {[lindex $xs 0] - $x0 > $dead_end_limit * $dbu} {
    dict lappend runs [list L $x0] [list $y [lindex $xs 0]]
  }
}
set new_shapes {}
set straps 0
dict for {key ends} $runs {
  lassign $key side end_x
  if {[llength $ends] < 8} {
    puts "mend: [llength $ends] rails end at [expr {double($end_x) / $dbu}] um ($side), too few for a strap, left"
    continue
  }
  set ys [lsort -integer [lmap end $ends {lindex $end 0}]]
  set y_low [lindex $ys 0]
  set y_high [lindex $ys end]
  set source_x [lindex [lindex $ends 0] 1]
  set target [expr {$side eq "R" ? $end_x - round(2.5 * $dbu) : $end_x + round(2.5 * $dbu)}]
  set shift [expr {round(double($target - $source_x) / $pitch) * $pitch}]
  # copy every VDD and VSS shape within 0.4 um of the source strap pair
  set window_low [expr {$source_x - round(0.4 * $dbu)}]
  set window_high [expr {$source_x + round(0.4 * $dbu)}]
  set copied 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $window_low || [$box xMax] > $window_high} {
          continue
        }
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          if {$centre_y < $y_low || $centre_y > $y_high} {
            continue
          }
          set via [$box getTechVia]
          set block_via "NULL"
          if {$via eq "NULL"} {
            set block_via [$box getBlockVia]
          }
          set origin [$box getViaXY]
          lappend shapes [list via $via $block_via [expr {[lindex $origin 0] + $shift}] [lindex $origin 1] \
            [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]]
        } else {
          set low [expr {max([$box yMin], $y_low - round(0.2 * $dbu))}]
          set high [expr {min([$box yMax], $y_high + round(0.2 * $dbu))}]
          if {$low >= $high} {
            continue
          }
          lappend shapes [list box [$box getTechLayer] {} [expr {[$box xMin] + $shift}] $low \
            [expr {[$box xMax] + $shift}] $high {} {} [$box getWireShapeType]]
        }
      }
    }
    if {[llength $shapes] == 0} {
      error "mend: no strap shapes of $net_name beside [expr {double($source_x) / $dbu}] um"
    }
    set new_swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      lassign $shape kind what block_via x0 y0 x1 y1 x2 y2 type
      if {$kind eq "via"} {
        set via [expr {$what ne "NULL" ? $what : $block_via}]
        odb::dbSBox_create $new_swire $via $x0 $y0 $type
        lappend new_shapes [list $x1 $y1 $x2 $y2 [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]]
      } else {
        odb::dbSBox_create $new_swire $what $x0 $y0 $x1 $y1 $type
        lappend new_shapes [list $x0 $y0 $x1 $y1 [list [$what getName]]]
      }
      incr copied
    }
  }
  incr straps
  puts [format "mend: strap pair at %.3f um (%s end at %.3f um), rails %.2f to %.2f um, %d shapes" \
    [expr {double($source_x + $shift) / $dbu}] $side [expr {double($end_x) / $dbu}] \
    [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}] $copied]
}
puts "mend: $straps strap pairs"

# Find signal nets with a wire on or beside a new shape on a shared layer
proc shape_layers {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$shape getTechLayer] getName]]
}

proc nets_on_shapes {block shapes reach} {
  set hit [dict create]
  if {[llength $shapes] == 0} {
    return $hit
  }
  set boxes {}
  set low_x 1e12
  set low_y 1e12
  set high_x -1e12
  set high_y -1e12
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1 layers
    lappend boxes [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}] $layers]
    set low_x [expr {min($low_x, $x0 - $reach)}]
    set low_y [expr {min($low_y, $y0 - $reach)}]
    set high_x [expr {max($high_x, $x1 + $reach)}]
    set high_y [expr {max($high_y, $y1 + $reach)}]
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    set found 0
    while {!$found && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {$x1 < $low_x || $x0 > $high_x || $y1 < $low_y || $y0 > $high_y} {
          continue
        }
        set layers {}
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1 box_layers
          if {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} {
            if {$layers eq {}} {
              set layers [shape_layers $shape]
            }
            foreach layer $layers {
              if {$layer in $box_layers} {
                set found 1
              }
            }
            if {$found} {
              break
            }
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {$found} {
      dict set hit [$net getName] $net
    }
  }
  return $hit
}

set strap_nets [nets_on_shapes $block $new_shapes [expr {round(0.05 * $dbu)}]]
dict for {name net} $strap_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "mend: [dict size $strap_nets] signal nets on the new straps lose their wires"

# Unroute the split leaf nets, whose wires still reach the moved sinks
foreach net $split_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# reroute every net on a new, resized or moved cell, or on a cell beside one
eco_destroy_wires $block $before
global_route -end_incremental -verbose
eco_detailed_route $block -output_drc $top_build/reports/6_5_mend_drc.rpt -verbose 1
check_antennas -report_file $top_build/reports/6_5_mend_antennas.rpt

# fill again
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

write_db $top_build/6_5_mend.odb
puts "mend: wrote $top_build/6_5_mend.odb"
