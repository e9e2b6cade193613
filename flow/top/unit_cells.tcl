# Cell count per top unit

set netlist [lindex $argv 0]
set top [lindex $argv 1]
set depth [lindex $argv 2]

# Read every module's instances
set module ""
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^module\s+(\S+)\s*\(} $line -> name]} {
    set module [string trimleft $name \\]
    dict set children $module {}
    dict set cells $module 0
    dict set flops $module 0
    dict set macros $module 0
  } elseif {$module ne "" && [regexp {^\s+(\S+)\s+#\($} $line -> type]} {
    set pending [string trimleft $type \\]
  } elseif {$module ne "" && [regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> type name]} {
    # A black box keeps parameters, so its name follows the closing bracket.
    if {$type eq ")"} {
      set type $pending
    }
    set type [string trimleft $type \\]
    set name [string trimleft $name \\]
    if {[string match *_ASAP7_75t_* $type]} {
      dict incr cells $module
      if {[regexp {^(DFF|SDF)} $type]} {
        dict incr flops $module
      }
    } else {
      dict lappend children $module [list $name $type]
    }
  }
}
close $channel
if {![dict exists $children $top]} {
  error "module $top not found in $netlist"
}

# Add up a module with everything below it, macros and black boxes apart
proc total {type} {
  global children cells flops macros
  if {![dict exists $children $type]} {
    return [list 0 0 1]
  }
  set sum [list [dict get $cells $type] [dict get $flops $type] [dict get $macros $type]]
  foreach child [dict get $children $type] {
    set sum [lmap a $sum b [total [lindex $child 1]] {expr {$a + $b}}]
  }
  return $sum
}

proc show {type path level} {
  global children cells flops depth
  foreach child [lsort -dictionary -index 0 [dict get $children $type]] {
    lassign $child name child_type
    if {![dict exists $children $child_type]} {
      continue
    }
    lassign [total $child_type] count registers blocks
    set unit [lindex [split $child_type "\$"] 0]
    puts [format "%-40s %-20s %8d %8d %4d" "$path$name" $unit $count $registers $blocks]
    if {$level < $depth} {
      show $child_type "$path  " [expr {$level + 1}]
    }
  }
}

# List the units and the glue left in each level
puts [format "%-40s %-20s %8s %8s %4s" instance module cells flops macros]
show $top "" 1
puts [format "%-40s %-20s %8d %8d" (top) $top [dict get $cells $top] [dict get $flops $top]]
lassign [total $top] count registers blocks
puts [format "%-40s %-20s %8d %8d %4d" total "" $count $registers $blocks]
