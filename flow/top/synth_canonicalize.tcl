# Tile instance parameters

# The slang front end lists the tile's generate variable as a parameter of the
# black box and sets it on every instance, which the OpenROAD netlist reader
# can't parse. Drop these parameters from the instances.
set interface $::env(OBJECTS_DIR)/cfr_tile_interface.il
tee -q -o $interface dump =cfr_tile
set channel [open $interface]
set tile_text [read $channel]
close $channel
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $tile_text] {
  puts "Dropping parameter $name from the cfr_tile instances"
  setparam -unset $name t:cfr_tile
}
