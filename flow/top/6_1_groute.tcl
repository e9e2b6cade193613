# Top global route

source [file join [file dirname [info script]] libraries.tcl]

read_db $top_build/5_cts.odb
read_top_liberty {SS FF}
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $top_root/constraints/cfr_top.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_top_dont_use
set_max_transition 320 [current_design]

# route M2 to M7, clocks on M4 to M7
# The spine holds most of the demand on M2 and M3, so those layers give up
# more of their tracks. M6 and M7 keep all of theirs: over the delay-line
# SRAM only M6 runs east-west, and the launch vector crosses it to the pins
# on its east edge. With 15% taken from M6 too, the route overflowed there
# (111 edges at x 380 to 400 um, y 30 to 70 um) and did not converge in 50
# extra iterations; with M6 and M7 whole it had no overflow, and M6 carries
# about 7% of its tracks.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0

# Shift-mode hold on the reset bypass
# In test mode each reset synchronizer passes its reset port straight to the
# registers, and shift mode gives the port no hold exception: on top-route-2
# shift hold was -120.2 ps at SS and -79.8 ps at FF from axil_rst_n into the
# D inputs of the host's reset synchronizer and registers, which func-mode
# repair never sees. The func constraints stay loaded, and test mode's
# differences are laid over them for the measure: test mode held at 1, the
# reset ports' hold exceptions lifted and their shift input delays set.
# Scan enable stays free, as the flow leaves it, since OpenSTA passes no
# rising edge through a clock gate whose test input is held at 1 and would
# leave the gated registers out. A chain of buffers then goes between each
# reset port and its loads. In func mode those loads are the first
# stage of the synchronizer alone, on an asynchronous path under
# set_max_delay, so only test mode's timing changes. Each round adds as
# many buffers as the deficit holds at 12 ps each, until the worst hold from
# the port is 8 ps over the limit at SS and FF. Test mode is held at 0
# again afterwards.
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
  # back to func mode
  # OpenSTA can neither unset nor replace an input delay with a reference
  # pin, and with the shift delays left on them the ports' set_max_delay
  # paths would count 500 and 1100 ps more. The reset ports are left
  # untimed for the rest of this session; the ECO's session reads func's
  # constraints afresh, with their set_max_delay.
  set_case_analysis 0 [get_ports test_mode]
  set_false_path -from [get_ports {rst_n axil_rst_n}]
}

# route globally
file mkdir $top_build/reports
pin_access
global_route -verbose -congestion_report_file $top_build/reports/6_congestion.rpt
estimate_parasitics -global_routing
puts "route: global route, before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# repair with global-route parasitics
global_route -start_incremental
# Slew is repaired with a margin: on the routed wires of top-route-2, whose
# global route had left 13 nets over the limit, 397 pins were over it, up to
# 454 ps, mostly long nets of one load from small drivers (u_turn_e2, the
# bus pipes' wire buffers). A 35% margin asks for 208 ps on these estimates.
repair_design -slew_margin 35 -cap_margin 15
repair_timing -setup -repair_tns 100
# Repair buffers on nets that cross a tile land over it, where no row is
# free: the default search (27 um) failed on 40 of them, so the search
# reaches the nearest channel as placement's does.
detailed_placement -max_displacement {100 100}
# Hold is mended here by hand, so that the ECO on the routed database has
# few cells to add: its detailed route had 4,058 nets to reroute after
# 1,315 hold buffers (top-route-1). repair_timing -hold sat over 15 minutes
# on its first iteration (792 endpoints) under incremental global routing
# and inserted nothing. The limit and setup room are the ECO's.
mend_hold groute_hold 8 3.0 30.0
mend_shift_hold
detailed_placement -max_displacement {100 100}
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $top_build/reports/6_congestion_repaired.rpt

# report timing after global route
estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts "route: global route, worst paths at $corner"
  report_checks -corner $corner -path_delay max -format end -group_path_count 5 -digits 1
  report_checks -corner $corner -path_delay min -format end -group_path_count 5 -digits 1
}
# the worst paths in full, to read the cause
report_checks -corner SS -path_delay max -group_path_count 3 -digits 1 -fields {slew cap fanout input_pin}
report_checks -corner FF -path_delay min -group_path_count 3 -digits 1 -fields {slew cap fanout input_pin}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators
write_db $top_build/6_1_groute.odb
puts "route: wrote $top_build/6_1_groute.odb"
