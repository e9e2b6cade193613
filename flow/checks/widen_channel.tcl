# Bad input for the channel-width check: one tile moved 1 um east
# Reads CHECK_DB, moves gen_tile[1].u_tile, and writes BAD_DB, so that the
# channel to its west is 1 um wider than the floorplan's.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
# The database keeps the brackets of the name escaped.
set tile "NULL"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_tile" && [regexp {^gen_tile\\?\[1\\?\]\.u_tile$} [$inst getName]]} {
    set tile $inst
  }
}
if {$tile eq "NULL"} {
  error "widen: gen_tile\[1\].u_tile not found in $::env(CHECK_DB)"
}
# A fixed tile is freed for the move and fixed again.
set status [$tile getPlacementStatus]
$tile setPlacementStatus PLACED
lassign [$tile getLocation] x y
$tile setLocation [expr {$x + [ord::microns_to_dbu 1.0]}] $y
$tile setPlacementStatus $status
write_db $::env(BAD_DB)
puts "widen: moved [$tile getName] 1 um east, wrote $::env(BAD_DB)"
