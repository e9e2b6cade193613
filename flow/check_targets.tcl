# Floorplan and scan target check

# The level comes from CHECK_LEVEL (cfr_tile or cfr_top) and the database
# from CHECK_DB. Each failed target is printed with its figure; the script
# exits with an error when any fails, or when something it needs is missing.
set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set failures 0
set passes 0

proc judge {ok name text} {
  global failures passes
  if {$ok} {
    puts "check: pass  $name: $text"
    incr passes
  } else {
    puts "check: FAIL  $name: $text"
    incr failures
  }
}

# targets from the specification
if {$level eq "cfr_tile"} {
  set top_layer M5
  set utilization_min 50.0
  set utilization_max 60.0
  set chain_count 2
  set place_script flow/tile/4_place.tcl
} elseif {$level eq "cfr_top"} {
  set top_layer M7
  set chain_count 17
  set place_script flow/top/4_place.tcl
  set channel_max 10.0
  set channel_count 24
} else {
  error "check: unknown level $level"
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check: $database holds no block"
}
set tech [[ord::get_db] getTech]
set top_routing_level [[$tech findLayer $top_layer] getRoutingLevel]

# read the die and core
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# shape of the outline
if {$level eq "cfr_tile"} {
  judge [expr {abs($die_width - $die_height) < 0.01}] outline [format "die %.2f by %.2f um, square" $die_width $die_height]
} else {
  set ratio [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  judge [expr {$ratio <= 1.25}] outline [format "die %.2f by %.2f um, aspect %.2f (at most 1.25)" $die_width $die_height $ratio]
}

# utilization of the tile's core
# Standard cells and taps over the core, as placed. The floorplan sizes the
# core at 52% of the synthesized area, and scan, taps and repair add to it.
# Fill and decap cells (CORE_SPACER) are left out, so that a routed and
# filled database reads the same: counted, they made the tile's final
# database 100.0%.
if {$level eq "cfr_tile"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  judge [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] utilization [format "%.1f%% of the core (%.0f to %.0f)" $utilization $utilization_min $utilization_max]
}

# pin sides and layers
set misplaced {}
set too_high {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_routing_level} {
          lappend too_high [$bterm getName]
        }
      }
    }
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$box getTechLayer] getRoutingLevel] > $top_routing_level} {
    lappend too_high $name
  }
  if {$y < 1.0} {
    set side south
  } elseif {$y > $die_height - 1.0} {
    set side north
  } elseif {$x < 1.0} {
    set side west
  } elseif {$x > $die_width - 1.0} {
    set side east
  } else {
    set side inside
  }
  if {$level eq "cfr_tile"} {
    set wanted south
    if {$layer ne "M5"} {
      lappend misplaced "$name ($layer)"
    }
  } elseif {[string match s_axis_* $name]} {
    set wanted west
  } elseif {[string match m_axis_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side, not $wanted)"
  }
  if {$name eq "clk"} {
    set offset [expr {abs($x - $die_width / 2)}]
    judge [expr {$offset < 5.0}] clock_pin [format "clk %.2f um from the middle of the south edge (at most 5)" $offset]
  }
}
judge [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] of $signal_pins signal pins off their side or layer [lrange $misplaced 0 4]"
judge [expr {[llength $too_high] == 0}] pin_layers "[llength $too_high] pins above $top_layer [lrange $too_high 0 4]"

# supply wiring layers
set high_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getRoutingLevel] > $top_routing_level} {
        incr high_wires
      }
    }
  }
}
judge [expr {$high_wires == 0}] supply_layers "$high_wires supply shapes above $top_layer"

# routing layers in the flow's settings
set handle [open $place_script]
set text [read $handle]
close $handle
if {[regexp -line {^set_routing_layers -signal (\S+)-(\S+)} $text -> bottom top]} {
  judge [expr {$top eq $top_layer}] routing_layers "signal routing $bottom to $top in $place_script (top layer $top_layer)"
} else {
  judge 0 routing_layers "no set_routing_layers line in $place_script"
}

# macros, orientation and keep-outs
if {$level eq "cfr_top"} {
  set orientations {}
  set tiles 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {$name eq "cfr_tile"} {
      incr tiles
      dict lappend orientations tile [$inst getOrient]
    } else {
      dict lappend orientations $name [$inst getOrient]
    }
  }
  judge [expr {$tiles == 16}] tiles "$tiles tiles placed (16)"
  set tile_orients [lsort -unique [dict get $orientations tile]]
  judge [expr {$tile_orients eq "R0"}] tile_orientation "tile orientations: $tile_orients (all R0, pins south)"
}

# channels between tiles
# A channel is the gap from a tile to its nearest tile to the east, or to
# the north, among the tiles that overlap it across that gap. A 4 by 4
# array has 12 channels along each axis.
if {$level eq "cfr_top"} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cfr_tile"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set widths {}
  foreach a $boxes {
    lassign $a a_left a_bottom a_right a_top
    set east ""
    set north ""
    foreach b $boxes {
      lassign $b b_left b_bottom b_right b_top
      if {$b_bottom < $a_top && $b_top > $a_bottom && $b_left >= $a_right} {
        set gap [expr {$b_left - $a_right}]
        if {$east eq "" || $gap < $east} {
          set east $gap
        }
      }
      if {$b_left < $a_right && $b_right > $a_left && $b_bottom >= $a_top} {
        set gap [expr {$b_bottom - $a_top}]
        if {$north eq "" || $gap < $north} {
          set north $gap
        }
      }
    }
    foreach gap [list $east $north] {
      if {$gap ne ""} {
        lappend widths [ord::dbu_to_microns $gap]
      }
    }
  }
  if {[llength $widths] == 0} {
    judge 0 channels "no channels between tiles found"
  } else {
    set widest [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    judge [expr {[llength $widths] == $channel_count && $widest <= $channel_max}] channels \
      [format "%d channels (%d expected), %.3f to %.3f um wide (at most %.1f)" [llength $widths] $channel_count $narrowest $widest $channel_max]
  }
}

# scan chains
# Walk each chain from its scan_in port through SI and QN to scan_out.
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
judge [expr {[llength $plain_flops] == 0}] full_scan "$scan_flops scan flops, [llength $plain_flops] flops without scan [lrange $plain_flops 0 2]"

# follow a chain link
# From a net, search through buffers for the next scan input (a scan flop's
# SI or a tile's scan_in) or the chain's scan_out net. Returns the kind of
# element found and the net that continues the chain.
proc next_link {start end_net} {
  set queue [list $start]
  set visited {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq $end_net} {
      return [list end NULL]
    }
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        return [list flop [[$inst findITerm QN] getNet]]
      }
      if {$master eq "cfr_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        return [list tile [[$inst findITerm "scan_out\[$index\]"] getNet]]
      }
      if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return [list none NULL]
}

set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL"} {
    judge 0 chain_$chain "scan_in\[$chain\] or scan_out\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set seen {}
  set ended 0
  while {$net ne "NULL"} {
    set step [next_link $net [$out getNet]]
    lassign $step kind next
    if {$kind eq "end"} {
      set ended 1
      break
    }
    if {$kind eq "none" || [dict exists $seen [$next getName]]} {
      break
    }
    incr length
    dict set seen [$next getName] 1
    set net $next
  }
  judge $ended chain_$chain "$length elements from scan_in\[$chain\], [expr {$ended ? "reaches" : "does not reach"}] scan_out\[$chain\]"
  lappend lengths $length
  incr chained $length
}
if {$level eq "cfr_tile"} {
  judge [expr {$chained == $scan_flops}] chains_cover "$chained of $scan_flops scan flops on the chains"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge [expr {$spread <= 1}] chain_balance "chain lengths $lengths"
}

puts "check: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
