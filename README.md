# Hoatzin-CFR

Hoatzin-CFR is a beam-domain crest-factor reduction engine for 16 antenna
streams, placed between the precoder and digital predistortion of a
dual-polarized 32T32R radio (two instances, one per polarization). Each
antenna vector runs two iterations of beam transform, beam clipping,
back-projection and amplitude bounding, and the correction passes a
symmetric 16-tap filter before it is subtracted from the delayed input.
It is built for the ASAP7 PDK at 1.0 GHz (SS, 0.63 V, 100 C) in two levels:
`cfr_tile`, one hardened partition placed 16 times, and `cfr_top` with the
AXI4-Stream interfaces, the broadcast and gather buses, seven SRAMs and the
AXI4-Lite registers.

![cfr_top routed, M5 to M7 of the GDS: the column buses on M7 over the tiles, the spine along the south edge](runs/top-route-2.png)

The design is not signed off. `cfr_tile` was routed, extracted and
streamed to GDS, and `signoff run signoff/cfr_tile.toml` passed whole
(SIGNOFF PASS, tile-route-4, on the RTL with the assertion guards). The
top was rebuilt on the tile-route-4 views, routed to zero router
violations and streamed to GDS with its views (top-route-2), but its ECO
was left out for time, so the final database carries the route's misses:
setup -27.2 ps at SS, hold -7.2 ps at FF, 362 pins over the slew limit,
and hold misses in shift mode from `axil_rst_n`. `signoff run
signoff/cfr_top.toml` ran whole on it and failed structure, equiv,
electrical, slack and rtl (each in `signoff/pending`); drc, lvs, ir,
routing, gatesim, clocks and the rest passed (24 checks). A third top
run (top-route-3) rebuilt the clock trees for late arrival and moved slew
and shift-mode hold repair to global route, and stopped there. The fourth
(top-route-4) met setup (+0.3 ps) and nearly hold (-2.2 ps) at global
route with no overflow, but its detailed route converged too slowly
(356 violations after twelve iterations, about 4 h) in the channel
between the delay line's two SRAMs, crowded by hold buffers for their
inputs, and had not finished when the pass ended; so the top's final
database is still top-route-2's.

![cfr_tile routed, M3 to M5 of the GDS](runs/tile-route-4.png)

## Targets and results

Figures come from the runs named (records in `runs/`): top-route-3 and top-route-4 from the commits that record them, tile-route-4 from commit `541e1d7`, top-route-2 from `96ec53e`, top-route-1 from `34768b9`, the others from `5018d07`; the RTL differs between them only in simulation-only assertion guards.
Timing is at SS with 5% OCV and the specification's uncertainty, on
estimated parasitics with ideal clocks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| compute clock, tile | 1.0 GHz | setup WNS +10.1 ps SS, hold WNS +5.6 ps FF (routed, extracted); signoff setup +13.7 ps, hold +3.0 ps | tile-route-4 |
| compute clock, top | 1.0 GHz | -27.2 ps, TNS -48.7 ps at `gen_tile[15]` pin `bc_e2_data[30]` (routed, extracted, no ECO, tile models); -66.4 ps flat into tile 15's register; +9.7 ps at global route (top-route-2); +1.5 ps at global route with the rebuilt clock trees, hold -11.7 ps, 37 pins over the slew limit (top-route-3); +0.3 ps at global route, hold -2.2 ps, 4 pins over the slew limit, detailed route at 356 violations after 4 h, not finished (top-route-4) | top-route-2, top-route-3, top-route-4 |
| AXI4-Lite clock | 500 MHz | WNS +327.8 ps (placed) | top-place-2 |
| hold, top, FF | 0 ps | sign-off -7.2 ps (func, 19 endpoints), -79.8 ps (shift, from `axil_rst_n`); flat -30.8 ps (TNS -323.5 ps, `scan_in` into SI pins); -0.6 ps at global route after 124 hold buffers | top-route-2 |
| register file read ports, worst slack | 0 ps | +232.5, +240.9, +209.1, +190.4 ps (routed, extracted, `make tile-metrics`) | tile-route-4 |
| throughput, `FIGURE vector_cycles` | 16 | 16.00 | function-2 |
| latency, `FIGURE latency_cycles` | 320 cycles | 301 (318 counted at worst) | function-2 |
| tile utilization | 52% | 52.0% at floorplan, 55.0% placed (tile-place-1), 58.2% routed without fill (`make check-tile-final`) | tile-place-1, tile-route-4 |
| tile shape and pins | square, south, M1 to M5 | 112.05 um square, 303 pins south on M5 | tile-place-1 |
| channels between tiles | at most 10 um | 10.000 um, all 24 | top-place-2 |
| SLVT share | at most 28% | 4.1% of the routed tile's 49,957 cells (tile-route-4); 15.7% of the routed top's 42,408 own cells (top-route-2) | tile-route-4, top-route-2 |
| tile size (estimate) | 28,000 cells | 49,462 cells | tile-synth-1 |
| top's own logic (estimate) | 13,500 cells | 26,701 cells | top-place-2 |
| insertion delay, skew, tile | 250 ps share, 50 ps share of 80 | flat, routed: 188 to 212 ps inside each tile from its root buffers, skew 24.2 ps in every tile (top-route-2); 204.9 to 285.0 ps from the tile's port and 63.8 / 68.6 ps skew estimated after the tree (tile-route-3) | top-route-2, tile-route-3 |
| insertion delay, skew, block | 590 ps, 100 ps | flat, SS: tile registers 548.7 to 592.7 ps (tiles 9 and 13 over), top registers 562.8 to 658.9 ps, SRAM clock pins 574.4 to 629.1 ps; block skew 110.2 ps at SS, 110.6 ps at FF (`make flat-timing`) (top-route-2); estimated at global route with the rebuilt clock trees: top registers 515.9 to 592.4 ps, tile clock pins 380.2 to 393.9 ps, not routed (top-route-3); 516.3 to 598.9 ps, tile clock pins 365.7 to 379.5 ps (top-route-4) | top-route-2, top-route-3, top-route-4 |
| static IR drop | 3% (1% tile, 2% top) | tile 0.22% VSS, 0.18% VDD (1.52 mV), fed at its 21 M5 pin shapes (tile-route-4 sign-off `ir`); top 1.67% VSS, 1.64% VDD (11.7 mV, at tiles 9 and 10), fed at its 23 M7 pin shapes (top-route-2 sign-off `ir`); no bump map, so the sources are the pin shapes | tile-route-4, top-route-2 |
| mutants | 85% / 70% | 100% (30 of 30) / 100% (20 of 20) | function-2 |

## What is closed and what is open

Closed: the specification, interface and review documents; the bit-exact
model; the full RTL at full size; the top-level testbench, whose ten runs
pass; the mutant bars; both levels synthesized, scanned and placed on the
designed floorplan; the early sign-off of both placed levels.

Open, with the reason for each in `signoff/pending` and the run records:

- The tile is 49,462 cells and the top's own logic 26,701, against the
  planned 28,000 and 13,500. `MATRIX_SETS` stays at 2 (tile-synth-1).
- Hold at the delay line SRAMs' write-data pins is -8.4 ps before any hold repair.
- The counted worst-case latency after a burst restart is 318 cycles
  against the bound of 320, so no pipeline stage can be added without
  starting `bc_x` before the eighth beat (the bench measures 301).
- The tile is signed off alone (tile-route-4). The routed top
  (top-route-2) misses setup by 27.2 ps (66.4 ps flat) and hold by 7.2 ps
  in func mode and 120.2 ps in shift mode, and has 362 pins over the slew
  limit, because its ECO was left out for time (`TOP_ECO=0`): the ECO's
  reroute of 5,356 nets ran as slowly as the full detailed route. The
  global route stage now repairs slew with a 35% margin, the clock tree
  stage mends shift-mode hold on the reset ports (top-route-3), and the
  ECO makes threshold-voltage swaps alone by default (`TOP_ECO=swap`),
  which need no new wire; none of this has reached a routed database yet.
- `signoff`'s equivalence and RTL checks compare each tile's `scan_in[0]`
  pin as a functional input, though scan stitching rewires it, and
  `[[inserted]]` accepts only port names (tried again with signoff 1.6d):
  those items stand as `tool:` rows in `signoff/pending`, and `make
  scan-top`, which shifts through every chain and tile, stands in for
  them. Chains that keep each tile on its `scan_in` port, as the RTL
  connects it, were tried and missed the port's budget by 106 ps at
  placement (466 ps of buffered wire to tile 15).
- 18 registers (bit 1 of the 2-bit set indices, which never leaves 0 with
  two matrix sets) are undecided in the RTL check.
- On the routed top the spine's registers reach 658.9 ps at SS, so block
  skew is 110.2 ps against 100 ps and insertion runs 68.9 ps over 590 ps;
  tiles 9 and 13 reach 592.7 ps (top-route-2). The late registers were the
  input stage's beat-gate groups, on one leaf buffer behind a 69 ps wire.
  top-route-3's clock stage judges late arrivals, gives the gates a branch
  of their own and brings every leaf net to one arrival (560 delay
  buffers): its estimate puts the spine at 531.1 to 564.4 ps, but global
  route's estimate put it at 516.3 to 598.9 ps (top-route-4), since the
  leaf nets are padded on placement estimates. Its beat-gate enables miss
  setup by 82.3 ps after the clock tree stage and are met by global
  route's repair (+0.3 ps). The host root's delay buffers are now
  BUFx12f, which cleared the host tree's 380 ps of slew at global route.
- top-route-4's detailed route converged too slowly (356 violations after
  twelve iterations, about 4 h) in the 36 um channel between the delay line's two
  SRAMs, where global route had put about 600 hold buffers for the SRAMs'
  50 ps input hold. Clocking those SRAMs one clock buffer level earlier
  took only a tenth of the buffers out of the channel and cost their
  write data 7.7 ps of setup at global route, so it was not kept.
- The flat check's shift sessions now leave `scan_en` free, as the flow
  does, since OpenSTA passes no rising edge through a clock gate whose
  test input is held at 1: on top-route-2 every register is then clocked
  in shift mode too, and shift hold is -94.5 ps there (`axil_rst_n`).
- The tile's ECO would repair setup on placement estimates after any slew
  buffers, not on the extracted wires; in tile-route-4 it found nothing to
  repair.
- The top's synthesis now always takes the tile as a black box declared by
  its RTL; before, it took the tile's views when the build folder held them,
  so its netlist depended on build order.
- Tile mutant 97 survives; it is equivalent under legal inputs.

## RTL freeze

The RTL was frozen at commit `3bffc9c`. One change has come since, for a
failing test: the top's gate-level simulation starts the top's reset
synchronizer from random values, so the tiles saw `rst_n` high before any
reset, and the launch-spacing and clip-unit assertions of `cfr_filter` and
`cfr_tile_ctrl` failed at 1,000 ps in every test. Both assertions now wait
until their unit has been held in reset once; the flag that says so is
simulation-only (outside `SYNTHESIS`), so the synthesized logic is the same. CI runs line and branch coverage of both levels' benches through
`signoff run --only coverage`: 99.8% of the top's lines (1,082 of 1,084)
and 99.6% of its branches (555 of 557), and all 573 lines and 312 branches
of the tile (bar 90%), on commit `f91364f`. The top's uncovered points are the AXI4-Lite slave's
unreachable `default` state and the `SLAVE_ISSUE` state's wait for the
link, which no bench run holds off. From the freeze on, an RTL change names
in its commit the report, review finding or failing test that calls for it.

## Using the repository

Required tools: `signoff` (the sign-off command of this machine, which
judges every check; only its SIGNOFF PASS signs the design off), Verilator,
Yosys, OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform
(`FLOW_HOME`), KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command that CI runs |
| `make bench` | `signoff run signoff/cfr_top.toml --only lock,design,bench` |
| `make tile-place`, `make tile-report` | tile synthesis, floorplan, grid, scan and placement |
| `make top-place`, `make top-report` | the same for the top, after the tile |
| `make check-tile`, `make check-top` | floorplan and scan targets of a placed level |
| `make tile-gds`, `make top-gds` | each level to its routed database and GDS, through an ECO stage on the routed wires' extracted parasitics (`make tile-eco`, `make top-eco`); the detailed routes take twelve threads |
| `make tile-metrics`, `make flat-timing` | read-port slack and SLVT share of the tile; flat timing, insertion and skew across both levels |
| `make bad-inputs` | runs each of the project's checks once on a bad input, and fails unless every case fails on its item |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both `signoff run`s and the project's own checks |

Build output goes to `build/`. Documents are in `doc/`: the specification,
the interface, the design review and the integration notes.
