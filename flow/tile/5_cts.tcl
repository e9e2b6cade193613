# cfr_tile clock tree

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# read SS for setup and FF for hold
# The dates in the pattern keep out the platform's SIMPLE_RVT_FF of 250407,
# which its 211120 name already links to and would otherwise be read twice.
define_corners slow fast
foreach {corner lib_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${lib_corner}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
}

read_db build/cfr_tile/4_place.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}
set ::scan_free 1
read_sdc constraints/cfr_tile.func.sdc
set_routing_layers -signal M2-M5 -clock M4-M5

# estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is near M2. The tree is routed
# high, and M5 has 19 ohm/um.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# swap the clock gates to LVT
# The gates sit on the clock path with the LVT buffers. Their enables also
# need the LVT setup time, which is about 17 ps shorter at SS than RVT's,
# because each gate is clocked ahead of its registers by its own subtree.
set gates [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_R"]
foreach gate $gates {
  replace_cell $gate [regsub {_R$} [get_property $gate ref_name] _L]
}
puts "cts: [llength $gates] clock gates now LVT"

set cells_before [llength [get_cells *]]
puts "cts: $cells_before cells before the tree"

# build the tree from LVT buffers
# Gated branches are balanced against the free ones by the insertion delay
# that the builder reports for each gate's own subtree.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
set clock_buffers [expr {[llength [get_cells *]] - $cells_before}]
puts "cts: $clock_buffers clock buffers and inverters"

# legalize the clock buffers
estimate_parasitics -placement
detailed_placement

# time with the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/cfr_tile.func.sdc
puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# measure the tree at each corner
foreach corner {slow fast} {
  puts "cts: clock latency at $corner"
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1
}

# repair setup at SS, then hold at FF
set cells_before_repair [llength [get_cells *]]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
set repair_cells [expr {[llength [get_cells *]] - $cells_before_repair}]
puts "cts: $repair_cells cells added by repair"

# report timing per corner
foreach corner {slow fast} {
  puts "cts: worst setup path at $corner"
  report_checks -scenes $corner -path_delay max -format end -group_path_count 5 -digits 1
  puts "cts: worst hold path at $corner"
  report_checks -scenes $corner -path_delay min -format end -group_path_count 5 -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "cts: clock latency at $corner"
  report_clock_latency -scenes $corner -digits 1
}

# count cells and Vt mix
set cells [get_cells -filter "ref_name !~ TAPCELL*"]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
puts [format "cts: SLVT %.1f%% of %d cells" [expr {100.0 * [llength $slvt] / [llength $cells]}] [llength $cells]]

write_db build/cfr_tile/5_cts.odb
puts "cts: wrote build/cfr_tile/5_cts.odb"
