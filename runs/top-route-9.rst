=============================================================
top-route-9: the mended top's ECO, with the whole top rerouted
=============================================================

top-route-8 left the mended top routed in detail, with its ECO stalled.
This run starts from that route (``build/cfr_top/6_route.odb`` and its
SPEF, unchanged) and changes only the ECO stage, ``flow/top/6_3_eco.tcl``,
as committed in ``b475897``.
``make top-gds`` then ran the ECO, its extraction, the swap round, the
final stage and the GDS. The ECO ran on twelve threads, the other stages on
four, as the Makefile pins them.

Where the extracted wires lose time
===================================

A timing session on top-route-8's routed database and SPEF (the ECO's own
first report) gave setup -71.4 ps at SS, 126 endpoints, and 137 pins over
the 320 ps slew limit. Reading the worst path to each failing endpoint:

- Long wires. The worst paths cross 97 to 152 um between repeaters. On
  ``u_datapath/u_input_stage/net20178`` (132 um, guide mostly on M4) the
  SPEF gives 2,760 ohm and 32 fF, and the wire takes 61.6 ps with a
  188.5 ps ramp at its load. The global route estimates the same wires at
  about half that, so the global route stage's repairs did not see them.
  The stream's west pins are 320 um from the input stage's logic, which the
  placer put by the delay line's SRAMs, so ``s_axis_tvalid`` and
  ``s_axis_tlast`` cross most of the spine on two such wires.
- Weak drivers on long nets. The input stage's launch vector bits leave an
  ``AOI21x1`` over 55 to 70 um to the delay line's write-data registers,
  with ramps up to 404 ps; high-fanout select nets of the input stage and
  the loader's rotator reach 345 ps.
- Early clock gates. The input stage's beat gates 4 and 5 of both buffers
  take their clock at 337 ps, against 408 to 452 ps for the other beat
  gates, at the end of ``clknet_1_1_1_clk_spine_1_out_regs`` (eleven
  loads, 37 fF). Their clock pin sees a 141.7 ps ramp, which raises the
  gate's setup time to 79.5 ps, and a delay buffer (``BUFx4``) of the clock
  tree stage sits right after each of them. Their registers have over
  400 ps of setup slack on the paths they launch.

What the ECO does now
=====================

Each step is in ``flow/top/6_3_eco.tcl`` with its reason:

1. Drivers of nets over the slew limit go one flavour faster (as before).
2. Repeaters. Each net on the worst path to a failing endpoint whose wire
   takes over 30 ps, and whose loads lie within 20 um of their centre, gets
   a ``BUFx12f`` (SL) for each 60 um from driver to loads, on the straight
   line between them. A second round takes the long wires of the paths
   that are then the worst.
3. Slow nets. A net on a failing path with a wire over 25 ps or a ramp over
   150 ps, or with a pin over the slew limit, gets a stronger driver: a
   buffer under x12 grows to ``BUFx12f``, an inverter under x8 to
   ``INVx8``, and any other driver gets a ``BUFx12f`` beside it.
4. ``repair_design``, and ``repair_timing`` to a setup margin of 20 ps,
   because the changed nets are timed without wires until the reroute.
5. Hold cells by hand, to 5 ps, on the extracted wires.
6. Gate buffers. A clock gate whose enable has less than 25 ps of setup
   slack and whose output drives one small delay buffer alone gets that
   buffer ahead of it: the gate takes its clock one buffer later and with a
   sharp ramp, and its registers keep about the same arrival. This step
   comes last, since it changes tree nets whose extracted parasitics the
   steps before read.
7. The whole top is routed again. Every wire is destroyed, the global route
   is updated for the changed nets, and the detailed route lays all nets
   from the guides, as the detailed route stage did. In top-route-8 the
   reroute of the 6,384 nets on and beside the changed cells stayed at
   4,308 violations, 86% of them in the spine's logic between x = 200 and
   460 um, where the kept wires of the neighbours left no room.

A prototype of steps 2, 3 and 6 in a timing session on top-route-8's route
showed that a clock net changed in such a session loses its extracted
parasitics, so the tree below it reads early and the port budgets, which
count from the mean register arrival, move with it. That is why the gate
step comes last, and why the figures below between the steps are
optimistic for the changed nets.

Results
=======

From ``logs/6_3_eco.log``, in the order of the steps::

   eco: 126 setup, 175 hold, 137 slew and 4 capacitance violations
   eco: after 33 driver swaps, 125 setup, 175 hold, 62 slew violations
   eco: 11 long wires, 18 repeaters
   eco: 7 slow nets, 4 drivers grown, 3 buffers added
   eco: after the long wires and slow nets: setup -43.4 ps (85 endpoints), hold -13.5 ps (175 endpoints), 23 slew violations
   eco: 4 long wires, 5 repeaters
   eco: after the second round of long wires: setup -18.2 ps (30 endpoints), hold -13.5 ps (175 endpoints), 23 slew violations
   eco: after repair: setup -5.8 ps (1 endpoints), hold -13.5 ps (175 endpoints), 23 slew violations
   hold: 350 cells put by hand for 350 pin misses
   eco: after hold: setup -5.8 ps (1 endpoints), hold -2.0 ps (4 endpoints), 23 slew violations
   eco: 4 gate buffers moved ahead of their gates
   eco: wires of 47556 nets destroyed, the whole top is routed again

``repair_timing`` resized 68 cells (24 larger, 44 to a faster flavour).
The global route's update laid 8,027 um of wire for the changed nets. The
detailed route of the whole top converged on twelve threads in 58 min 40 s
(16,410, 2,937 and 2,439 violations in its first three iterations, zero in
its eighth), so the full reroute took the time of the detailed route stage
and converged where top-route-8's partial reroute had stalled.

On the new wires' extraction (``logs/6_4_swap.log``) setup was -44.6 ps
at SS (70 endpoints, TNS -1,264 ps) and hold -10.1 ps at FF (13
endpoints), against -71.4 ps (126 endpoints, TNS -3,550 ps) and -13.5 ps
(175 endpoints) before the ECO. The swap round made 4 threshold-voltage
swaps and left 48 setup endpoints. The final database has 44,864 own cells
(fill and taps excluded), 17.2% of them SLVT.

``signoff run signoff/cfr_top.toml --only timing`` on that final database
(SIGNOFF FAIL; 5 groups passed, 3 failed)::

   fail setup/func/SS: -0.040415 ns (at least 0), s_axis_tvalid to u_datapath/u_input_stage/bc_x_data[25]$_SDFF_PN0_/D; 45 of 15232 endpoints miss, by 1.005 ns in all
   fail hold/func/FF: -0.010085 ns (at least 0), u_datapath/u_output_stage/gen_slot[1].contents[509]$_DFF_P_/QN to u_datapath/u_output_stage/m_axis_tdata[29]$_DFF_P_/D; 16 of 15245 endpoints miss, by 0.07196 ns in all
   fail port_skew/func/SS/clk: 0.05238 ns (at most 0.05), u_datapath/u_input_stage/gen_buffer[1].gen_beat[7].stored[3]$_DFF_P_/CLK at 0.5283, mean 0.476; 10 of 1198 port registers over
   fail slew/func/FF: 31 pins over; worst u_datapath/u_input_stage/_3714_/A1 0.346 ns (at most 0.32)
   fail capacitance/func/SS: 2 pins over; worst u_datapath/u_input_stage/_4748_/Y 25.68 fF (at most 23.04)

What is left
============

- Setup. All 45 endpoints are in the input stage and the slot sequencer,
  on paths from ``s_axis_tvalid`` and ``s_axis_tlast`` through the launch
  decision (``launch_real``) to ``bc_x_data``, ``streaming``,
  ``fills_due`` and the beat gates. The port's 400 ps budget counts from
  the mean register arrival, the wire across the spine with its six
  ``BUFx12f`` now takes 204 ps, and the launch decision and the element
  select 304 ps, among them two repair buffers of 31.7 and 19.2 ps that
  isolate single loads next to their drivers. The repeaters took the wire
  from 199 ps to 204 ps, not the 40 ps less that the session before the
  reroute showed, because that session timed the repeaters' nets without
  wires.
- Hold. The output registers ``m_axis_tdata`` miss by up to 10.1 ps at
  FF, 8 ps more than before the reroute; the hold cells by hand leave them,
  since a cell at the register would take 35 ps of their 31.3 ps of setup.
- Port skew. Ten beat registers of buffer 1, beat 7, arrive 52.4 ps after
  the mean of the port registers, against 50 ps.
- Slew and capacitance. 31 loads of one input stage select net (77 loads)
  stay over 320 ps after its driver grew to ``BUFx12f``. The two
  ``AOI21x1`` launch vector drivers of ``launch_vector[117]`` and
  ``[148]`` drive 25.7 and 25.2 fF against 23.0 fF, as they did before the
  ECO: the step that drives slow nets harder took nets over the slew limit
  but not over the capacitance limit, and their paths no longer failed
  setup once the slew swaps had made the drivers faster.

``runs/top-route-9.png`` shows the final database, drawn by
``flow/picture_layout.tcl`` and ``flow/picture_layout.py``.
