# Tile abstract for the top

source [file join [file dirname [info script]] libraries.tcl]

set view $::env(TILE_VIEW)
set tile_build $top_root/build/cfr_tile
file mkdir $tile_views

# Find the tile's databases, latest stage first
set databases {}
foreach path [glob -nocomplain $tile_build/*.odb] {
  if {[regexp {^(\d+)_} [file tail $path] -> stage]} {
    lappend databases [list [scan $stage %d] $path]
  }
}
set databases [lmap entry [lsort -integer -decreasing -index 0 $databases] {lindex $entry 1}]
if {[llength $databases] == 0} {
  error "no stage database under $tile_build"
}

# Tell whether every cell of a database is placed
proc cells_placed {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set unplaced 0
  set cells 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr cells
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  odb::dbDatabase_destroy $db
  return [expr {$cells > 0 && $unplaced == 0}]
}

# Pins stay where the floorplan put them, so any stage serves the LEF.
if {$view eq "lef"} {
  set source [lindex $databases 0]
} else {
  set source {}
  foreach path $databases {
    if {[cells_placed $path]} {
      set source $path
      break
    }
  }
  if {$source eq {}} {
    error "no placed tile database under $tile_build, only [lmap p $databases {file tail $p}]"
  }
}
puts "tile views: $view from [file tail $source]"

read_db $source

# Write the abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $tile_views/cfr_tile.lef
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
read_sdc $view_sdc

# Estimate wires from the placement
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name cfr_tile_$view -cell_name cfr_tile $tile_views/cfr_tile_$view.lib
puts "tile views: wrote $tile_views/cfr_tile_$view.lib"
