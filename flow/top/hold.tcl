# Hold repair by hand

# The mean place (um) of a list of pins, {x y}
proc pin_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + [ord::dbu_to_microns $pin_x] / [llength $pins]}]
    set y [expr {$y + [ord::dbu_to_microns $pin_y] / [llength $pins]}]
  }
  return [list $x $y]
}

# mend the hold misses that repair leaves (RSZ-0064)
# Each round takes the register pins still missing hold at FF by less than
# the limit (ps) and gives each a delay cell ahead of it, where its setup
# slack at SS keeps at least room (ps) past the cell's own delay. Pins on
# one net share one cell, so a port or register that feeds many registers
# gets one cell and not one for each. The cell is the
# smallest of a buffer and the hold cells HB2 to HB4 that covers the miss
# and fits every pin's room, and a shared cell with more than four loads is
# a buffer, since the hold cells drive weakly. The delays (ps) are each
# cell's fast rise at FF and its slow fall at SS, at a load of about 2 fF. New cells and nets are named from prefix.
set hold_cells {
  BUFx2_ASAP7_75t_R 15.0 35.0
  HB2xp67_ASAP7_75t_R 20.0 60.0
  HB3xp67_ASAP7_75t_R 28.0 85.0
  HB4xp67_ASAP7_75t_R 36.0 115.0
}

# The places in hold_cells of the cell that covers a miss (ps) and of the
# largest cell that fits a setup slack (ps), -1 where none fits
proc hold_cell_range {miss setup room} {
  global hold_cells
  set needed -1
  set allowed -1
  set index 0
  foreach {cell fast slow} $hold_cells {
    if {$setup >= $room + $slow} {
      set allowed $index
    }
    if {$needed < 0 && $fast >= $miss} {
      set needed $index
    }
    incr index
  }
  if {$needed < 0} {
    set needed [expr {$index - 1}]
  }
  return [list $needed $allowed]
}

proc mend_hold {prefix rounds {limit 0.0} {room 60.0}} {
  global hold_cells
  set added 0
  set fixed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -corner FF -path_delay min -sort_by_slack \
      -group_path_count 2000 -endpoint_path_count 1 -slack_max $limit]
    # Each search frees the paths of the one before, so the endpoints are
    # read out first.
    set misses [lmap path $paths {list [get_property $path endpoint] [get_property $path slack]}]
    set groups [dict create]
    foreach miss $misses {
      lassign $miss pin slack
      if {[$pin is_top_level_port]} {
        puts "hold: [get_full_name $pin] is a port, left"
        continue
      }
      set setup [find_timing_paths -corner SS -path_delay max -to $pin]
      set setup_slack [expr {[llength $setup] > 0 ? [get_property [lindex $setup 0] slack] : 1e6}]
      lassign [hold_cell_range [expr {$limit - $slack}] $setup_slack $room] needed allowed
      if {$allowed < 0} {
        puts [format "hold: %s left, setup slack %.1f ps" [get_full_name $pin] $setup_slack]
        continue
      }
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $needed $allowed]
    }
    if {[dict size $groups] == 0} {
      break
    }
    dict for {net members} $groups {
      set pins [lmap member $members {lindex $member 0}]
      set needed [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
      set allowed [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
      if {[llength $pins] > 4} {
        set allowed 0
      }
      set cell [lindex $hold_cells [expr {3 * min($needed, $allowed)}]]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [pin_centre $pins] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_${added}_net
      incr added
      incr fixed [llength $pins]
    }
    puts "hold: round $round, [dict size $groups] cells for [llength $misses] pins"
  }
  puts "hold: $added cells put by hand for $fixed pin misses"
}
