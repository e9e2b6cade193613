# Top power grid

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] rail_straps.tcl]

read_db $top_build/1_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The cell rails reach M6 through sparse M5 straps, since M2 and M6 both run
# east-west. M7 carries the supply pins that the SoC feeds from above.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.2 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 4.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts apart, since the default array breaks the via spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Grid over each SRAM
define_pdn_grid -name sram -macro -cells [list $store_master $delay_master] \
  -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2 -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Tie the tiles' M5 straps to the M6 straps above them
define_pdn_grid -name tile -macro -cells cfr_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# Feed the rails that end far past their last strap beside a macro
add_rail_straps [ord::get_db_block] 8.1 pdn

# Check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $top_build/2_pdn.odb
puts "pdn: wrote $top_build/2_pdn.odb"
