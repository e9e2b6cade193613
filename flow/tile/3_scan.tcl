# cfr_tile scan insertion

source flow/tile/libraries.tcl
read_db build/cfr_tile/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# find the flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    lappend flops [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
}
puts "scan: [llength $flops] flops to replace"

# swap each flop for the scan flop of equal drive and Vt
# A master with other pins can't be swapped in place, so the flop is
# removed and a scan flop of the same name takes its D, CLK and QN nets.
set scan_flops {}
foreach entry $flops {
  lassign $entry inst scan_master
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  lappend scan_flops $scan_flop
}
global_connect

# check that no plain flop is left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF|^DHL|^DLL} $master]} {
    error "scan: [$inst getName] ($master) has no scan twin"
  }
}

# place once to find where the flops go
# This placement orders the chains, and the placement stage starts from it,
# so the flops stay close to the spots that set their order.
global_placement -density 0.65 -skip_io

# split the flops into two balanced chains
# Chain 0 takes the west half and chain 1 the east half. Each chain runs
# north through the strip nearer the middle and back south through the
# outer strip, in bands of 20 rows, so that it starts next to its pins.
set by_x {}
foreach inst $scan_flops {
  lassign [$inst getLocation] x y
  lappend by_x [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set by_x [lsort -real -index 1 $by_x]
set half [expr {[llength $by_x] / 2}]
set halves [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]
set band 5.4

set chains {}
foreach chain {0 1} {
  set members [lindex $halves $chain]
  set split [expr {[llength $members] / 2}]
  if {$chain == 0} {
    set inner [lrange $members $split end]
    set outer [lrange $members 0 [expr {$split - 1}]]
  } else {
    set inner [lrange $members 0 [expr {$split - 1}]]
    set outer [lrange $members $split end]
  }
  set order {}
  foreach strip [list $inner $outer] direction {north south} {
    set keyed {}
    foreach member $strip {
      lassign $member inst x y
      set row [expr {int($y / $band)}]
      set rank [expr {$direction eq "north" ? $row : -$row}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $rank $along]
    }
    foreach member [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $member 0]
    }
  }
  lappend chains $order
}

# stitch each chain from scan_in to scan_out
# SDFH has only QN, so every link inverts. A bit shifted in is held by flop
# k of the chain inverted k times and reaches scan_out inverted once per
# flop. The chain file records the order for the shift test.
set report [open build/cfr_tile/scan_chains.txt w]
foreach chain {0 1} order $chains {
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  set k 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_link_${chain}_$k]
    }
    set previous [$output getNet]
    puts $report "$chain $k [$inst getName]"
    incr k
  }

  # drive scan_out from the last QN
  set port [$block findBTerm scan_out\[$chain\]]
  $port disconnect
  $port connect $previous
  puts "scan: chain $chain has $k flops, scan_in\[$chain\] to scan_out\[$chain\], [expr {$k % 2 ? "inverting" : "not inverting"}] end to end"
}
close $report

# remove the tie cells and buffers that drove scan_out low
eliminate_dead_logic

write_db build/cfr_tile/3_scan.odb
puts "scan: wrote build/cfr_tile/3_scan.odb"
