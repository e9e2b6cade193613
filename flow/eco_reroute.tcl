# ECO legalization and reroute for both levels

# Signal nets of one instance
proc eco_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Destroy the wires of the nets to reroute and return how many there are
# A net is rerouted when one of its cells is new, resized or moved, or
# stands within margin um of such a cell, because a changed cell can take
# the access point of a neighbour's pin (DRT-1231). The before dict holds
# each instance's master and location from before the changes.
proc eco_destroy_wires {block before {margin 1.0}} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($margin * $dbu)}]
  set bin [expr {4 * $dbu}]

  # changed cells, and every placed cell by 4 um bins
  set changed {}
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins "$bx,$by" $inst
      }
    }
  }

  # nets of the changed cells and of their neighbours
  set touched [dict create]
  set neighbours [dict create]
  foreach inst $changed {
    foreach net [eco_signal_nets $inst] {
      dict set touched [$net getName] $net
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx,$by"]} {
          continue
        }
        foreach other [dict get $bins "$bx,$by"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 ||
              [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
          }
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
  dict for {name other} $neighbours {
    foreach net [eco_signal_nets $other] {
      dict set touched [$net getName] $net
    }
  }

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] cells new, resized or moved, [dict size $neighbours] cells beside them, [dict size $touched] nets to reroute"
  return [dict size $touched]
}

# Legalize with every unchanged cell locked, so that only new and resized
# cells move. An old cell shifted aside can land where the router finds no
# access point for its pins (DRT-1231). Fixed cells stay as they are.
proc eco_legalize {block before {displacement 100}} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement [list $displacement $displacement]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: legalized with [llength $locked] unchanged cells locked"
}

# Detailed route, and again after a pin without access point
# The router can stop with DRT-1231 on a pin of a net that it was not asked
# to reroute, even where pin access alone finds points for every pin. The
# nets on that pin's cell then lose their wires and the route runs again,
# at most four times. args go to detailed_route.
proc eco_detailed_route {block args} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      # The router ends without error however many violations are left, so
      # the count of its last iteration decides.
      set counts [regexp -all -inline {Number of violations = (\d+)} $log]
      if {[llength $counts] == 0} {
        error "eco: detailed route ended without a violation count"
      }
      set left [lindex $counts end]
      if {$left > 0} {
        error "eco: detailed route ended with $left violations"
      }
      puts "eco: detailed route done at attempt $attempt, 0 violations"
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error "eco: detailed route stopped: $message"
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set destroyed 0
      foreach net [eco_signal_nets $inst] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr destroyed
        }
      }
      puts "eco: attempt $attempt stopped at $pin, $destroyed wires of [$inst getName] destroyed"
    }
  }
  error "eco: detailed route still stopped after four attempts"
}
