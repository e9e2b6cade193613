# Scratch: the leaf stage's database with the wires of the nets it rerouted destroyed, their guides kept
read_db build/cfr_top/6_7_leaf.odb
set block [ord::get_db_block]
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set n 0
set guided 0
foreach name [split [string trim [read [open nets_def.txt]]] "\n"] {
  set net "NULL"
  foreach variant [list $name [string map {\\/ /} $name] [string map {\\ {}} $name]] {
    set net [$block findNet $variant]
    if {$net ne "NULL"} { lappend found [$net getName]; break }
  }
  if {$net eq "NULL"} { puts "missing $name"; continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr n }
  if {[llength [$net getGuides]] > 0} { incr guided }
}
set f [open nets.txt w]; puts $f [join $found "\n"]; close $f
puts "destroyed $n wires, $guided nets with guides"
global_route -end_incremental -verbose
write_db pre.odb
