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

# Sort every instance into one class. The rules are tried in this order:
#   macro     a block master (tile, SRAM)
#   physical  tap, filler, decap and edge cells, by master type
#   clock     a clock gate (ICG), or any other cell that is not a register
#             and has a pin on a net of signal type CLOCK (tree buffers,
#             delay buffers, CTS dummy loads)
#   hold      hold buffers, by name: hold<n> from repair_timing -hold,
#             <stage>_hold_<n> and <stage>_hold_final_<n> from mend_hold,
#             and <port>_bypass_<n> from the shift-mode hold fix of the clock
#             tree stage
#   repair    buffers and clones of the resizer and of the flow's fixes, by
#             name: input<n>, output<n>, wire<n>, place<n>, load_slew<n>,
#             max_cap<n>, max_length<n>, rebuffer<n>, split<n>, clone<n>,
#             fix_<kind>_<n> and eco_split_<n>
#   register  flops and latches, by master name
#   logic     every other cell, tie cells included
# The unit is the first level of the instance name.
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set corners "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"

  if {[$master isBlock]} {
    puts $out "macro\t$master_name\t$name\t$corners"
    dict incr counts macro
    continue
  }

  set register [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master_name]
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
      break
    }
  }

  if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} $type]} {
    set class physical
  } elseif {[string match ICG* $master_name] || (!$register && $on_clock)} {
    set class clock
  } elseif {[regexp {^([a-z_]+_)?hold(_final)?_?[0-9]+$|_bypass_[0-9]+$} $name]} {
    set class hold
  } elseif {[regexp {^(input|output|wire|place|load_slew|max_cap|max_length|rebuffer|split|clone)[0-9]|^(fix_[a-z]+|eco_split)_[0-9]} $name]} {
    set class repair
  } elseif {$register} {
    set class register
  } else {
    set class logic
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
