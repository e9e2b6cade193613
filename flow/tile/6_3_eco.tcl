# cfr_tile ECO on the routed database

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. eco_reroute.tcl]
source $platform/liberty_suppressions.tcl

# read SS for setup and FF for hold
define_corners slow fast
foreach {corner lib_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${lib_corner}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
}
read_db build/cfr_tile/6_route.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}
set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/cfr_tile.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

# read the routed wires' parasitics, extracted in a session of their own
# Extraction drops the router's patch wires from the database, so it never
# runs in a session that writes one.
read_spef -corner slow build/cfr_tile/6_route.spef
read_spef -corner fast build/cfr_tile/6_route.spef
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

# note every cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# split the nets that break the slew limit
# repair_design reports the register file's widest select nets and changes
# nothing, so each is split by hand. Its loads, ordered by x, go in groups
# of at most 32 to new buffers beside them.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_nets {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] eq "input"} {
      set db_net [[sta::sta_to_db_pin $pin] getNet]
      dict set slow_nets [$db_net getName] $db_net
    }
  }
}
puts "eco: [dict size $slow_nets] nets over the slew limit: [dict keys $slow_nets]"
if {[dict size $slow_nets] == 0 && [string match *VIOLATED* $slew_report]} {
  error "eco: slew violations found but none parsed"
}

# pass the database on unchanged when there is nothing to mend
if {[dict size $slow_nets] == 0} {
  write_db build/cfr_tile/6_3_eco.odb
  puts "eco: nothing to repair, wrote build/cfr_tile/6_3_eco.odb unchanged"
  exit
}

remove_fillers
global_route -start_incremental
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set added 0
dict for {name net} $slow_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + 31) / 32}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
    set buffer [odb::dbInst_create $block $split_master eco_split_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block eco_split_${added}_net]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    incr added
  }
}
puts "eco: $added buffers added"
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
eco_legalize $block $before
check_placement -verbose

# reroute every net on a new, resized or moved cell, or on a cell beside one
eco_destroy_wires $block $before
global_route -end_incremental -verbose
eco_detailed_route $block -output_drc build/cfr_tile/reports/6_3_eco_drc.rpt -verbose 1
check_antennas -report_file build/cfr_tile/reports/6_3_eco_antennas.rpt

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

write_db build/cfr_tile/6_3_eco.odb
puts "eco: wrote build/cfr_tile/6_3_eco.odb"
