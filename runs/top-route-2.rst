===================================================
top-route-2: the top rebuilt on the tile-route-4 views
===================================================

The top was taken from its scan database (netlist sha ``131039c6``)
through placement, the clock trees, global route and detailed route, on
the views of the tile-route-4 tile (``make top-tile-lef top-tile-libs``,
one session for each corner). The tile's abstract is the same file as the
one the top's floorplan was built with. Timing is at SS and FF with 5% OCV
on estimated parasitics until extraction.

Placement
=========

From ``logs/4_place.log``: after two rounds of repair, setup -48.4 ps at
SS (TNS -48.4 ps, one endpoint), with 59 slew violations left on the
repeaters of column 0's bus pipe (up to 390 ps against 320 ps), which the
later stages repair.

Clock trees
===========

From ``logs/5_cts.log``. 21 compute-clock gates and 31 host-clock gates
were moved on the tree; five buffers delay the host root::

   cts: SS mean arrival: tile registers 577.8 ps, spine registers 579.5 ps, host registers 589.0 ps
   cts: FF mean arrival: tile registers 387.3 ps, spine registers 389.0 ps, host registers 373.1 ps
   cts: SS spine registers 553.7 to 608.0 ps, host registers 571.1 to 618.0 ps
   cts: FF spine registers 369.6 to 414.1 ps, host registers 355.9 to 391.4 ps
   cts: SS gen_tile[0].u_tile/clk   pin 392.5 ps, registers about 578.5 ps

Tile pins arrive at 391.1 to 392.7 ps at SS. Every clock gate found a tree
net within 80 um. After repair, setup was
-34.8 ps at the input stage (``gen_buffer[1].gen_beat[7].u_beat_gate``
enable and ``bc_x_data``, from ``s_axis_tvalid`` with its 400 ps budget)
and hold +11.4 ps, with 4,899 hold buffers.

Global route
============

A first global route on a trial placement (the same scripts on views of
the tile-route-3 tile) overflowed at x 380 to 400 um, y 30 to 70 um,
where the launch vector crosses the delay line's west SRAM to its pins on
the east edge: over the SRAM only M6 runs east-west. It ran 48 of its
50 extra iterations in over an hour and was stopped. A probe on this run's clock
tree database with the same settings ended at 111 overflowed edges on M2,
M4, M5 and M6 after five extra iterations; with M6 and M7 kept whole (no
adjustment) it had none. The stage now keeps them whole, and mends hold by
hand before the detailed route (``mend_hold``, limit 3 ps, 30 ps of setup
room).

From ``logs/6_1_groute.log`` (14 minutes)::

   no overflow, 14.40% of the tracks
   route: global route, before repair
   worst slack max -20.8, TNS -337.0, worst slack min -39.4
   repair_design: 16 buffers on 13 nets; repair_timing: 6 cells resized
   hold: 124 buffers put by hand (86, 36, 2)
   worst slack max 9.7, TNS 0.0, worst slack min -0.6, TNS -0.6

The worst setup endpoints are the output stage's ``gen_slot[0].contents``
D pins (+9.7 ps).

Detailed route
==============

2 hours 36 minutes at twelve threads (``logs/6_2_droute.log``): 12,937
violations after the first iteration, then 2,536, 1,935, 76, 32, 29, 29
and 0.

ECO
===

Extraction took about a minute. On the extracted route, before repair
(``logs/6_3_eco.log``)::

   eco: 6 setup, 19 hold, 397 slew and 0 capacitance violations
   worst slack max -27.2, TNS -48.7   gen_tile[15].u_tile/bc_e2_data[30]
   worst slack min -9.4, TNS -57.2    u_input_stage/gen_buffer[0].gen_beat[6].stored[1]/SI
   worst slew 454 ps at u_datapath/u_turn_e2/_407_/A2 (limit 320 ps)

The other setup misses were ``gen_column[0].u_bus_pipe/y1_column[31]``
(-7.2 ps) and three ``bc_x_data`` bits of the input stage (-6.7 to
-1.0 ps); the hold misses were column 2's ``e2_column`` bits (-7.2 to
-4.8 ps) and an input-stage scan input.

``repair_design`` put 178 buffers on 174 nets and resized 18 cells;
``repair_timing`` resized 4 cells and reached -5.7 ps (estimated, at the
tile pin); ``mend_hold`` put 37 buffers. 236 cells were new, resized or
moved, and with the 3,138 cells beside them 5,356 nets were rerouted.

The ECO's detailed route had reached 80% of its first iteration after
28 minutes, at 11,857 violations, about where the full detailed route's
first iteration stood (12,937 at its end), so it was on course to take
about as long as the full route. It was stopped, and the stage was run with
``TOP_ECO=0`` (``make top-gds TOP_ECO=0``), which passes the routed
database through unrepaired, so that the routed top could be streamed out
and signed off whole in this pass. The final database therefore carries
the misses listed above. What the next run needs: fewer nets for the ECO
to reroute (the 3,138 neighbour cells brought most of the 5,356 nets), or
repairs before the detailed route that leave the ECO nothing to do, such as
a slew margin at global route like the tile's (the 397 slew misses appeared
only on the extracted wires).

Final
=====

From ``reports/final.txt`` (the routed database, no ECO; the first run of
the stage stopped on a report error, STA-2201, fixed in the script)::

   SS: setup WNS -27.2 ps at gen_tile[15].u_tile/bc_e2_data[30]
   SS: hold WNS 14.7 ps at u_host/u_axil_regs/s_axil_rdata[6]$_SDFF_PN0_/D
   FF: setup WNS 180.7 ps at u_datapath/u_input_stage/bc_x_data[17]$_SDFF_PN0_/D
   FF: hold WNS -9.4 ps at u_datapath/u_input_stage/gen_buffer[0].gen_beat[6].stored[1]$_DFF_P_/SI
   setup TNS -48.7 ps, hold TNS -57.2 ps
   own cells 42408 (fill and taps excluded), SLVT 15.7%

GDS and views
=============

``make top-gds TOP_ECO=0`` merged the sixteen tiles' GDS (tile-route-4)
into ``6_final.gds``. The top's views (LEF and Liberty at SS, TT and FF,
one session each) were written by ``flow/top/views.tcl`` from the final
database.

A ``make check-top-final`` issued without ``TOP_ECO=0`` found the ECO
stage's stamp changed and started the ECO again; it was stopped before it
wrote anything, and the targets check and the views were then run straight
from their scripts on the unrepaired final database.

Sign-off
========

``signoff run signoff/cfr_top.toml --out build/signoff/cfr_top -j 8
--record`` ran whole on the unrepaired final database. Per check, in the
order printed (figures from its log)::

   PASS lock, placement, size, design, crossings, grid, parasitics, corners,
        bench, exceptions, constrained, clocks, sdc, coverage, power,
        macros, gatesim, routing, mutants, ir, lvs
   N/A  frozen, rebuilt, antenna (the kit has no antenna rules)
   FAIL structure   constant outputs s_axil_bresp[0], s_axil_rresp[0];
                    unread inputs s_axil_awaddr[1:0], s_axil_araddr[1:0]
   FAIL equiv       macros: 16 of 3,705 macro inputs differ from the
                    synthesized netlist: every tile's scan_in[0]
   FAIL electrical  slew: 362 pins over at SS (worst 454 ps, u_turn_e2),
                    142 at TT, 156 at FF (worst 400 ps, u_rotator, behind
                    the matrix store's typical-only view); capacitance: one
                    pin at 23.09 fF against 23.04 fF (input stage)
   FAIL slack       setup/func/SS -27.2 ps (6 endpoints, TNS -48.7 ps), at
                    tile 15's bc_e2_data[30] from column 3's bus pipe;
                    hold/func/FF -7.2 ps (19 endpoints, TNS -50.1 ps),
                    tile 2's ga_e2_data[21] into column 2's bus pipe;
                    hold/shift at SS, TT and FF -120.2, -91.3 and -79.8 ps
                    (3, 6 and 29 endpoints), axil_rst_n into the D inputs
                    of the host's reset synchronizer and registers, which
                    test mode drives from the port
   FAIL rtl         macros: the same 16 tile scan inputs against the RTL;
                    registers: 18 of 4,854 registers' next states undecided
                    "with differences elsewhere", all bit 1 of a set index
                    (bc_x_set, vector_set, history_set, last_set), whose
                    width is 2 while MATRIX_SETS is 2

The structure failure is answered by two ``[[allow]]`` entries committed
after this run (the interface specifies only OKAY and SLVERR, and ignores
address bits 1:0); a run of the structure check alone with them passed
7 of 7. ``[[inserted]]`` takes port names only: listing the tiles' pins
there stops the equivalence check ("matches no port of the final
netlist"), so the rewired tile scan inputs stand as a ``tool:`` row in
``signoff/pending``, with the scan-shift simulation of the top as the
stand-in.

Flat timing and block clocks
============================

``make flat-timing``, both netlists with each tile's SPEF, func mode at SS
(``build/checks/flat_func_SS.log``)::

   flat: FAIL setup slack: WNS -66.4 ps, TNS -87.8 ps
   flat:   -66.4 ps  gen_column[3].u_bus_pipe/bc_e2_data[30] -> gen_tile[15].u_tile/e2_data_q[30]/D
   flat: PASS hold slack: WNS 0.0 ps, TNS 0.0 ps
   flat: insertion, tiles: 548.7 to 592.7 ps; tiles 9 and 13 reach
         592.7 and 592.2 ps (FAIL, at most 590 ps), the other 14 pass
   flat: skew inside each tile: 24.2 ps (PASS, at most 80 ps)
   flat: FAIL insertion top registers: 562.8 to 658.9 ps
   flat: FAIL insertion SRAMs (estimate): 574.4 to 629.1 ps
   flat: FAIL skew block: 110.2 ps (548.7 to 658.9 ps, tiles and top)
   flat: read ports of every tile: +232.5, +240.9, +209.1, +190.4 ps (PASS)
   flat: SLVT: tile 4.1%, top 15.7%, design 4.7% of 841,720 cells (PASS)

The tile's pins arrive at 360.6 to 380.6 ps at the tile root buffers. The
top's own registers run up to 68.9 ps past the bound: the spine's tree is
slower on its routed wires than its M5 estimate after the clock tree stage
(553.7 to 608.0 ps there).

``check-top-final`` (``flow/check_targets.tcl`` on the final database)
passed its 27 items: 24 channels of 9.774 to 10.000 um, 16 tiles in R0,
4,745 scan flops on 17 chains.

Bad inputs
==========

``make bad-inputs`` on these databases: the SLVT, tile-SPEF, insertion and
new utilization cases failed as expected; the channel case missed, because
``flow/checks/widen_channel.tcl`` looked the tile up by its unescaped name
and could not move a fixed instance. With both fixed, the channel case was
run alone (its two commands from ``flow/checks/bad_inputs.sh``)::

   widen: moved gen_tile\[1\].u_tile 1 um east, wrote build/checks/bad/top_channel.odb
   check: FAIL  channels: 24 channels (24 expected), 8.774 to 10.774 um wide (at most 10.0)

The whole script has not been run again since the fix.

The layout picture (M5 to M7 of the top's GDS, ``flow/picture_gds.py``) is
``top-route-2.png``.

Flat timing, other sessions
===========================

``make flat-timing``, the other three sessions (``build/checks/``)::

   func-FF:   setup +199.0 ps; FAIL hold -30.8 ps (TNS -323.5 ps), scan_in[7]
              into an input-stage SI pin; FAIL block skew 110.6 ps (356.0 to
              466.6 ps); 2 of 107 items failed
   shift-SS:  FAIL hold -94.5 ps, axil_rst_n into u_axil_reset_sync/capture_n/D
              (rst_n into u_reset_sync -12.9 ps); 36 of 107 items failed
   shift-FF:  FAIL hold -63.7 ps, the same path; 35 of 107 items failed

In both shift sessions 1,723 registers of every tile and 2,529 of the
top's have no rising clock edge: they sit behind clock gates whose test
input test mode holds at 1, which OpenSTA passes no edge through, so the
insertion and skew items of those sessions fail on registers the check
cannot time. That is a weakness of the flat check in shift mode, not a
figure of the design; sign-off's own shift timing clocks them.

Scan shift
==========

``make scan-top`` (Verilator, 1,025 s) flushed all 17 chains of the flat
top with the tile netlist in every tile: 0 misses on every chain
(chain 16: 291 flops, 10,956 bits checked).

The sign-off run's last checks: drc passed 3 of 3 (549 windows, 6,375 s),
levels 1 of 1, goals 2 of 2. Verdict::

   SIGNOFF FAIL cfr_top (not signed off): 24 passed; failed: equiv, rtl, structure, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
