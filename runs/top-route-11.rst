=====================================================================
top-route-11: useful skew, the launch decision rebuilt, and trim
=====================================================================

This run starts from top-route-10's swap round (``build/cfr_top/6_4_swap.odb``
and the extraction of its wires, ``6_3_eco.spef``, unchanged) and adds
three stages after it, each run by hand with the command that
``flow/top/top.mk`` gives it (twelve threads for the two that route, four
for the rest):

- ``flow/top/6_5_skew.tcl``: a later clock for the registers and clock
  gates that miss setup, sizing, stronger drivers and hold cells;
- ``flow/top/6_6_launch.tcl``: the launch decision rebuilt around
  ``finish``, the clock delay buffers that this makes unneeded taken out,
  later clocks for two beat gates, faster gate buffers for the latest port
  registers, stronger drivers for two capacitance violators and hold cells;
- ``flow/top/6_7_trim.tcl``: threshold-voltage swaps for hold, no new wire.

Since these stages ran by hand, their stamps were not written, and ``make``
would run them again.

The stages from the global route to the swap round were not run again.
Their scripts changed after top-route-10 only by the refactor of
``78d7b97``. In a folder of its own, ``make`` ran the global route and the
detailed route again with the current scripts (twelve threads, as in the
Makefile), and both gave a database whose DEF, with every wire, is the same
as that of the build folder, byte for byte. The ECO stage was started
there too and stopped unfinished: with it, the launch round's route and a
sign-off run of the tile on the machine at once, the system ran out of
memory and killed the launch round's route (``Out of memory: Killed
process``, 18.5 GB resident), so the ECO was stopped to run the launch
round again. The ECO's part of the refactor has therefore not been run
again; on top-route-8's route its old and new procedures had given the same
nets (top-route-10).

useful-skew round (``6_5_skew``)
================================

From ``logs/6_5_skew.log``::

   skew: 45 setup, 15 hold, 3 slew and 0 capacitance violations
   skew: the latest clk register on an input port takes its clock at 491.1 ps
   skew: round 0, 24 buffers
   skew: round 1, 9 buffers
   skew: 33 clock delay buffers
   skew: after the useful skew: setup -11.6 ps ... (12 endpoints), hold -16.2 ps ... (25 endpoints)
   skew: after sizing: setup 7.8 ps at u_datapath/u_input_stage/bc_x_data[13]$_SDFF_PN0_/D (0 endpoints), ...
   hold: 118 cells put by hand for 118 pin misses
   hold: 6 cells put on side inputs
   eco: 162 cells new, resized or moved, 2889 cells beside them, 5082 nets to reroute

``repair_timing`` with sizing and pin swaps alone resized 7 cells and
swapped the pins of 8. The detailed route of the 5,082 nets took 1 h 1 min
41 s on twelve threads, as long as a route of the whole top, since its
first iterations span the whole die, and ended with 0 violations.

``signoff run signoff/cfr_top.toml --only timing`` on the final database
of this round (with the final stage)::

   fail setup/func/SS: -0.011662 ns (at least 0), s_axis_tlast to u_datapath/u_input_stage/bc_x_data[13]$_SDFF_PN0_/D; 11 of 15232 endpoints miss, by 0.08099 ns in all
   fail hold/func/FF: -0.002694 ns (at least 0), s_axil_wdata[21] to u_host/u_axil_regs/gen_wdata[2].lane_value[5]$_DFF_P_/D; 10 of 15245 endpoints miss, by 0.01381 ns in all
   fail port_skew/func/SS/clk: 0.051954 ns (at most 0.05), u_datapath/u_input_stage/bc_x_data[29]$_SDFF_PN0_/CLK at 0.5294, mean 0.4775; 7 of 1198 port registers over
   fail capacitance/func/SS: 1 pins over; worst u_datapath/u_input_stage/_3825_/Y 23.53 fF (at most 23.04)

The slew violator of top-route-10 was gone. The round's own session had
read setup +0.9 ps on the same wires. The difference is the register that
the port budgets count from: the constraints take it as the register
nearest the mean clock arrival, and the session read the constraints before
the parasitics, so it chose ``gen_column[2].u_bus_pipe/ld_addr[1]`` at
496.3 ps, where sign-off chose ``gen_column[0].u_bus_pipe/bc_x_data[2]`` at
508.9 ps. The later stages and the final stage now read the parasitics
first; this round's script is kept as it ran.

What the round showed: a later capture clock cannot close the stream input's
paths. The registers that would need it are port registers, whose clocks
may stand at most 50 ps after the port registers' mean (527.5 ps at SS
here). By an estimate from the sign-off path of ``bc_x_data[13]`` (its
capture clock at 485.5 ps early against the 508.9 ps reference, and a late
arrival about 8% above the early one on these branches), closing it needs
the capture clock near 502 ps early, about 544 ps late, past that bound. The
path itself had to be shorter.

launch round (``6_6_launch``)
=============================

In the gates, ``finish`` passed five gates to ``launch_real``
(NAND2, NAND2, AND5, NAND2, INV). Since ``launch_real = k & (held | finish)``
with ``k`` and ``held`` from registers alone, the round adds an AND5 for
``k``, an inverter and an AND2 for ``k & held``, and drives ``launch_real``
with ``AO31(p, q, k, k & held)``, where ``p & q`` is ``finish``; the old
inverter goes. The script checks the cone gate by gate before it changes
anything. From ``logs/6_6_launch.log``::

   launch: before: setup -12.4 ps at u_datapath/u_input_stage/bc_x_data[13]$_SDFF_PN0_/D (15 endpoints), hold -2.6 ps ... (9 endpoints)
   launch: after the launch decision: setup -4.8 ps at u_datapath/u_input_stage/gen_buffer[0].gen_beat[0].u_beat_gate/u_icg/ENA (2 endpoints), ...
   launch: 20 clock delay buffers taken out
   launch: gate u_datapath/u_input_stage/gen_buffer[0].gen_beat[0].u_beat_gate/u_icg (-4.8 ps) takes its clock through a BUFx4
   launch: gate u_datapath/u_input_stage/gen_buffer[1].gen_beat[0].u_beat_gate/u_icg (-2.1 ps) takes its clock through a BUFx4
   launch: ... launch_gate_031735 ... from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
   launch: gate_balance_5 ... from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
   launch: gate ...gen_beat\[6\].u_beat_gate/u_icg keeps 11.0 ps at its enable, left
   launch: u_datapath/u_input_stage/_3825_/Y (AOI21x1_ASAP7_75t_L) is now an AND2 into a NOR2x1
   launch: u_datapath/u_input_stage/_4419_/Y (AOI21x1_ASAP7_75t_L) is now an AND2 into a NOR2x1
   hold: 30 cells put by hand for 41 pin misses
   launch: after hold: setup 10.9 ps ... (0 endpoints), hold 3.0 ps ... (0 endpoints)

This session read the parasitics before the constraints, and its -12.4 ps
at the start matches sign-off's -11.7 ps on the same wires. The rebuilt
decision gave the element registers 60 to 110 ps of setup, so all 20 of
their clock delay buffers were taken out, which also takes them out of the
port registers' spread.

A first run of this stage gave each capacitance violator a buffer at its
driver. The buffer of ``_3825_`` stood west of the delay line's SRAM
``u_ram_low`` with its loads east of it, and the router left one M3 spacing
violation along the SRAM's top edge for 30 iterations, so that run was
stopped; the stage now splits an AOI21x1 into an AND2 and a NOR2x1 at the
old cell's place. A second run was killed by the system for want of
memory during its route (see above); the third run made the same changes
(the log lines above are its own), and its route of 1,786 nets (41 cells
new, resized or moved, 890 beside them) went 6,088, 583, 27 and 5
violations in its first iterations and then stayed at one from its 15th
iteration on: an M3 spacing between ``launch_vector[467]`` and the top edge
of ``u_ram_low`` at (390.85, 48.96) um, the same edge as in the first run.
It ended after 64 iterations with that violation, and the stage stopped
with the database left in ``build/cfr_top/6_6_launch_unfinished.odb``, so
the round has no finished database. The edge lies in the corner
where the spine's logic meets the delay line's SRAM west of the input
stage; a keep-out for M2 and M3 along it, or another layer for the wires
that pass it, is the next thing to try.

trim (``6_7_trim``)
===================

``flow/top/6_7_trim.tcl`` has not run on the launch round, which has no
database. Run on the useful-skew round's wires (when it still read that
round's database) it made 19 threshold-voltage swaps on hold paths and
left -0.5 ps at ``gen_wdata[2].lane_value[5]``, whose hold path has no cell
with a slower flavour and setup room; that database was not timed by
sign-off.

Results
=======

The best database measured by sign-off is the useful-skew round's final
database, with the figures above: setup -11.7 ps at SS on 11 endpoints,
hold -2.7 ps at FF on 10, port skew 51.95 ps against 50 ps on 7 registers,
one pin 0.5 fF over its capacitance limit, no slew violation. Against
top-route-10 (-31.8 ps, -7.5 ps, 52.0 ps, one slew and one capacitance pin)
every figure improved. The launch round removes the cause of the setup and
port skew misses in its session's timing (+10.9 ps setup, +3.0 ps hold,
the element registers back in the port registers' spread, both AOI21x1
capacitance violators split), but it has no routed database yet.

The tile's ``signoff run signoff/cfr_tile.toml`` ran again in this session
into ``build/signoff/cfr_tile`` (two cores) and gave SIGNOFF PASS with 29
checks, so a whole top run now reads a passing tile report.

The layout picture (``runs/top-route-11.png``) is of the useful-skew
round's database.
