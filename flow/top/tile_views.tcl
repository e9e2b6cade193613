# Tile abstract for the top

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] abstract_pins.tcl]

# The top reads these views from its own build folder. TILE_VIEW_DIR sends
# them elsewhere.
set view $::env(TILE_VIEW)
if {[info exists ::env(TILE_VIEW_DIR)]} {
  set tile_views $::env(TILE_VIEW_DIR)
}
file mkdir $tile_views

# The hand-off views come from the routed tile and its extracted SPEF.
# TILE_VIEW_DB and TILE_VIEW_SPEF name an earlier stage while the tile is
# still being routed. With no SPEF, wires are estimated from placement.
set source $top_root/build/cfr_tile/6_final.odb
set spef $top_root/build/cfr_tile/6_final.spef
if {[info exists ::env(TILE_VIEW_DB)]} {
  set source $::env(TILE_VIEW_DB)
  set spef [expr {[info exists ::env(TILE_VIEW_SPEF)] ? $::env(TILE_VIEW_SPEF) : ""}]
}
if {![file exists $source]} {
  error "tile views: $source does not exist"
}
puts "tile views: $view from $source"

read_db $source

# Write the abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $tile_views/cfr_tile.lef
  report_abstract_pins "tile views"
  puts "tile views: wrote $tile_views/cfr_tile.lef"
  exit
}

# Load one corner only, or the fast view gets the slow clock-to-output.
source $platform/liberty_suppressions.tcl
foreach file [cell_libraries $view] {
  read_liberty $file
}

# Drop set_driving_cell, which write_timing_model adds to every arc
set sdc_file [open $top_root/constraints/cfr_tile.func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set kept {}
set skipping 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set skipping 1
  }
  if {!$skipping} {
    lappend kept $line
  }
  if {$skipping && ![regexp {\\\s*$} $line]} {
    set skipping 0
  }
}
set view_sdc $tile_views/cfr_tile.views.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $kept "\n"]
close $sdc_file

# Keep the shift arcs in the model, so that the top can repair its chains.
set ::scan_free 1
set ::clock_tree_built 1
read_sdc $view_sdc

# read the parasitics
if {$spef ne ""} {
  read_spef $spef
  puts "tile views: parasitics from $spef"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "tile views: parasitics estimated from placement"
}
set_cmd_units -time ps -capacitance fF

# Give the clock pin a transition
# A driving cell would be counted into every arc, so the pin gets a ramp
# only. An ideal ramp at the pin reaches the tile's root buffers faster than
# the top's leaf buffer does through the same wire, so each value is the one
# that gives the root buffers their slew in the flat timing of the routed
# top: 26 ps at FF and 32 ps at SS. The TT value lies between them.
set clock_slew [dict get {SS 16 TT 13 FF 10} $view]
set_input_transition $clock_slew [get_ports clk]
puts "tile views: $clock_slew ps of transition at clk"

# Measure the outputs at one load, in a session of its own
# The timer keeps the reduced parasitics of its first update, so a load set
# after it is not seen. Delays stay nominal, because the top derates the
# model's delay arcs.
if {[info exists ::env(TILE_VIEW_LOAD)]} {
  set load $::env(TILE_VIEW_LOAD)
  set_load $load [all_outputs]
  set_timing_derate -early -cell_delay 1.0
  set_timing_derate -late -cell_delay 1.0
  set_timing_derate -early -net_delay 1.0
  set_timing_derate -late -net_delay 1.0
  set handle [open $tile_views/cfr_tile_${view}_load_$load.txt w]
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set row [list [get_full_name $port]]
    foreach transition {rise fall} {
      lappend row [get_property $pin arrival_max_$transition] [get_property $pin slew_max_$transition]
    }
    puts $handle $row
  }
  close $handle
  puts "tile views: outputs measured at $load fF"
  exit
}

# Write the model before any timing update, or its output arcs take the
# derated arrivals of that update.
set model $tile_views/cfr_tile_$view.lib
write_timing_model -library_name cfr_tile_$view -cell_name cfr_tile $model

# Measure the input checks with the derates on
# write_timing_model leaves the OCV derates out of every arc. The top derates
# the model's delay arcs but never its setup and hold arcs, so each check is
# measured here as the model measures it, from a zero input delay without
# uncertainty, but derated.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set data_inputs [get_ports -filter "direction == input" *]
set data_inputs [lmap port $data_inputs {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
set_input_delay -clock clk 0 $data_inputs
set period [get_property [get_clocks clk] period]
set checks {}
foreach port $data_inputs {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  foreach {transition table} {rise rise_constraint fall fall_constraint} {
    set hold [get_property $pin slack_min_$transition]
    set setup [get_property $pin slack_max_$transition]
    if {[string is double -strict $hold] && abs($hold) < 1e6} {
      dict set checks "$name hold_rising $table" [expr {-$hold}]
    }
    if {[string is double -strict $setup] && abs($setup) < 1e6} {
      dict set checks "$name setup_rising $table" [expr {$period - $setup}]
    }
  }
}

# Measure the outputs at each load of their tables
# write_timing_model scales the driver's own table with the load, so it
# leaves out the wire from the driver to the pin, and its slew is the
# driver's. Each table is measured at the pin instead.
set loads {0 2 4 8 16 32 64}
foreach load $loads {
  puts "tile views: measuring the outputs at $load fF"
  set ::env(TILE_VIEW_LOAD) $load
  exec openroad -threads 1 -no_splash -exit [info script] > $tile_views/cfr_tile_${view}_load_$load.log 2>@1
  unset ::env(TILE_VIEW_LOAD)
}
set outputs {}
foreach load $loads {
  set handle [open $tile_views/cfr_tile_${view}_load_$load.txt]
  foreach row [split [string trim [read $handle]] "\n"] {
    dict lappend outputs [lindex $row 0] [lrange $row 1 end]
  }
  close $handle
}

# Rewrite the model with the measured checks and outputs
set handle [open $model]
set lines [split [read $handle] "\n"]
close $handle
set rewritten {}
set pin ""
set type ""
set capacitance 0.0
set largest_check 0.0
foreach line $lines {
  regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin
  regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance
  regexp {timing_type : (\w+);} $line -> type
  set measured [expr {$type eq "rising_edge" && [dict exists $outputs $pin]}]

  # checks at the inputs
  if {[regexp {^\s*(rise_constraint|fall_constraint)\(scalar\)} $line -> table]} {
    set check "$pin $type $table"
  }
  if {[info exists check] && [regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent old tail]} {
    if {[dict exists $checks $check]} {
      set new [dict get $checks $check]
      set largest_check [expr {max($largest_check, $new - $old)}]
      set line [format {%svalues("%.5f")%s} $indent $new $tail]
    }
    unset check
  }

  # output tables
  if {$measured && [regexp {^(\s*)index_1\(} $line -> indent]} {
    set line "${indent}index_1(\"[join [lmap load $loads {format %.5f [expr {$capacitance + $load}]}] {, }]\");"
  }
  if {$measured && [regexp {^(\s*)values\(} $line -> indent]} {
    set column [dict get {cell_rise 0 rise_transition 1 cell_fall 2 fall_transition 3} $table]
    set line "${indent}values(\"[join [lmap row [dict get $outputs $pin] {format %.5f [lindex $row $column]}] {, }]\");"
  }
  regexp {^\s*(\w+)\(template_1\)} $line -> table
  lappend rewritten $line
}
set handle [open $model w]
puts -nonewline $handle [join $rewritten "\n"]
close $handle
puts [format "tile views: %d checks measured with OCV, largest increase %.1f ps" [dict size $checks] $largest_check]
puts "tile views: [dict size $outputs] output tables measured at the pin for loads of [join $loads {, }] fF"
puts "tile views: wrote $model"
