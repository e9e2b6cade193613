# Top libraries and paths

set top_root [file normalize [file join [file dirname [info script]] .. ..]]
set top_build $top_root/build/cfr_top
if {[info exists ::env(TOP_BUILD)]} {
  set top_build $::env(TOP_BUILD)
}
set tile_views $top_build/tile
set platform $::env(FLOW_HOME)/platforms/asap7

# Take the threshold flavours from the synthesis settings
set config_file [open $top_root/flow/top/config.mk]
set config_text [read $config_file]
close $config_file
if {![regexp -line {^export ASAP7_USE_VT\s*=\s*(.+)$} $config_text -> vt_names]} {
  error "ASAP7_USE_VT not found in flow/top/config.mk"
}
set vt_tags {}
foreach vt $vt_names {
  lappend vt_tags [string map {VT {}} $vt]
}
set primary_vt [lindex $vt_tags 0]

set store_master fakeram_256x64
set delay_master fakeram7_64x256

# Find the register behind an SRAM input pin
# Returns the register and the buffers or inverters between, or nothing
# when the pin is not driven by a register through at most two such cells.
proc input_register {iterm} {
  set path {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list $inst $path]
    }
    if {![regexp {^(BUF|INV|HB)} $master] || [llength $path] > 1} {
      return {}
    }
    lappend path $inst
    set iterm [$inst findITerm A]
  }
}

proc read_top_lefs {} {
  global platform vt_tags tile_views store_master delay_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$store_master.lef
  read_lef $platform/lef/$delay_master.lef
  read_lef $tile_views/cfr_tile.lef
}

# Cell libraries of one corner (SS or FF), with the platform's dates
proc cell_libraries {corner} {
  global platform vt_tags
  set files {}
  foreach vt $vt_tags {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# Load one or more corners of cells, SRAMs and the tile model
proc read_top_liberty {corners} {
  global platform tile_views store_master delay_master
  source $platform/liberty_suppressions.tcl
  set multi [expr {[llength $corners] > 1}]
  if {$multi} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [cell_libraries $corner]
    lappend files $platform/lib/NLDM/$store_master.lib $platform/lib/NLDM/$delay_master.lib
    lappend files $tile_views/cfr_tile_$corner.lib
    foreach file $files {
      if {$multi} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Keep the cells that the platform and the scan swap rule out
proc set_top_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
}
