# Cell count per tile unit

set netlist [lindex $argv 0]
set top [lindex $argv 1]

# read every module's instances
set module ""
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^module\s+(\S+)\s*\(} $line -> name]} {
    set module [string trimleft $name \\]
    dict set children $module {}
    dict set leaves $module 0
    dict set flops $module 0
  } elseif {[regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> type name] && $module ne ""} {
    set type [string trimleft $type \\]
    if {[string match *_ASAP7_75t_* $type]} {
      dict incr leaves $module
      if {[regexp {^(DFF|SDF)} $type]} {
        dict incr flops $module
      }
    } else {
      dict lappend children $module [list [string trimleft $name \\] $type]
    }
  }
}
close $channel

# add up a module with everything below it
proc total {module} {
  global children leaves flops
  set cells [dict get $leaves $module]
  set registers [dict get $flops $module]
  foreach child [dict get $children $module] {
    lassign [total [lindex $child 1]] below below_registers
    incr cells $below
    incr registers $below_registers
  }
  return [list $cells $registers]
}

# list the units of the top
puts [format "%-24s %-28s %8s %8s" instance module cells flops]
foreach child [lsort -index 0 [dict get $children $top]] {
  lassign $child name type
  lassign [total $type] cells registers
  puts [format "%-24s %-28s %8d %8d" $name [lindex [split $type \$] 0] $cells $registers]
}
puts [format "%-24s %-28s %8d %8d" (top) $top [dict get $leaves $top] [dict get $flops $top]]
lassign [total $top] cells registers
puts [format "%-24s %-28s %8d %8d" total "" $cells $registers]
