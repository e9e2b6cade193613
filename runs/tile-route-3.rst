===================================================
tile-route-3: the tile rebuilt on a new build machine
===================================================

The build machine was replaced and its build folder came back empty, so the
tile was built again from synthesis (``make tile-gds``, commit ``7b478e6``
and the ECO commits after it). The RTL differs from tile-route-2 only in
the two simulation-only assertion guards (outside ``SYNTHESIS``); the
netlist's internal names moved with the source lines, so placement and
routing are not the same as tile-route-2's. Timing is at SS and FF with 5%
OCV.

This machine ran the tile's detailed route in 62 minutes at eight threads,
against 28 minutes for tile-route-2.

Clock tree and global route
===========================

From ``logs/5_cts.log`` and ``logs/6_1_groute.log``::

   cts:     worst slack max -11.5, tns max -47.7, worst slack min 8.6
   cts:     register skew 64.2 / 68.6 ps at SS, 41.0 / 43.4 ps at FF (rise / fall)
   cts:     SLVT 4.0% of 49,651 cells
   groute:  no overflow, 26.19% of the tracks after repair
   groute:  worst slack max -46.9 before repair, -6.8 after (TNS -47.1)
   groute:  100 buffers on 49 nets, 62 hold buffers; worst slack min 7.8

Detailed route
==============

``6_2_droute.tcl`` reached zero violations (13,917 after the first
iteration, then 1,990, ..., 5, 5, 0).

ECO
===

On the extracted route, before repair::

   worst slack max 12.7
   worst slack min 5.7
   eco: 2 nets over the slew limit: u_regfile/set_group[0].u_set/net614 u_regfile/net618

The stage split the two nets with eight buffers. Its detailed route then
stopped three times with DRT-1231 at
``u_regfile/set_group[0].u_set/entry[13].column_q[9]$_DFF_P_/SI``, a pin
14 um from the nearest new cell:

1. as committed, with the legalizer free to shift old cells (45 cells new,
   resized or moved, 95 nets rerouted);
2. with the nets of cells within 1 um of a changed cell also rerouted;
3. with every unchanged cell locked during legalization (12 cells changed,
   353 beside them, 621 nets).

``pin_access`` alone on the legalized database found access points for all
180,812 signal pins, so the router loses the pin's points only while it
routes. The stage now catches DRT-1231, destroys the wires of the named
pin's cell and routes again (``eco_detailed_route`` in
``flow/eco_reroute.tcl``). In the fourth run the first attempt stopped at
the same pin, four wires of that register were destroyed, and the second
attempt passed that iteration (2,906 violations after the first iteration,
1,427 after the second).

Weakness seen: after the slew buffers, the tile ECO calls
``estimate_parasitics -placement``, so its ``repair_timing`` reads placement
estimates in place of the extracted wires. It reported -13.8 ps at
``u_ctrl/u_store/sample_slot[3].u_gate/u_icg/ENA`` and swapped four cells to
a faster threshold; the extracted figure before repair was +12.7 ps.

The second attempt stopped in its third iteration with DRT-1231 on another
register, ``u_regfile/set_group[1].u_set/entry[12].column_q[3]$_DFF_P_/D``;
five wires of that cell were destroyed and a third attempt began (3,551
violations after its first iteration). Each attempt takes 20 to 30 minutes
here, and each has stopped on a register-file pin that no changed cell
touches.

Result
======

The third attempt ran to its end, but its violations stood at 1,407 in
every late iteration (mostly M1 and M2 metal spacing, 147 M2 end-of-line
keep-outs, 38 M2 shorts), and the stage wrote ``6_3_eco.odb`` with them, since
it does not yet check the count. The final stage and GDS ran on that
database; it is not a clean layout, and no views or sign-off of
tile-route-3 were made. The stage must fail on a violation count above zero. The layout picture of the signed-off
tile stays tile-route-2's. What the next run needs: a tile ECO that does not
hand the whole routed tile back to the router for the two slew nets, such
as splitting the register file's select nets at global route (before the
first detailed route), so that the ECO has nothing to route; or destroying
every wire and routing again from the guides.
