# Slow-corner libraries

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# read the three Vt flavours at SS
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}

# Keep repair away from the flops that have no scan twin and from the cells
# that the platform bars. Call this once the design is linked.
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}
}
