# Hold cells by the pin they feed

if {![info exists ::env(CELL_DB)] || ![file isfile $::env(CELL_DB)]} {
  puts "hold census: FAIL no database in CELL_DB"
  exit 1
}
read_db $::env(CELL_DB)
set block [ord::get_db_block]

# follow chained hold cells to the pins they end on
proc hold_cell {inst} {
  return [regexp {^([a-z_]+_)?hold(_final)?_?[0-9]+$} [string map {\\ {}} [$inst getName]]]
}

proc end_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[hold_cell $inst]} {
      lappend found {*}[end_pins [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# group each hold cell by its first end pin
# A tile input counts by its bus, any other pin by its pin name and unit.
set groups [dict create]
set masters [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} {
    continue
  }
  incr cells
  dict incr masters [[$inst getMaster] getName]
  set output [[$inst findITerm Y] getNet]
  set first [expr {$output eq "NULL" ? "" : [lindex [end_pins $output] 0]}]
  if {$first eq ""} {
    dict incr groups "no load"
    continue
  }
  set sink [$first getInst]
  set pin [[$first getMTerm] getName]
  if {[[$sink getMaster] getName] eq "cfr_tile"} {
    regsub {\[[0-9]+\]$} $pin {} bus
    dict incr groups "tile $bus"
  } else {
    regsub {/[^/]*$} [string map {\\ {}} [$sink getName]] {} unit
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    dict incr groups "$pin $unit"
  }
}

# print the groups, largest first
puts [format "%6s  %s" cells group]
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts [format "%6d  %s" $count $group]
}
puts [format "%6d  total" $cells]
puts "hold census: cells by master: $masters"
puts "hold census: PASS"
