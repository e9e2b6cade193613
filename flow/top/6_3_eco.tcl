# Top ECO on the routed database

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] .. eco_reroute.tcl]

# input and output databases, 6_route and 6_3_eco unless ECO_IN and ECO_OUT
# name a later round (see flow/top/top.mk)
set eco_in 6_route
set eco_out 6_3_eco
if {[info exists ::env(ECO_IN)]} {
  set eco_in $::env(ECO_IN)
}
if {[info exists ::env(ECO_OUT)]} {
  set eco_out $::env(ECO_OUT)
}

# TOP_ECO = 0 leaves the repairs out (see flow/top/top.mk)
if {[info exists ::env(TOP_ECO)] && $::env(TOP_ECO) eq "0"} {
  file copy -force $top_build/$eco_in.odb $top_build/$eco_out.odb
  puts "eco: left out (TOP_ECO=0), copied $top_build/$eco_in.odb to $top_build/$eco_out.odb unrepaired"
  exit
}

# TOP_ECO = swap makes only the threshold-voltage swaps below, which need
# no new wire, and writes the database with whatever misses they leave
set swap_only [expr {[info exists ::env(TOP_ECO)] && $::env(TOP_ECO) eq "swap"}]

read_db $top_build/$eco_in.odb
read_top_liberty {SS FF}
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $top_root/constraints/cfr_top.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_top_dont_use
set_max_transition 320 [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7

# read the routed wires' parasitics, extracted in a session of their own
# Extraction drops the router's patch wires from the database, so it never
# runs in a session that writes one. The kit has one set of rules, so both
# corners read the same SPEF.
read_spef -corner SS $top_build/$eco_in.spef
read_spef -corner FF $top_build/$eco_in.spef
proc eco_report {label} {
  puts "eco: $label"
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
eco_report "before repair"

# pass the routed database on unchanged when there is nothing to mend
# An ECO that changes nothing still reruns the router's first passes over
# the whole top, so it is left out when setup, hold, slew and capacitance
# all pass on the extracted wires.
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: $setup_misses setup, $hold_misses hold, $slew_misses slew and $cap_misses capacitance violations"
if {$setup_misses + $hold_misses + $slew_misses + $cap_misses == 0} {
  file copy -force $top_build/$eco_in.odb $top_build/$eco_out.odb
  puts "eco: nothing to repair, copied $top_build/$eco_in.odb to $top_build/$eco_out.odb"
  exit
}

# mend setup alone by threshold-voltage swaps
# ASAP7's L, R and SL cells of one function and drive share their outline
# and pin shapes, so a swap needs no new wire and no legalization. When
# setup is the only miss, the cells of the failing paths go one flavour
# faster (R to L, L to SL), a round at a time. If setup then passes with
# hold, slew and capacitance still clean, the database is written without a
# reroute, and otherwise the full repair below follows. Clock-tree cells,
# registers and clock gates keep their flavour.
proc faster_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
    return [expr {$flavour eq "R" ? "${base}L" : "${base}SL"}]
  }
  return ""
}

proc swap_setup_paths {rounds} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -corner SS -path_delay max -sort_by_slack \
      -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0]
    if {[llength $paths] == 0} {
      break
    }
    set cells {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(SDF|ICG|DFF|DHL|DLL)} $master] || [regexp {^clk|^clkbuf} [get_full_name $cell]]} {
          continue
        }
        if {[faster_flavour $master] ne ""} {
          dict set cells [get_full_name $cell] $master
        }
      }
    }
    if {[dict size $cells] == 0} {
      puts "eco: no cell left to swap on [llength $paths] failing paths"
      break
    }
    dict for {name master} $cells {
      replace_cell [get_cells $name] [faster_flavour $master]
      incr swapped
    }
    puts "eco: swap round $round, [llength $paths] failing endpoints, [dict size $cells] cells one flavour faster"
  }
  return $swapped
}

# Move the drivers of nets over the slew limit one flavour faster
# This reaches the clock nets too, which repair_design leaves alone.
proc swap_slew_drivers {rounds} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers {}
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set names [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text]
    if {[llength $names] == 0 && [sta::max_slew_violation_count] > 0} {
      error "eco: no slew violator read from the report"
    }
    foreach {line name} $names {
      regsub -all {([][])} $name {\\\1} escaped
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_pins -quiet $escaped]
      }
      set nets {}
      foreach pin $pin {
        lappend nets {*}[get_nets -quiet -of_objects $pin]
      }
      # A violator at an output port is named by the port, whose net has its name.
      if {$pin eq ""} {
        foreach candidate [list $name $escaped] {
          if {[get_ports -quiet $candidate] ne ""} {
            set nets [get_nets -quiet $candidate]
            break
          }
        }
      }
      if {[llength $nets] == 0} {
        error "eco: slew violator $name not found"
      }
      foreach net $nets {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set cell [get_cells -of_objects $driver]
          set master [get_property $cell ref_name]
          if {[faster_flavour $master] ne ""} {
            dict set drivers [get_full_name $cell] $master
          }
        }
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {name master} $drivers {
      replace_cell [get_cells $name] [faster_flavour $master]
      incr swapped
    }
    puts "eco: slew round $round, [dict size $drivers] drivers one flavour faster"
  }
  return $swapped
}

if {$slew_misses > 0} {
  set swapped [swap_slew_drivers 2]
  set slew_misses [sta::max_slew_violation_count]
  set setup_misses [sta::endpoint_violation_count max]
  set hold_misses [sta::endpoint_violation_count min]
  puts "eco: after $swapped driver swaps, $setup_misses setup, $hold_misses hold, $slew_misses slew violations"
}

if {$setup_misses > 0 && ($swap_only || $hold_misses + $slew_misses + $cap_misses == 0)} {
  set swapped [swap_setup_paths 6]
  set setup_left [sta::endpoint_violation_count max]
  set hold_left [sta::endpoint_violation_count min]
  set slew_left [sta::max_slew_violation_count]
  set cap_left [sta::max_capacitance_violation_count]
  puts "eco: after $swapped swaps, $setup_left setup, $hold_left hold, $slew_left slew and $cap_left capacitance violations"
  eco_report "after threshold-voltage swaps"
  if {$swap_only || $setup_left + $hold_left + $slew_left + $cap_left == 0} {
    write_db $top_build/$eco_out.odb
    puts "eco: wrote $top_build/$eco_out.odb with $swapped threshold-voltage swaps and no new wire"
    exit
  }
  # The swaps stay, and the full repair below takes the rest.
  puts "eco: threshold-voltage swaps left violations, so the full repair runs"
}

if {$swap_only || $setup_misses + $hold_misses + $slew_misses + $cap_misses == 0} {
  eco_report "after threshold-voltage swaps"
  write_db $top_build/$eco_out.odb
  puts "eco: wrote $top_build/$eco_out.odb with threshold-voltage swaps alone and no new wire"
  exit
}

# move a clock gate's delay buffer ahead of the gate
# The clock tree stage can leave a delay buffer right after a clock gate.
# The gate then takes its clock early, at the end of a long tree net with a
# slow ramp that lengthens its setup time, while its enable comes late.
# Moved ahead of the gate, the buffer drives the gate's clock pin alone: the
# gate takes its clock one buffer later and with a sharp ramp, and its
# registers keep about the same arrival. This is done for each gate whose
# enable has less than margin ps of setup slack at SS (the slack of a net
# changed by the repairs is optimistic until the reroute) and whose output
# drives one small buffer
# (x2 to x4) alone. A gate that drives the root buffer of its tree keeps
# it, since the gate could not drive the tree's first level itself. No
# cell is added, resized or moved; three pins change nets.
proc hoist_gate_buffers {margin} {
  set hoisted 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set ena_slack 1e6
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "ENA"} {
        set ena_slack [get_property $pin slack_max]
      }
    }
    if {$ena_slack >= $margin} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set clk_iterm [$inst findITerm CLK]
    set gclk_net [[$inst findITerm GCLK] getNet]
    set clock_net [$clk_iterm getNet]
    set loads {}
    foreach iterm [$gclk_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$gclk_net getBTerms]] > 0} {
      puts [format "eco: gate %s has %.1f ps of setup slack and drives %d pins, left" [$inst getName] $ena_slack [llength $loads]]
      continue
    }
    set buffer_in [lindex $loads 0]
    set buffer [$buffer_in getInst]
    if {![regexp {^BUFx[234]_} [[$buffer getMaster] getName]]} {
      puts [format "eco: gate %s has %.1f ps of setup slack and drives %s, left" [$inst getName] $ena_slack [[$buffer getMaster] getName]]
      continue
    }
    set buffer_net [[$buffer findITerm Y] getNet]
    # before: clock net -> gate -> gated net -> buffer -> buffer net -> tree
    # after:  clock net -> buffer -> buffer net -> gate -> gated net -> tree
    foreach iterm [$buffer_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $gclk_net
      }
    }
    $buffer_in disconnect
    $buffer_in connect $clock_net
    $clk_iterm disconnect
    $clk_iterm connect $buffer_net
    puts [format "eco: gate %s has %.1f ps of setup slack, its buffer %s moved ahead of it" [$inst getName] $ena_slack [$buffer getName]]
    incr hoisted
  }
  return $hoisted
}

# the stages of the failing setup paths
# Returns {pin wire slew} for each cell input on the worst path to each
# endpoint that misses setup at SS: the pin, the time (ps) from the driver's
# output to it, and its ramp (ps).
proc failing_path_stages {} {
  set stages {}
  set paths [find_timing_paths -corner SS -path_delay max -sort_by_slack \
    -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0]
  foreach path $paths {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
        lappend stages [list $pin [expr {$arrival - $previous}] [get_property $pin slew_max]]
      }
      set previous $arrival
    }
  }
  return $stages
}

# the nets that slow the failing setup paths
# A net is taken when it lies on the worst path to an endpoint that misses
# setup at SS and its wire takes more than wire_limit ps or its load pin's
# ramp exceeds slew_limit ps, or when a pin on it exceeds the slew or
# capacitance limit.
# Most are long wires from small drivers, which come out of extraction
# slower than the global route's estimate. Clock nets are left.
proc slow_nets {wire_limit slew_limit} {
  set nets [dict create]
  set found {}
  foreach stage [failing_path_stages] {
    lassign $stage pin wire slew
    if {$wire > $wire_limit || $slew > $slew_limit} {
      lappend found [get_nets -of_objects $pin]
    }
  }
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    regsub -all {([][])} $name {\\\1} escaped
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet $escaped]
    }
    foreach one $pin {
      lappend found [get_nets -of_objects $one]
    }
  }
  foreach net $found {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^(clk|leaf_delay|gate_balance)} [get_full_name $cell]] || [regexp {^ICG} [get_property $cell ref_name]]} {
      continue
    }
    dict set nets [get_full_name $net] [list $net $driver $cell]
  }
  return $nets
}

# drive the slow nets harder
# A buffer or inverter driver under x12 (x8 for inverters) grows to that
# size in its own flavour. Any other driver, a gate or a register, gets a
# BUFx12f of the SL flavour beside it that drives the whole net. Grown
# cells move aside in the legalization that follows.
proc drive_slow_nets {nets} {
  set grown 0
  set added 0
  dict for {name entry} $nets {
    lassign $entry net driver cell
    set master [get_property $cell ref_name]
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
      if {$drive < 12} {
        replace_cell $cell BUFx12f_ASAP7_75t_$flavour
        incr grown
      }
      continue
    }
    if {[regexp {^INVx(\d+)_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
      if {$drive < 8} {
        replace_cell $cell INVx8_ASAP7_75t_$flavour
        incr grown
      }
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drive_$added -net_name eco_drive_${added}_net
    incr added
  }
  puts "eco: [dict size $nets] slow nets, $grown drivers grown, $added buffers added"
}

# nets with long wires on the failing setup paths
# Returns net name -> {wire delay (ps), net} for each net on the worst path to an
# endpoint that misses setup at SS whose wire from driver to load takes more
# than wire_limit ps. Clock nets are left.
proc long_wires {wire_limit} {
  set nets [dict create]
  foreach stage [failing_path_stages] {
    lassign $stage pin wire slew
    if {$wire > $wire_limit} {
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      if {![dict exists $nets $name] || [lindex [dict get $nets $name] 0] < $wire} {
        dict set nets $name [list $wire $net]
      }
    }
  }
  return $nets
}

# repeaters along long wires
# Each net from long_wires that a buffer, an inverter or a port drives and
# whose loads lie within 20 um of their centre gets repeaters (BUFx12f, SL) on the straight line from its driver to
# that centre, one for each spacing um of distance. Nets whose loads are
# spread, and clock nets, are left. A net from a gate or a register is left
# to drive_slow_nets, which puts a buffer beside the driver, since a
# repeater half way would leave the weak driver half the wire.
# Returns the nets that got repeaters.
set eco_repeat_count 0
proc repeat_long_wires {nets spacing} {
  set done [dict create]
  set added 0
  set repeated 0
  dict for {name entry} $nets {
    lassign $entry wire net
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet getSigType] eq "CLOCK"} {
      continue
    }
    # driver place
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      if {![regexp {^(BUF|INV)} [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
      }
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
    } elseif {[llength [$dbnet getBTerms]] == 1} {
      set box [[lindex [$dbnet getBTerms] 0] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set lx 0.0
    set ly 0.0
    set points {}
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      lappend points [list $x $y]
      set lx [expr {$lx + double($x) / [llength $loads]}]
      set ly [expr {$ly + double($y) / [llength $loads]}]
    }
    set spread 0.0
    foreach point $points {
      lassign $point x y
      set spread [expr {max($spread, abs($x - $lx) + abs($y - $ly))}]
    }
    set spread [ord::dbu_to_microns [expr {round($spread)}]]
    set distance [ord::dbu_to_microns [expr {round(abs($dx - $lx) + abs($dy - $ly))}]]
    set count [expr {int(floor($distance / $spacing))}]
    if {$spread > 20.0 || $count < 1} {
      puts [format "eco: net %s, wire %.1f ps over %.0f um, loads spread %.0f um, left" $name $wire $distance $spread]
      continue
    }
    # from the loads back to the driver
    set targets $loads
    for {set k 1} {$k <= $count} {incr k} {
      set f [expr {double($k) / ($count + 1)}]
      set x [ord::dbu_to_microns [expr {round($lx + ($dx - $lx) * $f)}]]
      set y [ord::dbu_to_microns [expr {round($ly + ($dy - $ly) * $f)}]]
      set buffer eco_repeat_[incr ::eco_repeat_count]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $targets \
        -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
      # insert_buffer may add a number to the name, so the new buffer is
      # found as the driver of the targets' net
      set new_driver [get_pins -of_objects [get_nets -of_objects [lindex $targets 0]] -filter "direction == output"]
      set targets [get_pins -of_objects [get_cells -of_objects $new_driver] -filter "direction == input"]
      incr added
    }
    incr repeated
    dict set done $name $entry
    puts [format "eco: net %s, wire %.1f ps over %.0f um, %d repeaters" $name $wire $distance $count]
  }
  puts "eco: $repeated long wires, $added repeaters"
  return $done
}

# take out repair buffers on the failing setup paths
# repair_timing at global route put buffers (rebuffer*) ahead of single
# loads to take them off critical nets. On the routed wires a buffer whose
# load and whose input's driver stand within reach um of it only adds its
# own delay: on the worst path of top-route-9, from s_axis_tvalid to
# bc_x_data, two such buffers took 31.7 and 19.2 ps. Each repair buffer on
# the worst path to a failing endpoint that drives one load, whose input
# net has at most four loads, and whose load and driver lie within reach,
# is taken out, and its load moves to its input net. Hold cells, repeaters
# and clock buffers keep their names' prefixes and are never taken.
proc unbuffer_failing_paths {reach} {
  set paths [find_timing_paths -corner SS -path_delay max -sort_by_slack \
    -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0]
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^BUFx} [get_property $cell ref_name]] && [regexp {(^|/)rebuffer\d+$} [get_full_name $cell]]} {
        dict set candidates [get_full_name $cell] $cell
      }
    }
  }
  set removed 0
  dict for {name cell} $candidates {
    set inst [sta::sta_to_db_inst $cell]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    set in_loads 0
    set drivers {}
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr in_loads
      }
    }
    if {[llength $loads] != 1 || $in_loads > 4} {
      continue
    }
    lassign [$inst getLocation] bx by
    set far 0
    foreach iterm [list [lindex $loads 0] {*}$drivers] {
      lassign [$iterm getAvgXY] found x y
      if {[ord::dbu_to_microns [expr {abs($x - $bx) + abs($y - $by)}]] > $reach} {
        set far 1
      }
    }
    if {$far} {
      continue
    }
    set load [lindex $loads 0]
    $load disconnect
    $load connect $in_net
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
    puts "eco: repair buffer $name taken out"
  }
  puts "eco: [dict size $candidates] repair buffers on failing paths, $removed taken out"
  return $removed
}

# split the loads over the slew limit off their net
# A net of min_loads loads or more whose far loads see a ramp over the slew
# limit gets a BUFx12f (SL) at the centre of those loads, which takes them
# over. In top-route-9 an input stage select net of 77 loads kept 31 pins
# over the limit after its driver grew to BUFx12f.
proc split_slow_loads {min_loads} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set groups [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    regsub -all {([][])} $name {\\\1} escaped
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet $escaped]
    }
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    set key [get_full_name [get_nets -of_objects $pin]]
    dict set groups $key [get_full_name $pin] $pin
  }
  set split 0
  dict for {key members} $groups {
    set pins [dict values $members]
    set net [get_nets -of_objects [lindex $pins 0]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] < $min_loads || [llength $pins] < 2 || [llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^(clk|leaf_delay|gate_balance)} [get_full_name $cell]] || [regexp {^ICG} [get_property $cell ref_name]]} {
      continue
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins -location [pin_centre $pins] \
      -buffer_name eco_split_$split -net_name eco_split_${split}_net
    incr split
    puts "eco: net $key, [llength $pins] of [llength $loads] loads over the slew limit split off"
  }
  puts "eco: $split nets split"
  return $split
}

# hold cells on the side input of a shared gate
# mend_hold puts its cell at the endpoint, which also delays the setup
# path; it leaves a pin whose setup slack has no room for the cell. In
# top-route-9 that left the output register m_axis_tdata[29] at -10.1 ps
# of hold with 31.3 ps of setup: its hold path enters the last AO21 on one
# pin and its setup path on another. For each hold miss under limit ps
# left at FF, the worst hold path is walked back from the endpoint, and the
# first gate input on it whose own setup slack at SS keeps room ps past
# the cell's slow delay gets the cell (the hold_cells entry that covers the
# miss) on that pin alone.
proc mend_hold_upstream {prefix limit room} {
  global hold_cells
  set paths [find_timing_paths -corner FF -path_delay min -sort_by_slack \
    -group_path_count 200 -endpoint_path_count 1 -slack_max $limit]
  # Paths go stale once the netlist changes, so each is read out first.
  set misses [lmap path $paths {list [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] [lreverse [lmap point [get_property $path points] {get_property $point pin}]]}]
  set added 0
  foreach miss $misses {
    lassign $miss endpoint slack pins
    set needed [expr {$limit - $slack}]
    set cell ""
    foreach {name fast slow} $hold_cells {
      if {$fast >= $needed} {
        set cell $name
        set cell_slow $slow
        break
      }
    }
    if {$cell eq ""} {
      continue
    }
    set placed 0
    foreach pin $pins {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(SDF|DFF|ICG)} $master]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $room + $cell_slow} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_${added}_net
      puts [format "hold: %s (%.1f ps) gets %s at %s, setup slack there %.1f ps" \
        $endpoint $slack $cell [get_full_name $pin] $setup]
      incr added
      set placed 1
      break
    }
    if {!$placed} {
      puts [format "hold: %s (%.1f ps) left, no pin on its path has room" $endpoint $slack]
    }
  }
  puts "hold: $added cells put on side inputs"
  return $added
}

# destroy every signal and clock wire
# The router then lays the whole top again from the global route's guides,
# as the detailed route stage did. In top-route-8 a reroute of the 6,384
# nets on and beside the changed cells stalled at 4,308 violations, packed
# in the spine's logic around the input stage, where the wires that it had
# to keep left no room; the full route of the same design had converged.
proc eco_destroy_all_wires {block} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets destroyed, the whole top is routed again"
  return $destroyed
}

# note every cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc eco_summary {label} {
  utl::teeStringBegin
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set text [utl::teeStringEnd]
  if {![regexp {worst slack max (\S+)} $text -> setup] || ![regexp {worst slack min (\S+)} $text -> hold]} {
    error "eco: worst slack not read from: $text"
  }
  puts [format "eco: %s: setup %s ps (%d endpoints), hold %s ps (%d endpoints), %d slew violations" $label \
    $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count]]
}

# repair on the extracted parasitics
# A changed net loses its extracted parasitics and is timed on its pins'
# load alone until the reroute, so the figures printed between the steps
# are optimistic for the changed nets.
remove_fillers
global_route -start_incremental
# The lists are read on the extracted parasitics before the wires change.
# The repair buffers taken out are local, so the nets that they leave are
# timed without wires only over a few um. A net that gets repeaters keeps
# its driver.
unbuffer_failing_paths 10.0
set long [long_wires 30.0]
set slow [slow_nets 25.0 150.0]
split_slow_loads 8
set repeated [repeat_long_wires $long 60.0]
drive_slow_nets [dict remove $slow {*}[dict keys $repeated]]
eco_summary "after the long wires and slow nets"
# A second round finds the long wires of the paths that are now the worst.
repeat_long_wires [dict remove [long_wires 30.0] {*}[dict keys $long]] 60.0
eco_summary "after the second round of long wires"
repair_design
# The repeaters' nets are timed without wires until the reroute, so setup
# is repaired to a margin of 20 ps.
repair_timing -setup -repair_tns 100 -setup_margin 20
# repair_timing -hold stalls under incremental global routing, so hold
# cells are put by hand, 3 ps over the limit, where setup at SS keeps 5 ps
# past the cell. insert_buffer stops with a floating-point fault until the
# detailed placer has run once.
eco_legalize $block $before
eco_summary "after repair"
# The whole top is routed again below, so hold is mended to 5 ps.
mend_hold eco_hold 8 5.0 5.0
eco_legalize $block $before
mend_hold_upstream eco_hold_side 5.0 5.0
# New buffers on nets over a tile find rows only in the channels.
eco_legalize $block $before
eco_summary "after hold"
# The gates' buffers move last, since the moves change tree nets, whose
# extracted parasitics the repairs above read.
set hoisted [hoist_gate_buffers 25.0]
puts "eco: $hoisted gate buffers moved ahead of their gates"
check_placement -verbose

# route the whole top again
eco_destroy_all_wires $block
global_route -end_incremental -verbose
# The route's last reports and a database stay for inspection if it fails.
if {[catch {eco_detailed_route $block -output_drc $top_build/reports/${eco_out}_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
  write_db $top_build/${eco_out}_unfinished.odb
  error "$message (database left in $top_build/${eco_out}_unfinished.odb)"
}
check_antennas -report_file $top_build/reports/${eco_out}_antennas.rpt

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

write_db $top_build/$eco_out.odb
puts "eco: wrote $top_build/$eco_out.odb"
