# Top last trim on the routed database: threshold-voltage swaps for hold

# The last ECO's route moves hold by a few ps from what its session timed.
# What misses hold at FF by under margin ps is mended here by swapping a
# cell of the hold path one flavour slower (SL to L, L to R), which needs no
# new wire: ASAP7's flavours of one function and drive share their outline
# and pin shapes. A cell is swapped only where its output keeps room ps of
# setup slack at SS. The stage reads the database and the extraction of its
# wires and writes the database with the swaps, or unchanged.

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
# Hold is mended to 2 ps; a swapped cell keeps 30 ps of setup slack.
set swapped [swap_hold_paths 2.0 30.0 3]
trim_summary "after $swapped swaps"
if {$swapped == 0} {
  file copy -force $top_build/$eco_in.odb $top_build/$eco_out.odb
  puts "trim: nothing to swap, copied $top_build/$eco_in.odb to $top_build/$eco_out.odb"
} else {
  write_db $top_build/$eco_out.odb
  puts "trim: wrote $top_build/$eco_out.odb with $swapped threshold-voltage swaps and no new wire"
}
