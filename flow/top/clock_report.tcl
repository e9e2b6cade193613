# Clock arrival reports

# Read the tile's own insertion from its model
# With no kind, the midpoint of the shortest and longest clock tree paths.
proc tile_insertion {corner {kind mean}} {
  global tile_views
  set file [open $tile_views/cfr_tile_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_pin] ||
      ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $clock_pin -> early] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $clock_pin -> late]} {
    error "clock: no clock tree path in cfr_tile_$corner.lib"
  }
  switch $kind {
    min {return $early}
    max {return $late}
    default {return [expr {($early + $late) / 2.0}]}
  }
}

# Rising arrivals in ps at a set of pins for one clock and corner
# SS gives the late arrival with the SDC's derates, because the flat check
# judges insertion and skew by it. FF gives the mean of early and late.
proc arrivals {pins clock corner} {
  sta::worst_slack_cmd max
  set found_all {}
  foreach pin $pins {
    if {$corner eq "SS"} {
      set value [get_property $pin arrival_max_rise]
      if {[string is double -strict $value] && $value < 1e6 && $value > -1e6} {
        lappend found_all $value
      }
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {[dict exists $found $clock $corner]} {
      lappend found_all [expr {1e12 * [dict get $found $clock $corner]}]
    }
  }
  if {[llength $found_all] == 0} {
    error "clock: no arrival of $clock at $corner"
  }
  return $found_all
}

proc mean_arrival {pins clock corner} {
  set values [arrivals $pins $clock $corner]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
    lappend pins $pin
  }
  return $pins
}

# Report the clock arrival of every group of sinks at one corner
# Tile registers lie between their pin's arrival plus the model's shortest
# and longest clock tree paths. Each SRAM's lead is the mean arrival at its
# input registers less the arrival at its clock pin.
proc report_clock_groups {stage corner} {
  global store_master delay_master
  sta::worst_slack_cmd max
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == cfr_tile"] -filter "name == clk"]
  set tile_values [arrivals $tile_pins clk $corner]
  set spine_pins {}
  set host_pins {}
  foreach pin [register_clock_pins clk] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    if {[get_name $clocks] eq "clk"} {
      lappend spine_pins $pin
    } else {
      lappend host_pins $pin
    }
  }
  foreach group {tile spine host} {
    switch $group {
      tile {
        set low [expr {[tcl::mathfunc::min {*}$tile_values] + [tile_insertion $corner min]}]
        set high [expr {[tcl::mathfunc::max {*}$tile_values] + [tile_insertion $corner max]}]
        set count [llength $tile_values]
      }
      spine {
        set values [arrivals $spine_pins clk $corner]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set count [llength $values]
      }
      host {
        set values [arrivals $host_pins axil_clk $corner]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set count [llength $values]
      }
    }
    puts [format "%s: %s %-5s registers %.1f to %.1f ps (%d %s)" $stage $corner $group $low $high $count \
      [expr {$group eq "tile" ? "tile pins" : "registers"}]]
  }
  puts [format "%s: %s tile clock pins %.1f to %.1f ps" $stage $corner \
    [tcl::mathfunc::min {*}$tile_values] [tcl::mathfunc::max {*}$tile_values]]
  foreach macro [get_cells -filter "ref_name == $store_master || ref_name == $delay_master"] {
    set db_macro [sta::sta_to_db_inst $macro]
    set register_pins {}
    foreach iterm [$db_macro getITerms] {
      if {![regexp {^(addr_in|wd_in|we_in|ce_in)} [[$iterm getMTerm] getName]]} {
        continue
      }
      set register [lindex [input_register $iterm] 0]
      if {$register eq ""} {
        error "clock: [$db_macro getName] has an input not driven by a register"
      }
      lappend register_pins [get_pins [$register getName]/CLK]
    }
    set pin_arrival [mean_arrival [list [get_pins [get_full_name $macro]/clk]] clk $corner]
    set lead [expr {[mean_arrival $register_pins clk $corner] - $pin_arrival}]
    puts [format "%s: %s SRAM %-45s clock pin %.1f ps, lead %.1f ps" $stage $corner [get_full_name $macro] $pin_arrival $lead]
  }
}
