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

The design is not signed off. `cfr_tile` was routed, extracted and
streamed to GDS, and `signoff run signoff/cfr_tile.toml` passed whole
(SIGNOFF PASS, tile-route-4, reproduced on a rebuild from committed files).
The top's final database is top-route-7: a clock tree with a short spine
branch, routed to zero router violations, repaired on its extracted wires
and streamed to GDS. Its `signoff run` gave SIGNOFF FAIL: 22 checks passed
(drc, lvs, routing, slack at every corner and mode, equivalence and the RTL
check among them), and electrical (8 pins up to 6.4 ps over the 320 ps slew
limit, one pin 1.3 fF over), clocks (7 clock pins at 69.7 ps of slew at TT
against 60 ps), ir (2.034% against 2%) and crossings (a missing entry for
the scan inputs, added since) remain. Flat timing across both levels puts
the latest register at 587.4 ps and the block skew at 98.3 ps at SS, with
setup -37.0 ps at SS and hold -5.6 ps at FF on paths that the sign-off on
the tile views passes. Every open item is in `signoff/pending`.

![cfr_top routed (top-route-7), M5 to M7 of the GDS](runs/top-route-7.png)

![cfr_tile routed, M3 to M5 of the GDS](runs/tile-route-4.png)

## Targets and results

Figures come from the runs named (records in `runs/`): top-route-7 from commit `71a0e65`, top-route-3 to top-route-6 from the commits that record them, tile-route-4 from commit `541e1d7`, top-route-2 from `96ec53e`, top-route-1 from `34768b9`, the others from `5018d07`; the RTL differs between them only in simulation-only assertion guards.
Timing is at SS with 5% OCV and the specification's uncertainty, on
estimated parasitics with ideal clocks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| compute clock, tile | 1.0 GHz | setup WNS +10.1 ps SS, hold WNS +5.6 ps FF (routed, extracted); signoff setup +13.7 ps, hold +3.0 ps | tile-route-4 |
| compute clock, top | 1.0 GHz | sign-off setup +1.1 ps, hold +1.2 ps (routed, extracted, tile views, top-route-7); flat setup -37.0 ps at SS, hold -5.6 ps at FF (top-route-7); earlier: -27.2 ps, TNS -48.7 ps at `gen_tile[15]` pin `bc_e2_data[30]` (routed, extracted, no ECO, tile models); -66.4 ps flat into tile 15's register (top-route-2); +0.3 ps at global route, hold -2.2 ps, detailed route at 356 violations after 4 h, not finished (top-route-4); -48.1 ps at global route (beat gate enables, 13 endpoints), hold +8.6 ps, no overflow, with the SRAM input registers (top-route-6) | top-route-2, top-route-4, top-route-6 |
| AXI4-Lite clock | 500 MHz | WNS +327.8 ps (placed) | top-place-2 |
| hold, top, FF | 0 ps | sign-off -7.2 ps (func, 19 endpoints), -79.8 ps (shift, from `axil_rst_n`); flat -30.8 ps (TNS -323.5 ps, `scan_in` into SI pins) (top-route-2); +8.6 ps at global route after 4,055 hold buffers at the clock tree stage and 520 at global route (top-route-6) | top-route-2, top-route-6 |
| register file read ports, worst slack | 0 ps | +232.5, +240.9, +209.1, +190.4 ps (routed, extracted, `make tile-metrics`) | tile-route-4 |
| throughput, `FIGURE vector_cycles` | 16 | 16.00 | function-3 |
| latency, `FIGURE latency_cycles` | 320 cycles | 301 (318 counted at worst), unchanged by the SRAM input registers | function-3 |
| tile utilization | 52% | 52.0% at floorplan, 55.0% placed (tile-place-1), 58.2% routed without fill (`make check-tile-final`) | tile-place-1, tile-route-4 |
| tile shape and pins | square, south, M1 to M5 | 112.05 um square, 303 pins south on M5 | tile-place-1 |
| channels between tiles | at most 10 um | 10.000 um, all 24 | top-place-2 |
| SLVT share | at most 28% | 4.1% of the routed tile's 49,957 cells (tile-route-4); 15.7% of the routed top's 42,408 own cells (top-route-2) | tile-route-4, top-route-2 |
| tile size | 49,500 cells planned (first estimate 28,000) | 49,462 cells; 49,243 in the sign-off run's synthesis | tile-synth-1, top-route-5 |
| top's own logic | 26,700 cells planned (first estimate 13,500), 898 SRAM input registers added since | 26,701 cells | top-place-2 |
| insertion delay, skew, tile | 250 ps share, 50 ps share of 80 | flat, routed: 188 to 212 ps inside each tile from its root buffers, skew 24.2 ps in every tile (top-route-2); 204.9 to 285.0 ps from the tile's port and 63.8 / 68.6 ps skew estimated after the tree (tile-route-3) | top-route-2, tile-route-3 |
| insertion delay, skew, block | 590 ps, 100 ps | flat, SS: latest register 587.4 ps, block skew 98.3 ps at SS and 92.0 ps at FF, top registers 489.1 to 560.9 ps (top-route-7, 20 ps margin missed); earlier: flat, SS: tile registers 548.7 to 592.7 ps (tiles 9 and 13 over), top registers 562.8 to 658.9 ps, SRAM clock pins 574.4 to 629.1 ps; block skew 110.2 ps at SS, 110.6 ps at FF (`make flat-timing`) (top-route-2); estimated at global route: tile registers 568.0 to 614.9 ps, spine registers 593.5 to 677.8 ps, host registers 608.4 to 651.2 ps at SS, about 110 ps of skew (top-route-6) | top-route-2, top-route-6 |
| static IR drop | 3% (1% tile, 2% top) | tile 0.22% VSS, 0.18% VDD (1.52 mV), fed at its 21 M5 pin shapes (tile-route-4 sign-off `ir`); top 1.67% VSS, 1.64% VDD (11.7 mV, at tiles 9 and 10), fed at its 23 M7 pin shapes (top-route-2 sign-off `ir`); no bump map, so the sources are the pin shapes | tile-route-4, top-route-2 |
| mutants | 85% / 70% | 100% (30 of 30) / 100% (20 of 20) | function-3 |

## What is closed and what is open

Closed: the specification, interface and review documents; the bit-exact
model; the full RTL at full size, with its planned sizes stated in the
specification; the top-level testbench, whose eleven runs pass; the mutant
bars; the tile, signed off (tile-route-4, reproduced in top-route-5); both
levels synthesized, scanned and placed on the designed floorplan; the
hand-off scripts (`make handoff`) and the integration notes.

Open, with the reason for each in `signoff/pending` and the run records:

- The top has no routed database since top-route-2, so none of the
  closure since then has been measured on extracted wires or signed off.
  top-route-6's detailed route converged to zero violations (1 h 47 min
  on eight threads), but its database comes from the flow before its last
  two clock tree changes and was not extracted or signed off.
- SRAM input hold: every SRAM input is now registered beside its pins and
  each SRAM is clocked 50 to 87 ps ahead of its registers at FF, which took
  the hold buffers at the SRAM pins to almost none. The clock tree stage
  still puts about 4,000 hold buffers in, most at scan inputs where a chain
  changes clock leaf net (the 5% derate below the point where two leaves
  part), and the delay line's channel still holds 802 (top-route-6). With
  hold left to global route and each leaf net on one chain, a trial on
  top-route-6's trees needed 1,915 in all and 345 in the channel, which is
  not yet a few hundred.
- Clock arrival: on top-route-6's global route the spine's registers reach
  677.8 ps and the tiles' 614.9 ps at SS against 590 ps, about 110 ps of
  skew against 100 ps. The spine's tree from the middle of the spine is
  late at its east end, where the delay line, the output stage and the
  input stage's beat-gated registers now stand.
- Setup: the input stage's beat gate enables (from `s_axis_tvalid`, 400 ps
  budget) miss by 48.1 ps at global route, since the gates are clocked
  about 90 ps ahead of their registers.
- The equivalence and RTL checks on the tile scan inputs: the scan stage
  now keeps every tile on its `scan_in` port as the RTL connects it, with
  setup from the scan ports a false path in func mode, but no routed top
  with this order has been through those checks.
- 18 registers (bit 1 of the 2-bit set indices, which never leaves 0 with
  two matrix sets) are undecided in the RTL check.
- The counted worst-case latency after a burst restart is 318 cycles
  against the bound of 320 (the bench measures 301).
- The flat check's shift sessions leave `scan_en` free, as the flow does,
  since OpenSTA passes no rising edge through a clock gate whose test
  input is held at 1.
- The delay line case of `test=sram_resets` is checked only by a probe
  outside the repository, and two further mutant draws left survivors in
  the changed loader (listed in `signoff/pending`).
- The tile's ECO would repair setup on placement estimates after any slew
  buffers; in tile-route-4 it found nothing to repair.
- Tile mutant 97 survives; it is equivalent under legal inputs.

## RTL freeze

The RTL was frozen at commit `3bffc9c`. Two changes have come since. The first, for a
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
The second change since the freeze registers every SRAM input beside its
macro (commit `c0bd6ec`, for top-route-4's SRAM input hold): the delay
line's read request moves one cycle ahead and the loader's store read
pipeline gains a stage, so the bench's latency stays 301 cycles.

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
| `make top-cts`, `make top-groute` | the top's clock trees and global route, each with a clock report by group |
| `make tile-gds`, `make top-gds` | each level to its routed database and GDS, through an ECO stage on the routed wires' extracted parasitics (`make tile-eco`, `make top-eco`); the detailed routes take twelve threads |
| `make tile-metrics`, `make flat-timing` | read-port slack and SLVT share of the tile; flat timing, insertion and skew across both levels |
| `make bad-inputs` | runs each of the project's checks once on a bad input, and fails unless every case fails on its item |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make integration-tables INTEGRATION_RUN=run` | the integration notes' per-tile tables from the flat timing's logs of the named run |
| `make signoff` | both `signoff run`s and the project's own checks |

Build output goes to `build/`. Documents are in `doc/`: the specification,
the interface, the design review and the integration notes.
