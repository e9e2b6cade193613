==========
Run table
==========

Each row is one run that decided something. Timing is at the SS corner
with 5% OCV and the specification's uncertainty, on estimated parasitics
and ideal clocks until a clock tree exists. Hold is at FF. A dash means the
figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - tile-synth-1
     - ``cfr_tile``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 49,462 cells, 6,274 um2
     - tile-synth-1
   * - tile-place-1
     - ``cfr_tile``
     - placement
     - +1.2
     - 0.0
     - not run
     - 0
     - \-
     - core 12,076 um2, 55.0%
     - tile-place-1
   * - tile-cts-1
     - ``cfr_tile``
     - clock tree; detailed route stopped
     - -8.7 (global route)
     - -36.8
     - +8.7
     - 0
     - 1,323 after iteration 2
     - 49,668 cells
     - tile-cts-1
   * - top-place-1
     - ``cfr_top``
     - placement, earlier RTL
     - -0.3
     - -0.3
     - -5.7
     - not run
     - \-
     - 32,460 own cells
     - top-place-1
   * - top-place-2
     - ``cfr_top``
     - placement
     - 0.0
     - 0.0
     - -8.4
     - not run
     - \-
     - die 488.6 x 550.5 um, 26,701 own cells
     - top-place-2
   * - function-1
     - ``cfr_top``
     - RTL bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - function-1
   * - function-2
     - ``cfr_top``
     - RTL bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - function-2
   * - tile-route-2
     - ``cfr_tile``
     - route, ECO, GDS, views, sign-off
     - +5.7
     - 0.0
     - +4.1
     - 0
     - 0
     - 49,773 cells
     - tile-route-2
   * - top-cts-1
     - ``cfr_top``
     - clock trees
     - +0.8
     - \-
     - +14.0
     - not run
     - \-
     - 4,965 hold buffers
     - top-cts-1
   * - top-route-1
     - ``cfr_top``
     - detailed route; ECO cut off
     - -41.6 (extracted)
     - -586.8
     - -39.7
     - 0
     - 0 before the ECO
     - database lost
     - top-route-1
   * - tile-route-3
     - ``cfr_tile``
     - ECO's detailed route, cut off
     - +12.7 (extracted, before the ECO)
     - \-
     - +5.7
     - 0
     - 0 before the ECO
     - 49,651 cells after the tree
     - tile-route-3
   * - tile-route-4
     - ``cfr_tile``
     - route, GDS, views, sign-off (SIGNOFF PASS)
     - +10.1 (extracted)
     - 0.0
     - +5.6
     - 0
     - 0
     - 49,957 cells
     - tile-route-4
   * - top-route-2
     - ``cfr_top``
     - route, GDS, views, whole sign-off (FAIL), ECO left out
     - -27.2 (extracted)
     - -48.7
     - -7.2 (sign-off, func)
     - 0
     - 0 (router)
     - 42,408 own cells
     - top-route-2
   * - top-route-3
     - ``cfr_top``
     - global route (clock trees rebuilt); detailed route not run
     - +1.5 (global route)
     - 0.0
     - -11.7
     - 0
     - \-
     - \-
     - top-route-3
   * - top-route-4
     - ``cfr_top``
     - detailed route at 356 violations after 4 h, not finished (SRAM channel)
     - +0.3 (global route)
     - 0.0
     - -2.2
     - 0
     - 356 (router, not finished)
     - \-
     - top-route-4
   * - function-3
     - ``cfr_top``
     - bench, coverage and mutants with the SRAM input registers
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - function-3
   * - top-route-5
     - ``cfr_top``
     - global route (SRAM input registers, RTL scan order); detailed route not run
     - -29.0 (global route)
     - -184.3
     - -1.2
     - 0
     - \-
     - \-
     - top-route-5
   * - top-route-6
     - ``cfr_top``
     - detailed route, 0 violations after nine iterations (1 h 47 min); no ECO or sign-off
     - -48.1 (global route)
     - -310.5
     - +8.6
     - 0
     - 0 (router)
     - \-
     - top-route-6
   * - top-route-7
     - ``cfr_top``
     - final database and GDS (short spine branch, full ECO and a second swap round); sign-off FAIL on electrical, clocks, ir and crossings
     - +1.1 (extracted, tile models); flat -37.0
     - 0.0
     - +1.2; flat -5.6
     - 0
     - 0 (router), drc passed
     - 43,974 own cells, 17.9% SLVT
     - top-route-7
   * - top-mend-1
     - ``cfr_top``
     - final database and GDS (top-route-7 with the mend and fix stages, commits ``c30a74b`` and ``31fe0a5``); sign-off FAIL on clocks alone (one pin at 72.0 ps at TT), 25 checks passed
     - +1.1 (extracted, tile models); flat +1.1
     - 0.0
     - +0.5; flat +0.5
     - 0
     - 0 (router), drc passed
     - 43,990 own cells, 18.0% SLVT
     - top-mend-1
   * - top-mend-2
     - ``cfr_top``
     - final database and GDS (top-mend-1 with the leaf stage and a last swap round); sign-off: 28 checks passed, clocks failed only on its stale pending row (passes with ``--only``)
     - +1.2 (extracted, tile models); flat +1.2
     - 0.0
     - +0.03; flat 0.0
     - 0
     - 0 (router), drc passed
     - 43,991 own cells, 18.0% SLVT
     - top-mend-2
   * - release-1.0
     - both
     - ``make signoff`` on a clean checkout of ``75c9a1b`` with the build kept (tile-route-4, top-mend-2): SIGNOFF PASS at ``cfr_tile`` (27 checks) and ``cfr_top`` (29 checks), every own check passed
     - tile +13.7; top +1.2, flat +1.2
     - 0.0
     - tile +3.0; top +0.03, flat 0.0
     - 0
     - 0 (router), drc passed
     - 49,957 tile cells, 43,991 own top cells
     - release-1.0
   * - release-1.0.1
     - both
     - ``make signoff`` on a clean checkout of ``84193c4`` with the build kept (tile-route-4, top-mend-2): SIGNOFF PASS at ``cfr_tile`` (28 checks) and ``cfr_top`` (30 checks), ``rebuilt`` included; 12 hand-off timing sessions within 0.002 ps of the closed block; every own check passed
     - tile +13.7; top +1.2, flat +1.2
     - 0.0
     - tile +3.0; top +0.03, flat 0.0
     - 0
     - 0 (router), drc passed
     - 49,957 tile cells, 43,991 own top cells
     - release-1.0.1
   * - top-reroute-1
     - ``cfr_top``
     - trial on copies of the leaf stage's reroute (197 nets): the flow's way 1 h 31 min to 0 violations; every other net held fixed 1 h 25 min to 1 violation, then a crash; the flow is unchanged
     - \-
     - \-
     - \-
     - \-
     - 0 (A), 1 (B, router)
     - \-
     - top-reroute-1
   * - top-hold-1
     - ``cfr_top``
     - trials of the clock tree stage and global route on top-route-7's placement: hold cells 2,312 (reference), 1,525 (A, shared cells by size), 1,298 (B, and late leaves moved up), 1,460 (C, and derated tile views, SRAM taps at the driver, gate balance, slow leaves split); rebuild folder: tile by ``make`` from empty as tile-route-4, top through placement
     - -0.9 (C, global route)
     - \-
     - +9.8 (C, global route)
     - 0
     - \-
     - hold cells 102.4 um2 (B), 122.5 um2 (C), against 168.5
     - top-hold-1
   * - top-rebuild-1
     - ``cfr_top``
     - clock tree stage and global route by ``make`` in the rebuild's folder: the gate balance put the spine's latest register at 606.7 ps (run 3), fixed; run 6 routed globally with 1,533 hold cells, but its latest register reads 601.9 ps at SS; not routed in detail
     - -12.4 (global route)
     - -90.3
     - +1.1 (global route)
     - 0
     - \-
     - 44,453 own cells, 6,886.6 um2; hold cells 123.0 um2
     - top-rebuild-1
   * - function-4
     - ``cfr_top``
     - RTL bench, mutants and coverage with the three mends
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - function-4
   * - top-route-8
     - ``cfr_top``
     - the mended RTL by ``make`` from an empty build: detailed route (59 min, twelve threads); the ECO's reroute of 6,384 nets stalled at 4,308 violations and was stopped
     - -71.4 (extracted, before the ECO); -13.0 at global route
     - -3550.4
     - -13.5 (extracted); +7.7 at global route
     - 0
     - 0
     - 44,485 own cells, 6,920.6 um2 at global route; hold cells 111.8 um2
     - top-route-8
   * - top-route-9
     - ``cfr_top``
     - top-route-8's route through a new ECO (repeaters, stronger drivers, gate buffers moved ahead of four beat gates, 350 hold cells) that routes the whole top again (58 min, twelve threads, zero violations), swap round, final stage and GDS; ``signoff --only timing`` fails setup, hold, port skew, slew and capacitance
     - -40.4 (sign-off), -44.6 (extracted, after the ECO)
     - -1264.2
     - -10.1
     - 0
     - 0
     - 44,864 own cells, 17.2% SLVT
     - top-route-9
   * - top-route-10
     - ``cfr_top``
     - top-route-8's route through the ECO of top-route-9 with repair buffers taken out, slow loads split off, capacitance violators driven and hold cells on side inputs; whole top rerouted (1 h 3 min, twelve threads, zero violations), swap round, final stage and GDS; ``signoff --only timing`` fails setup, hold, port skew, slew and capacitance
     - -31.8 (sign-off), -36.2 (extracted, after the swap round)
     - -763.5
     - -7.5
     - 0
     - 0
     - 44,871 own cells, 17.2% SLVT
     - top-route-10
   * - top-place-west-1
     - ``cfr_top``
     - placement trial with the input stage in an inclusive region by the west pins; global placement diverged (``GPL-0305``) with one region and did not converge with a wider one, and moving the cells there by script stopped the detailed placement (``DPL-0036``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-place-west-1
   * - top-route-11
     - ``cfr_top``
     - top-route-10's swap round through the useful-skew round (33 clock delay buffers, sizing, 124 hold cells; 5,082 nets rerouted in 1 h 2 min, zero violations) and the launch round (``launch_real`` rebuilt as one AO31 after ``finish``, 20 delay buffers out, two AOI21x1 split, 30 hold cells); ``signoff --only timing`` of the useful-skew round fails setup, hold, port skew and capacitance; the launch round's route ended after 64 iterations with one violation
     - -11.7 (sign-off, useful-skew round); +10.9 (launch round's session, before its route)
     - -81.0 (sign-off, useful-skew round)
     - -2.7 (sign-off, useful-skew round)
     - 0
     - 0 (useful-skew round)
     - \-
     - top-route-11
   * - top-route-12
     - ``cfr_top``
     - top-route-11's launch round again with the nets to reroute that ran along an SRAM's top edge guided over it on M5 to M7 (1,786 nets, 48 min, zero violations; a V2 keep-out alone had left one net stuck), the trim stage's 21 leaf-buffer swaps for the port registers' spread, final stage and GDS; ``signoff --only timing`` passes all eight timing checks
     - +2.7 (sign-off)
     - 0.0
     - +3.5 (sign-off)
     - 0
     - 0
     - 45,045 own cells, 17.2% SLVT
     - top-route-12
   * - release-1.2
     - both
     - ``make signoff`` on a clean checkout of ``221faf5`` with the build kept (tile-route-4, top-route-12): SIGNOFF PASS at ``cfr_tile`` (28 checks) and ``cfr_top`` (30 checks), ``rebuilt`` and ``record`` included; 12 hand-off timing sessions within 0.002 ps of the closed block; every own check passed
     - tile +13.7; top +2.7, flat +2.7
     - 0.0
     - tile +3.0; top +3.5, flat +3.5
     - 0
     - 0 (router), drc passed
     - 49,957 tile cells, 45,045 own top cells
     - release-1.2
