# Top hand-off views

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] abstract_pins.tcl]

set view $::env(TOP_VIEW)
set handoff $top_root/build/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff $::env(HANDOFF_DIR)
}
file mkdir $handoff
set source $top_build/6_final.odb
puts "top views: $view from $source"
read_db $source

# write the abstract
# Each view is written under a temporary name and renamed once whole, so
# that a session that stops leaves nothing that make would take as done.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff/cfr_top.lef.new
  report_abstract_pins "top views"
  file rename -force $handoff/cfr_top.lef.new $handoff/cfr_top.lef
  puts "top views: wrote $handoff/cfr_top.lef"
  exit
}

# Load one corner only, or the fast view gets the slow clock-to-output.
read_top_liberty $view

# Drop set_driving_cell, which write_timing_model adds to every arc
set sdc_file [open $top_root/constraints/cfr_top.func.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $sdc_file] "\n"] {^\s*set_driving_cell\M}]
close $sdc_file
if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
  error "top views: a set_driving_cell in cfr_top.func.sdc spans more than one line"
}
set sdc_channel [file tempfile view_sdc cfr_top_views.sdc]
puts $sdc_channel [join $kept "\n"]
close $sdc_channel
set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc
read_spef $top_build/6_final.spef

# count the port paths that start or end at an SRAM
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *]
if {[llength $srams] == 0} {
  error "top views: no SRAM in $source"
}
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_paths 0
foreach {from to} [list [all_inputs] $sram_inputs $srams [all_outputs]] {
  incr sram_paths [llength [find_timing_paths -path_delay max -from $from -to $to \
    -group_path_count 10000 -endpoint_path_count 1]]
}
puts "top views: [llength $srams] SRAMs, $sram_paths port paths start or end at one"

# write the model
set lib_file $handoff/cfr_top_$view.lib
write_timing_model -library_name cfr_top_$view -cell_name cfr_top $lib_file.new

# mark the figures that rest on the SRAMs' typical view
# The kit gives the SRAMs a typical view only, which every corner reads.
if {$view eq "TT"} {
  set note "The SRAMs are timed with their typical view, the only one that the kit has."
} else {
  set note "The SRAMs have a typical view only, so their clock pin loads and the $sram_paths port paths that start or end at an SRAM are estimates at $view."
}
set lib_channel [open $lib_file.new]
set lib_text [read $lib_channel]
close $lib_channel
if {![regsub {comment\s*:\s*""\s*;} $lib_text "comment : \"$note\" ;" lib_text]} {
  error "top views: no comment attribute in $lib_file.new"
}
set lib_channel [open $lib_file.new w]
puts -nonewline $lib_channel $lib_text
close $lib_channel
puts "top views: $note"

# read the model back and match its pins to the ports
# The session already holds a library of the model's name, so the copy that
# is read back takes another.
set check_channel [file tempfile check_file cfr_top_check.lib]
puts -nonewline $check_channel [regsub {library\s*\(\s*cfr_top_\w+\s*\)} $lib_text "library (cfr_top_check)"]
close $check_channel
read_liberty $check_file
file delete $check_file
set model_pins {}
foreach pin [get_lib_pins -quiet cfr_top_check/cfr_top/*] {
  dict set model_pins [get_name $pin] 1
}
set ports [get_ports *]
set missing {}
foreach port $ports {
  if {![dict exists $model_pins [get_full_name $port]]} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing] > 0} {
  error "top views: [llength $missing] of [llength $ports] ports are not in the model: [lrange $missing 0 4]"
}
file rename -force $lib_file.new $lib_file
puts "top views: wrote $lib_file with all [llength $ports] ports"
