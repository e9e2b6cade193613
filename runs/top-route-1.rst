====================================================
top-route-1: the top's first detailed route and ECO
====================================================

The top was taken from its placement (commit ``34768b9``, clock wires
estimated as M5) through the clock tree, global route, detailed route,
extraction and the first ECO stage (``flow/top/6_3_eco.tcl``). The build
machine was replaced while the ECO's detailed route ran, and its build
folder was lost with it: no routed database, GDS, layout picture or report
file of this run exists. The figures below were read from the stage logs
while the run went on; nothing else of it remains.

Clock tree
==========

5,630 hold buffers after the tree. Tile registers arrived at 579 ps mean at
SS (pin arrival plus the tile model's clock tree path); the spine's
registers at 556 to 640 ps on estimated parasitics. Setup was -66 ps at the
input stage (``bc_x_data`` and the beat gate's enable from
``s_axis_tvalid``: the port at the west edge has a 400 ps input budget, and
the gate is clocked early).

Global route
============

6.5 minutes, no overflow (M2 17.0%, M3 27.9%, M7 19.3% of the tracks).
Before repair setup was -92.5 ps and hold -47 ps. After repair setup was
-92.2 ps at ``output_stage`` ``gen_slot[0].contents`` D pins: the launch
register ``u_sequencer/phase[0]`` was clocked at 694 ps and the capture
register at 547 ps, 147 ps of skew inside the spine, with a 305 ps slew on
the data net. Hold was -47.0 ps at FF on the ``m_axis_tdata`` scan inputs.
Legalization after repair moved a cell by up to 854 um.

Detailed route
==============

About 93 minutes at eight threads: 13,813 violations after the first
iteration, 2,636 after the second, and none at the end.

On the extracted route: setup -41.6 ps (TNS -586.8 ps) at SS, hold
-39.7 ps (TNS -9,338.5 ps) at FF.

ECO
===

``repair_design`` put 191 buffers on 209 nets; ``repair_timing -setup``
reached +0.1 ps with 17 resized cells (estimated parasitics on the changed
nets). Hold buffers by hand (``mend_hold``, 60 ps of setup room): 1,315
buffers over six rounds (488, 469, 297, 58, 2, 1), leaving 12 endpoints,
mostly the delay-line SRAM's ``wd_in`` pins with 33 to 58 ps of setup
slack. 2,563 cells were new, resized or moved and 4,058 nets rerouted. The
ECO's detailed route did not finish.

What this run changed
=====================

- The ECO now buffers hold misses where SS setup has 30 ps of room, and
  legalizes with every unchanged cell locked.
- The ECO's detailed route runs again after DRT-1231, with the wires of the
  named pin's cell destroyed (first seen in tile-route-3).
- The top's detailed routes run on twelve threads.
- The spine's 147 ps of skew at global route stands against the block skew
  limit of 100 ps; the clock tree stage was not changed.
