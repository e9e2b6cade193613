"""Tile GDS for the top's merge, with the library cells emptied

The top's merge reads the standard-cell GDS first and the tile's GDS after
it. The tile's GDS holds its own copy of every library cell that it uses,
and a cell read twice keeps the shapes of both, so each library cell of the
merged top held its shapes twice. This writes the tile's GDS with every
cell that one of the library GDS files defines left empty: the tile's
references resolve to the library's cells in the merge, and the tile's own
cells (its top cell and its vias) keep their shapes.

usage: tile_stream.py TILE_GDS OUT_GDS LIBRARY_GDS...
"""
import sys

import klayout.db as db

if len(sys.argv) < 4:
    sys.exit("usage: tile_stream.py TILE_GDS OUT_GDS LIBRARY_GDS...")
tile_gds, out_gds, library_gds = sys.argv[1], sys.argv[2], sys.argv[3:]

library_cells = set()
for path in library_gds:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
if not library_cells:
    sys.exit("tile_stream: no cell read from the library GDS files")

tile = db.Layout()
tile.read(tile_gds)
tops = [cell.name for cell in tile.top_cells()]
if tops != ["cfr_tile"]:
    sys.exit(f"tile_stream: expected the one top cell cfr_tile, found {tops}")

emptied = 0
kept = 0
for cell in tile.each_cell():
    if cell.name in library_cells:
        if cell.child_cells() != 0:
            sys.exit(f"tile_stream: library cell {cell.name} has child cells")
        cell.clear_shapes()
        emptied += 1
    else:
        kept += 1
if emptied == 0:
    sys.exit("tile_stream: the tile uses no library cell, so the library list is wrong")
tile.write(out_gds)
print(f"tile_stream: {emptied} library cells emptied, {kept} cells kept, wrote {out_gds}")
