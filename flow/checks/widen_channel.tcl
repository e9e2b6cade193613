# Top database with a widened channel
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
# Find tile 1, whose name the database keeps with escaped brackets
set tile "NULL"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_tile" && [regexp {^gen_tile\\?\[1\\?\]\.u_tile$} [$inst getName]]} {
    set tile $inst
  }
}
if {$tile eq "NULL"} {
  error "widen: gen_tile\[1\].u_tile not found in $::env(CHECK_DB)"
}
# Move it 1 um east
set status [$tile getPlacementStatus]
$tile setPlacementStatus PLACED
lassign [$tile getLocation] x y
$tile setLocation [expr {$x + [ord::microns_to_dbu 1.0]}] $y
$tile setPlacementStatus $status
write_db $::env(BAD_DB)
puts "widen: moved [$tile getName] 1 um east, wrote $::env(BAD_DB)"
