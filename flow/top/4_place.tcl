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

# Put each SRAM's input registers beside its pins
# Each register is locked in free sites just outside the macro's halo, so
# that its wire to the pin stays a few microns long and the macro's early
# clock covers its hold.
set block [ord::get_db_block]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_by_y {}
foreach row [$block getRows] {
  dict lappend rows_by_y [lindex [$row getOrigin] 1] $row
}

# Free spans of a row between the given cell boxes, in database units
proc row_free {row boxes} {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach cell $boxes {
    lassign $cell cell_x0 cell_y0 cell_x1 cell_y1
    if {$cell_y1 <= [$box yMin] || $cell_y0 >= [$box yMax]} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span low high
      if {$cell_x1 <= $low || $cell_x0 >= $high} {
        lappend next $span
        continue
      }
      if {$cell_x0 > $low} {
        lappend next [list $low $cell_x0]
      }
      if {$cell_x1 < $high} {
        lappend next [list $cell_x1 $high]
      }
    }
    set spans $next
  }
  return $spans
}

set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set input_registers {}
set reach [ord::microns_to_dbu 14.0]
set row_steps 0
for {set step 1} {$step <= 20} {incr step} {
  lappend row_steps $step -$step
}
foreach macro [$block getInsts] {
  set macro_master [[$macro getMaster] getName]
  if {$macro_master ni [list $store_master $delay_master]} {
    continue
  }
  set macro_box [$macro getBBox]
  set prefix [regsub {u_macro$} [$macro getName] {}]

  # collect the registers and their pin heights
  set wanted {}
  set pin_x {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr_in|wd_in|we_in|ce_in)} $pin]} {
      continue
    }
    set found [input_register $iterm]
    if {$found eq {}} {
      error "place: [$macro getName]/$pin is not driven by a register"
    }
    set register [lindex $found 0]
    if {[string first $prefix [$register getName]] != 0} {
      error "place: [$macro getName]/$pin is driven by [$register getName], outside its wrapper"
    }
    set box [$iterm getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend wanted [list $register [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set pin_x [tcl::mathfunc::min {*}$pin_x]
  set east [expr {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])}]
  set edge [expr {$east ? [$macro_box xMax] : [$macro_box xMin]}]

  # keep the cell boxes within reach of the pin edge
  set boxes {}
  foreach cell $fixed_boxes {
    lassign $cell cell_x0 cell_y0 cell_x1 cell_y1
    if {$cell_x1 >= $edge - 2 * $reach && $cell_x0 <= $edge + 2 * $reach} {
      lappend boxes $cell
    }
  }

  # fill rows outward from the halo, nearest row first
  foreach entry [lsort -integer -index 1 $wanted] {
    lassign $entry register pin_y
    set width [[$register getMaster] getWidth]
    set home [expr {($pin_y - [$macro_box yMin]) / $row_height}]
    set done 0
    foreach step $row_steps {
      set y [expr {[$macro_box yMin] + ($home + $step) * $row_height}]
      if {$y < [$macro_box yMin] || $y + $row_height > [$macro_box yMax] || ![dict exists $rows_by_y $y]} {
        continue
      }
      foreach row [dict get $rows_by_y $y] {
        set row_x0 [[$row getBBox] xMin]
        foreach span [row_free $row $boxes] {
          lassign $span low high
          if {$east} {
            set x $low
            if {$x < $edge || $x - $edge > $reach || $x + $width > $high} {
              continue
            }
          } else {
            set x [expr {$high - $width}]
            set x [expr {$x - ($x - $row_x0) % $site_width}]
            if {$x + $width > $edge || $edge - $x - $width > $reach || $x < $low} {
              continue
            }
          }
          $register setOrient [$row getOrient]
          $register setLocation $x $y
          $register setPlacementStatus LOCKED
          lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
          set done 1
          break
        }
        if {$done} {
          break
        }
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      error "place: no site beside [$macro getName] for [$register getName]"
    }
    lappend input_registers $register
  }
  puts "place: [llength $wanted] input registers beside [$macro getName]"
}
puts "place: [llength $input_registers] SRAM input registers locked beside their pins"

# Place for timing
# The bins are set to about 2 um a side, because the default grid diverges
# on a die that is mostly macros.
global_placement -timing_driven -routability_driven -density 0.6 -bin_grid_count 256
estimate_parasitics -placement
puts "place: after global placement"
report_worst_slack -max
report_tns

# Bring down the cells left above the spine
# The placer pulls bus pipe logic and its repeaters towards the tile pins,
# up to a row of tiles above the spine. That is too far for the legalizer to
# search, so each such cell is dropped straight down into the spine's top
# band first.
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

# Release the SRAM input registers for later legalization
foreach inst $input_registers {
  $inst setPlacementStatus PLACED
}

write_db $top_build/4_place.odb
puts "place: wrote $top_build/4_place.odb"
