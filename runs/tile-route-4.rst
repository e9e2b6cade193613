=====================================================================
tile-route-4: register-file select nets split before detailed route
=====================================================================

tile-route-3 left two register-file select nets over the 320 ps slew limit
after extraction, and its ECO could not route the buffers that split them.
This run splits such nets at global route instead, from the same clock tree
database (``5_cts.odb`` of tile-route-3, commit ``541e1d7``), so that the
ECO finds nothing to repair. Timing is at SS and FF with 5% OCV.

What changed
============

- ``flow/tile/6_1_groute.tcl`` sets a fanout limit of 96 for its
  ``repair_design`` (in the flow only, not in the SDC). On tile-route-3's
  databases, global-route estimates of the register file's nets of over 96
  loads were up to 2.2 times lower than their extracted slew, and every net
  over 280 ps after extraction had 100 or more loads.
- The detailed route and ECO stages now fail when the router's last
  iteration leaves any violation, or when its log has no violation count
  (seen to fail on tile-route-3's ECO log, 1,407 violations, and on an empty
  log). The detailed route writes its unfilled database first, for
  inspection.
- Detailed route runs on twelve threads.

Global route
============

From ``logs/6_1_groute.log``::

   before repair:  worst slack max -46.9, TNS -1,153.4, worst slack min 0.6
   repair_design:  71 slew, 19 fanout, 1 capacitance violations;
                   242 buffers on 62 nets, 36 cells resized
   repair_timing:  94 cells resized, 1 buffer, 1 clone; 62 hold buffers
   after repair:   worst slack max -6.7, TNS -48.0, worst slack min 8.4
   no overflow, 26.26% of the tracks; SLVT 4.1% of 49,957 cells

Detailed route
==============

41 minutes at twelve threads, from 13,769 violations after the first
iteration to 2,059, 1,458, 53 and 0.

ECO
===

On the extracted route (``6_route.spef``)::

   eco: before repair
   worst slack max 10.1
   worst slack min 5.6
   u_regfile/set_group[0].u_set/entry[11].column_q[5]$_DFF_P_/SE  320.00  310.15  9.85 (MET)
   eco: 0 nets over the slew limit
   eco: nothing to repair, wrote build/cfr_tile/6_3_eco.odb unchanged

Final
=====

From ``reports/final.txt`` (``make tile-final-report``)::

   slow: setup WNS 10.1 ps at u_ctrl/u_store/sample_slot[3].u_gate/u_icg/ENA
   slow: hold WNS 23.3 ps at u_regfile/set_group[1].u_set/entry[7].row_q[5]$_DFF_P_/SI
   fast: setup WNS 153.1 ps at u_ctrl/u_store/sample_slot[3].u_gate/u_icg/ENA
   fast: hold WNS 5.6 ps at x_data_q[7]$_DFF_P_/D
   setup TNS 0.0 ps, hold TNS 0.0 ps
   read port 0 (20 registers): setup 232.5 ps at SS
   read port 1 (20 registers): setup 240.9 ps at SS
   read port 2 (20 registers): setup 209.1 ps at SS
   read port 3 (20 registers): setup 190.4 ps at SS
   cells 49957 (fill and taps excluded), SLVT 4.1%

The layout picture (M3 to M5 of the GDS, ``flow/picture_gds.py``) is
``tile-route-4.png``.

Sign-off
========

``signoff run signoff/cfr_tile.toml --out build/signoff/cfr_tile -j 4
--record`` (about 25 minutes)::

   SIGNOFF PASS cfr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=49243 setup_slack_ns=0.013675 hold_slack_ns=0.00299 timed_endpoints=21614

The project's own checks on the final database: ``make tile-metrics``
passed its six items (read ports as above, SLVT 4.1%), ``make scan-tile``
flushed both chains (2,656 and 2,657 flops, 0 misses), and ``make
check-tile-final`` passed its twelve items once fill and decap cells were
left out of the utilization item (58.2% of the core; counted, they read
100.0%).
