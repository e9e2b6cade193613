# Top ECO on the routed database: the launch decision rebuilt around finish

# After the useful skew of the last ECO, the paths from s_axis_tvalid and
# s_axis_tlast to the element register bc_x_data still miss setup, and the
# clocks that those registers would need pass the spread allowed to the port
# registers. The gates map the launch decision of the slot sequencer as
#   finish_n     = NAND2(p, q)                  p & q is the input stage's finish
#   vector_ready = NAND2(held_n, finish_n)      held_n: no complete vector held
#   launch_real  = INV(NAND2(AND5(vector_ready, a, b, c, d), e))
# so finish passes five gates before launch_real. Since
#   launch_real = k & (held | finish), with k = a & b & c & d & e,
# the stage rebuilds it as
#   launch_real  = AO31(p, q, k, k & held)
# where k and k & held come from registers alone, and finish passes one
# gate. The old inverter is taken out; the other gates keep their other
# loads. The cone is checked gate by gate, and the stage stops if the
# netlist differs.
#
# Then:
# - the clock delay buffers of the last ECO whose registers keep margin ps
#   of setup slack without them are taken out, latest first, so that those
#   registers return to the port registers' spread;
# - a net over its driver's capacitance limit gets a driver with a higher
#   limit;
# - hold at FF is mended with the hold cells by hand.
# The nets on and beside the changed cells are routed again.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] .. eco_reroute.tcl]

set eco_in 6_5_skew
set eco_out 6_6_launch

read_db $top_build/$eco_in.odb
read_top_liberty {SS FF}
# The parasitics come before the constraints, whose port budgets count from
# the register nearest the mean clock arrival (see flow/top/7_final.tcl).
read_spef -corner SS $top_build/$eco_in.spef
read_spef -corner FF $top_build/$eco_in.spef
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $top_root/constraints/cfr_top.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_top_dont_use
set_max_transition 320 [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7

# Each search frees the paths of the one before, so each is read out first.
proc launch_summary {label} {
  set path [lindex [find_timing_paths -corner SS -path_delay max -sort_by_slack -group_path_count 1] 0]
  set setup [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  set path [lindex [find_timing_paths -corner FF -path_delay min -sort_by_slack -group_path_count 1] 0]
  set hold [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  puts [format "launch: %s: setup %.1f ps at %s (%d endpoints), hold %.1f ps at %s (%d endpoints)" \
    $label {*}$setup [sta::endpoint_violation_count max] {*}$hold [sta::endpoint_violation_count min]]
}

# the driving instance of a net and its function, checked
proc cone_driver {net pattern} {
  if {$net eq "NULL"} {
    error "launch: a net of the launch decision is missing"
  }
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [$iterm getInst]
    }
  }
  if {$found eq "" || ![regexp $pattern [[$found getMaster] getName]]} {
    error "launch: [$net getName] is not driven by a $pattern cell"
  }
  return $found
}

proc input_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc new_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "launch: $name ($master) not made"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "launch: net $name not made"
  }
  return $net
}

proc rebuild_launch {block} {
  set launch [$block findNet u_datapath/launch_real]
  set ready [$block findNet u_datapath/vector_ready]
  set inverter [cone_driver $launch {^INVx}]
  set last [cone_driver [input_net $inverter A] {^NAND2x}]
  # the NAND2 takes the AND5 on one input and e on the other
  set and5 ""
  foreach {pin other} {A B B A} {
    set net [input_net $last $pin]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [regexp {^AND5x} [[$driver getMaster] getName]]} {
      set and5 $driver
      set e [input_net $last $other]
    }
  }
  if {$and5 eq ""} {
    error "launch: the last NAND2 of the launch decision takes no AND5"
  }
  set k_inputs [list $e]
  set seen_ready 0
  foreach pin {A B C D E} {
    set net [input_net $and5 $pin]
    if {$net eq $ready} {
      incr seen_ready
    } else {
      lappend k_inputs $net
    }
  }
  if {$seen_ready != 1} {
    error "launch: the AND5 takes vector_ready $seen_ready times"
  }
  set ready_gate [cone_driver $ready {^NAND2x}]
  set held_n ""
  set finish_gate ""
  foreach pin {A B} {
    set net [input_net $ready_gate $pin]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^NAND2x} [[[$iterm getInst] getMaster] getName]] && $finish_gate eq ""} {
        # finish_n is the NAND2 whose inputs come from the input stage's
        # finish logic; the other input of vector_ready's gate is held_n
        set candidate [$iterm getInst]
        if {[string match *u_input_stage/* [$candidate getName]]} {
          set finish_gate $candidate
          set finish_pin $pin
        }
      }
    }
  }
  if {$finish_gate eq ""} {
    error "launch: vector_ready's gate takes no finish NAND2 from the input stage"
  }
  set held_n [input_net $ready_gate [expr {$finish_pin eq "A" ? "B" : "A"}]]
  set p [input_net $finish_gate A]
  set q [input_net $finish_gate B]
  puts "launch: finish_n [$finish_gate getName], vector_ready [$ready_gate getName], AND5 [$and5 getName], NAND2 [$last getName], inverter [$inverter getName]"
  puts "launch: p [$p getName], q [$q getName], held_n [$held_n getName], k from [lmap net $k_inputs {$net getName}]"

  lassign [$inverter getLocation] x y
  set k [new_cell $block AND5x2_ASAP7_75t_SL launch_k $x $y]
  set k_net [new_net $block launch_k_net]
  foreach pin {A B C D E} net $k_inputs {
    [$k findITerm $pin] connect $net
  }
  [$k findITerm Y] connect $k_net
  set held [new_cell $block INVx1_ASAP7_75t_SL launch_held $x $y]
  set held_net [new_net $block launch_held_net]
  [$held findITerm A] connect $held_n
  [$held findITerm Y] connect $held_net
  set kh [new_cell $block AND2x2_ASAP7_75t_SL launch_kh $x $y]
  set kh_net [new_net $block launch_kh_net]
  [$kh findITerm A] connect $k_net
  [$kh findITerm B] connect $held_net
  [$kh findITerm Y] connect $kh_net
  # the inverter goes, and the AO31 drives launch_real
  [$inverter findITerm A] disconnect
  [$inverter findITerm Y] disconnect
  odb::dbInst_destroy $inverter
  set ao [new_cell $block AO31x2_ASAP7_75t_SL launch_ao $x $y]
  [$ao findITerm A1] connect $p
  [$ao findITerm A2] connect $q
  [$ao findITerm A3] connect $k_net
  [$ao findITerm B] connect $kh_net
  [$ao findITerm Y] connect $launch
  puts "launch: launch_real is now AO31(p, q, k, k & held)"
}

# take out the clock delay buffers whose registers no longer need them
# A buffer of the last ECO's useful skew (skew_ and a number, apart from its
# skew_hold_ cells) drives register clock pins or further such buffers.
proc skew_buffer {inst} {
  return [regexp {^skew_[0-9]+$} [$inst getName]]
}

# It goes if every register behind it keeps margin ps of setup slack plus
# the buffer's own delay at SS; the buffers nearest the registers are
# judged first, one round at a time.
proc skew_registers {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set load [$iterm getInst]
    if {[skew_buffer $load]} {
      lappend pins {*}[skew_registers $load]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc unskew {block margin rounds} {
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set gone {}
    foreach inst [$block getInsts] {
      if {![skew_buffer $inst]} {
        continue
      }
      # judge the buffers that drive registers alone
      set drives_buffer 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[skew_buffer [$iterm getInst]] && [$iterm getInst] ne $inst} {
          set drives_buffer 1
        }
      }
      if {$drives_buffer} {
        continue
      }
      # a BUFx4 with its loads takes 22 to 28 ps at SS
      set delay 30.0
      set worst 1e6
      foreach iterm [skew_registers $inst] {
        set register [$iterm getInst]
        foreach pin {D ENA} {
          set data [get_pins -quiet [$register getName]/$pin]
          if {$data ne ""} {
            set worst [expr {min($worst, [get_property $data slack_max])}]
          }
        }
      }
      if {$worst >= $margin + $delay} {
        lappend gone $inst
        puts [format "launch: %s goes, its registers keep %.1f ps of setup" [$inst getName] $worst]
      }
    }
    if {[llength $gone] == 0} {
      break
    }
    foreach inst $gone {
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
    }
  }
  puts "launch: $removed clock delay buffers taken out"
  return $removed
}

# the registers that a clock gate's output reaches through clock buffers
proc gate_registers {gate} {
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

# a later clock for the clock gates whose enable still misses setup
# The beat gates' enables come from accept, not from the launch decision.
# A gate under margin ps takes its clock through one BUFx4 if its registers'
# outputs keep room ps of setup slack; its 64 registers then take their
# clock about 22 ps later, which the step below keeps inside the port
# registers' spread.
proc skew_gates {block margin room} {
  set paths [find_timing_paths -corner SS -path_delay max -sort_by_slack \
    -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
  set misses [lmap path $paths {list [get_full_name [get_property $path endpoint]] [get_property $path slack]}]
  set added 0
  foreach miss $misses {
    lassign $miss name slack
    if {![regexp {^(.*)/ENA$} $name -> gate_name]} {
      continue
    }
    set gate [sta::sta_to_db_inst [get_cells $gate_name]]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} {
      continue
    }
    set out_slack 1e6
    foreach register [gate_registers $gate] {
      foreach output {Q QN} {
        set out [get_pins -quiet [$register getName]/$output]
        if {$out ne ""} {
          set out_slack [expr {min($out_slack, [get_property $out slack_max])}]
        }
      }
    }
    if {$out_slack < $room} {
      puts [format "launch: gate %s (%.1f ps) left, its registers' outputs keep %.1f ps" $gate_name $slack $out_slack]
      continue
    }
    set pin [get_pins $gate_name/CLK]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [pin_centre $pin] \
      -buffer_name launch_gate_$added -net_name launch_gate_${added}_net
    puts [format "launch: gate %s (%.1f ps) takes its clock through a BUFx4" $gate_name $slack]
    incr added
  }
  return $added
}

# a faster clock for the latest port registers
# The port registers' clocks may spread 50 ps past their mean. The latest
# are a beat's registers behind their clock gate and the gate's buffers
# ahead of it (gate_hoist_, gate_balance_, and launch_gate_ from the step
# above). The gate whose registers take their clock latest has the nearest
# of those buffers that is L-flavoured made SL, which takes about 5 ps off
# all 64, if its enable keeps margin ps of setup, since the gate's clock
# comes earlier by as much. Each round takes one buffer and times again.
proc hasten_latest_gate {block margin} {
  set paths [find_timing_paths -corner SS -path_delay max -from [all_inputs -no_clocks] \
    -group_path_count 5000 -endpoint_path_count 1]
  set latest ""
  set latest_delay -1e6
  foreach path $paths {
    if {[$path is_output_delay] || [$path is_path_delay]} {
      continue
    }
    set delay [sta::time_sta_ui [$path target_clk_delay]]
    if {$delay > $latest_delay} {
      set latest_delay $delay
      set latest [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "launch: the latest port register is %s at %.1f ps" $latest $latest_delay]
  if {![regexp {^(.*)/[^/]+$} $latest -> register_name]} {
    return 0
  }
  # walk from the register's clock pin back to a clock gate
  set net [[[sta::sta_to_db_inst [get_cells $register_name]] findITerm CLK] getNet]
  set gate ""
  for {set step 0} {$step < 8 && $gate eq ""} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      set gate $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$gate eq ""} {
    puts "launch: the latest port register sits behind no clock gate, left"
    return 0
  }
  set enable [get_property [get_pins [$gate getName]/ENA] slack_max]
  if {$enable < $margin} {
    puts [format "launch: gate %s keeps %.1f ps at its enable, left" [$gate getName] $enable]
    return 0
  }
  # The BUFx4 of the step above sits in the gate's hierarchy.
  set swapped 0
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {(^|/)(gate_hoist|gate_balance|launch_gate)_} [$driver getName]]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
      replace_cell [get_cells [$driver getName]] ${base}_ASAP7_75t_SL
      puts "launch: [$driver getName] of gate [$gate getName] from $master to ${base}_ASAP7_75t_SL"
      incr swapped
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$swapped == 0} {
    puts "launch: gate [$gate getName] has no L-flavoured buffer ahead of it, left"
  }
  return $swapped
}

# a stronger driver for a net over its driver's capacitance limit
# report_check_types lists the worst pin alone without -violators, and
# nothing with it, so the worst pin is read until none is over. A driver
# with a larger size of its function (x2 to x4) takes it. An AOI21x1, the
# largest AOI21, becomes an AND2 into a NOR2x1, whose limit is twice as
# high. Both stand at the old cell, so that the net keeps its route around
# the macro; a buffer at the driver puts a new wire along the edge of the
# delay line's SRAM, where the router left an M3 spacing violation that 30
# iterations did not clear (top-route-11).
proc drive_capacitance {block rounds} {
  set changed 0
  for {set round 0} {$round < $rounds} {incr round} {
    utl::teeStringBegin
    report_check_types -max_capacitance
    set text [utl::teeStringEnd]
    if {![regexp -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text -> name]} {
      break
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      regsub -all {([][])} $name {\\\1} escaped
      set pin [get_pins -quiet $escaped]
    }
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      error "launch: capacitance violator $name is no cell output"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    # a larger size of the same function and flavour, x2 to x4
    set larger ""
    if {[regexp {^(.*)x([0-9]+)(_ASAP7_75t_\S+)$} $master -> base drive tail]} {
      for {set size [expr {$drive + 1}]} {$size <= 4 && $larger eq ""} {incr size} {
        if {[[ord::get_db] findMaster ${base}x${size}${tail}] ne "NULL"} {
          set larger ${base}x${size}${tail}
        }
      }
    }
    if {$larger ne ""} {
      replace_cell [get_cells -of_objects $pin] $larger
      puts "launch: $name from $master to $larger"
      incr changed
      continue
    }
    if {![regexp {^AOI21x1_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      error "launch: capacitance violator $name is driven by $master, which this step does not mend"
    }
    lassign [$inst getLocation] x y
    set a1 [[$inst findITerm A1] getNet]
    set a2 [[$inst findITerm A2] getNet]
    set b [[$inst findITerm B] getNet]
    set y_net [[$inst findITerm Y] getNet]
    set and [new_cell $block AND2x2_ASAP7_75t_$flavour launch_cap_and_$changed $x $y]
    set and_net [new_net $block launch_cap_and_${changed}_net]
    [$and findITerm A] connect $a1
    [$and findITerm B] connect $a2
    [$and findITerm Y] connect $and_net
    foreach pin_name {A1 A2 B Y} {
      [$inst findITerm $pin_name] disconnect
    }
    odb::dbInst_destroy $inst
    set nor [new_cell $block NOR2x1_ASAP7_75t_$flavour launch_cap_nor_$changed $x $y]
    [$nor findITerm A] connect $and_net
    [$nor findITerm B] connect $b
    [$nor findITerm Y] connect $y_net
    puts "launch: $name ($master) is now an AND2 into a NOR2x1"
    incr changed
  }
  return $changed
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

launch_summary "before"
remove_fillers
global_route -start_incremental
eco_legalize $block $before
rebuild_launch $block
eco_legalize $block $before
launch_summary "after the launch decision"
unskew $block 20.0 2
launch_summary "after the clock buffers"
skew_gates $block 10.0 40.0
eco_legalize $block $before
launch_summary "after the gates' clocks"
for {set round 0} {$round < 4} {incr round} {
  if {[hasten_latest_gate $block 15.0] == 0} {
    break
  }
}
launch_summary "after the latest gate"
drive_capacitance $block 4
eco_legalize $block $before
launch_summary "after the capacitance"
mend_hold launch_hold 4 3.0 5.0
eco_legalize $block $before
launch_summary "after hold"
check_placement -verbose

# V2 keep-out above the SRAMs' top edges
# The SRAMs obstruct M1 to M4 over their whole area. Above the delay line
# SRAMs the first M2 track lies 27 nm over the top edge: an M2 wire there
# keeps its spacing, but a V2 on it lands an M3 enclosure 13 nm from the
# M3 obstruction, under the 18 nm spacing. A first run of this stage left
# launch_vector[467] with such a via after 64 iterations. For each M2 track
# where a V2's M3 enclosure would come within the M3 spacing of a top edge
# while the M2 wire itself is legal, a V2 obstruction the size of the cut
# runs along the track over the SRAM's width. Cuts on the next track keep
# the cut spacing to it. The obstructions are taken out after the route.
proc sram_edge_keepout {block} {
  set tech [[$block getDb] getTech]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set v2 [$tech findLayer V2]
  set m3_spacing [$m3 getSpacing]
  set m2_spacing [$m2 getSpacing]
  set m2_half [expr {[$m2 getWidth] / 2}]
  # the cut and its M3 enclosure, from the router's default V2 via
  set via [$tech findVia VIA23]
  if {$via eq "NULL"} {
    error "launch: no VIA23 in the technology"
  }
  set cut_half -1
  set m3_half -1
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    set half [expr {max(-[$box yMin], [$box yMax])}]
    if {[$layer getName] eq "V2"} {
      set cut_half $half
    } elseif {[$layer getName] eq "M3"} {
      set m3_half $half
    }
  }
  if {$cut_half < 0 || $m3_half < 0} {
    error "launch: VIA23 has no V2 or no M3 shape"
  }
  set tracks [[$block findTrackGrid $m2] getGridY]
  set made {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "cfr_tile"} {
      continue
    }
    set box [$inst getBBox]
    set top [$box yMax]
    foreach y $tracks {
      set above [expr {$y - $top}]
      if {$above - $m2_half >= $m2_spacing && $above - $m3_half < $m3_spacing} {
        lappend made [odb::dbObstruction_create $block $v2 [$box xMin] [expr {$y - $cut_half}] [$box xMax] [expr {$y + $cut_half}]]
        puts "launch: V2 keep-out over [$inst getName] on the M2 track [expr {$above / 1000.0}] um above its top edge"
      }
    }
  }
  return $made
}

# The nets named in a router DRC report
proc drc_report_nets {block report} {
  set nets [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        close $file
        error "launch: no net $name from $report"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return $nets
}

# Guides over the SRAMs for the nets that run along their top edges
# The SRAMs obstruct M1 to M4, and the incremental global route sent a net
# from a driver west of u_ram_low to loads east of it along the row above
# the SRAM's top edge on M4, a row that the nets passing the SRAMs fill.
# The detailed router left that net on the first M2 track there, with a V2
# against the keep-out above, through 64 iterations (two runs of this
# stage). The guides of such a net are replaced by its pins' bounding box
# on M5 to M7, which pass over the SRAMs, and by the three by three gcells
# around each pin on M1 to M7 for the pin's access. Their result is on every run: the nets and
# their pins are printed.
# the span of the gcell holding value and reach gcells on either side
proc gcell_span {lines end value reach} {
  set low 0
  set high [expr {[llength $lines] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  set first [expr {max(0, $low - $reach)}]
  set last [expr {$low + $reach + 1}]
  set next [expr {$last < [llength $lines] ? [lindex $lines $last] : $end}]
  return [list [lindex $lines $first] $next]
}

proc net_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# nets to reroute whose global route runs along an SRAM's top edge
# A signal net without wires is taken when one of its M2 or M4 guides lies
# in a gcell row that meets the first gcell height above an SRAM's top edge
# and spans the SRAM's width to within a gcell. Clock nets keep their
# guides.
proc sram_edge_nets {block} {
  set grid [$block getGCellGrid]
  set ys [$grid getGridY]
  set height [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set width [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set edges {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "cfr_tile"} {
      continue
    }
    set box [$inst getBBox]
    set top [$box yMax]
    for {set k 0} {$k + 1 < [llength $ys]} {incr k} {
      set y0 [lindex $ys $k]
      set y1 [lindex $ys [expr {$k + 1}]]
      if {$y1 > $top && $y0 < $top + $height} {
        lappend edges [list [$inst getName] [$box xMin] [$box xMax] $y0 $y1]
      }
    }
  }
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] ne "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getName] ni {M2 M4} || $layer ne [$guide getViaLayer]} {
        continue
      }
      set box [$guide getBox]
      foreach edge $edges {
        lassign $edge name x0 x1 y0 y1
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1 &&
            [$box xMin] <= $x0 + $width && [$box xMax] >= $x1 - $width} {
          dict set found [$net getName] $net
          puts "launch: [$net getName] runs on [$layer getName] along the top edge of $name"
          break
        }
      }
      if {[dict exists $found [$net getName]]} {
        break
      }
    }
  }
  return $found
}

# replace a net's guides by its pins' bounding box on M5 to M7 and the
# three by three gcells around each pin on M1 to M7
proc guides_over {block net} {
  set tech [[$block getDb] getTech]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set bx0 [$die xMax]
  set by0 [$die yMax]
  set bx1 [$die xMin]
  set by1 [$die yMin]
  set made 0
  foreach pin [net_pin_boxes $net] {
    lassign $pin px0 py0 px1 py1
    lassign [gcell_span $xs [$die xMax] [expr {($px0 + $px1) / 2}] 1] gx0 gx1
    lassign [gcell_span $ys [$die yMax] [expr {($py0 + $py1) / 2}] 1] gy0 gy1
    set bx0 [expr {min($bx0, $gx0)}]
    set by0 [expr {min($by0, $gy0)}]
    set bx1 [expr {max($bx1, $gx1)}]
    set by1 [expr {max($by1, $gy1)}]
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
      set layer [$tech findLayer $name]
      set rect [odb::Rect]
      $rect init $gx0 $gy0 $gx1 $gy1
      odb::dbGuide_create $net $layer $layer $rect 0
      incr made
    }
  }
  foreach name {M5 M6 M7} {
    set layer [$tech findLayer $name]
    set rect [odb::Rect]
    $rect init $bx0 $by0 $bx1 $by1
    odb::dbGuide_create $net $layer $layer $rect 0
    incr made
  }
  puts "launch: [$net getName] guided over ([expr {$bx0 / 1000.0}] [expr {$by0 / 1000.0}]) to ([expr {$bx1 / 1000.0}] [expr {$by1 / 1000.0}]) on M5 to M7, $made guides"
}

# route the changed nets again
set keepouts [sram_edge_keepout $block]
set rerouted [eco_destroy_wires $block $before]
global_route -end_incremental -verbose
set along [sram_edge_nets $block]
dict for {name net} $along {
  guides_over $block $net
}
puts "launch: [dict size $along] of $rerouted nets to reroute run along an SRAM's top edge"
set drc_report $top_build/reports/${eco_out}_drc.rpt
if {[catch {eco_detailed_route $block -output_drc $drc_report -drc_report_iter_step 5 -verbose 1} message]} {
  # once more, with the nets left in violation guided over the SRAMs' layers
  if {![string match "*ended with * violations*" $message]} {
    write_db $top_build/${eco_out}_unfinished.odb
    error "$message (database left in $top_build/${eco_out}_unfinished.odb)"
  }
  set stuck [drc_report_nets $block $drc_report]
  if {[dict size $stuck] == 0} {
    write_db $top_build/${eco_out}_unfinished.odb
    error "$message, and its report names no net (database left in $top_build/${eco_out}_unfinished.odb)"
  }
  puts "launch: $message; routing [dict size $stuck] nets again: [dict keys $stuck]"
  dict for {name net} $stuck {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    guides_over $block $net
  }
  if {[catch {eco_detailed_route $block -output_drc ${drc_report}_again.rpt -drc_report_iter_step 5 -verbose 1} message]} {
    write_db $top_build/${eco_out}_unfinished.odb
    error "$message (database left in $top_build/${eco_out}_unfinished.odb)"
  }
}
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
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
puts "launch: wrote $top_build/$eco_out.odb"
