=========================================================
top-route-8: the mended top, laid out from an empty build
=========================================================

The RTL mends of commit ``ecaed31`` change the top only, so the tile was
rebuilt and the top laid out anew. The build folder started empty, and
every stage ran by ``make`` at the Makefile's thread counts:
``make tile-gds top-tile-lef top-tile-libs``, then ``make top-groute`` and
``make top-gds``.

Tile
====

The tile's stages took 52 min from synthesis to its timing views. Its final
database has the SHA-256 of tile-route-4's
(``ae414233569dec35944bfe015de89050a5d6cc4dc500cfe4d243e22e03032275``,
given in release-1.0.1), so the tile is tile-route-4. Its GDS and SPEF carry their dates and differ in those only.
A ``signoff run`` of the tile on this build passed 28 checks and failed
``rebuilt``: the three Liberty views that the flow writes now carry the OCV
derates (see the open items of the README), so they differ from release
1.0.1's committed ones, 1,724 entries each. They are to be committed with
the next release.

Top through global route
========================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to placement
     - 5 min
     - 38,949 cells placed, setup +0.85 ps on placement estimates
   * - clock trees
     - 62 min
     - leaf target 456.0 ps, 789 leaf delay buffers, 57 late leaves moved
       up, 24 buffers hoisted ahead of 16 gates, 4 delay buffers on the
       spine root and none on the H-tree's
   * - global route
     - 22 min
     - no overflow, setup -13.0 ps (TNS -27.6 ps) at a beat gate enable,
       hold +7.7 ps at FF, 1,506 hold cells (1,480 and 26 in its two
       passes)

Figures at SS at global route, from the stage's clock report::

   route: SS tile  registers 525.8 to 573.1 ps (16 tile pins)
   route: SS spine registers 495.0 to 584.6 ps (5529 registers)
   route: SS host  registers 497.7 to 556.9 ps (291 registers)
   route: SS tile clock pins 351.5 to 365.6 ps

``make cell-classes`` on the global route's database:

::

   class         cells   area (um2)
   logic         28839       3063.9
   register       5820       2121.4
   clock          1484        252.4
   hold           1462        111.8
   repair         6880       1371.1
   total         44485       6920.6

Release 1.0's final top has 43,991 own cells of 7,194.6 um2, of which 2,408
hold cells of 175.5 um2. ``make hold-census`` counts 1,454 hold cells here:
217 at the delay line's write data of ``u_ram_low``, 175 at the loader's D
pins (mostly the 160 new registers that take the threshold and filter
values from the AXI4-Lite registers), 143 at the bus pipes, 122 at the
AXI4-Lite registers, 404 at tile inputs and 393 elsewhere, most of them at
scan inputs.

The spine's latest register
===========================

The clock tree stage now ends with a full route of the trees and splits a
spine leaf net with a register past 578 ps at SS. It did not converge::

   cts: full route 0, spine registers up to 583.9 ps at SS, 6 leaf nets past 578 ps
   cts: full route 1, spine registers up to 587.7 ps at SS, 15 leaf nets past 578 ps
   cts: full route 2, spine registers up to 583.6 ps at SS, 3 leaf nets past 578 ps
   cts: full route 3, spine registers up to 589.3 ps at SS, 22 leaf nets past 578 ps

Each split puts a buffer on the leaf's parent net, which makes the parent's
other leaves later, so the latest register moved by a few ps either way.
The global route stage's own full route read 583.9 ps before its repairs
and 584.6 ps after them, against 601.9 ps in top-rebuild-1.

A trial of the global route stage also took each leaf net with a register
past 580 ps up one level of its tree before the repairs. The moves gave
65 to 75 ps each, far more than the 4 to 8 ps that were needed, and the
registers that they made early, the write data of ``u_ram_low``, then
missed setup by up to 98.8 ps, while the repairs and the full route after
them put the spine's latest register back at 588.9 ps. That trial was
dropped, and the stage ran again without it::

   u_datapath/u_delay_line/u_ram_low/write_data_q[133]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1417.8 1516.6  -98.8 (VIOLATED)
   route: SS spine registers 493.3 to 588.9 ps (5529 registers)

Detailed route and ECO
======================

The detailed route ran on twelve threads and converged to zero violations
in eight iterations and 59 min 17 s (``DRT-0267``)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:49:25, elapsed time = 00:59:17, memory = 12468.35 (MB), peak = 16538.84 (MB)

On the routed wires' extraction, before the ECO's repairs::

   worst slack max -71.4
   tns max -3550.4
   worst slack min -13.5
   tns min -673.1
   eco: 126 setup, 175 hold, 137 slew and 4 capacitance violations

The worst setup paths end at the input stage's beat gate enables (-71.4 ps,
-13.0 ps at global route) and at the write data of ``u_ram_low``. The worst
hold misses are at scan inputs of the input stage's beat registers and at
the loader's new copy registers, at FF.

The first ECO run stopped on its slew swaps with
``eco: slew violator scan_out[9] not found``, because a violator at an
output port is named by the port, which ``get_pins`` does not find. The
stage now takes a port's net by the port's name, and ran again.

The worst setup path on the extracted wires, from a timing session on the
routed database and its SPEF, ends at a beat gate of the input stage. The
gate hangs on ``clkbuf_1_1_1_clk_spine_1_out_regs``, which drives eleven
loads over 37 fF, and its clock pin sees a 141.7 ps ramp, so the gate's
setup time is 79.5 ps. The enable path from ``s_axis_tvalid`` crosses the
spine through two long wires of 36.6 and 61.6 ps::

   188.5   61.6 1111.8 ^ u_datapath/u_input_stage/rebuffer27923/A (BUFx12f_ASAP7_75t_SL)
   100.5   67.1 1241.4 ^ u_datapath/u_input_stage/_6621_/Y (AND4x2_ASAP7_75t_SL)
   141.7   40.9 1289.7 ^ u_datapath/u_input_stage/gen_buffer[0].gen_beat[4].u_beat_gate/u_icg/CLK (ICGx1_ASAP7_75t_L)
          -79.5 1180.2   library setup time
                -71.4   slack (VIOLATED)

The clock tree stage's gate moves judge a gate by its registers' arrival and
not by the ramp at its own clock pin, which the ECO does not repair.

``runs/top-route-8.png`` shows the routed database before the ECO, drawn by
``flow/picture_layout.tcl`` and ``flow/picture_layout.py`` from
``build/cfr_top/6_route.odb``.

The second ECO run sized and added 302 cells and rerouted 6,384 nets on
twelve threads. Its first router iteration took 19 min 49 s and left
17,988 violations::

   eco: after 33 driver swaps, 125 setup, 175 hold, 62 slew violations
   eco: 302 cells new, resized or moved, 3726 cells beside them, 6384 nets to reroute
   [INFO DRT-0199]   Number of violations = 17988.
   [INFO DRT-0267] cpu time = 03:22:37, elapsed time = 00:19:49, memory = 15725.94 (MB), peak = 19078.83 (MB)

The reroute did not converge. From its fourth iteration to its 64th it
stayed at 4,308 violations, and after 57 min 30 s it stopped with DRT-1231
on a pin without an access point. The stage then took the wires off that
pin's cell and began a second attempt, which was stopped by hand, because
it was not converging and the working session had to end::

   [INFO DRT-0199]   Number of violations = 17988.
   [INFO DRT-0199]   Number of violations = 5887.
   [INFO DRT-0199]   Number of violations = 5363.
   [INFO DRT-0199]   Number of violations = 4355.
   [INFO DRT-0199]   Number of violations = 4309.
   [INFO DRT-0199]   Number of violations = 4308.
   [INFO DRT-0267] cpu time = 08:56:19, elapsed time = 00:57:30, memory = 15751.76 (MB), peak = 20204.65 (MB)
   eco: attempt 1 stopped at u_datapath/gen_column\[1\].u_bus_pipe/bc_e2_data\[25\]$_DFF_P_/SE, 5 wires of u_datapath/gen_column\[1\].u_bus_pipe/bc_e2_data\[25\]$_DFF_P_ destroyed

Where the 4,308 violations stand was not read, because the stage writes no
database before its route ends.

Not run
=======

The ECO did not finish, so the ECO's timing, the swap round, the final
stage, the GDS, the hand-off views, flat timing and the sign-off of the
mended top are not in this record. The build folder keeps every database
through the detailed route, and ``make top-gds`` starts again at the ECO.

Three causes are open. The ECO's reroute of over 6,000 nets stalls where
top-route-7's converged, and its violations must be located on a database
written at the end of the route before the next attempt. Two are in the
clock tree stage. The beat
gates' clock pins need a short wire from the tree, or a buffer of their own,
so that the ramp at the gate stays under about 60 ps. And the full-route
step should move the latest leaves by the few ps that they miss, for
example by taking off one padding buffer, rather than by splitting them.
