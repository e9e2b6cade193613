# Straps at rail ends beside macros

# Where an M5 strap falls into a macro's halo, the rails beside the macro
# end far past their last strap and are fed from one side only, which gives
# the worst drop where clock buffers pile up at those ends. Each run of such
# rail ends gets a copy of the last strap pair, its vias and their landing
# shapes, moved by whole M3 and M5 track pitches (0.144 um) to about 2.5 um
# inside the end.

# Gives the new shapes as {x0 y0 x1 y1 layers} in database units.
proc add_rail_straps {block limit label} {
  set dbu [$block getDbUnitsPerMicron]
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
      error "$label: rail at y [expr {double($y) / $dbu}] from [expr {double($x0) / $dbu}] to [expr {double($x1) / $dbu}] um has no strap"
    }
    set xs [lsort -integer $xs]
    if {$x1 - [lindex $xs end] > $limit * $dbu} {
      dict lappend runs [list R $x1] [list $y [lindex $xs end]]
    }
    if {[lindex $xs 0] - $x0 > $limit * $dbu} {
      dict lappend runs [list L $x0] [list $y [lindex $xs 0]]
    }
  }
  set new_shapes {}
  set straps 0
  dict for {key ends} $runs {
    lassign $key side end_x
    if {[llength $ends] < 8} {
      puts "$label: [llength $ends] rails end at [expr {double($end_x) / $dbu}] um ($side), too few for a strap, left"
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
        error "$label: no strap shapes of $net_name beside [expr {double($source_x) / $dbu}] um"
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
    puts [format "$label: strap pair at %.3f um (%s end at %.3f um), rails %.2f to %.2f um, %d shapes" \
      [expr {double($source_x + $shift) / $dbu}] $side [expr {double($end_x) / $dbu}] \
      [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}] $copied]
  }
  puts "$label: $straps strap pairs"
  return $new_shapes
}
