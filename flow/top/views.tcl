# Top hand-off views

source [file join [file dirname [info script]] libraries.tcl]

set view $::env(TOP_VIEW)
set views $top_build/views
file mkdir $views
read_db $top_build/6_final.odb

# write the abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/cfr_top.lef
  puts "top views: wrote $views/cfr_top.lef"
  exit
}

# Load one corner only, or the fast view gets the slow clock-to-output.
read_top_liberty $view

# Drop set_driving_cell, which write_timing_model adds to every arc
set sdc_file [open $top_root/constraints/cfr_top.func.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $sdc_file] "\n"] {^\s*set_driving_cell\M}]
close $sdc_file
set view_sdc $views/cfr_top.views.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $kept "\n"]
close $sdc_file
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $top_build/6_final.spef

write_timing_model -library_name cfr_top_$view -cell_name cfr_top $views/cfr_top_$view.lib
puts "top views: wrote $views/cfr_top_$view.lib"
