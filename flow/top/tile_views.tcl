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

write_timing_model -library_name cfr_tile_$view -cell_name cfr_tile $tile_views/cfr_tile_$view.lib
puts "tile views: wrote $tile_views/cfr_tile_$view.lib"
