# Cells and cell area by class

source [file join [file dirname [info script]] .. cell_class.tcl]

if {![info exists ::env(CELL_DB)] || ![file isfile $::env(CELL_DB)]} {
  puts "cells: FAIL no database in CELL_DB"
  exit 1
}
read_db $::env(CELL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count the block's own cells, macros and physical cells left out
set counts [dict create]
set areas [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class in {macro physical}} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $class
  if {![dict exists $areas $class]} {
    dict set areas $class 0.0
  }
  dict set areas $class [expr {[dict get $areas $class] + $area}]
  if {$class eq "hold"} {
    dict incr masters [$master getName]
  }
}
if {[dict size $counts] == 0} {
  puts "cells: FAIL no cell of the block's own in $::env(CELL_DB)"
  exit 1
}

# print the table
set total_count 0
set total_area 0.0
puts [format "%-10s %8s %12s" class cells "area (um2)"]
foreach class {logic register clock hold repair} {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
  puts [format "%-10s %8d %12.1f" $class $count $area]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
puts [format "%-10s %8d %12.1f" total $total_count $total_area]
puts "cells: hold cells by master: $masters"
