// Hoatzin-CFR shared constants
package cfr_pkg;

  // register file sets in every tile
  localparam int MATRIX_SETS = 2;
  localparam int SET_BITS = 2;

  // slot length and vector size
  localparam int SLOT_CYCLES = 16;
  localparam int ANTENNAS = 16;

  // tile schedule, counted from element 0 of a bus at the tile's ports
  localparam int TILE_GA_E1 = 32;
  localparam int TILE_GA_Y1 = 33;
  localparam int TILE_GA_E2 = 32;
  localparam int TILE_GA_CORR = 44;

  // clip unit and filter, from in_valid to out_valid
  localparam int CLIP_LATENCY = 10;
  localparam int FILTER_LATENCY = 10;

  // top turnaround, from a gathered value at the tile's ports to its broadcast element there
  localparam int TOP_TURN = 4;

  // coefficient load addresses above the register file
  localparam int LD_THRESHOLD = 96;
  localparam int LD_BOUND = 97;
  localparam int LD_FILTER = 104;

endpackage
