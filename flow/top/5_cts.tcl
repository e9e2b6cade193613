# Top clock trees

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $top_build/4_place.odb
read_top_liberty {SS TT FF}
set ::clock_tree_built 0
read_sdc $top_root/constraints/cfr_top.func.sdc
source $platform/setRC.tcl
# Estimate clock wires on M5
# The M7 estimate is too optimistic for the gated branches, which then come
# out later on global-route parasitics and cost hold at FF.
set_wire_rc -clock -layer M5
set_top_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set clock_buffer BUFx12f_ASAP7_75t_L
set clock_master [[ord::get_db] findMaster $clock_buffer]

# Add a clock buffer at a point, driven by a net, and give it a new net
proc add_clock_buffer {name x y input_net} {
  global block clock_master
  set inst [odb::dbInst_create $block $clock_master $name]
  set width [$clock_master getWidth]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# swap the clock gates to LVT
# Their enables need the LVT gate's setup time, about 17 ps shorter at SS,
# because every gate is clocked ahead of its registers.
set gates [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_R"]
foreach gate $gates {
  replace_cell $gate [regsub {_R$} [get_property $gate ref_name] _L]
}
puts "cts: [llength $gates] clock gates now LVT"

# Find the tiles and their clock pins
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 16} {
  error "cts: [llength $tiles] tiles found, expected 16"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]]]
}

# Take every sink off the clock port's net
# The tiles go on the H-tree, the top's registers and gates on the spine
# branch, and the SRAMs wait for the spine's tree to be built.
set port_net [[$block findBTerm clk] getNet]
set tile_pins {}
set sram_pins {}
set spine_sinks {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "cfr_tile"} {
    lappend tile_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
foreach iterm [concat $tile_pins $sram_pins $spine_sinks] {
  $iterm disconnect
}
puts "cts: [llength $tile_pins] tile pins, [llength $sram_pins] SRAM pins, [llength $spine_sinks] spine sinks"

# Lay out the H-tree from the pins
# Pins stand on a grid of one tile pitch. Every leaf buffer sits 3.5 um below
# its pin, in the channel or at the top of the spine. The quadrant and middle
# points are centred between the leaves, so every path from the centre has
# the same length, with its horizontal runs over the tiles.
set pin_xs {}
set pin_ys {}
foreach iterm $tile_pins {
  lassign [pin_center $iterm] x y
  lappend pin_xs $x
  lappend pin_ys $y
}
set pin_xs [lsort -unique -real $pin_xs]
set pin_ys [lsort -unique -real $pin_ys]
if {[llength $pin_xs] != 4 || [llength $pin_ys] != 4} {
  error "cts: tile pins are not on a 4 by 4 grid: x $pin_xs y $pin_ys"
}
set leaf_drop 3.5
set leaf_ys [lmap y $pin_ys {expr {$y - $leaf_drop}}]
set quadrant_xs [list [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2}] [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2}]]
set quadrant_ys [list [expr {([lindex $leaf_ys 0] + [lindex $leaf_ys 1]) / 2}] [expr {([lindex $leaf_ys 2] + [lindex $leaf_ys 3]) / 2}]]
set center_x [expr {([lindex $quadrant_xs 0] + [lindex $quadrant_xs 1]) / 2}]
set center_y [expr {([lindex $quadrant_ys 0] + [lindex $quadrant_ys 1]) / 2}]

# Run the trunk from the port to the centre in two equal legs
lassign [pin_center [$block findBTerm clk]] port_x port_y
set port_x [microns [expr {([[[$block findBTerm clk] getBBox] xMin] + [[[$block findBTerm clk] getBBox] xMax]) / 2}]]
set trunk_y 6.0
set trunk_net [add_clock_buffer clk_trunk_0 $port_x $trunk_y $port_net]
set leg [expr {($center_y - $trunk_y) / 2}]
set trunk_net_1 [add_clock_buffer clk_trunk_1 $port_x [expr {$trunk_y + $leg}] $trunk_net]
set center_net [add_clock_buffer clk_center $center_x $center_y $trunk_net_1]
puts [format "cts: trunk legs %.2f um, centre at %.2f %.2f" $leg $center_x $center_y]

# Branch to the middles, quadrants and leaves
set tree_nets [list $trunk_net $trunk_net_1 $center_net]
foreach side {0 1} {
  set quadrant_x [lindex $quadrant_xs $side]
  set middle_net [add_clock_buffer clk_middle_$side $quadrant_x $center_y $center_net]
  lappend tree_nets $middle_net
  foreach level {0 1} {
    set quadrant_y [lindex $quadrant_ys $level]
    set quadrant_net [add_clock_buffer clk_quadrant_${side}_$level $quadrant_x $quadrant_y $middle_net]
    lappend tree_nets $quadrant_net
    foreach iterm $tile_pins {
      lassign [pin_center $iterm] x y
      set column [lsearch -real $pin_xs $x]
      set row [lsearch -real $pin_ys $y]
      if {$column / 2 != $side || $row / 2 != $level} {
        continue
      }
      set name [[$iterm getInst] getName]
      regexp {\[(\d+)\\?\]} $name -> index
      set leaf_net [add_clock_buffer clk_leaf_$index $x [expr {$y - $leaf_drop}] $quadrant_net]
      $iterm connect $leaf_net
      lappend tree_nets $leaf_net
    }
  }
}

# Run the spine's branch to the middle of the spine
# The branch starts at a root buffer of its own beside the clock port, so
# that the trunk's first buffer drives the H-tree alone. Its one other
# buffer stands about 50 um north of the port. The spine's own tree is
# several levels deep, so the branch is kept as short as the spine allows,
# and the balance below delays whichever root is earlier.
# The point is 114.1 um less one trunk leg east of the port and 70 um below
# the trunk's middle buffer. With legs of about 120 um it lies about 6 um
# west of the port and 50 um above the trunk's first buffer.
set spine_points [list \
  [list [expr {$port_x - 100.0 - $leg + 92.05 + 122.05}] [expr {$trunk_y + $leg - 70.0}]]]
set spine_net [add_clock_buffer clk_spine_0 [expr {$port_x - 2.0}] $trunk_y $port_net]
lappend tree_nets $spine_net
set index 1
foreach point $spine_points {
  lassign $point x y
  set spine_net [add_clock_buffer clk_spine_$index $x $y $spine_net]
  lappend tree_nets $spine_net
  puts [format "cts: spine buffer %d at %.2f %.2f" $index $x $y]
  incr index
}
foreach iterm $spine_sinks {
  $iterm connect $spine_net
}
$spine_net setSigType CLOCK

# Give the spine's clock gates a tree of their own
# On a branch of their own from the spine's root, the gates are clocked
# about two levels ahead of the registers, so that the registers behind
# them arrive with the rest. The gates are then moved along the tree by
# their registers' arrival below.
set gate_sinks {}
set gate_x 0.0
set gate_y 0.0
foreach iterm $spine_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_sinks $iterm
    lassign [$inst getLocation] x y
    set gate_x [expr {$gate_x + [microns $x]}]
    set gate_y [expr {$gate_y + [microns $y]}]
  }
}
if {[llength $gate_sinks] == 0} {
  error "cts: no clock gate on the spine"
}
set gate_x [expr {$gate_x / [llength $gate_sinks]}]
set gate_y [expr {$gate_y / [llength $gate_sinks]}]
set gate_net [add_clock_buffer clk_spine_gates $gate_x $gate_y $spine_net]
foreach iterm $gate_sinks {
  $iterm disconnect
  $iterm connect $gate_net
}
puts [format "cts: %d spine clock gates on their own branch from %.2f %.2f" [llength $gate_sinks] $gate_x $gate_y]

# Run the host clock beside the spine branch
# Its first buffer sits at its port and the next beside the spine branch's
# buffer, so both clocks reach the spine through matching cells and wires
# and track each other across corners.
set host_port [$block findBTerm axil_clk]
set host_port_net [$host_port getNet]
set host_sinks [$host_port_net getITerms]
foreach iterm $host_sinks {
  $iterm disconnect
}
set host_x [microns [expr {([[$host_port getBBox] xMin] + [[$host_port getBBox] xMax]) / 2}]]
set host_net [add_clock_buffer axil_clk_trunk $host_x $trunk_y $host_port_net]
set index 1
foreach point $spine_points {
  lassign $point x y
  set host_net [add_clock_buffer axil_clk_copy_$index $x [expr {$y + 1.0}] $host_net]
  incr index
}
foreach iterm $host_sinks {
  $iterm connect $host_net
}
lappend tree_nets $host_net

# Fix the designed buffers in legal sites
# The legalizer moves each by at most a few sites, inside its channel.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_center [$inst getName]] ||
      [string match clk_middle_* [$inst getName]] || [string match clk_quadrant_* [$inst getName]] ||
      [string match clk_leaf_* [$inst getName]] || [string match clk_spine_* [$inst getName]] ||
      [string match axil_clk_trunk [$inst getName]] || [string match axil_clk_copy_* [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
puts "cts: [llength $tree_buffers] designed buffers"
detailed_placement
foreach inst $tree_buffers {
  $inst setPlacementStatus FIRM
}
foreach inst $tree_buffers {
  lassign [$inst getLocation] x y
  puts [format "cts:   %-18s at %8.2f %8.2f" [$inst getName] [microns $x] [microns $y]]
}

# Build the spine's tree and the host clock's tree
# The spine branch is listed with the nets behind its clock gates, so each
# gated group gets a tree of its own. The designed nets are left alone.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set clk_nets [list [$spine_net getName] [$gate_net getName] [$host_net getName]]
foreach net $gated_nets {
  lappend clk_nets [$net getName]
}
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis \
  -clk_nets [join $clk_nets " "] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: [$net getName] has no driver"
}

# legalize the new buffers
estimate_parasitics -placement
detailed_placement

# time with the built trees
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $top_root/constraints/cfr_top.func.sdc
estimate_parasitics -placement


proc report_arrivals {corner} {
  global tile_clock_pins spine_pins host_pins
  sta::worst_slack_cmd max
  set tiles [expr {[mean_arrival $tile_clock_pins clk $corner] + [tile_insertion $corner]}]
  set spine [mean_arrival $spine_pins clk $corner]
  set host [mean_arrival $host_pins axil_clk $corner]
  puts [format "cts: %s mean arrival: tile registers %.1f ps, spine registers %.1f ps, host registers %.1f ps" $corner $tiles $spine $host]
  return [list $tiles $spine $host]
}

# Delay a tree's root by one buffer
# The buffer goes beside the net's driver and takes all its loads, so the
# wires stay as they were. A root's delay buffer drives the long wire to its
# tree, so roots take the designed buffers' BUFx12f and leaf nets a BUFx4.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set root_delay_master [[ord::get_db] findMaster $clock_buffer]
proc delay_root {net name {master ""}} {
  global block delay_master
  if {$master eq ""} {
    set master $delay_master
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set inst [odb::dbInst_create $block $master $name]
  lassign [[net_driver $net] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Move each clock gate to the tree level that suits its subtree
# The builder balances every gate's subtree against the deepest one, so the
# registers behind a small gate arrive well before the others. Each gate is
# moved to the net within reach whose arrival brings the mean of its own
# registers to the mean of the ungated registers of its clock, plus an
# offset. The wire to the new net is taken as 0.15 ps a micron. The gate
# takes the latest net that does not overshoot, and buffers after it make
# up the rest.
proc tree_nets {root} {
  set nets [list $root]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        lappend nets $next
        lappend pending $next
      }
    }
  }
  return $nets
}

proc net_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

set ::gate_delays 0
proc rehang_gates {root clock corner reach offset} {
  global dbu
  set added 0
  set nets [tree_nets $root]
  set ungated {}
  set gates {}
  foreach net $nets {
    lappend ungated {*}[net_registers $net]
    foreach iterm [$net getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  set reference [mean_arrival $ungated $clock $corner]
  set driver_arrivals {}
  foreach net $nets {
    set driver [net_driver $net]
    lassign [$driver getLocation] x y
    lappend driver_arrivals [list $net [mean_arrival [list [get_pins [$driver getName]/Y]] $clock $corner] $x $y]
  }
  foreach gate $gates {
    set gated {}
    foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
      lappend gated {*}[net_registers $net]
    }
    set gate_arrival [mean_arrival [list [get_pins [$gate getName]/CLK]] $clock $corner]
    set target [expr {$gate_arrival + $reference + $offset - [mean_arrival $gated $clock $corner]}]
    lassign [$gate getLocation] gate_x gate_y
    set best {}
    set best_error {}
    foreach entry $driver_arrivals {
      lassign $entry net arrival x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$distance > $reach} {
        continue
      }
      set estimate [expr {$arrival + 0.15 * $distance}]
      if {$estimate > $target + 5.0} {
        continue
      }
      if {$best_error eq {} || $target - $estimate < $best_error} {
        set best $net
        set best_error [expr {$target - $estimate}]
      }
    }
    if {$best eq {}} {
      puts "cts: no tree net within $reach um of [$gate getName]"
      continue
    }
    set clock_iterm [$gate findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $best

    # make up the rest with buffers after the gate, 25 ps each
    set count [expr {int(floor($best_error / 25.0 + 0.5))}]
    set gated_net [[$gate findITerm GCLK] getNet]
    for {set i 0} {$i < $count} {incr i} {
      set gated_net [delay_root $gated_net [string map {/ _ \\ {} [ {} ] {}} [$gate getName]]_delay_[incr ::gate_delays]]
    }
    incr added $count
  }
  estimate_parasitics -placement
  puts [format "cts: %d gates of %s moved towards %.1f ps, %d buffers after them" [llength $gates] $clock [expr {$reference + $offset}] $added]
}

# Keep the host's gates within 80 um
# A longer reach leaves their clock pins at the end of long wires, over the
# slew limit.
rehang_gates $spine_net clk SS 150.0 0.0
rehang_gates $host_net axil_clk SS 80.0 0.0

# Remove the clock buffers that the gates' moves left without a load
# Every host register sits behind a gate, so the host tree's leaf buffers
# lose all their loads once the gates move up.
proc drop_unloaded_buffers {} {
  global block
  set dropped 0
  while {1} {
    set unloaded {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        lappend unloaded $inst
      }
    }
    if {[llength $unloaded] == 0} {
      break
    }
    foreach inst $unloaded {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr dropped
    }
  }
  puts "cts: $dropped clock buffers without a load removed"
}
drop_unloaded_buffers

# Judge the trees on a global route from here on
# Leaf nets run on M2 and M3 and the H-tree on M4 to M7, so placement
# estimates and global-route parasitics differ by tens of ps. The leaf
# padding, the roots' balance and the SRAMs' taps are therefore set on
# global-route parasitics, under incremental routing.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0
# The routes here only give the trees their parasitics, so a little
# overflow is let through. The global route stage routes in full.
pin_access
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
set ::clock_parasitics global

proc refresh_parasitics {} {
  if {$::clock_parasitics eq "global"} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# Find the net that feeds a tree buffer's input
proc tree_parent {net} {
  set driver [net_driver $net]
  if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    return ""
  }
  return [[$driver findITerm A] getNet]
}

# Bring the spine's leaf nets to one arrival
# Each net that clocks registers of clk gets delay buffers beside its driver
# until the mean of its registers reaches the target, overshooting by 8 ps
# at most. The target is the 95th percentile of the leaf means, fixed before
# the first pass, because a target that follows the latest net grows with
# the padding. A buffer is taken as 30 ps at first, and each later pass uses
# the delay that the last one measured. The root's balance below sets the
# level.
proc leaf_means {clock corner} {
  set groups [dict create]
  foreach pin [register_clock_pins $clock] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set means [dict create]
  dict for {name pins} $groups {
    dict set means $name [list [mean_arrival $pins $clock $corner] $pins]
  }
  return $means
}

# Put one delay buffer on a leaf net
# The buffer goes ahead of the net's driver when that is a tree buffer, so
# that the driver keeps its registers and the delay buffer drives only the
# driver's input. A BUFx4 with a whole cluster on it changes its delay from
# this stage's estimate to global route. A net driven by a clock gate or a
# designed buffer is padded below its driver.
proc delay_leaf {net name} {
  global block delay_master
  set driver [net_driver $net]
  if {![string match clkbuf_* [$driver getName]] && ![string match leaf_delay_* [$driver getName]]} {
    return [delay_root $net $name]
  }
  set input [$driver findITerm A]
  set inst [odb::dbInst_create $block $delay_master $name]
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $output_net
  [$inst findITerm Y] connect $output_net
  return $net
}

proc equalize_leaves {clock corner passes {target {}}} {
  set step 30.0
  set added_total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set means [leaf_means $clock $corner]
    set values [lmap entry [dict values $means] {lindex $entry 0}]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    if {$target eq {}} {
      set sorted [lsort -real $values]
      set target [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
    }
    puts [format "cts: pass %d, %d leaf nets of %s, register means %.1f to %.1f ps, target %.1f ps" \
      $pass [dict size $means] $clock $earliest $latest $target]
    set added {}
    dict for {name entry} $means {
      lassign $entry mean pins
      set count [expr {int(floor(($target - $mean + 8.0) / $step))}]
      if {$count <= 0} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets $name]]
      for {set i 0} {$i < $count} {incr i} {
        delay_leaf $net leaf_delay_[incr ::leaf_delays]
      }
      dict set added $name [list $count $mean $pins]
      incr added_total $count
    }
    if {[dict size $added] == 0} {
      break
    }
    detailed_placement
    refresh_parasitics
    # measure one buffer's delay from the nets just delayed
    set gained 0.0
    set buffers 0
    dict for {name entry} $added {
      lassign $entry count old pins
      set gained [expr {$gained + [mean_arrival $pins $clock $corner] - $old}]
      incr buffers $count
    }
    if {$buffers > 0 && $gained > 0} {
      set step [expr {$gained / $buffers}]
    }
    puts [format "cts: pass %d, %d delay buffers on %d leaf nets, %.1f ps a buffer" $pass $buffers [dict size $added] $step]
  }
  puts "cts: $added_total leaf delay buffers on $clock"
  return $target
}
set ::leaf_delays 0
set ::leaf_target [equalize_leaves clk SS 3]

# Move each gate whose registers stay late up its tree
# The target is not the latest leaf, because padding every leaf up to the
# registers behind the input stage's beat gates would make the whole spine
# late. Each late gate is instead moved to the parent of its net while that
# brings its registers earlier, measured after every move, and the leaves
# are padded again to the same target.
proc gated_mean {gate clock corner} {
  set gated {}
  foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
    lappend gated {*}[net_registers $net]
  }
  if {[llength $gated] == 0} {
    return {}
  }
  return [mean_arrival $gated $clock $corner]
}

proc pull_late_gates {clock corner target} {
  global block
  set moves 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set mean [gated_mean $gate $clock $corner]
    if {$mean eq {} || $mean <= $target + 8.0} {
      continue
    }
    set clock_iterm [$gate findITerm CLK]
    while {$mean > $target + 8.0} {
      set current [$clock_iterm getNet]
      set parent [tree_parent $current]
      if {$parent eq ""} {
        break
      }
      $clock_iterm disconnect
      $clock_iterm connect $parent
      refresh_parasitics
      set moved [gated_mean $gate $clock $corner]
      if {$moved >= $mean} {
        $clock_iterm disconnect
        $clock_iterm connect $current
        refresh_parasitics
        break
      }
      puts [format "cts: [$gate getName] up to [$parent getName], registers %.1f to %.1f ps" $mean $moved]
      set mean $moved
      incr moves
    }
  }
  puts "cts: $moves moves of late clock gates"
}
pull_late_gates clk SS $::leaf_target

# Move each late leaf up its tree
# A leaf net whose registers stay later than the target once the others are
# padded sets the spine's skew. Its buffer is fed from the parent of its
# input net instead, a level at a time while that brings its registers
# earlier, and the leaves are padded again to the same target.
# Remove the padding buffers that a move left without a load
proc drop_unloaded_padding {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {![string match leaf_delay_* [$driver getName]]} {
      return
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

proc pull_late_leaves {clock corner target} {
  set moves 0
  dict for {name entry} [leaf_means $clock $corner] {
    lassign $entry mean pins
    if {$mean <= $target + 8.0} {
      continue
    }
    set driver [net_driver [sta::sta_to_db_net [get_nets $name]]]
    if {![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set input [$driver findITerm A]
    for {set level 0} {$level < 2 && $mean > $target + 8.0} {incr level} {
      set current [$input getNet]
      set parent [tree_parent $current]
      if {$parent eq ""} {
        break
      }
      $input disconnect
      $input connect $parent
      refresh_parasitics
      set moved [mean_arrival $pins $clock $corner]
      if {$moved >= $mean} {
        $input disconnect
        $input connect $current
        refresh_parasitics
        break
      }
      puts [format "cts: leaf $name up to [$parent getName], registers %.1f to %.1f ps" $mean $moved]
      set mean $moved
      incr moves
      drop_unloaded_padding $current
    }
  }
  puts "cts: $moves moves of late leaves"
}
pull_late_leaves clk SS $::leaf_target
equalize_leaves clk SS 2 $::leaf_target

# Move the delay that every leaf behind a gate shares to the gate's input
# A gate pulled up its tree and then padded below is clocked early by the
# padding, which its enable path pays for in setup. The delay buffers that
# all the gate's leaf nets carry are taken off the leaves and put, as many,
# in a chain ahead of its clock pin. The registers keep their arrival, and
# the gate is clocked that much later. A gate with any register on an
# unpadded net keeps its place.
proc padding_net {net} {
  set driver [net_driver $net]
  if {[string match leaf_delay_* [$driver getName]]} {
    return $net
  }
  if {[string match clkbuf_* [$driver getName]]} {
    set input [[$driver findITerm A] getNet]
    if {[string match leaf_delay_* [[net_driver $input] getName]]} {
      return $input
    }
  }
  return $net
}

proc padding_chain {net} {
  set chain {}
  set net [padding_net $net]
  while {1} {
    set driver [net_driver $net]
    if {![string match leaf_delay_* [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc hoist_gate_padding {} {
  global block delay_master
  set hoisted 0
  set gates 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set leaves {}
    set shared {}
    foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          incr sinks
        }
      }
      if {$sinks == 0} {
        continue
      }
      set length [llength [padding_chain $net]]
      lappend leaves $net
      set shared [expr {$shared eq {} ? $length : min($shared, $length)}]
    }
    if {$shared eq {} || $shared == 0} {
      continue
    }
    # take the shared count off the bottom of every leaf's chain
    foreach net $leaves {
      set net [padding_net $net]
      for {set i 0} {$i < $shared} {incr i} {
        set buffer [net_driver $net]
        set upper [[$buffer findITerm A] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $upper
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upper
      }
    }
    # and put as many ahead of the gate's clock pin
    set clock_iterm [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $shared} {incr i} {
      set name gate_hoist_[incr ::gate_hoists]
      set inst [odb::dbInst_create $block $delay_master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set output_net [odb::dbNet_create $block ${name}_out]
      $output_net setSigType CLOCK
      [$inst findITerm A] connect [$clock_iterm getNet]
      $clock_iterm disconnect
      $clock_iterm connect $output_net
      [$inst findITerm Y] connect $output_net
    }
    incr gates
    incr hoisted $shared
    puts "cts: [$gate getName] takes $shared delay buffers ahead of its clock pin from [llength $leaves] leaf nets"
  }
  puts "cts: $hoisted delay buffers moved ahead of $gates clock gates"
  return $hoisted
}
# A hoisted buffer is driven from a tree net with a slower ramp than a leaf
# buffer's, and gave up to 48 ps at SS against a leaf buffer's 25 ps in
# top-rebuild-1, so a gate's registers could come out
# later than before. Where they come out more than 12 ps later, half a leaf
# buffer, the buffer next to the gate's clock pin is taken back, and the
# leaves are padded again.
set ::gate_hoists 0
set hoist_before [dict create]
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [[$gate findITerm GCLK] getNet] ne "NULL"} {
    set mean [gated_mean $gate clk SS]
    if {$mean ne {}} {
      dict set hoist_before $gate $mean
    }
  }
}
if {[hoist_gate_padding] > 0} {
  detailed_placement
  refresh_parasitics
  set undone 0
  dict for {gate before} $hoist_before {
    set clock_iterm [$gate findITerm CLK]
    set buffer [net_driver [$clock_iterm getNet]]
    if {![string match gate_hoist_* [$buffer getName]]} {
      continue
    }
    set after [gated_mean $gate clk SS]
    if {$after - $before <= 12.0} {
      continue
    }
    set hoisted_net [$clock_iterm getNet]
    set upper [[$buffer findITerm A] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $upper
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $hoisted_net
    incr undone
    puts [format "cts: [$gate getName] gives back a hoisted buffer, registers %.1f ps before the hoist and %.1f ps after" \
      $before $after]
  }
  puts "cts: $undone hoisted buffers given back"
  if {$undone > 0} {
    detailed_placement
    refresh_parasitics
  }
  equalize_leaves clk SS 1 $::leaf_target
}

# Split the leaves whose far registers see a slow clock at TT
# A leaf net that spans a macro reaches its far registers through a long
# wire, which a larger driver does not shorten. Its sinks are split about
# the farthest one, and the far group gets a buffer of the leaf driver's
# master at its centre, driven from the driver's input, so the tree keeps
# its depth. The limit leaves 10 ps of the 60 ps at TT for the routed wires.
# OpenSTA does not check a clock slew limit at register clock pins, so each
# pin's slew is read from report_slews.
proc clock_pins_over {corner limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    utl::redirectStringBegin
    report_slews -corner $corner $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "cts: no slew read for [get_full_name $pin]: $text"
    }
    if {max($rise, $fall) > $limit} {
      lappend over $pin
    }
  }
  return $over
}

# Split each net about its farthest sink
proc split_leaf_nets {leaf_nets} {
  global block dbu
  set split 0
  dict for {name net} $leaf_nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 2} {
      puts "cts: $name has no buffer driving two sinks or more, left"
      continue
    }
    set driver_inst [$driver getInst]
    lassign [$driver getAvgXY] found driver_x driver_y
    set far_distance -1
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far_x $x
        set far_y $y
      }
    }
    set group {}
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
        lappend group $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $group] == 0 || [llength $group] == [llength $sinks]} {
      puts "cts: $name cannot be split, left"
      continue
    }
    set index [incr ::leaf_splits]
    set master [$driver_inst getMaster]
    set buffer [odb::dbInst_create $block $master leaf_split_$index]
    set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block leaf_split_${index}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver_inst findITerm A] getNet]
    [$buffer findITerm Y] connect $new_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $new_net
    }
    puts [format "cts: %s split, %d of %d sinks to leaf_split_%d at (%.1f, %.1f)" $name \
      [llength $group] [llength $sinks] $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr split
  }
  return $split
}

proc split_slow_leaves {corner limit} {
  set over [clock_pins_over $corner $limit]
  puts "cts: [llength $over] register clock pins over $limit ps of slew at $corner"
  set leaf_nets [dict create]
  foreach pin $over {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set leaf_nets [$net getName] $net
  }
  set split [split_leaf_nets $leaf_nets]
  puts "cts: $split clock leaf nets split"
  if {$split > 0} {
    detailed_placement
    refresh_parasitics
  }
}
set ::leaf_splits 0
split_slow_leaves TT 50.0

# Split the top's registers by clock
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == cfr_tile"] -filter "name == clk"]
set spine_pins {}
set host_pins {}
foreach pin [register_clock_pins clk] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  if {[get_name $clocks] eq "clk"} {
    lappend spine_pins $pin
  } else {
    lappend host_pins $pin
  }
}
puts "cts: [llength $spine_pins] spine registers, [llength $host_pins] host registers"

# Balance the spine to the tiles and the host clock to the spine at SS
# The spine's mean goes to the tiles' mean unless its latest register would
# then pass 575 ps, which leaves 15 ps under the 590 ps insertion limit for
# routed wires that come out later than this stage's estimate. Each root
# gets a chain of buffers, as many as the gap holds at the last measured
# delay of one, 30 ps at first (a BUFx12f with one short load).
proc spine_target {tiles spine} {
  global spine_pins
  set latest [tcl::mathfunc::max {*}[arrivals $spine_pins clk SS]]
  set target [expr {min($tiles, 575.0 - ($latest - $spine))}]
  puts [format "cts: spine mean %.1f ps, latest %.1f ps, target mean %.1f ps" $spine $latest $target]
  return $target
}
# When the spine's registers cannot come down to the tiles', the tiles'
# H-tree is delayed at its root to the spine instead, so that the skew
# between them stays small.
set roots [dict create spine $spine_net host $host_net tiles $trunk_net]
set stage_delay [dict create spine 30.0 host 30.0 tiles 30.0]
set added [dict create spine 0 host 0 tiles 0]
set root_names [dict create spine clk_spine_delay host axil_clk_delay tiles clk_trunk_delay]
lassign [report_arrivals SS] tiles spine host
for {set pass 0} {$pass < 8} {incr pass} {
  set gaps [dict create spine [expr {[spine_target $tiles $spine] - $spine}] host [expr {$spine - $host}] \
    tiles [expr {$spine - $tiles - 5.0}]]
  set counts {}
  dict for {tree gap} $gaps {
    set count [expr {max(0, int(floor($gap / [dict get $stage_delay $tree] + 0.5)))}]
    dict set counts $tree $count
    for {set i 0} {$i < $count} {incr i} {
      set name [dict get $root_names $tree]_[dict get $added $tree]
      dict set roots $tree [delay_root [dict get $roots $tree] $name $::root_delay_master]
      dict incr added $tree
    }
  }
  if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
    break
  }
  detailed_placement
  refresh_parasitics
  lassign [report_arrivals SS] new_tiles new_spine new_host
  foreach tree {spine host tiles} old [list $spine $host $tiles] new [list $new_spine $new_host $new_tiles] {
    set count [dict get $counts $tree]
    if {$count > 0 && $new > $old} {
      dict set stage_delay $tree [expr {($new - $old) / $count}]
    }
  }
  set tiles $new_tiles
  set spine $new_spine
  set host $new_host
}
puts "cts: [dict get $added tiles] delay buffers on the H-tree root"
puts "cts: [dict get $added spine] delay buffers on the spine root, [dict get $added host] on the host root"

# Clock each SRAM ahead of its input registers
# The registers stand beside the macro's pins, so the macro's input hold
# (50 ps, 55 ps derated) is met by a macro clock that leads them. The read
# data's hold at the registers that capture it bounds the lead at SS, since
# the SRAM's one typical view gives it the same clock-to-output at every
# corner while the lead grows with the buffers' delay. Each macro's clock
# pin gets a buffer of its own at the pin, fed from the first ancestor of
# its registers' leaf net that gives a lead of at least 60 ps at FF, the
# window's lower part (40 to 100 ps at FF).
set sram_lead 60.0

# The tap's buffer stands beside the driver of the net it taps, so that the
# long wire to the macro hangs on the buffer and not on a net of the tree,
# whose other leaves it would make late.
proc driver_point {net} {
  set driver [net_driver $net]
  set box [$driver getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMax]]]
}

foreach iterm $sram_pins {
  set macro [$iterm getInst]
  set register_pins {}
  set leaf_counts {}
  foreach pin [$macro getITerms] {
    if {![regexp {^(addr_in|wd_in|we_in|ce_in)} [[$pin getMTerm] getName]]} {
      continue
    }
    set register [lindex [input_register $pin] 0]
    if {$register eq ""} {
      error "cts: [$macro getName]/[[$pin getMTerm] getName] is not driven by a register"
    }
    lappend register_pins [get_pins [$register getName]/CLK]
    dict incr leaf_counts [[[$register findITerm CLK] getNet] getName]
  }
  set leaf [lindex [lsort -integer -stride 2 -index 1 -decreasing $leaf_counts] 0]
  set tap [tree_parent [$block findNet $leaf]]
  if {$tap eq ""} {
    error "cts: the leaf net $leaf of [$macro getName] has no parent in the tree"
  }
  set name [string map {/ _ \\ {} [ {} ] {}} [$macro getName]]_clk
  lassign [driver_point $tap] x y
  set sram_net [add_clock_buffer $name $x $y $tap]
  $iterm connect $sram_net
  set buffer [net_driver $sram_net]
  set sram_pin [get_pins [$macro getName]/clk]
  while {1} {
    detailed_placement
    refresh_parasitics
    set lead [expr {[mean_arrival $register_pins clk FF] - [mean_arrival [list $sram_pin] clk FF]}]
    puts [format "cts: [$macro getName] from [$tap getName], lead %.1f ps at FF" $lead]
    if {$lead >= $sram_lead} {
      break
    }
    set next [tree_parent $tap]
    if {$next eq ""} {
      puts "cts: [$macro getName] reached the root of its tree"
      break
    }
    set tap $next
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    lassign [driver_point $tap] x y
    $buffer setLocation [expr {[dbu $x] - [[$buffer getMaster] getWidth] / 2}] [dbu $y]
  }
  set lead_ss [expr {[mean_arrival $register_pins clk SS] - [mean_arrival [list $sram_pin] clk SS]}]
  puts [format "cts: [$macro getName] leads its [llength $register_pins] input registers by %.1f ps at FF, %.1f ps at SS" $lead $lead_ss]
  if {$lead > 100.0} {
    puts "cts: [$macro getName] leads by more than the window's 100 ps at FF"
  }
}
detailed_placement

# Bring the gated groups to the ungated registers
# The gates' padding is set before the roots' balance and the SRAMs' taps,
# and a gated group that ends early launches into ungated registers that
# then need hold cells. Each pass gives every gate whose registers arrive
# more than 10 ps, and more than half a buffer's delay, before the ungated
# registers of its clock one delay buffer ahead of its clock pin, and then
# measures what that buffer gave. Buffers ahead of a gate gave 26 to 77 ps
# each at SS in top-rebuild-1, where up to four went in at once for an
# assumed 25 ps and the gated registers ended up to 90 ps after the ungated
# ones. A gate's first buffer is therefore taken as 30 ps against its gap
# and as 50 ps against the 575 ps bound of the roots' balance, and its
# later ones as what its last one gave. No buffer goes in where it would
# overshoot by more than it gains or pass that bound, and a gate whose
# buffer gave nothing takes no more.
proc balance_gate_groups {clock corner} {
  global block delay_master spine_pins
  set gated_pins {}
  set gates {}
  set members [dict create]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    set pins {}
    foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
      lappend pins {*}[net_registers $net]
    }
    if {[llength $pins] == 0} {
      continue
    }
    set clocks [get_property [lindex $pins 0] clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
      continue
    }
    lappend gates $gate
    dict set members $gate $pins
    foreach pin $pins {
      dict set gated_pins [get_full_name $pin] 1
    }
  }
  set ungated [lmap pin $spine_pins {expr {[dict exists $gated_pins [get_full_name $pin]] ? [continue] : $pin}}]
  set steps [dict create]
  set counts [dict create]
  set added 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set reference [mean_arrival $ungated $clock $corner]
    set moved {}
    foreach gate $gates {
      set values [arrivals [dict get $members $gate] $clock $corner]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set latest [tcl::mathfunc::max {*}$values]
      if {[dict exists $steps $gate]} {
        set step [dict get $steps $gate]
        set reach $step
      } else {
        set step 30.0
        set reach 50.0
      }
      set gap [expr {$reference - $mean}]
      if {$step <= 0.0 || $gap <= 10.0 || $gap <= $step / 2.0 || $latest + $reach > 575.0} {
        continue
      }
      set clock_iterm [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      set name gate_balance_[incr ::gate_balances]
      set inst [odb::dbInst_create $block $delay_master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set output_net [odb::dbNet_create $block ${name}_out]
      $output_net setSigType CLOCK
      [$inst findITerm A] connect [$clock_iterm getNet]
      $clock_iterm disconnect
      $clock_iterm connect $output_net
      [$inst findITerm Y] connect $output_net
      lappend moved [list $gate $mean]
      dict incr counts $gate
      incr added
    }
    if {[llength $moved] == 0} {
      break
    }
    detailed_placement
    refresh_parasitics
    foreach entry $moved {
      lassign $entry gate mean
      set now [mean_arrival [dict get $members $gate] $clock $corner]
      puts [format "cts: pass %d, [$gate getName] takes a delay buffer, registers %.1f to %.1f ps against %.1f ps" \
        $pass $mean $now $reference]
      dict set steps $gate [expr {max(0.0, $now - $mean)}]
    }
  }
  set reference [mean_arrival $ungated $clock $corner]
  foreach gate $gates {
    set values [arrivals [dict get $members $gate] $clock $corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set count [expr {[dict exists $counts $gate] ? [dict get $counts $gate] : 0}]
    if {$count > 0 || abs($mean - $reference) > 10.0} {
      puts [format "cts: [$gate getName], %d delay buffers, registers %.1f ps on average and %.1f ps at the latest against %.1f ps" \
        $count $mean [tcl::mathfunc::max {*}$values] $reference]
    }
  }
  puts "cts: $added delay buffers ahead of the gates of $clock"
}


set ::gate_balances 0
balance_gate_groups clk SS

# Regroup each chain's top flops by clock leaf
# Any skew between the leaf nets of two neighbours on a chain falls on the
# hold of their short shift path. Each chain visits the flops of one leaf
# net in a row, latest first, and goes on to a nearby leaf net clocked no
# later, so most links need no hold buffer. The chain's first and last
# flops stay where the scan stage put them.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

proc trace_chain {start_net port} {
  set flops {}
  set net $start_net
  while {![reaches_port $net $port]} {
    set si [scan_successor $net]
    if {$si eq ""} {
      error "cts: the chain to $port breaks after [llength $flops] flops"
    }
    lappend flops [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  return $flops
}

proc flop_arrival {flop} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[get_pins [$flop getName]/CLK] vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners FF]} {
      return [expr {1e12 * [dict get $corners FF]}]
    }
  }
  error "cts: no clock arrival at [$flop getName]"
}

proc regroup_chain {flops} {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups {}
  set arrival {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    dict set arrival $flop [flop_arrival $flop]
  }

  # sort each group latest first and find its centre
  set sorted {}
  set centre {}
  dict for {leaf members} $groups {
    set keyed [lmap flop $members {list $flop [dict get $arrival $flop]}]
    dict set sorted $leaf [lmap entry [lsort -real -decreasing -index 1 $keyed] {lindex $entry 0}]
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    dict set centre $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # walk from group to group, nearest first among those clocked no later
  set result [list $first]
  set tail_arrival [flop_arrival $first]
  lassign [$first getLocation] tail_x tail_y
  set near [ord::microns_to_dbu 60.0]
  while {[dict size $sorted] > 0} {
    set best {}
    set best_distance {}
    set safe {}
    set safe_distance {}
    dict for {leaf members} $sorted {
      lassign [dict get $centre $leaf] x y
      set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
      if {[dict get $arrival [lindex $members 0]] <= $tail_arrival + 3.0 &&
          ($safe eq {} || $distance < $safe_distance)} {
        set safe $leaf
        set safe_distance $distance
      }
    }
    if {$safe ne {} && $safe_distance <= $near} {
      set best $safe
    }
    set members [dict get $sorted $best]
    lappend result {*}$members
    dict unset sorted $best
    set tail_arrival [dict get $arrival [lindex $members end]]
    lassign [[lindex $members end] getLocation] tail_x tail_y
  }
  lappend result $last
  return $result
}

proc late_links {flops} {
  set count 0
  set previous {}
  foreach flop $flops {
    set arrival [flop_arrival $flop]
    if {$previous ne {} && $arrival > $previous + 3.0} {
      incr count
    }
    set previous $arrival
  }
  return $count
}

proc leaf_changes {flops} {
  set changes 0
  set last ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$last ne "" && $leaf ne $last} {
      incr changes
    }
    set last $leaf
  }
  return $changes
}

set tile_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_tile" && [regexp {\[(\d+)\\?\]} [$inst getName] -> k]} {
    dict set tile_of $k $inst
  }
}
# Trace every chain
set old_chains {}
for {set k 0} {$k <= 16} {incr k} {
  if {$k < 16} {
    set start_net [[[dict get $tile_of $k] findITerm scan_out\[1\]] getNet]
  } else {
    set start_net [[$block findBTerm scan_in\[16\]] getNet]
  }
  dict set old_chains $k [trace_chain $start_net scan_out\[$k\]]
}

# Give each leaf net's flops to the compute chain that holds most of them
# A leaf net split between chains costs a leaf change in each. The chains
# then differ in length.
set leaf_votes {}
for {set k 0} {$k < 16} {incr k} {
  foreach flop [lrange [dict get $old_chains $k] 1 end-1] {
    dict incr leaf_votes [list [[[$flop findITerm CLK] getNet] getName] $k]
  }
}
set leaf_owner {}
set leaf_best {}
dict for {key votes} $leaf_votes {
  lassign $key leaf k
  if {![dict exists $leaf_best $leaf] || $votes > [dict get $leaf_best $leaf]} {
    dict set leaf_best $leaf $votes
    dict set leaf_owner $leaf $k
  }
}
set members {}
for {set k 0} {$k < 16} {incr k} {
  foreach flop [lrange [dict get $old_chains $k] 1 end-1] {
    dict lappend members [dict get $leaf_owner [[[$flop findITerm CLK] getNet] getName]] $flop
  }
}

set chain_file [open $top_build/scan_chains.txt w]
set dropped_buffers 0
for {set k 0} {$k <= 16} {incr k} {
  set old [dict get $old_chains $k]
  if {$k < 16} {
    set tile [dict get $tile_of $k]
    set given [expr {[dict exists $members $k] ? [dict get $members $k] : {}}]
    set new [regroup_chain [concat [list [lindex $old 0]] $given [list [lindex $old end]]]]
  } else {
    set new [regroup_chain $old]
  }

  # relink the flops in the new order
  set feeders {}
  foreach flop [lrange $new 1 end] {
    set si [$flop findITerm SI]
    lappend feeders [[$si getNet] getName]
    $si disconnect
  }
  set net [[[lindex $new 0] findITerm QN] getNet]
  foreach flop [lrange $new 1 end] {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # drop buffers left driving nothing
  set pending [lsort -unique $feeders]
  while {[llength $pending] > 0} {
    set feeder [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$feeder eq "NULL" || [llength [$feeder getBTerms]] > 0 ||
        [llength [lmap iterm [$feeder getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0} {
      continue
    }
    foreach iterm [$feeder getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set input_net [[[$inst findITerm A] getNet] getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $feeder
        lappend pending $input_net
        incr dropped_buffers
      }
      break
    }
  }

  # record the chain
  set position 0
  if {$k < 16} {
    puts $chain_file "scan_$k [incr position] [$tile getName] chain 0"
    puts $chain_file "scan_$k [incr position] [$tile getName] chain 1"
  }
  foreach flop $new {
    puts $chain_file "scan_$k [incr position] [$flop getName]"
  }
  puts "cts: chain $k, [llength $old] top flops before and [llength $new] after, leaf changes [leaf_changes $old]\
    before and [leaf_changes $new] after, [late_links $new] links into a later clock"
}
close $chain_file
puts "cts: $dropped_buffers buffers that fed only scan inputs dropped"
refresh_parasitics

report_arrivals SS
report_arrivals FF

# Split the spine's leaves that a full route makes late
# The incremental routes above let overflow through, and beside the delay
# line they came out up to 33 ps shorter than the full route of the global
# route stage, on the write-data registers' leaf nets (top-rebuild-1). Each
# leaf net with a register past 578 ps at SS on a full route is split, and
# the route is run again. The bound leaves 12 ps under the 590 ps limit
# for the repairs at global route and the routed wires.
proc late_leaf_nets {pins clock corner bound} {
  set nets [dict create]
  foreach pin $pins {
    set value [lindex [arrivals [list $pin] $clock $corner] 0]
    if {$value ne "" && $value > $bound} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

global_route -end_incremental -allow_congestion
for {set pass 0} {$pass < 4} {incr pass} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set late [late_leaf_nets $spine_pins clk SS 578.0]
  puts [format "cts: full route %d, spine registers up to %.1f ps at SS, %d leaf nets past 578 ps" $pass \
    [tcl::mathfunc::max {*}[arrivals $spine_pins clk SS]] [dict size $late]]
  if {$pass == 3 || [dict size $late] == 0 || [split_leaf_nets $late] == 0} {
    break
  }
  detailed_placement
}

# report the trees on the global route, then return to estimates
# The repairs below stop with EST-0104 on the parasitics of a finished
# global route, so they read placement estimates, and global route mends
# what they leave.
set ::clock_parasitics placement
foreach corner {SS FF} {
  report_clock_groups trees $corner
}
estimate_parasitics -placement

# show the worst paths on the bare trees
report_checks -corner SS -path_delay max -group_path_count 2 -digits 1 -format full_clock_expanded
report_checks -corner FF -path_delay min -group_path_count 2 -digits 1 -format full_clock_expanded
write_db $top_build/5_cts_trees.odb

# repair setup with the trees in place
# Hold is left to global route, which mends it on its own parasitics. The
# trees here are balanced on a global route but repaired on placement
# estimates, and hold repair on those puts in far more buffers than global
# route then needs.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report insertion at every tile, the spread of arrivals and the worst paths
# A tile's registers lie between its pin arrival plus the model's min and
# max clock tree paths.
foreach corner {SS FF} {
  set internal [tile_insertion $corner]
  set spine_values [arrivals $spine_pins clk $corner]
  set host_values [arrivals $host_pins axil_clk $corner]
  puts [format "cts: %s spine registers %.1f to %.1f ps, host registers %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$spine_values] [tcl::mathfunc::max {*}$spine_values] \
    [tcl::mathfunc::min {*}$host_values] [tcl::mathfunc::max {*}$host_values]]
  foreach pin $tile_clock_pins {
    set arrival [mean_arrival [list $pin] clk $corner]
    puts [format "cts: %s %-24s pin %.1f ps, registers about %.1f ps" $corner [get_full_name $pin] $arrival [expr {$arrival + $internal}]]
  }
  report_arrivals $corner
  report_checks -corner $corner -path_delay max -format end -group_path_count 5 -digits 1
  report_checks -corner $corner -path_delay min -format end -group_path_count 5 -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_design_area
foreach corner {SS FF} {
  report_clock_groups cts $corner
}

# the loads of a port's own net, often its input buffer alone
proc port_loads {port} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc port_hold_slack {port} {
  set worst 1e9
  foreach corner {SS FF} {
    set paths [find_timing_paths -corner $corner -path_delay min -from [get_ports $port] \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] > 0} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

proc mend_shift_hold {} {
  global top_root
  # Lay test mode over the func constraints
  # scan_en stays free, because OpenSTA passes no rising edge through a
  # clock gate whose test input is held at 1.
  set_case_analysis 1 [get_ports test_mode]
  unset_path_exceptions -hold -from [get_ports rst_n]
  unset_path_exceptions -hold -from [get_ports axil_rst_n]
  set compute [at_mean_arrival clk]
  set host [at_mean_arrival axil_clk]
  set_input_delay {*}$compute -max 500 [get_ports rst_n]
  set_input_delay {*}$compute -min 0 [get_ports rst_n]
  set_input_delay {*}$host -max 1100 [get_ports axil_rst_n]
  set_input_delay {*}$host -min 0 [get_ports axil_rst_n]
  foreach port {rst_n axil_rst_n} {
    set loads [port_loads $port]
    if {[llength $loads] == 0} {
      error "hold: $port drives nothing"
    }
    set added 0
    for {set round 0} {$round < 6} {incr round} {
      estimate_parasitics -placement
      set slack [port_hold_slack $port]
      if {$slack >= 1e9} {
        error "hold: no hold path from $port in test mode"
      }
      puts [format "hold: shift mode, worst hold from %s %.1f ps after %d bypass buffers" $port $slack $added]
      if {$slack >= 8.0} {
        break
      }
      set count [expr {max(1, int(ceil((8.0 - $slack) / 12.0)))}]
      set x 0
      set y 0
      foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set x [ord::dbu_to_microns [expr {$x / [llength $loads]}]]
      set y [ord::dbu_to_microns [expr {$y / [llength $loads]}]]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
          -buffer_name ${port}_bypass_$added -net_name ${port}_bypass_${added}_net
        incr added
      }
    }
    if {$slack < 8.0} {
      puts [format "hold: shift mode, %s still %.1f ps after %d bypass buffers" $port $slack $added]
    }
  }
  # The constraints are left in test mode, because the stage only writes
  # its database after this and the next stage reads its own.
}

# Mend shift-mode hold on the reset bypass
# In test mode each reset synchronizer passes its reset port straight to
# its registers, on a hold path that func-mode repair never sees. Buffers go
# between each reset port and its loads, which in func mode are only the
# synchronizer's first stage on a set_max_delay path, so func timing does
# not change.
mend_shift_hold
detailed_placement
check_placement -verbose

write_db $top_build/5_cts.odb
puts "cts: wrote $top_build/5_cts.odb"
