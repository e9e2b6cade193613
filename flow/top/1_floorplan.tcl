# Top floorplan

source [file join [file dirname [info script]] libraries.tcl]

# Read the netlist
read_top_lefs
read_verilog $top_build/results/asap7/cfr_top/base/1_2_yosys.v
link_design cfr_top
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF for $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Index of a copy, the last bracketed number in its path
# The delay line names its halves low and high instead.
proc copy_index {inst} {
  set name [$inst getName]
  set numbers [regexp -all -inline {\[(\d+)\\?\]} $name]
  if {[llength $numbers] > 0} {
    return [lindex $numbers end]
  }
  if {[regexp {_(low|high)/} $name -> half]} {
    return [expr {$half eq "high"}]
  }
  error "no copy index in $name"
}

proc instances_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [copy_index $inst] $inst]
    }
  }
  set found [lsort -integer -index 0 $found]
  set indices [lmap entry $found {lindex $entry 0}]
  set expected {}
  for {set i 0} {$i < $count} {incr i} {
    lappend expected $i
  }
  if {$indices ne $expected} {
    error "$master_name copies are numbered {$indices}, expected 0 to [expr {$count - 1}]"
  }
  return [lmap entry $found {lindex $entry 1}]
}

# Value of a pin tied to a constant, or -1
proc tied_value {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return -1
  }
  foreach driver [$net getITerms] {
    set master [[$driver getInst] getMaster]
    if {[string match TIEHI* [$master getName]]} {
      return 1
    }
    if {[string match TIELO* [$master getName]]} {
      return 0
    }
  }
  return -1
}

# Measure the blocks
lassign [master_size cfr_tile] tile_width tile_height
lassign [master_size $store_master] store_width store_height
lassign [master_size $delay_master] delay_width delay_height
puts [format "floorplan: tile %.3f x %.3f, store SRAM %.3f x %.3f, delay SRAM %.3f x %.3f" \
  $tile_width $tile_height $store_width $store_height $delay_width $delay_height]

# Derive the die
# The spine below the array holds the delay line SRAMs, a row halo above
# them and a 16 um band at the foot of each column for its bus pipe.
set channel 10.0
set halo 2.0
set foot_band 16.0
set core_margin 2.16
set array_x [snap 5.0 0.432]

# Step the columns by a multiple of 0.432 um, the common grid of the sites
# and the M5 tracks, so that every tile's pins land on the top's tracks. The
# channels between columns are then a little under 10 um wide.
set column_pitch [expr {floor(($tile_width + $channel) / 0.432 + 1e-6) * 0.432}]
set spine_top [snap [expr {$core_margin + max($store_height, $delay_height) + $halo + $foot_band}] 2.16]
set die_width [snap [expr {2 * $array_x + 3 * $column_pitch + $tile_width}] 0.054]
set die_height [snap [expr {$spine_top + 4 * $tile_height + 3 * $channel + $array_x}] 0.27]
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um tall" $die_width $die_height $spine_top]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the tiles, tile k at column k mod 4 and row k / 4, pins south
set tiles [instances_of cfr_tile 16]
foreach tile $tiles {
  set k [copy_index $tile]
  set id 0
  for {set bit 0} {$bit < 4} {incr bit} {
    set value [tied_value $tile "tile_id\[$bit\]"]
    if {$value < 0} {
      set id -1
      break
    }
    incr id [expr {$value << $bit}]
  }
  if {$id >= 0 && $id != $k} {
    error "[$tile getName] has tile_id $id"
  }
  if {$id < 0} {
    puts "floorplan: [$tile getName] has no tied tile_id to check its index"
  }
  set x [expr {$array_x + ($k % 4) * $column_pitch}]
  set y [expr {$spine_top + ($k / 4) * ($tile_height + $channel)}]
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation R0 -exact
  puts [format "floorplan: tile %2d at %8.3f %8.3f" $k $x $y]
}

# Place the matrix store in the middle, leaving a strip for the host
# Words 0 and 1 sit west of the strip facing east, words 2 to 4 east of it
# facing west, so every pin edge looks at the loader. Each SRAM whose pins
# face another SRAM's back gets a gap for its input registers and wires.
set middle [expr {$die_width / 2.0}]
set host_strip 50.0
set store_gap 8.0
set store [instances_of $store_master 5]
set store_places {}
set x [expr {$middle - $host_strip / 2.0}]
foreach w {1 0} {
  set x [expr {$x - $store_width}]
  lappend store_places $w [list $x MY]
  set x [expr {$x - $store_gap}]
}
set x [expr {$middle + $host_strip / 2.0}]
foreach w {2 3 4} {
  lappend store_places $w [list $x R0]
  set x [expr {$x + $store_width + $store_gap}]
}
foreach {w place} $store_places {
  lassign $place x orient
  set x [snap $x 0.432]
  set sram [lindex $store $w]
  place_macro -macro_name [$sram getName] -location [list $x $core_margin] -orientation $orient
  puts [format "floorplan: store word %d at %8.3f %8.3f %s" $w $x $core_margin $orient]
}

# Place the delay line at the east end, facing the output stage between them
# The gap holds the output stage and the input registers of both halves.
set output_gap 36.0
set delay [instances_of $delay_master 2]
set delay_east [expr {floor(($die_width - $core_margin - $delay_width) / 0.432) * 0.432}]
set delay_west [snap [expr {$delay_east - $output_gap - $delay_width}] 0.432]
foreach {half x orient} [list 0 $delay_west MY 1 $delay_east R0] {
  set sram [lindex $delay $half]
  place_macro -macro_name [$sram getName] -location [list $x $core_margin] -orientation $orient
  puts [format "floorplan: delay half %d at %8.3f %8.3f %s" $half $x $core_margin $orient]
}

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut rows around the macros and insert taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $halo -halo_width_y $halo

# Keep cells out of the channels and margins around the array
# The blockages are hard for global placement, which otherwise pulls the
# gather muxes of the bus pipes up to the tile pins, away from the foot of
# their column. The placement stage makes them soft once the logic is
# legalized, so that repair can still put bus repeaters there.
set tile_xs {}
for {set column 0} {$column < 4} {incr column} {
  lappend tile_xs [expr {$array_x + $column * $column_pitch}]
}
set west 0.0
foreach x [concat $tile_xs $die_width] {
  if {$x > $west} {
    create_blockage -region [list $west $spine_top $x $die_height]
  }
  set west [expr {$x + $tile_width}]
}
foreach x $tile_xs {
  for {set row 0} {$row < 4} {incr row} {
    set bottom [expr {$spine_top + $row * ($tile_height + $channel) + $tile_height}]
    set top [expr {$row < 3 ? $bottom + $channel : $die_height}]
    create_blockage -region [list $x $bottom [expr {$x + $tile_width}] $top]
  }
}

# Pin sides
# The streams enter and leave within the spine's height. The host, strobe,
# clocks and resets come up under the host strip, and the test ports under the
# west end of the spine, away from the store's macros.
set stream_in {s_axis_*}
set stream_out {m_axis_*}
set host_ports {s_axil_* axil_clk rst_n axil_rst_n slot_strobe}
set test_ports {scan_* test_mode}
set m_axis_bottom [expr {$core_margin + $delay_height + $halo}]
set strip_west [expr {$middle - $host_strip / 2.0}]
set strip_east [expr {$middle + $host_strip / 2.0}]
set store_west [lindex [lsort -real [lmap {w place} $store_places {lindex $place 0}]] 0]
set_io_pin_constraint -pin_names $stream_in -region left:$core_margin-$spine_top
set_io_pin_constraint -pin_names $stream_out -region right:$m_axis_bottom-$spine_top
set_io_pin_constraint -pin_names $host_ports -region bottom:$strip_west-$strip_east
set_io_pin_constraint -pin_names $test_ports -region bottom:$array_x-$store_west

# Put clk at the middle of the south edge, on an M5 track
set clock_x [expr {round(($middle - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.384} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Record the result
set sides {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  dict incr sides [expr {[$box yMin] == 0 ? "south" : [$box xMin] == 0 ? "west" : \
    [$box yMax] == [[$block getDieArea] yMax] ? "north" : "east"}]
}
puts "floorplan: pins per side $sides"
write_db $top_build/1_floorplan.odb
puts "floorplan: wrote $top_build/1_floorplan.odb"
