# cfr_tile detailed route

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
read_db build/cfr_tile/6_1_groute.odb
if {![grt::have_routes]} {
  error "droute: build/cfr_tile/6_1_groute.odb holds no global route"
}

# route in detail
# The router ends without error however many violations are left, so the
# count of its last iteration is kept to decide below.
file mkdir build/cfr_tile/reports
utl::teeStringBegin
detailed_route \
  -output_drc build/cfr_tile/reports/6_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set route_log [utl::teeStringEnd]
set route_counts [regexp -all -inline {Number of violations = (\d+)} $route_log]

# check antennas
# The kit's technology LEF carries no antenna rules, so the check is run and
# its count recorded, and no diodes can be placed.
check_antennas -report_file build/cfr_tile/reports/6_antennas.rpt

# write the routed database before the fill
write_db build/cfr_tile/6_2_droute.odb
puts "droute: wrote build/cfr_tile/6_2_droute.odb"

# stop before the fill unless the route ended clean
# The unfilled database above stays for inspection.
if {[llength $route_counts] == 0} {
  error "droute: detailed route ended without a violation count"
}
if {[lindex $route_counts end] > 0} {
  error "droute: detailed route ended with [lindex $route_counts end] violations"
}

# fill rows with decaps and fillers
# Each threshold flavour has its own implant layer, so every row gap takes
# fill of its neighbours' flavour.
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

write_db build/cfr_tile/6_route.odb
puts "droute: wrote build/cfr_tile/6_route.odb"
