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

The design is not signed off. `cfr_tile` is routed, extracted, streamed to
GDS and signed off (SIGNOFF PASS, tile-route-4). The top's final database is
top-mend-2: top-route-7's route, repaired on its extracted wires by the ECO,
mend, fix and leaf stages and two swap rounds, and streamed to GDS with the
16 tiles merged in. Its whole `signoff run` passed 28 checks, drc, lvs, ir,
electrical, crossings, slack at every corner and mode, equivalence and the
RTL check among them. The only failed check was clocks, and only on a
pending row that no longer matched anything. That row is removed, and clocks
passes when run again, but no whole run has been made since. Every open
item, with its figure and cause, is in `signoff/pending`.

![cfr_top routed (top-mend-2), M5 to M7 of the GDS](runs/top-mend-2.png)

## Targets and results

Figures come from the runs named, whose records are in `runs/` and whose
commits are in the run table (`runs/runs.rst`). Timing is at SS with 5% OCV
and the specification's uncertainty, on extracted parasitics and propagated
clocks unless a row says otherwise. Flat timing times both levels' netlists
together (`make flat-timing`); sign-off times the top with the tiles as
macros.

| Target | Limit | Measured | Run |
|---|---|---|---|
| compute clock, tile | 1.0 GHz | setup +13.7 ps at SS, hold +3.0 ps at FF (sign-off) | tile-route-4 |
| compute clock, top | 1.0 GHz | setup +1.2 ps at SS, hold 0.0 ps at FF (flat, func); setup +1.2 ps, hold +0.03 ps (sign-off, tile views) | top-mend-2 |
| AXI4-Lite clock | 500 MHz | setup +107.2 ps at SS (flat) | top-mend-2 |
| hold in shift mode | 0 ps | +6.3 ps at SS, 0.0 ps at FF (flat); +0.03 ps at FF (sign-off) | top-mend-2 |
| register file read ports, worst slack | 0 ps | +232.5, +240.9, +209.1, +190.4 ps | tile-route-4 |
| throughput, `FIGURE vector_cycles` | 16 | 16.00 | function-3 |
| latency, `FIGURE latency_cycles` | 320 cycles | 301 (318 counted at worst) | function-3 |
| tile utilization | 52% | 55.0% placed, 58.2% routed without fill | tile-place-1, tile-route-4 |
| tile shape and pins | square, south, M1 to M5 | 112.05 um square, 303 pins south on M5 | tile-place-1 |
| channels between tiles | at most 10 um | 9.774 um between columns, 10.000 um between rows | top-place-2 |
| SLVT share | at most 28% | 4.1% of the tile's 49,957 cells, 18.0% of the top's 43,991 own cells | tile-route-4, top-mend-2 |
| tile size | 49,500 cells planned | 49,462 cells | tile-synth-1 |
| top's own logic | 26,700 cells planned | 26,701 cells at synthesis, 43,991 routed with buffers | top-place-2, top-mend-2 |
| insertion and skew inside a tile | 250 ps, 80 ps | 212.5 ps from the tile's root buffers, 24.2 ps skew (flat, SS) | top-mend-2 |
| insertion and skew of the block | 590 ps, 100 ps | latest register 587.4 ps at SS, skew 97.4 ps at SS and 91.7 ps at FF (flat) | top-mend-2 |
| insertion margin | 20 ps under 590 ps | 2.6 ps (missed, see `signoff/pending`) | top-mend-2 |
| static IR drop | 1% tile, 2% top | tile 0.22%, top 1.67% VSS, 1.64% VDD (11.7 mV, at tiles 9 and 10) | tile-route-4, top-mend-2 |
| mutants | 85% / 70% | 100% (30 of 30) / 100% (20 of 20) | function-3 |

## What is closed and what is open

Closed: the specification, interface and review documents, the bit-exact
model, the full RTL at its planned sizes, the testbench and its mutant
bars, the tile (signed off), and the top through routing, repair and GDS.
At the top, drc, lvs, the equivalence and RTL checks, slack at every corner
and mode, electrical limits, crossings and the static drop pass in
sign-off, and the flat timing passes at SS and FF in func and shift mode. The scan
chains of both levels flush (`make scan-tile`, `make scan-top`), and the
four-state reset check passes (`make xcheck`).

Open, each with its reason in `signoff/pending`:

- Insertion margin: the latest register arrives at 587.4 ps at SS, inside
  590 ps but not 20 ps inside it, after three attempts. The tiles set it,
  because the path from the port to a tile pin takes 379 to 393 ps against
  its 300 ps share.
- Hold buffers: top-route-7 needed 2,312 at global route, most of them in
  the delay line's channel, where a few hundred were the goal.
- Reroute time: each ECO reroute on the routed top takes about an hour or
  more, because the router's first iteration spans the whole die.
- Weaknesses listed in `signoff/pending`: the tile's timing views read
  10 ps (hold) and 16 ps (setup) better than flat timing at the tile pins,
  so the top closes with margins there. 18 compare points of the RTL check
  rest on random cycles. The delay line case of `test=sram_resets` is
  checked only by a probe outside the repository, and two further mutant
  draws left survivors. Tile mutant 97 survives and is equivalent under
  legal inputs.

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
| `make tile-gds`, `make top-gds` | each level to its routed database and GDS. The top goes through an ECO on the routed wires' extraction (`make top-eco`), a swap round, a mend (margins for the tile views, clock leaves, slew and capacitance, straps at rails that end far from a strap beside a macro) a fix and a leaf stage and a last swap round, each on the extraction of the one before |
| `make tile-metrics`, `make flat-timing` | read-port slack and SLVT share of the tile; flat timing, insertion and skew across both levels |
| `make bad-inputs` | runs each of the project's checks once on a bad input, and fails unless every case fails on its item |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make integration-tables INTEGRATION_RUN=run` | the integration notes' per-tile tables from the flat timing's logs of the named run |
| `make signoff` | both `signoff run`s and the project's own checks |

Build output goes to `build/`. Documents are in `doc/`: the specification,
the interface, the design review and the integration notes.
