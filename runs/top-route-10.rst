=====================================================================
top-route-10: the mended top's ECO, with three more steps from top-route-9
=====================================================================

Like top-route-9, this run starts from top-route-8's route
(``build/cfr_top/6_route.odb`` and its SPEF, unchanged) and changes only
the ECO stage, ``flow/top/6_3_eco.tcl``, as committed in ``ff241de``.
``make top-gds`` ran the ECO (twelve threads), its extraction, the swap
round, the final stage and the GDS (four threads). Commit ``78d7b97``
after it lets two steps share the walk over the failing paths and one
centre computation; in a timing session on top-route-8's route the old and
new procedures found the same 51 slow nets, the same 19 long wires with
their delays and the same centre, but the ECO has not been run again with
it.

What changed from top-route-9
=============================

Each change answers one miss of top-route-9's sign-off timing:

- Repair buffers out (setup). Each ``rebuffer*`` cell of the global route
  stage's ``repair_timing`` on the worst path to a failing endpoint that
  drives one load, whose input net has at most four loads and whose load
  and driver lie within 10 um, is taken out. 13 stood on failing paths and
  4 met the rule. The one of 31.7 ps on the ``s_axis_tvalid`` path did not,
  because before the repeaters its input's driver stood about 130 um away.
- Loads split off (slew). A net of eight loads or more with loads over the
  slew limit gets a ``BUFx12f`` at the centre of those loads: 30 of the 77
  loads of the input stage's ``net18768`` and 31 of the 111 loads of the
  rotator's ``net15726``.
- Capacitance. The slow-net step now also takes nets over the capacitance
  limit, and repeaters go only on nets from buffers, inverters and ports,
  so that a gate's net gets a buffer beside the gate.
- Hold on side inputs. A hold miss that the hold cells by hand leave, for
  want of setup room at the register, gets its cell on the first gate input
  of its hold path that has the room. The seven output registers
  ``m_axis_tdata`` that top-route-9 left got a ``BUFx2`` each on an AO21 or
  AND input with 480 to 633 ps of setup slack.

From ``logs/6_3_eco.log``::

   eco: 13 repair buffers on failing paths, 4 taken out
   eco: 2 nets split
   eco: 13 long wires, 21 repeaters
   eco: 18 slow nets, 10 drivers grown, 7 buffers added
   eco: after the long wires and slow nets: setup -34.2 ps (43 endpoints), hold -13.5 ps (175 endpoints), 1 slew violations
   eco: 2 long wires, 2 repeaters
   eco: after the second round of long wires: setup -12.9 ps (13 endpoints), hold -13.5 ps (175 endpoints), 1 slew violations
   eco: after repair: setup -5.8 ps (1 endpoints), hold -13.5 ps (175 endpoints), 1 slew violations
   hold: 350 cells put by hand for 350 pin misses
   hold: 7 cells put on side inputs
   eco: after hold: setup -769.8 ps (1 endpoints), hold 5.0 ps (0 endpoints), 1 slew violations
   eco: 4 gate buffers moved ahead of their gates

The -769.8 ps after the hold step is the worst slack that
``report_worst_slack`` gave after cells had been taken out. A session that
ran the same steps and stopped there (``report_checks``, every path group)
found no path under -5.8 ps, and one endpoint under zero, as the line says,
so the figure is a stale worst slack of the timer and not a path.

The detailed route of the whole top converged on twelve threads in
1 h 2 min 35 s (16,428, 2,722, 2,440, 113, 2, 2 and 0 violations).

Results
=======

On the new wires' extraction (``logs/6_4_swap.log``): setup -36.3 ps at SS
(101 endpoints, TNS -1,338 ps) and hold -7.5 ps at FF (15 endpoints), 4
slew violations and none of capacitance. The swap round made 27
threshold-voltage swaps and left setup at -36.2 ps with 45 endpoints (TNS
-763.5 ps). The final database has 44,871 own cells, 17.2% of them SLVT.

``signoff run signoff/cfr_top.toml --only timing`` on the final database
(SIGNOFF FAIL; 5 groups passed, 3 failed)::

   fail setup/func/SS: -0.031808 ns (at least 0), s_axis_tvalid to u_datapath/u_input_stage/bc_x_data[17]$_SDFF_PN0_/D; 44 of 15232 endpoints miss, by 0.567 ns in all
   fail hold/func/FF: -0.007468 ns (at least 0), u_datapath/u_output_stage/gen_slot[1].contents[496]$_DFF_P_/QN to u_datapath/u_output_stage/m_axis_tdata[16]$_DFF_P_/D; 20 of 15245 endpoints miss, by 0.03349 ns in all
   fail port_skew/func/SS/clk: 0.052047 ns (at most 0.05), u_datapath/u_input_stage/gen_buffer[0].gen_beat[7].stored[34]$_DFF_P_/CLK at 0.5273, mean 0.4752; 13 of 1198 port registers over
   fail slew/func/SS: 1 pins over; worst u_datapath/u_turn_e2/_570_/B 0.3278 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_datapath/u_input_stage/_3825_/Y 23.54 fF (at most 23.04)

Against top-route-9 setup went from -40.4 to -31.8 ps (total 1,005 to
567 ps), hold from -10.1 to -7.5 ps (total 72 to 33 ps), the slew
violations from 31 pins to 1 and the capacitance violations from 2 to 1.
The port skew stays 2 ps over its limit, now at beat 7 of buffer 0.

A whole ``signoff run signoff/cfr_top.toml`` on the same final database,
with no hand-off views built, ended SIGNOFF FAIL with 25 checks passed,
among them ``drc``, ``lvs``, ``ir``, ``routing``, ``power``, ``gatesim``,
``crossings``, ``macros`` and ``placement``. Besides ``slack``, ``clocks``
and ``electrical`` above, three failed for reasons outside the layout:
``rebuilt`` (the top's hand-off views were not built), ``levels`` (it read
an older tile report in ``build/signoff/cfr_tile``; the tile's own run in
this session, in a folder of its own, gave SIGNOFF PASS with 29 checks) and
``record`` (cell area 6,956.9 um2, setup, timed endpoints 30,708 and wire
length 1.5428e+06 um differ from release 1.0's recorded figures).

What limits it
==============

The worst path at sign-off::

   0.9063 v input external delay          (400 ps after the reference register's clock)
   1.1216 v eco_repeat_331192/Y            the wire from the west pin across the spine: 6 BUFx12f, 215 ps
   1.1560 v rebuffer27924/Y                a repair buffer, 34 ps
   1.2756 v u_sequencer/_323_/Y            the launch decision (launch_real), 120 ps
   1.4145 v bc_x_data[17]/D                the element select, 139 ps
   required 1.3827, slack -31.8 ps

All 44 setup endpoints lie on paths from ``s_axis_tvalid`` or
``s_axis_tlast`` through the launch decision. The stream's pins are on the
west edge, as the architecture places them, but the placer put the input
stage's logic by the delay line's SRAMs, 320 um east of them, so the
wire takes over a fifth of the cycle before any logic. The launch decision
itself grew with the mends of ``ecaed31`` (the hold term and the burst end
in its 16th idle cycle), which is why release 1.0.1's layout of the same
floorplan met this path and this one does not. Three ECOs on top-route-8's
route (top-route-8's own, top-route-9 and this run) have now missed it.
What is left needs a new layout or an RTL change, not an ECO: the input
stage's port side placed by the west pins as the architecture plans it,
with the launch vector carried east over repeaters, or the launch decision
taking ``finish`` at its last gate.

The hold misses are again at ``m_axis_tdata``, now 20 endpoints by up to
7.5 ps, and moved with the reroute; the side-input step had mended the
seven that it saw before the reroute. The port skew follows the beat gates'
subtrees, whose late registers sit 2 ps outside the window.

``runs/top-route-10.png`` shows the final database, drawn by
``flow/picture_layout.tcl`` and ``flow/picture_layout.py``.
