# Tile database with half a core
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $middle]
if {[[$block getCoreArea] yMax] != $middle} {
  error "halve: the core area of $::env(CHECK_DB) was not changed"
}
write_db $::env(BAD_DB)
puts "halve: core cut to its lower half, wrote $::env(BAD_DB)"
