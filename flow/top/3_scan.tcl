# Top scan chains

source [file join [file dirname [info script]] libraries.tcl]

read_db $top_build/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Follow a pin back through buffers and clock gates to the port driving it
proc source_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# Swap every flop for the scan flop of equal drive and Vt
# A master with other pins can't be swapped in place, so the flop is removed
# and a scan flop of the same name takes its D, CLK and QN nets.
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  lappend scan_flops $scan_flop
}
global_connect
puts "scan: [llength $scan_flops] flops replaced"

# Check that no plain flop or latch is left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "scan: [$inst getName] ($master) has no scan twin"
  }
}

# Sort the flops by clock domain
# A flop whose D comes straight from a reset port is the first stage of a
# reset synchronizer. No chain may end on one.
set domains {clk {} axil_clk {}}
set first_stages {}
foreach flop $scan_flops {
  set clock [source_port [$flop findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan: [$flop getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $flop
  if {[source_port [$flop findITerm D]] in {rst_n axil_rst_n}} {
    lappend first_stages $flop
  }
}
puts "scan: [llength [dict get $domains clk]] flops on clk, [llength [dict get $domains axil_clk]] on axil_clk, [llength $first_stages] synchronizer first stages"

# Place once to find where the flops go
# This placement only orders the chains. The placement stage starts afresh,
# and the flops settle near the same spots because the chains follow them.
# The bins are those of the placement stage.
global_placement -density 0.6 -skip_io -bin_grid_count 256

# Order flops along a serpentine of 5.4 um columns, south to north and back
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int([ord::dbu_to_microns $x] / 5.4)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $flop $column $along]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# Split the compute flops into 16 shares by placement
# The flops are cut into four groups from west to east, one for each tile
# column, and each group along its serpentine into the shares of the four
# chains whose tiles stand in that column.
set compute {}
foreach flop [dict get $domains clk] {
  lappend compute [list $flop [lindex [$flop getLocation] 0]]
}
set compute [lmap entry [lsort -integer -index 1 $compute] {lindex $entry 0}]
set total [llength $compute]
set shares {}
for {set column 0} {$column < 4} {incr column} {
  set group [lrange $compute [expr {$column * $total / 4}] [expr {($column + 1) * $total / 4 - 1}]]
  set group [serpentine $group]
  set size [llength $group]
  for {set row 0} {$row < 4} {incr row} {
    set k [expr {4 * $row + $column}]
    dict set shares $k [lrange $group [expr {$row * $size / 4}] [expr {($row + 1) * $size / 4 - 1}]]
  }
}

# Link a chain of flops from a net and return the last output net
# SDFH has only QN, so every link inverts.
proc link_chain {flops net chain} {
  global block report chain_position
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    incr chain_position
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block ${chain}_link_$chain_position]
    }
    set net [$output getNet]
    puts $report "$chain $chain_position [$flop getName]"
  }
  return $net
}

set report [open $top_build/scan_chains.txt w]

# Distance from a flop to a port, in database units
proc distance {flop port} {
  lassign [$flop getLocation] x y
  set box [[ord::get_db_block] findBTerm $port]
  set box [$box getBBox]
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# Stitch compute chain k: scan_in[k], tile k's two chains, its share, scan_out[k]
# The tile keeps its scan_in[0] on the port, as the RTL connects it. The
# share runs so that it ends at the flop nearer scan_out[k].
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "cfr_tile"} {
    continue
  }
  regexp {\[(\d+)\\?\]} [$tile getName] -> k
  set share [dict get $shares $k]
  if {[distance [lindex $share 0] scan_out\[$k\]] < [distance [lindex $share end] scan_out\[$k\]]} {
    set share [lreverse $share]
  }
  if {[lindex $share end] in $first_stages} {
    set share [concat [lrange $share 0 end-2] [lindex $share end] [lindex $share end-1]]
  }
  set chain_position 0

  # Take the tile's chain off scan_out[k]
  set entry [[$block findBTerm scan_in\[$k\]] getNet]
  set exit [[$block findBTerm scan_out\[$k\]] getNet]
  set tile_in [$tile findITerm scan_in\[0\]]
  set tile_out [$tile findITerm scan_out\[1\]]
  if {[$tile_in getNet] ne $entry || [$tile_out getNet] ne $exit} {
    error "scan: [$tile getName] is not between scan_in\[$k\] and scan_out\[$k\]"
  }
  $tile_out disconnect

  # Link the share behind the tile
  puts $report "scan_$k [incr chain_position] [$tile getName] chain 0"
  puts $report "scan_$k [incr chain_position] [$tile getName] chain 1"
  $tile_out connect [odb::dbNet_create $block scan_${k}_link_$chain_position]
  set last [link_chain $share [$tile_out getNet] scan_$k]

  # Drive scan_out[k] from the last flop
  set port [$block findBTerm scan_out\[$k\]]
  $port disconnect
  $port connect $last
  if {[llength [$exit getITerms]] == 0 && [llength [$exit getBTerms]] == 0} {
    odb::dbNet_destroy $exit
  }
  puts "scan: chain $k has [llength $share] top flops around [$tile getName]"
}

# Stitch the AXI4-Lite chain, never ending on a first stage
set host [serpentine [dict get $domains axil_clk]]
while {[lindex $host end] in $first_stages} {
  set host [linsert [lrange $host 0 end-1] 0 [lindex $host end]]
}
set chain_position 0
set last [link_chain $host [[$block findBTerm scan_in\[16\]] getNet] scan_16]
puts "scan: chain 16 has [llength $host] flops"

# Move scan_out[16] off its tie cell onto the last QN
set port [$block findBTerm scan_out\[16\]]
set tied [$port getNet]
$port disconnect
$port connect $last
if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
  set tie [[lindex [$tied getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
  }
}
if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
  odb::dbNet_destroy $tied
}
close $report

write_db $top_build/3_scan.odb
puts "scan: wrote $top_build/3_scan.odb"
