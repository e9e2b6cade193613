# Hand-off timing from the hand-off views alone

set check_name handoff
source [file join [file dirname [info script]] common.tcl]

# inputs of this session
foreach variable {CHECK_LEVEL CHECK_MODE CHECK_CORNER} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {$level ni {cfr_tile cfr_top} || $mode ni {func shift} || $corner ni {SS TT FF}} {
  stop "no hand-off views for $level $mode $corner"
}
say "$level, mode $mode, corner $corner, one corner in this session"
set netlist [input_file CHECK_NETLIST "netlist"]
set spef [input_file CHECK_SPEF "SPEF"]
set sdc [input_file CHECK_SDC "constraints"]
set reference [input_file CHECK_REFERENCE "port slacks of the closed block"]
set tolerance 0.5
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
file mkdir $out_dir

# Keep the sign-off installation out of this session
# An integrator's session has none, so the constraints must not need it.
if {[auto_execok signoff] ne ""} {
  stop "signoff is on the search path ([auto_execok signoff]); run this check without it"
}
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
set line_number 0
foreach line [split $sdc_text "\n"] {
  incr line_number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_arrival)\M|-reference_pin} $line]} {
    stop "unresolved constraint at $sdc:$line_number: [string trim $line]"
  }
}
rename source project_source
project_source [file join [file dirname [info script]] .. kit_liberty.tcl]
proc source {args} {
  stop "the constraints source [lindex $args end]"
}

# kit cells of this corner, SRAMs and the tile's view
if {[catch {kit_liberty $corner $out_dir/liberty_$corner} libraries]} {
  stop $libraries
}
if {$level eq "cfr_top"} {
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x256.lib
  lappend libraries [input_file CHECK_TILE_LIB "tile view"]
}
foreach file $libraries {
  step "reading [file tail $file]" [list read_liberty $file]
}

# the kit's and the views' abstracts, which linking needs
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "cfr_top"} {
  lappend lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef
  lappend lefs [input_file CHECK_TILE_LEF "tile abstract"]
}
foreach file $lefs {
  step "reading [file tail $file]" [list read_lef $file]
}

# netlist, parasitics and constraints
step "reading $netlist" [list read_verilog $netlist]
step "linking $level" [list link_design $level]
step "reading $spef" [list read_spef $spef]
step "reading $sdc" [list read_sdc $sdc]
set_cmd_units -time ps

# read the closed block's figures
set expected {}
set channel [open $reference]
set line_number 0
foreach line [split [read $channel] "\n"] {
  incr line_number
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(worst|input|output)\t(max|min)\t(\S+)\t(-?[0-9.]+)$} $line -> kind side name slack]} {
    stop "cannot read line $line_number of $reference: $line"
  }
  dict set expected [list $kind $side $name] $slack
}
close $channel
if {[dict size $expected] < 3} {
  stop "$reference holds [dict size $expected] figures"
}

# time the same paths
proc port_slack {side direction port} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
set measured {}
foreach side {max min} {
  dict set measured [list worst $side -] [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    set slack [port_slack $side $direction $port]
    if {$slack ne ""} {
      dict set measured [list $direction $side $name] $slack
    }
  }
}
set channel [open $out_dir/handoff_${level}_${mode}_$corner.tsv w]
dict for {key slack} $measured {
  puts $channel [join [concat $key $slack] "\t"]
}
close $channel

# compare with the closed block
set worst_gap 0.0
set missing {}
set off {}
dict for {key slack} $expected {
  if {![dict exists $measured $key]} {
    lappend missing [join $key /]
    continue
  }
  set gap [expr {abs([dict get $measured $key] - $slack)}]
  set worst_gap [expr {max($worst_gap, $gap)}]
  if {$gap > $tolerance} {
    lappend off [format "%s %.3f ps, closed with %.3f ps" [join $key /] [dict get $measured $key] $slack]
  }
}
dict for {key slack} $measured {
  if {![dict exists $expected $key]} {
    lappend missing "[join $key /] (not timed in the closed block)"
  }
}
foreach line [lrange $off 0 19] {
  say "off: $line"
}
foreach line [lrange $missing 0 19] {
  say "missing: $line"
}
foreach side {max min} {
  set key [list worst $side -]
  if {[dict exists $measured $key] && [dict exists $expected $key]} {
    judge [expr {abs([dict get $measured $key] - [dict get $expected $key]) <= $tolerance}] \
      "worst $side slack" "[dict get $measured $key] ps" "[dict get $expected $key] ps within $tolerance"
  }
}
set ports [expr {[dict size $expected] - 2}]
judge [expr {[llength $off] == 0}] "port slacks" \
  [format "%d of %d off, largest gap %.3f ps" [llength $off] $ports $worst_gap] "within $tolerance ps"
judge [expr {[llength $missing] == 0}] "paths timed" "[llength $missing] unmatched" "0"
finish "$level $mode $corner from the hand-off views"
