# Scratch: detailed route of a prepared database, timed
read_db $::env(DR_IN)
set t0 [clock seconds]
detailed_route -verbose 1 -output_drc $::env(DR_OUT).drc.rpt
puts "dr: [expr {[clock seconds] - $t0}] s"
write_db $::env(DR_OUT).odb
