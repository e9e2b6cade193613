# Pins of an abstract

# Name the die edge that a pin shape touches
proc pin_edge {box die} {
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

# Count the signal pins by edge and layer and the supply shapes by net
# A block without supply pins stops the script, because the SoC reaches the
# grid through them alone.
proc report_abstract_pins {label} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts [format "%s: die %.3f by %.3f um" $label \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

  set signal {}
  set supply {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
      error "$label: pin [$bterm getName] has no shape"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach box $boxes {
        set key "[$bterm getName] [[$box getTechLayer] getName]"
        dict lappend supply $key [ord::dbu_to_microns [expr {min([$box getDX], [$box getDY])}]]
      }
      continue
    }
    set box [lindex $boxes 0]
    dict incr signal "[pin_edge $box $die] [[$box getTechLayer] getName]"
  }

  dict for {key count} $signal {
    puts "$label: $count signal pins on the [lindex $key 0] edge, [lindex $key 1]"
  }
  if {[dict size $supply] == 0} {
    error "$label: no supply pins"
  }
  dict for {key widths} $supply {
    puts [format "%s: %s has %d pin shapes on %s, %.3f to %.3f um wide" $label \
      [lindex $key 0] [llength $widths] [lindex $key 1] \
      [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]]
  }
}
