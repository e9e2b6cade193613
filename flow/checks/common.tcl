# Common steps of the check scripts

set platform $::env(FLOW_HOME)/platforms/asap7
set results {}
set failures 0

proc say {text} {
  global check_name
  puts "$check_name: $text"
  flush stdout
}

# Stop the check with a failure
proc stop {text} {
  global check_name
  puts "$check_name: FAIL $text"
  puts "$check_name: FAIL (stopped)"
  exit 1
}

# Run one tool step, stopping on an error
proc step {text script} {
  say $text
  if {[catch {uplevel #0 $script} message]} {
    stop "$text: $message"
  }
}

# Take a path from the environment and check that the file can be read
proc input_file {variable what} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$what: $variable is not set"
  }
  set path $::env($variable)
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "$what: $path is missing or empty"
  }
  say "$what: $path"
  return $path
}

# Judge one item and keep it for the table
proc judge {ok item figure limit} {
  global results failures check_name
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  lappend results [list $item $figure $limit $verdict]
  puts "$check_name: $verdict $item: $figure ($limit)"
  flush stdout
}

# Print the table and exit with the verdict
proc finish {title} {
  global results failures check_name
  set widths {4 6 5}
  foreach row $results {
    set widths [lmap width $widths cell [lrange $row 0 2] {expr {max($width, [string length $cell])}}]
  }
  lassign $widths item_width figure_width limit_width
  set line [format "%-*s  %-*s  %-*s  %s" $item_width item $figure_width figure $limit_width limit result]
  puts ""
  puts "$check_name: $title"
  puts $line
  puts [string repeat - [string length $line]]
  foreach row $results {
    lassign $row item figure limit verdict
    puts [format "%-*s  %-*s  %-*s  %s" $item_width $item $figure_width $figure $limit_width $limit $verdict]
  }
  puts ""
  if {[llength $results] == 0} {
    puts "$check_name: FAIL (no item was judged)"
    exit 1
  }
  if {$failures > 0} {
    puts "$check_name: FAIL ($failures of [llength $results] items failed)"
    exit 1
  }
  puts "$check_name: PASS ([llength $results] items)"
  exit 0
}

# Read the targets file
# Each line holds a name and a number.
proc read_targets {path names} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set targets {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\w+)\s+(-?[0-9]+(?:\.[0-9]+)?)$} $line -> name value]} {
      stop "targets: cannot read line $number of $path: $line"
    }
    if {$name ni $names} {
      stop "targets: unknown name $name on line $number of $path"
    }
    dict set targets $name $value
  }
  foreach name $names {
    if {![dict exists $targets $name]} {
      stop "targets: $name is missing from $path"
    }
  }
  return $targets
}

# Read the cells of one corner and the SRAMs
# The dates in the pattern keep out the platform's SIMPLE_RVT_FF of 250407,
# which its 211120 name links to and would otherwise be read twice. The SRAMs
# have a typical view only, so every figure that involves them is an estimate.
proc read_libraries {corner} {
  global platform
  if {$corner ni {SS FF}} {
    stop "corner $corner is neither SS nor FF"
  }
  foreach vt {LVT RVT SLVT} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]]
    if {[llength $files] != 5} {
      stop "expected 5 $vt libraries at $corner in $platform/lib/NLDM, found [llength $files]"
    }
    foreach file $files {
      step "reading [file tail $file]" [list read_liberty $file]
    }
  }
  foreach sram {fakeram_256x64 fakeram7_64x256} {
    set file $platform/lib/NLDM/$sram.lib
    if {![file isfile $file]} {
      stop "missing SRAM library $file"
    }
    step "reading [file tail $file] (typical view only)" [list read_liberty $file]
  }
}

# Check that every cell of a netlist has a library view
# Tap, filler and decap cells have none and carry no timing.
proc check_masters {cells {allowed {}}} {
  set masters {}
  foreach cell $cells {
    dict set masters [get_property $cell ref_name] 1
  }
  set missing {}
  foreach master [dict keys $masters] {
    if {$master in $allowed || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      lappend missing $master
    }
  }
  if {[llength $missing] > 0} {
    stop "no library view for [llength $missing] masters: [lrange $missing 0 9]"
  }
}

# Count the drivers that the SPEF files left without parasitics
# The clock tree's dummy loads drive no net, so a driver is counted only
# when its net has a load.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> total] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "cannot read the parasitic annotation report: [string range $text 0 200]"
  }
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      lappend loaded $name
      continue
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_port == 0"]
    if {[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    }
  }
  say "parasitics: $total drivers unannotated, $partial partly, [llength $loaded] of them with loads"
  return $loaded
}

# Count SLVT among the cells, leaving out taps, fillers, decaps and macros
proc vt_count {cells} {
  if {[llength $cells] == 0} {
    return {0 0}
  }
  set counted [get_cells -quiet -filter {ref_name =~ *_ASAP7_75t_* && ref_name !~ TAPCELL* && ref_name !~ FILLER* && ref_name !~ DECAP*} $cells]
  if {[llength $counted] == 0} {
    return {0 0}
  }
  set slvt [get_cells -quiet -filter {ref_name =~ *_ASAP7_75t_SL} $counted]
  return [list [llength $counted] [llength $slvt]]
}
