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

# note every cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the extracted parasitics
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
# repair_timing -hold stalls under incremental global routing, so hold
# cells are put by hand, 3 ps over the limit, where setup at SS keeps 5 ps
# past the cell. insert_buffer stops with a floating-point fault until the
# detailed placer has run once.
eco_legalize $block $before
mend_hold eco_hold 8 3.0 5.0
# New buffers on nets over a tile find rows only in the channels.
eco_legalize $block $before
check_placement -verbose

# reroute every net on a new, resized or moved cell, or on a cell beside one
eco_destroy_wires $block $before
global_route -end_incremental -verbose
eco_detailed_route $block -output_drc $top_build/reports/${eco_out}_drc.rpt -verbose 1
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
