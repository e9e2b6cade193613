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

Release 1.2 (tag `v1.2`) is signed off. In its release run, release-1.2,
`signoff run` gave SIGNOFF PASS at `cfr_tile` and at `cfr_top`, and the
project's own checks passed (see Release 1.2). It carries the RTL with the
mends of commit `ecaed31`, which answer three defects found at the ports
(see RTL freeze). The tile's RTL and final database are those of release
1.0.1 (tag `v1.0.1`), the release of the RTL from before the mends.

The tile's final database is tile-route-4. The top's is top-route-12:
top-route-8's route, repaired on its extracted wires by the ECO (which
routes the whole top again), a swap round, a useful-skew round, the launch
round (the launch decision rebuilt so that `finish` passes one gate) and a
trim of threshold-voltage swaps, and streamed to GDS with the 16 tiles
merged in. Three goals of the closure are missed, and each stands in
`signoff/pending` with its best figure and cause. These are the 20 ps
insertion margin, a few hundred hold buffers, and an ECO reroute of under
an hour.

![cfr_top routed (top-route-12): tiles, SRAMs and spine cells by class, routing faint](runs/top-route-12-instances.png)

![cfr_top routed (top-route-12): routing by layer, M2 to M7](runs/top-route-12-routing.png)

The tile's pictures are `runs/tile-route-4-instances.png` and
`runs/tile-route-4-routing.png`. `make pictures` draws all four from the
final databases (`flow/picture_layout.tcl` and `flow/picture_layout.py`);
the top's two above were drawn by those scripts run directly.

## Targets and results

Figures come from the runs named, whose records are in `runs/` and whose
commits are in the run table (`runs/runs.rst`). Timing is at SS with 5% OCV
and the specification's uncertainty, on extracted parasitics and propagated
clocks unless a row says otherwise. Flat timing times both levels' netlists
together (`make flat-timing`); sign-off times the top with the tiles as
macros.

| Target | Limit | Measured | Run |
|---|---|---|---|
| compute clock, tile | 1.0 GHz | setup +13.7 ps at SS, hold +3.0 ps at FF (sign-off) | release-1.0 |
| compute clock, top | 1.0 GHz | setup +2.7 ps at SS, hold +3.5 ps at FF (flat, func); setup +2.7 ps, hold +3.5 ps (sign-off, tile views) | top-route-12 |
| AXI4-Lite clock | 500 MHz | setup +95.1 ps at SS (flat) | top-route-12 |
| hold in shift mode | 0 ps | +9.6 ps at SS, +3.7 ps at FF (flat); +3.5 ps at FF (sign-off) | top-route-12 |
| register file read ports, worst slack | 0 ps | +232.5, +240.9, +209.1, +190.4 ps, the same at every tile (flat) | release-1.0 |
| throughput, `FIGURE vector_cycles` | 16 | 16.00 | release-1.0 |
| latency, `FIGURE latency_cycles` | 320 cycles | 307, and 317 at the worst beat of any bench run (317 counted at worst) | function-4, mended RTL |
| tile utilization | 52% | 55.0% placed, 58.2% routed without fill | tile-place-1, release-1.0 |
| tile shape and pins | square, south, M1 to M5 | 112.05 um square, 303 pins south on M5 | release-1.0 |
| channels between tiles | at most 10 um | 9.774 um between columns, 10.000 um between rows | release-1.0 |
| SLVT share | at most 28% | 4.1% of the tile's 49,957 cells (release-1.0), 17.2% of the top's 45,045 own cells (top-route-12) | release-1.0, top-route-12 |
| tile size | 49,500 cells planned | 49,462 cells | tile-synth-1 |
| top's own logic | 26,700 cells planned | 26,701 cells at synthesis before the mends, 45,045 routed with buffers after them | top-place-2, top-route-12 |
| insertion and skew inside a tile | 250 ps, 80 ps | 212.5 ps from the tile's root buffers, 24.2 ps skew (flat, SS) | release-1.0 |
| insertion and skew of the block | 590 ps, 100 ps | latest register 574.4 ps at SS, skew 97.8 ps at SS and 84.2 ps at FF (flat) | top-route-12 |
| insertion margin | 20 ps under 590 ps | 15.6 ps (missed, see `signoff/pending`) | top-route-12 |
| static IR drop | 1% tile, 2% top | tile 0.22% (release-1.0), top 1.67% VSS and 1.64% VDD (at tiles 10 and 9, top-route-12) | release-1.0, top-route-12 |
| mutants, all and control | 85%, 70% | top 100% (30 of 30) and 100% (20 of 20) (top-route-12), tile 100% (30 of 30) and 95% (19 of 20) (release-1.0) | release-1.0, top-route-12 |
| line and branch coverage | 90% | top 99.8% (1,125 of 1,127) and 99.6% (565 of 567) (top-route-12), tile 100% (release-1.0) | release-1.0, top-route-12 |

## What is closed and what is open

Closed: the specification, interface and review documents, the bit-exact
model, the full RTL at its planned sizes with the mends of `ecaed31`, the
testbench and its mutant bars, and both levels through routing, repair,
GDS and sign-off. The mended top took five rounds on its routed wires after
top-route-8's route, which had missed setup by 71.4 ps and hold by 13.5 ps
on the extracted wires. Every later setup miss lay on a path from
`s_axis_tvalid` or `s_axis_tlast` to the element registers `bc_x_data`
through the launch decision. The launch round rebuilt `launch_real` so that
`finish` passes one AO31 gate instead of five, and its route converged once
the nets that the global route had sent along an SRAM's top edge were
guided over the SRAM; the trim then brought the port registers inside their
50 ps spread (top-route-11, top-route-12). The
project's own checks pass on the final databases. These are the flat
timing at SS and FF in func and shift mode, the register file's read ports
and the SLVT share, the floorplan and scan targets of both routed levels,
the scan flush of every chain (`make scan-tile`, `make scan-top`) and the
four-state reset check (`make xcheck`). Each of those checks fails as it
should on a bad input (`make bad-inputs`, 8 of 8 cases, run for
release-1.0).

Open, each with its figure and cause in `signoff/pending`:

- Insertion margin. The latest register, in a tile, arrives at 574.4 ps at
  SS in the mended top (top-route-12), 15.6 ps inside 590 ps but not 20 ps
  inside it; release 1.0.1 read 587.4 ps after three attempts. The tiles set
  it, because the path from the port to a tile pin takes 379 to 393 ps
  against its 300 ps share.
- Hold buffers. top-route-7 needed 2,312 at global route, where a few
  hundred were the goal. Counted by the pin they feed, 703 stand at the
  AXI4-Lite registers, 582 at the delay line's write-data registers, 636 at
  the inputs of the tiles in row 0 and 391 at scan inputs and other
  registers. The flow now shares one cell among the misses on a net and
  sizes it to the miss, and moves late clock leaves up their tree. On
  top-route-7's placement that gave 1,298 to 1,460 cells at global route
  (top-hold-1). The rest follows from the tiles' clock, which arrives
  about 57 ps after the bus pipes on a path that shares nothing with
  theirs, and from the delay line's write-data registers, which arrive
  after the rest of the spine. In the rebuild for release 1.1
  (top-rebuild-1) the global route stage put in 1,533 hold cells of
  123.0 um2, and the top's own cells came to 6,886.6 um2 at global route,
  against 7,194.6 um2 in release 1.0.
- Reroute time. An ECO reroute of part of the routed top took an hour or
  more, because the router's first two iterations span the whole die, and
  on the mended top (top-route-8) it stalled at 4,308 violations in the
  dense spine around the input stage. Holding every other net fixed cut
  those iterations to a fifth, but did not converge (top-reroute-1). The
  flow's one ECO now routes the whole top again from the global route's
  guides, which converged in 58 min 40 s (top-route-9) and 1 h 2 min 35 s
  (top-route-10) on twelve threads, around the hour that was the goal.
  A swap round follows it. The later rounds reroute only the nets on and
  beside their changed cells, but take as long: top-route-11's useful-skew
  round rerouted 5,082 nets in 1 h 2 min, and top-route-12's launch round
  1,786 nets in 48 min. The straps at rail ends beside macros come from
  the power grid stage, slow clock leaves are split in the clock tree
  stage, and the tile's views carry the derates, so the mend, fix and leaf
  stages are gone.
- A rebuild from an empty build folder. The final databases of release
  1.0.1 come from several runs, and four of the top's stages ran by script
  in folders of their own (`runs/final-stages.rst` gives every stage with
  its threads, its time and its folder). The mended design went by `make`
  from an empty build folder to both final databases in one folder, the
  tile as tile-route-4 and the top through top-route-8's stages and
  top-route-10's ECO and swap round, each stage at the Makefile's thread
  count. The useful-skew, launch and trim stages and the final stage then
  ran by hand in the same folder with the Makefile's commands
  (top-route-11, top-route-12), and the stamps were written after them
  without running a stage; so the flow has not run from an empty folder to
  the mended top's final database in one go. The stages from the global
  route to the swap round were not run again after the refactor of
  `78d7b97`; in a folder of their own the global route and the detailed
  route gave the same DEF byte for byte. The rebuild of the released RTL
  for a release 1.1 (top-rebuild-1) was stopped at global route, where the
  spine's latest register read 601.9 ps at SS against 590 ps; on the
  mended top's global route it read 584.6 ps.
- Weaknesses. The released tile views read 10 ps (hold) and 16 ps (setup)
  better than flat timing at the tile pins, so the top closed with margins
  there. `write_timing_model` leaves the derates out of every arc. The
  flow's views now carry them and read at most 0.5 ps better than flat
  timing, but up to 7.9 ps worse (top-hold-1). 18 compare points of the RTL check rest on random cycles. The
  delay line case of `test=sram_resets` is checked only by a probe outside
  the repository, and two further mutant draws left survivors. Tile mutant
  97 survives and is equivalent under legal inputs.

## Release 1.2

Release 1.2 is the commit tagged `v1.2`, the release of the mended RTL.
Its release run, release-1.2 (record in `runs/release-1.2.rst`), ran `make
signoff` on a clean checkout of commit `221faf5` with the build folder of
the final databases kept (tile-route-4, top-route-12), rebuilt no flow
stage, and ended with SIGNOFF PASS at `cfr_tile` (28 checks passed) and at
`cfr_top` (30 checks passed). Every own check passed. The commits between
`221faf5` and `v1.2` add the retired stages of release 1.0.1 (used by no
target) and change documents and run records only.

- The top's figures in this README are those of top-route-12, whose
  databases this run timed and checked again with the same results: setup
  +2.7 ps at SS and hold +3.5 ps at FF (sign-off and flat timing), port
  skew 45.1 ps, static drop 1.670% (VSS), 332.3 mW on the workload at TT.
- `signoff run signoff/cfr_top.toml --record` in the working tree at
  `2a7be5d` wrote the top's figures to `runs/signoff.csv`, against which
  this run's `record` check passed (17 of 17 at the top).
- `views/cfr_top` holds the top's views of top-route-12; `rebuilt` passed
  11 of 11 at each level. The tile's views are unchanged.
- The 12 hand-off timing sessions matched every port slack of the closed
  block within 0.002 ps, and the sign-off run's worst slacks within
  0.047 ps.
- The record gives the SHA-256 of each GDS, SPEF and final database.

## Release 1.0.1

Release 1.0.1 is the commit tagged `v1.0.1`. It keeps the layout of
release 1.0 and changes its hand-off. Its release run, release-1.0.1
(record in `runs/release-1.0.1.rst`), ran `make signoff` on a clean
checkout of commit `84193c4` with the build folder of the final databases
kept, rebuilt no flow stage, and ended with SIGNOFF PASS at `cfr_tile` (28
checks passed) and at `cfr_top` (30 checks passed). Every own check passed,
and every figure of this README is that of release-1.0.

- The hand-off SDC of each level is written for each mode and corner from
  the final database, with every port budget a number and the register
  arrival that it counts from given in a comment. It needs no part of the
  sign-off installation. `make handoff` times each level from the hand-off
  views alone and matched the closed block's port slacks within 0.002 ps in
  all 12 sessions.
- `views/` holds the released LEF, Liberty at SS, TT and FF, SDC and final
  netlists of both levels. Sign-off's `rebuilt` check compares every
  rebuild with them, and passed at both levels. Since the release the
  tile's three Liberty views in `views/` are the flow's derated ones
  (commit `1a9aacc`), and the top's views are release 1.2's; release 1.0.1's
  are in its tag.
- The record gives the SHA-256 of each GDS, SPEF and final database, which
  are too large to commit.
- `runs/final-stages.rst` gives each stage of both final databases with its
  threads, its time and its folder.
- The top's mend, fix and leaf stages, which made top-mend-2 from the swap
  round and which the later flow no longer needs, are kept in
  `flow/retired/top/` as they ran. No target and no CI step uses them; they
  run from `flow/top/` of a checkout of release 1.0.1 (tag `v1.0.1`,
  commit `5427da7`), whose `flow/top/top.mk` calls them. The flow has not been run from an
  empty build folder to the end (see the open items).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`.
Its release run, release-1.0 (record in `runs/release-1.0.rst`), ran
`make signoff` on a clean checkout of commit `75c9a1b` and ended with
SIGNOFF PASS at `cfr_tile` (27 checks passed) and at `cfr_top` (29 checks
passed), and every own check passed. The build folder of the runs that made
the final databases (tile-route-4, top-mend-2) was kept, and since no stage's
inputs had changed in content, no flow stage was run again. The commits
between `75c9a1b` and `v1.0` change comments, documents and run records
only. A `make signoff` from an empty build folder runs the whole flow first,
which takes longer than a working session, and was not run for this
release.

## RTL freeze

The RTL was frozen at commit `3bffc9c`, and three changes have come since.
From the freeze on, an RTL change names in its commit the report, review
finding or failing test that calls for it.

The first change answers a failing test. The top's gate-level simulation
starts the top's reset synchronizer from random values, so the tiles saw
`rst_n` high before any reset, and the launch-spacing and clip-unit
assertions of `cfr_filter` and `cfr_tile_ctrl` failed at 1,000 ps in every
test. Both assertions now wait until their unit has been held in reset
once. The flag that says so is simulation-only (outside `SYNTHESIS`), so the
synthesized logic is the same.

The second change registers every SRAM input beside its macro (commit
`c0bd6ec`, for top-route-4's SRAM input hold). The delay line's read
request moves one cycle ahead and the loader's store read pipeline gains a
stage, so the bench's latency stays 301 cycles.

The third change (commit `ecaed31`) mends three defects that directed
tests found at the ports. Each has a test that fails on the earlier RTL
(function-4):

- Close burst restarts took beats past 320 cycles (331 cycles, in the
  restart schedules of `test=latency`). A burst end now counts in its 16th
  idle cycle, and the first vector of a new burst waits one slot behind a
  fill while the old burst's tail still needs launches, so that no bubble
  falls among them.
- An AXI4-Lite reset around an APPLY left a mix of new and reset values in
  the tiles (`test=apply_copy`). The loader now takes the ten values into
  registers of its own in one cycle and copies from those.
- `STATUS.load_busy` did not show an APPLY's copy or the rewrite after a
  compute reset (`test=apply_copy`). It now does.

Line and branch coverage of both levels' benches runs in sign-off and in CI
(`signoff run --only coverage`). In release-1.0 the top's benches covered
1,110 of 1,112 lines and 559 of 561 branches, and the tile's every line and
branch. The two lines and two branches left are in the AXI4-Lite slave
(`cfr_axil_regs`): the state register's unreachable `default` arm, and the
`SLAVE_ISSUE` state's wait for the link, which no bench run holds off.

## Using the repository

Required tools: `signoff` (the sign-off command of this machine, whose
SIGNOFF PASS alone signs the design off), Verilator,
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
| `make tile-gds`, `make top-gds` | each level to its routed database and GDS. The top goes through four rounds on the routed wires' extraction: the ECO (`make top-eco`), which routes the whole top again, a swap round, the useful-skew round (`flow/top/6_5_skew.tcl`) and the launch round (`flow/top/6_6_launch.tcl`), each of the last two routing the nets on and beside its changed cells again, and then threshold-voltage swaps for the port registers' spread and the last ps of hold (`flow/top/6_7_trim.tcl`) |
| `make cell-classes CELL_DB=db` | a level's own cells and their area by class (logic, registers, clock tree, hold cells, other repair buffers) |
| `make hold-census CELL_DB=db` | a level's hold cells grouped by the pin they feed |
| `make power-groups` | the top's power from its sign-off run by group (clock network, registers, combinational, SRAMs, tiles) and its own power |
| `make tile-metrics`, `make flat-timing` | read-port slack and SLVT share of the tile; flat timing, insertion and skew across both levels |
| `make bad-inputs` | runs each of the project's checks once on a bad input, and fails unless every case fails on its item |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode and corner of both levels in `build/handoff`, and a timing session on the views alone for each level, mode and corner |
| `make handoff-signoff` | the hand-off sessions' worst slacks against the last `signoff run` of each level |
| `make pictures` | the layout pictures of both final databases in `build/pictures` |
| `make integration-tables INTEGRATION_RUN=run` | the integration notes' per-tile tables from the flat timing's logs of the named run |
| `make signoff` | both `signoff run`s and the project's own checks |

Build output goes to `build/`. Each flow stage is stamped on the content of
its inputs, with whole-line comments left out, so a stage runs again only
when one of its inputs changes in content. A build folder kept from an
earlier checkout therefore serves a new one. Documents are in `doc/`: the
specification, the interface, the design review and the integration
notes.
