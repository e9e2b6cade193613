=======================================================================
top-route-12: the launch round routed, port skew trimmed, timing closed
=======================================================================

This run takes up top-route-11's launch round, whose route had ended with
one M3 spacing violation at the top edge of the delay line's SRAM
``u_ram_low``. It starts from the useful-skew round's database
(``build/cfr_top/6_5_skew.odb`` and ``6_5_skew.spef``, as in top-route-11)
and runs ``flow/top/6_6_launch.tcl``, the extraction,
``flow/top/6_7_trim.tcl`` and ``flow/top/7_final.tcl`` by hand, each with
the command that ``flow/top/top.mk`` gives it (twelve threads for the
launch round, four for the rest). The stamps of the stages from the global
route on were then written without running the stages again, and ``make
top-gds`` streamed the GDS (see Stamps below).

The cause of the violation
==========================

The delay line's SRAMs (``fakeram7_64x256``) obstruct M1 to M4 over their
whole area. Read from top-route-11's unfinished database:

- ``launch_vector[467]`` runs from the NOR2x1 that replaced ``_3825_``,
  west of ``u_ram_low`` at (373.8, 32.1) um, to two loads east of it at
  x = 424 to 434 um.
- Its global route ran up the SRAM's west side on M3, over its north-west
  corner on M7, and east along the gcell row above the SRAM's top edge
  (y = 49.02 to 49.59 um) on M4, the one guide layer for 35 um. That row
  carries the nets that pass the delay line's SRAMs: M4 tracks there held
  three beat clock trunks and ``launch_vector[145]`` across the whole width,
  and the second M2 track ``launch_vector[144]``.
- The detailed router left the net on the first M2 track above the edge,
  27 nm over it. An M2 wire there keeps its spacing, but a V2 on that track
  puts its M3 enclosure 13 nm from the SRAM's M3 obstruction, under the
  18 nm spacing, and the router moved that V2 along the track from one
  iteration to the next without leaving the track.

First attempt: a V2 keep-out
============================

The stage now puts a V2 obstruction the size of the cut along each M2 track
whose V2 would come within the M3 spacing of an SRAM's top edge while the
M2 wire itself is legal. Of the seven SRAMs, only the two delay line SRAMs
have such a track (27 nm); the store SRAMs' tracks lie 3 nm (no M2 wire
fits) and 39 nm above their edges. The obstructions are removed after the
route. Before the run, the database of the useful-skew round was searched
for V2 cuts within the cut spacing of the new obstructions: there was none
(the nearest, of ``u_output_stage/net15390``, stands 18 nm west of it).

The run (``logs/r12a_6_6_launch.log``) made the same changes as
top-route-11's (41 cells new, resized or moved, 890 beside them, 1,786
nets), and its route went 6,091, 723, 584, 28, 6 and 6 violations. At the
5th and 10th iteration the report still held ``launch_vector[467]``, now
with its V2 on the keep-out (``Cut Short`` against the obstruction at
x = 390.67 and 390.89 um) as well as the M3 spacing. The router would not
leave the track that its guide pressed it onto, so the run was stopped at
its 11th iteration, with two violations.

Second attempt: guides over the SRAM
====================================

The stage now gives the nets to reroute whose global route runs along an
SRAM's top edge other guides: their pins' bounding box on M5 to M7, which
the SRAMs leave free, and the three by three gcells around each pin on M1
to M7 for the pin's access. A first version took every net without wires
whose pins lie on both sides of an SRAM: that was 133 of the 1,786 nets,
among them clock nets, whose guides the stage should not change, so it was
stopped before its detailed route (``logs/r12b_6_6_launch.log``). The
version that ran takes a signal net, not a clock net, one of whose M2 or M4
guides lies in a gcell row that meets the first gcell height above an
SRAM's top edge and spans the SRAM's width to within a gcell. On top-route-
11's unfinished database this finds 36 nets in all, two of them among the
nets to reroute. From ``logs/6_6_launch.log``::

   launch: u_datapath/launch_vector\[467\] runs on M4 along the top edge of u_datapath/u_delay_line/u_ram_low/u_macro
   launch: net15815 runs on M4 along the top edge of u_host/u_matrix_store/gen_ram\[3\].u_ram/u_macro
   launch: u_datapath/launch_vector\[467\] guided over (373.35 31.35) to (434.34 36.48) on M5 to M7, 24 guides
   launch: net15815 guided over (238.26 27.93) to (316.35 40.47) on M5 to M7, 38 guides
   launch: 2 of 1786 nets to reroute run along an SRAM's top edge
   eco: detailed route done at attempt 1, 0 violations
   [INFO ANT-0002] Found 0 net violations.

The route went 6,162, 740, 582, 23, 1, 1 and 0 violations in seven
iterations and took 48 min 12 s on twelve threads; the stage took 51 min.
Had violations been left, the stage would have given the nets named in the
router's report the same guides and routed once more; that path did not
run. The cell changes of the round are those of top-route-11 (the log's
``launch:`` lines before the route are the same), with the session's
figures before the route: setup +10.9 ps, hold +3.0 ps.

Trim and final
==============

On the launch round's extracted wires, the trim stage found no hold miss
under its 2 ps margin (``logs/6_7_trim.log`` of its first run: setup
+2.73 ps at ``m_axis_tdata[16]``, hold +2.00 ps), and the final stage gave
setup +2.7 ps at SS and hold +2.0 ps at FF. ``signoff run
signoff/cfr_top.toml --only timing`` on it (``build/signoff_r12t``) passed
setup (+2.73 ps), hold (+2.01 ps), capacitance and slew, and failed one
check::

   fail port_skew/func/SS/clk: 0.052462 ns (at most 0.05), u_datapath/u_input_stage/gen_buffer[1].gen_beat[6].stored[0]$_DFF_P_/CLK at 0.5301, mean 0.4776; 5 of 1198 port registers over

These registers are the input stage's beat registers, behind the beat
gates, whose leaf buffers the launch round left as they were. The trim
stage now first brings each port register whose clock arrives more than
45 ps (the specification's 50 ps less 5 ps) after the port registers' mean
inside that bound, by swapping the clock cells between it and its clock
gate, nearest first, one flavour faster. The cells above the gate stay, so
the gate's enable keeps its timing; the flavours share outline and pins,
so no wire changes. The arrival is the mean of the early and the late
arrival at SS, and the mean is that of the constraints' helper
(``mean_clock_arrival clk SS``), 477.6 ps. From ``logs/6_7_trim.log``::

   trim: 1198 port registers of clk, mean arrival 477.6 ps at SS, bound 522.6 ps
   trim: u_datapath/u_input_stage/gen_buffer[1].gen_beat[6].stored[52]$_DFF_P_ at 528.5 ps: clkbuf_3_6_0_u_datapath\/u_input_stage\/beat_clk\[14\] from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, now 522.5 ps
   trim: u_datapath/u_input_stage/gen_buffer[1].gen_beat[6].stored[0]$_DFF_P_ at 524.2 ps: clkbuf_0_u_datapath\/u_input_stage\/beat_clk\[14\] from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, now 518.7 ps
   trim: after 21 swaps for the port registers' spread: setup 2.73 ps at u_datapath/u_output_stage/m_axis_tdata[16]$_DFF_P_/D, hold 3.69 ps at u_datapath/u_input_stage/gen_buffer[0].gen_beat[0].stored[49]$_DFF_P_/SI
   trim: after 0 swaps for hold: ...
   trim: wrote /work/main/build/cfr_top/6_7_trim.odb with 21 threshold-voltage swaps and no new wire

All 21 swaps are leaf buffers of the beat gates' trees (BUFx12, L to SL),
in 12 of the 16 beat gate trees. The stage's procedures were tried first in
an analysis session on the same database, which gave the same 21 swaps.

Sign-off timing
===============

``signoff run signoff/cfr_top.toml --only timing`` on the final database
(``build/signoff_r12t2``)::

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=1 setup_slack_ns=0.002726 hold_slack_ns=0.003494 timed_endpoints=30708 exceptions=9 excepted_endpoints=42 max_delays_ns=3

Its report gives a port skew of 45.1 ps (at most 50), a clock skew of
90.2 ps (at most 100) and a clock latency of 477.4 ps. The final stage's
report (``reports/final.txt``)::

   SS: setup WNS 2.7 ps at u_datapath/u_output_stage/m_axis_tdata[16]$_DFF_P_/D
   FF: hold WNS 3.7 ps at u_datapath/u_input_stage/gen_buffer[0].gen_beat[0].stored[49]$_DFF_P_/SI
   own cells 45045 (fill and taps excluded), SLVT 17.2%

Stamps
======

The stages from the global route on ran by hand or, before the ECO
refactor of ``78d7b97``, under an older Makefile, so their stamps held
older hashes. Their stamps were written by ``make`` with each output named
by ``-o`` (old), so that no stage ran, and each output was then touched in
the flow's order; ``make top-gds`` then ran only the GDS stream.

One stage started by mistake: a ``make`` of the layout picture target,
which depends on the final database, found the global route's stamp out of
date and started ``flow/top/6_1_groute.tcl``. It was stopped after 13 min,
before it wrote its database (``6_1_groute.odb`` kept its time and
content), but its log ``logs/6_1_groute.log`` was overwritten. The picture
was then drawn by running ``flow/picture_layout.tcl`` and
``flow/picture_layout.py`` directly.

Layout
======

``runs/top-route-12-instances.png`` shows the final database's instances
by class with the routing faint, and ``runs/top-route-12-routing.png`` its
routing by layer, both drawn by ``flow/picture_layout.tcl`` and
``flow/picture_layout.py``.
