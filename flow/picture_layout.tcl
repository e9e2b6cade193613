# Layout shapes for pictures

set picture_db $::env(PICTURE_DB)
set picture_tsv $::env(PICTURE_TSV)

read_db $picture_db
set block [ord::get_db_block]
set out [open $picture_tsv w]
puts "picture: reading $picture_db"

# outline
set die [$block getDieArea]
puts $out "units\t[$block getDbUnitsPerMicron]"
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"

# Sort every instance into one class (flow/cell_class.tcl)
# The unit is the first level of the instance name.
source [file join [file dirname [info script]] cell_class.tcl]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set corners "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  set class [cell_class $inst]
  if {$class eq "macro"} {
    puts $out "macro\t$master_name\t$name\t$corners"
    dict incr counts macro
    continue
  }
  set unit [lindex [split $name /] 0]
  if {$unit eq $name} {
    set unit -
  }
  puts $out "cell\t$class\t$unit\t$corners"
  dict incr counts $class
}
puts "picture: instances $counts"

# signal wires, vias left out
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set segments [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      puts $out "wire\t$layer\t[$shape xMin]\t[$shape yMin]\t[$shape xMax]\t[$shape yMax]"
      dict incr segments $layer
    }
  }
}
puts "picture: signal segments $segments"

# power rails and straps
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      puts $out "power\t$layer\t[$sbox xMin]\t[$sbox yMin]\t[$sbox xMax]\t[$sbox yMax]"
      dict incr straps $layer
    }
  }
}
puts "picture: power shapes $straps"

close $out
puts "picture: wrote $picture_tsv"
