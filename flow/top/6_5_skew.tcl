# Top ECO on the routed database: useful skew, hold, slew and capacitance

# The stage takes the threshold-voltage swaps' database and the extraction
# of its wires (the swaps change no wire), and mends what they leave:
# - setup misses at registers and clock gates whose clock can come later,
#   by a delay buffer on their clock pin;
# - hold misses at FF, by hold cells;
# - slew and capacitance violators, by a stronger driver.
# Only the nets on and beside the changed cells are routed again.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] .. eco_reroute.tcl]

# The procedures of the first ECO (mend_hold_upstream, eco_destroy_all_wires,
# eco_summary) are read from its script, whose top-level commands are not run.
proc read_procs {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^proc\s} $command]} {
      uplevel #0 $command
    }
    set command ""
  }
}
read_procs [file join [file dirname [info script]] 6_3_eco.tcl]

set eco_in 6_4_swap
set eco_spef 6_3_eco
set eco_out 6_5_skew

read_db $top_build/$eco_in.odb
read_top_liberty {SS FF}
set ::clock_tree_built 1
set ::scan_free 1
# The constraints are read before the parasitics here, so the port budgets
# count from a register chosen on clock wires without parasitics, and the
# paths from the ports read about 12 ps better than at sign-off; the launch
# stage that follows reads the parasitics first (flow/top/6_6_launch.tcl).
read_sdc $top_root/constraints/cfr_top.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_top_dont_use
set_max_transition 320 [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef -corner SS $top_build/$eco_spef.spef
read_spef -corner FF $top_build/$eco_spef.spef
eco_report "before repair"

set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "skew: $setup_misses setup, $hold_misses hold, $slew_misses slew and $cap_misses capacitance violations"
if {$setup_misses + $hold_misses + $slew_misses + $cap_misses == 0} {
  file copy -force $top_build/$eco_in.odb $top_build/$eco_out.odb
  puts "skew: nothing to repair, copied $top_build/$eco_in.odb to $top_build/$eco_out.odb"
  exit
}

# the registers that a clock gate's output reaches through clock buffers
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $gate || ![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# the capture clock delay (ps) at SS of the worst setup path to a pin
proc capture_delay {pin} {
  set path [lindex [find_timing_paths -corner SS -path_delay max -to $pin] 0]
  if {$path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path target_clk_delay]]
}

# delay the clock of the registers and gates that miss setup
# A register or clock gate whose setup slack at SS is under margin ps takes
# its clock through one more BUFx4, the clock tree's own delay buffer, if
#   - the register's outputs (for a gate, its registers' outputs) keep room
#     ps of setup slack past the buffer's delay,
#   - and the register (for a gate, each of its registers) keeps its
#     capture clock no later than the latest register that takes an input
#     port, so the spread of the port registers' clocks does not grow.
# Endpoints on one clock net share one buffer. A gate gets one buffer at
# most, since each moves its 64 registers; registers get one a round.
# The buffer's delay is taken as step ps here and measured on the next
# round. Hold that the later clocks take is mended below.
proc useful_skew {margin room step rounds} {
  set block [ord::get_db_block]
  # the latest capture clock of a register that takes an input port, by clock
  set port_paths [find_timing_paths -corner SS -path_delay max -from [all_inputs -no_clocks] \
    -group_path_count 5000 -endpoint_path_count 1]
  set latest [dict create]
  foreach path $port_paths {
    if {[$path is_output_delay] || [$path is_path_delay]} {
      continue
    }
    set clock [get_name [get_property $path endpoint_clock]]
    set delay [sta::time_sta_ui [$path target_clk_delay]]
    if {![dict exists $latest $clock] || [dict get $latest $clock] < $delay} {
      dict set latest $clock $delay
    }
  }
  dict for {clock delay} $latest {
    puts [format "skew: the latest %s register on an input port takes its clock at %.1f ps" $clock $delay]
  }
  set gates_done {}
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -corner SS -path_delay max -sort_by_slack \
      -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
    set misses [lmap path $paths {list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [get_name [get_property $path endpoint_clock]]}]
    set groups [dict create]
    foreach miss $misses {
      lassign $miss name slack clock
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      set clock_iterm [$inst findITerm CLK]
      if {$clock_iterm eq "NULL" || ![regexp {^(SDF|DFF|ICG)} $master]} {
        puts [format "skew: %s (%.1f ps) is no register or gate, left" $name $slack]
        continue
      }
      if {[regexp {^ICG} $master]} {
        if {[lsearch -exact $gates_done [$inst getName]] >= 0} {
          continue
        }
        set registers [gated_registers $inst]
      } else {
        set registers [list $inst]
      }
      # room at the outputs, and the capture clock against the latest
      set out_slack 1e6
      set clock_late 0.0
      foreach register $registers {
        foreach output {Q QN} {
          set out [get_pins -quiet [$register getName]/$output]
          if {$out ne ""} {
            set out_slack [expr {min($out_slack, [get_property $out slack_max])}]
          }
        }
        set delay [capture_delay [get_pins [$register getName]/D]]
        if {$delay ne ""} {
          set clock_late [expr {max($clock_late, $delay)}]
        }
      }
      if {![dict exists $latest $clock]} {
        puts [format "skew: %s (%.1f ps) left, no register of clock %s takes an input port" $name $slack $clock]
        continue
      }
      if {$out_slack < $room + $step || $clock_late + $step > [dict get $latest $clock]} {
        puts [format "skew: %s (%.1f ps) left, output slack %.1f ps, clock at %.1f ps" $name $slack $out_slack $clock_late]
        continue
      }
      if {[regexp {^ICG} $master]} {
        lappend gates_done [$inst getName]
      }
      set net [$clock_iterm getNet]
      dict lappend groups [$net getName] [list [get_pins [$inst getName]/CLK] $name $slack]
    }
    if {[dict size $groups] == 0} {
      break
    }
    dict for {net members} $groups {
      set pins [lmap member $members {lindex $member 0}]
      set buffer skew_$added
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [pin_centre $pins] \
        -buffer_name $buffer -net_name ${buffer}_net
      foreach member $members {
        puts [format "skew: round %d, %s (%.1f ps) takes its clock through %s" $round [lindex $member 1] [lindex $member 2] $buffer]
      }
      incr added
    }
    puts "skew: round $round, [dict size $groups] buffers"
  }
  puts "skew: $added clock delay buffers"
  return $added
}

# drive the slew and capacitance violators harder
# The driver of each violating net takes the next drive strength of its
# function and flavour; the violators at SS are read from the report.
proc next_drive {master} {
  if {![regexp {^(.*)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive suffix flavour]} {
    return ""
  }
  set strength [expr {[string map {p .} [regsub {^p} $drive {0p}]]}]
  set best ""
  set best_strength 1e6
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^[string map {( \\( ) \\)} $base]x(p?\[0-9\]+(?:p\[0-9\]+)?)(f?)_ASAP7_75t_${flavour}\$" $name -> other]} {
        continue
      }
      set other_strength [expr {[string map {p .} [regsub {^p} $other {0p}]]}]
      if {$other_strength > $strength && $other_strength < $best_strength && [regexp {^(x1p|xp)} "x$other"] == 0} {
        set best $name
        set best_strength $other_strength
      }
    }
  }
  return $best
}

proc drive_violators {} {
  set resized 0
  foreach check {-max_slew -max_capacitance} {
    utl::teeStringBegin
    report_check_types $check -violators
    set text [utl::teeStringEnd]
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        regsub -all {([][])} $name {\\\1} escaped
        set pin [get_pins -quiet $escaped]
      }
      # A violator named by an output port is reported and left; the
      # sign-off's electrical check reads the port's slew on its own.
      if {$pin eq "" && ([get_ports -quiet $name] ne "" || [get_ports -quiet $escaped] ne "")} {
        puts "skew: violator $name is a port, left"
        continue
      }
      if {$pin eq ""} {
        error "skew: violator $name not found"
      }
      foreach net [get_nets -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set cell [get_cells -of_objects $driver]
          set master [get_property $cell ref_name]
          set stronger [next_drive $master]
          if {$stronger eq ""} {
            puts "skew: driver [get_full_name $cell] ($master) of violator $name has no stronger size"
            continue
          }
          replace_cell $cell $stronger
          puts "skew: driver [get_full_name $cell] of violator $name from $master to $stronger"
          incr resized
        }
      }
    }
  }
  return $resized
}

# worst setup at SS and hold at FF, read from the paths
# report_worst_slack can give a stale figure right after cells are added or
# removed, so the worst paths are searched.
# Each search frees the paths of the one before, so each is read out first.
proc skew_summary {label} {
  set path [lindex [find_timing_paths -corner SS -path_delay max -sort_by_slack -group_path_count 1] 0]
  set setup [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  set path [lindex [find_timing_paths -corner FF -path_delay min -sort_by_slack -group_path_count 1] 0]
  set hold [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  puts [format "skew: %s: setup %.1f ps at %s (%d endpoints), hold %.1f ps at %s (%d endpoints), %d slew and %d capacitance violations" \
    $label {*}$setup [sta::endpoint_violation_count max] {*}$hold [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# note every cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# insert_buffer stops with a floating-point fault until the detailed placer
# has run once; nothing has changed yet, so nothing moves.
eco_legalize $block $before

# Setup is mended to 15 ps, since the changed clock nets are timed without
# wires until the route; registers keep 30 ps at their outputs.
useful_skew 15.0 30.0 26.0 2
eco_legalize $block $before
skew_summary "after the useful skew"
# What the later clocks leave is mended on the data paths by larger cells
# and swapped pins, which move no wire of an unchanged net.
repair_timing -setup -setup_margin 15 -sequence "sizeup,swap" -verbose
eco_legalize $block $before
skew_summary "after sizing"

set resized [drive_violators]
puts "skew: $resized drivers made stronger"
eco_legalize $block $before
skew_summary "after the drivers"

mend_hold skew_hold 4 5.0 5.0
eco_legalize $block $before
mend_hold_upstream skew_hold_side 5.0 5.0
eco_legalize $block $before
skew_summary "after hold"
check_placement -verbose

# route the changed nets again
# Only the nets on and beside the changed cells lose their wires. If that
# route leaves violations, the whole top is routed again, as the first ECO
# does.
set rerouted [eco_destroy_wires $block $before]
global_route -end_incremental -verbose
if {[catch {eco_detailed_route $block -output_drc $top_build/reports/${eco_out}_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
  puts "skew: the route of $rerouted nets stopped ($message), so the whole top is routed again"
  eco_destroy_all_wires $block
  if {[catch {eco_detailed_route $block -output_drc $top_build/reports/${eco_out}_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
    write_db $top_build/${eco_out}_unfinished.odb
    error "$message (database left in $top_build/${eco_out}_unfinished.odb)"
  }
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
puts "skew: wrote $top_build/$eco_out.odb"
