# cfr_tile power grid

source flow/tile/libraries.tcl
read_db build/cfr_tile/1_floorplan.odb

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, pins on M5
# M5 straps run north every 5.4 um (20 rows) and carry the supply pins. M4
# straps every 10.8 um tie them across, on M4 tracks. They are kept at the
# minimum width: pdngen leaves the rails near a 0.12 um M4 strap without
# vias to M5 (PDN-0178).
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M4 -width 0.024 -spacing 0.264 -pitch 10.8 -offset 2.808
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M4 M5}
pdngen

# check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/cfr_tile/2_pdn.odb
puts "pdn: wrote build/cfr_tile/2_pdn.odb"
