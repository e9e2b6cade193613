# Hand-off constraints with resolved port budgets

source [file join [file dirname [info script]] top libraries.tcl]
source [file join [file dirname [info script]] kit_liberty.tcl]

foreach variable {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_DIR HANDOFF_WORK} {
  if {![info exists ::env($variable)]} {
    error "handoff sdc: $variable is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $out_dir $work_dir
if {$level ni {cfr_tile cfr_top} || $mode ni {func shift} || $corner ni {SS TT FF}} {
  error "handoff sdc: no views for $level $mode $corner"
}
set build $top_root/build/$level
set sdc_file $top_root/constraints/$level.$mode.sdc
set sdc_out $out_dir/$level.$mode.$corner.sdc
set slack_out $work_dir/$level.$mode.$corner.slack.tsv
puts "handoff sdc: $level $mode at $corner from $build/6_final.odb"

# one corner in this session
source $platform/liberty_suppressions.tcl
set libraries [kit_liberty $corner $work_dir/liberty_$corner]
if {$level eq "cfr_top"} {
  lappend libraries $platform/lib/NLDM/$store_master.lib $platform/lib/NLDM/$delay_master.lib \
    $tile_views/cfr_tile_$corner.lib
}
foreach file $libraries {
  read_liberty $file
}
read_db $build/6_final.odb
read_spef $build/6_final.spef

# the project's constraints, as sign-off reads them
set ::clock_tree_built 1
read_sdc $sdc_file
set_cmd_units -time ps

# Give each clock's register arrival at this corner
# A budget with a reference pin counts from the clock's arrival at that pin:
# the late arrival for -max and the early one for -min, with no pessimism
# removal. Output delays count back from it, so their sign is reversed.
proc reference_arrivals {clock} {
  foreach side {max min} {
    sta::worst_slack_cmd $side
  }
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] name label
    if {$name ne $clock} {
      continue
    }
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set arrival {}
    foreach side {min max} {
      set times [dict values [::clock_arrival::edges $vertex rise $side]]
      if {[llength $times] != 1} {
        error "handoff sdc: $label has [llength $times] $side arrivals of $clock"
      }
      dict set arrival $side [expr {[lindex $times 0] * 1e12}]
    }
    return [list $label $arrival]
  }
  error "handoff sdc: no reference register was chosen for $clock"
}

# Split a script into whole commands, with comments kept as they are
proc commands {text} {
  set found {}
  set pending ""
  foreach line [split $text "\n"] {
    append pending $line "\n"
    if {[info complete $pending]} {
      lappend found [string trimright $pending "\n"]
      set pending ""
    }
  }
  if {[string trim $pending] ne ""} {
    error "handoff sdc: incomplete command at the end of the constraints"
  }
  return $found
}

# Strip the common indent of an if body
proc dedent {body} {
  set lines [split [string trim $body "\n"] "\n"]
  set indent 1000
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    regexp {^ *} $line spaces
    set indent [expr {min($indent, [string length $spaces])}]
  }
  return [join [lmap line $lines {string range $line $indent end}] "\n"]
}

# Resolve one command into plain SDC lines
proc resolve {command} {
  global budgets corner
  set trimmed [string trim $command]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    return [list $command]
  }
  regexp {^(\S+)} $trimmed -> name

  # take the branch that sign-off takes
  if {$name eq "if"} {
    set condition [lindex $trimmed 1]
    set branches [lindex $trimmed 2]
    set otherwise ""
    if {[llength $trimmed] == 5 && [lindex $trimmed 3] eq "else"} {
      set otherwise [lindex $trimmed 4]
    } elseif {[llength $trimmed] != 3} {
      error "handoff sdc: unparsed if: $trimmed"
    }
    set body [expr {[uplevel #0 [list expr $condition]] ? $branches : $otherwise}]
    set lines {}
    foreach inner [commands [dedent $body]] {
      lappend lines {*}[resolve $inner]
    }
    return $lines
  }

  # the helper that sets the budgets' reference
  if {$name eq "source"} {
    return {}
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> variable clock]} {
    lassign [reference_arrivals $clock] label arrival
    dict set budgets $variable [list $clock $arrival]
    return [list [format "# %s budgets count from %s at %s: %.3f ps early, %.3f ps late" \
      $clock $label $corner [dict get $arrival min] [dict get $arrival max]]]
  }

  # budgets against a reference
  if {[regexp {\{\*\}\$(\w+)} $trimmed -> variable]} {
    if {![dict exists $budgets $variable]} {
      error "handoff sdc: \$$variable is no budget reference: $trimmed"
    }
    lassign [dict get $budgets $variable] clock arrival
    if {$name ni {set_input_delay set_output_delay}} {
      error "handoff sdc: budget reference in $name: $trimmed"
    }
    if {![regexp {^(\S+)\s+\{\*\}\$\w+\s+-(min|max)\s+(-?[0-9.]+)\s+(.+)$} $trimmed -> name side budget objects]} {
      error "handoff sdc: unparsed budget: $trimmed"
    }
    set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
    set value [expr {$budget + $sign * [dict get $arrival $side]}]
    return [list [format "%s -clock %s -%s %.3f %s" $name $clock $side $value $objects]]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin|\$::|\{\*\}} $trimmed]} {
    error "handoff sdc: unresolved: $trimmed"
  }
  return [list $command]
}

# resolve the project's constraints
set budgets {}
set channel [open $sdc_file]
set text [read $channel]
close $channel
set lines {}
foreach command [commands $text] {
  # drop the comment on a branch, which speaks of the flow's settings
  if {[regexp {^\s*if\M} $command]} {
    while {[llength $lines] && [regexp {^\s*#} [lindex $lines end]]} {
      set lines [lrange $lines 0 end-1]
    }
  }
  lappend lines {*}[resolve $command]
}
if {[dict size $budgets] == 0} {
  error "handoff sdc: $sdc_file sets no budget reference"
}

# write the hand-off file
set title [lindex $lines 0]
if {![regexp {^# (.+)$} $title -> title_text]} {
  error "handoff sdc: $sdc_file does not begin with a title"
}
set header [list "# $title_text, $corner corner" "" \
  "# Generated by flow/handoff_sdc.tcl from $level.$mode.sdc and the final database." \
  "# Each port budget is the budget that the block was closed with, counted" \
  "# from the clock arrival at one register near the mean of its clock tree." \
  "# The arrival at $corner is given above each clock's budgets and is added" \
  "# to input delays and taken from output delays."]
set channel [open $sdc_out.new w]
puts $channel [join [concat $header [lrange $lines 1 end]] "\n"]
close $channel

# record the port slacks that these budgets give
# The hand-off check compares its own session with these figures.
proc port_slack {side direction port} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
set channel [open $slack_out.new w]
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  puts $channel [format "worst\t%s\t-\t%.3f" $side [expr {$worst * 1e12}]]
}
set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set clock_names [lmap port $clock_ports {get_full_name $port}]
set timed 0
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]] {
  lassign $port name object
  if {$name in $clock_names} {
    continue
  }
  set direction [get_property $object direction]
  foreach side {max min} {
    set slack [port_slack $side $direction $object]
    if {$slack ne ""} {
      puts $channel "$direction\t$side\t$name\t$slack"
      incr timed
    }
  }
}
close $channel
file rename -force $sdc_out.new $sdc_out
file rename -force $slack_out.new $slack_out
puts "handoff sdc: wrote $sdc_out and $timed port slacks in $slack_out"
