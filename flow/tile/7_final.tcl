# cfr_tile final database, parasitics and reports

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set results build/cfr_tile/results/asap7/cfr_tile/base

# read SS for setup and FF for hold
define_corners slow fast
foreach {corner lib_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${lib_corner}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
}

read_db build/cfr_tile/6_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/cfr_tile.func.sdc

# write the hand-off database, netlist and DEF
# They are written ahead of extraction, which drops the router's patch
# wires from the database.
write_db build/cfr_tile/6_final.odb
write_verilog build/cfr_tile/6_final.v
file mkdir $results
write_def $results/6_final.def
puts "final: wrote 6_final.odb, 6_final.v and the DEF for the GDS"

# extract parasitics
# The reports read them in a session of their own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/cfr_tile/6_final.spef
puts "final: wrote build/cfr_tile/6_final.spef"
