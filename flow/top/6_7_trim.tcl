# Top last trim on the routed database: threshold-voltage swaps for hold

# The last ECO's route moves hold and the clock arrivals by a few ps from
# what its session timed. Two kinds of swap follow, each of which needs no
# new wire, since ASAP7's flavours of one function and drive share their
# outline and pin shapes:
# - a port register whose clock arrives later than the mean arrival of the
#   port registers by more than the spread that the specification allows,
#   less a margin, gets the clock cells between it and its clock gate (the
#   gate included) one flavour faster (R to L, L to SL), nearest first,
#   until it is inside; the cells above the gate stay, so that the gate's
#   enable keeps its timing;
# - what misses hold at FF by under margin ps is mended by swapping a cell
#   of the hold path one flavour slower (SL to L, L to R), where its output
#   keeps room ps of setup slack at SS.
# The stage reads the database and the extraction of its wires and writes
# the database with the swaps, or unchanged.

source [file join [file dirname [info script]] libraries.tcl]

set eco_in 6_6_launch
set eco_out 6_7_trim

read_db $top_build/$eco_in.odb
read_top_liberty {SS FF}
# The parasitics come before the constraints, whose port budgets count from
# the register nearest the mean clock arrival (see flow/top/7_final.tcl).
read_spef -corner SS $top_build/$eco_in.spef
read_spef -corner FF $top_build/$eco_in.spef
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $top_root/constraints/cfr_top.func.sdc
set_max_transition 320 [current_design]

proc slower_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
    return [expr {$flavour eq "SL" ? "${base}L" : "${base}R"}]
  }
  return ""
}

proc faster_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
    return [expr {$flavour eq "R" ? "${base}L" : "${base}SL"}]
  }
  return ""
}

# The clock arrival of a register at SS, as the mean of its early and late
# arrival, from the setup and hold checks at one of its data pins
proc register_arrival {register} {
  foreach pin {D SI} {
    set data [get_pins -quiet $register/$pin]
    if {$data eq ""} {
      continue
    }
    set late [lindex [find_timing_paths -corner SS -path_delay min -to $data] 0]
    if {$late eq ""} {
      continue
    }
    set late [sta::time_sta_ui [$late target_clk_delay]]
    set early [lindex [find_timing_paths -corner SS -path_delay max -to $data] 0]
    if {$early eq ""} {
      continue
    }
    set early [sta::time_sta_ui [$early target_clk_delay]]
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# registers on port paths of clk, tiles aside: the endpoints of the paths
# from the inputs and the startpoints of the paths to the outputs
# Each search frees the paths of the one before, so each is read out first.
proc port_registers {} {
  set pins {}
  foreach path [find_timing_paths -corner SS -path_delay max -from [all_inputs -no_clocks] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    if {![$path is_output_delay] && ![$path is_path_delay]} {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
  }
  foreach path [find_timing_paths -corner SS -path_delay max -to [all_outputs] \
                  -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    lappend pins [get_full_name [get_property $path startpoint]]
  }
  set registers [dict create]
  foreach pin $pins {
    if {![regexp {^(.*)/[^/]+$} $pin -> register]} {
      continue
    }
    set cell [get_cells -quiet $register]
    if {$cell eq "" || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet $register/CLK]
    if {$clock_pin eq "" || [lsearch -exact [lmap clock [get_property $clock_pin clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    dict set registers $register 1
  }
  return [dict keys $registers]
}

# the clock cells from a register up to its clock gate, nearest first
proc gate_branch {register} {
  set cells {}
  set net [[[sta::sta_to_db_inst [get_cells $register]] findITerm CLK] getNet]
  for {set step 0} {$step < 8} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      lappend cells $driver
      return $cells
    }
    if {![regexp {^BUF} $master]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  # not behind a clock gate: no cell to swap
  return {}
}

proc swap_port_skew {spread margin} {
  set mean [mean_clock_arrival clk SS]
  set bound [expr {$mean + $spread - $margin}]
  set registers [port_registers]
  puts [format "trim: %d port registers of clk, mean arrival %.1f ps at SS, bound %.1f ps" [llength $registers] $mean $bound]
  set swaps {}
  foreach register $registers {
    set arrival [register_arrival $register]
    if {$arrival eq "" || $arrival <= $bound} {
      continue
    }
    set branch [gate_branch $register]
    foreach inst $branch {
      if {$arrival <= $bound} {
        break
      }
      set master [[$inst getMaster] getName]
      set faster [faster_flavour $master]
      if {$faster eq ""} {
        continue
      }
      replace_cell [get_cells [$inst getName]] $faster
      lappend swaps [list [$inst getName] $master]
      set before $arrival
      set arrival [register_arrival $register]
      puts [format "trim: %s at %.1f ps: %s from %s to %s, now %.1f ps" $register $before [$inst getName] $master $faster $arrival]
    }
    if {$arrival > $bound} {
      puts [format "trim: %s stays at %.1f ps, over %.1f ps" $register $arrival $bound]
    }
  }
  return $swaps
}

# the worst hold path at FF and the worst setup path at SS, read out
# Each search frees the paths of the one before.
proc trim_summary {label} {
  set path [lindex [find_timing_paths -corner SS -path_delay max -sort_by_slack -group_path_count 1] 0]
  set setup [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  set path [lindex [find_timing_paths -corner FF -path_delay min -sort_by_slack -group_path_count 1] 0]
  set hold [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  puts [format "trim: %s: setup %.2f ps at %s, hold %.2f ps at %s" $label {*}$setup {*}$hold]
}

proc swap_hold_paths {margin room rounds} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -corner FF -path_delay min -sort_by_slack \
      -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    set misses [lmap path $paths {list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]}]
    if {[llength $misses] == 0} {
      break
    }
    set cells [dict create]
    foreach miss $misses {
      lassign $miss endpoint slack pins
      set chosen ""
      # from the endpoint back, the first data cell with setup room
      foreach name [lreverse $pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(SDF|DFF|ICG)} $master] || [slower_flavour $master] eq ""} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < $room} {
          continue
        }
        set chosen [get_full_name $cell]
        dict set cells $chosen $master
        puts [format "trim: %s (%.2f ps) takes %s one flavour slower (%s), setup slack there %.1f ps" \
          $endpoint $slack $chosen $master $setup]
        break
      }
      if {$chosen eq ""} {
        puts [format "trim: %s (%.2f ps) left, no cell on its path has the room" $endpoint $slack]
      }
    }
    if {[dict size $cells] == 0} {
      break
    }
    dict for {name master} $cells {
      replace_cell [get_cells $name] [slower_flavour $master]
      incr swapped
    }
    puts "trim: round $round, [dict size $cells] cells one flavour slower"
  }
  return $swapped
}

trim_summary "before"
# The specification allows port registers 50 ps about the mean (5% of the
# clock period); the stage aims 5 ps inside.
set skew_swaps [swap_port_skew 50.0 5.0]
trim_summary "after [llength $skew_swaps] swaps for the port registers' spread"
# Hold is mended to 2 ps; a swapped cell keeps 30 ps of setup slack.
set swapped [swap_hold_paths 2.0 30.0 3]
trim_summary "after $swapped swaps for hold"
incr swapped [llength $skew_swaps]
if {$swapped == 0} {
  file copy -force $top_build/$eco_in.odb $top_build/$eco_out.odb
  puts "trim: nothing to swap, copied $top_build/$eco_in.odb to $top_build/$eco_out.odb"
} else {
  write_db $top_build/$eco_out.odb
  puts "trim: wrote $top_build/$eco_out.odb with $swapped threshold-voltage swaps and no new wire"
}
