=========================
Hoatzin-CFR design review
=========================

The specification as first issued was reviewed before design work, with
only the requirements beside it. Each finding below is a fault shown with a
concrete failing case, and the specification was changed for each of them.
Findings R1 to R10 come from that review. Findings R11 to R16 were found
afterwards by reading the specification against the requirements, and are
held against it in the same way. R17 was found while raising the
testbench's coverage. Any later change to the architecture is reviewed the
same way and added here.

Findings C1 to C4 come from the review of the changes made after the first
routed tops, to the sizes, the SRAM interfaces, the scan ports and the clock
arrival. C5 and C6 record two of those changes with the failures that led to
them. Findings K1 to K8 come from the review of the clock tree change of
top-route-7 (the spine's short branch, and the wide rule on the H-tree's
nets that was tried beside it), read with only the requirements and the
specification.

Findings H1 to H14 come from the review of the clock tree and hold repair
change of top-hold-1 (shared and sized hold cells, late leaves moved up,
SRAM taps beside the driver, gated groups balanced, slow leaves split,
strap pairs at rail ends in the power grid stage), read with only the
requirements, the specification and the change. H1, H3, H5 and H9 were
fixed before the rebuild's clock tree stage ran. The others wait for a
routed top of this flow.

Findings G1 to G10 come from the review of the gate balance change of
top-rebuild-1 (one buffer ahead of a gate at a time, each measured, and
hoisted gate padding given back where it made a group late), read with
only the requirements, the specification and the change. G1 and G9 were
fixed before the rebuild's last clock tree stage ran.

Findings L1 to L7 come from the review of the changes to the slot
sequencer and the loader (a burst end taken in its 16th idle cycle, the
hold of a new burst's first vector, the loader's copy of the ten threshold
and filter values, and ``load_busy`` over that copy), read with only the
requirements, the specification and the interface. The reviewer checked the
counts with a cycle model of the stream rules of its own and found no input
within the specification's pacing that passes the counted 317 cycles.

Bench runs are named by their plusarg (``test=...``), and every one of them
passes in function-4, on the RTL with the mends of the slot sequencer and the
loader. Flow runs are named
by their record in ``runs/``. The final databases are tile-route-4 and
top-mend-2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - R1
     - high
     - The precoder stops after vector ``m``, as at every TDD switch. Output
       ``m`` needs ``f(m + 7)``, so the last seven vectors of the burst waited
       for the next burst, microseconds later, against a bound of 320 cycles.
       A restart also filtered the new burst with the old burst's corrections.
     - A burst end is detected, and zero fill vectors follow one per slot
       until the tail has left. Every vector carries a burst bit, and the
       filter uses only corrections of the output's own burst. The latency
       bound holds at burst ends too.
     - ``test=bursts`` (ends and restarts within seven slots and after a long
       gap), ``test=latency``
   * - R2
     - high
     - After a command both ends of its toggle read 1. An AXI4-Lite reset
       alone cleared one end, and the compute side saw a change and ran the
       command again with reset-value registers. A compute reset alone
       repeated the last command in its first cycle after reset.
     - Both ends of every crossing toggle are cleared while either reset is
       asserted. An access that a compute reset interrupts completes with
       ``SLVERR``.
     - ``test=resets`` (each reset alone in mid-traffic, an access in the first
       cycle after each, no load, switch or store write that the host did not
       request)
   * - R3
     - medium
     - A strobe comes with the first beat of vector ``V``. The vector before
       it waited up to 15 cycles for a slot boundary and, in 14 of the 16 grid
       phases, launched after the strobe and took the new set. The grid drifts
       through all 16 phases in 58 vectors, so the model could not predict the
       switch.
     - A vector takes its set tag and burst bit when its first beat is
       accepted. The first vector whose first beat is accepted in or after the
       strobe's cycle takes the new set.
     - ``test=strobes`` (strobes at all grid phases, bit-exact against the
       model across each switch)
   * - R4
     - medium
     - A load into set 1 starts in cycle 0 and a strobe in cycle 10 switches
       to it. The vector launched in cycle 12 reads row entries 0 to 9 before
       they are written. Two strobes about ten slots apart fail the same way.
     - Each set has a loaded flag. A strobe switches only to an armed and
       loaded set, and otherwise keeps the active set and sets the sticky
       ``strobe_ignored`` bit. A load waits while any vector in flight carries
       its set's tag.
     - ``test=strobes`` (a strobe during a load, two strobes close together, a
       strobe with nothing armed), ``test=loads``
   * - R5
     - medium
     - The loader reads store address ``48 + j`` in cycle ``j`` for the
       columns and again in cycle ``16 + j`` for the rows. A host write to
       address 53 in cycle 9 lands between the two reads of diagonal 5, so
       each tile holds an old column and a new row, and the back projection
       is no longer the conjugate transpose.
     - A host write to the store set that a load is reading is held until the
       load's last read. Other host accesses take turns with the load one at a
       time.
     - ``test=loads`` (writes the loading set during a load and checks that
       each tile's row and column come from one matrix)
   * - R6
     - medium
     - Each read tree covered all 64 entries, although ports 0 and 2 read only
       row entries and ports 1 and 3 only column entries. Four 64-to-1 trees
       of 20 bits need 5,040 two-input muxes against 2,480 for 32-to-1 trees,
       with one more mux level and twice the load on each flop of the
       one-cycle read.
     - Ports 0 and 2 read the row entries only, and ports 1 and 3 the column
       entries only.
     - tile-synth-1 counted the register file under its estimate, and on
       tile-route-4 every read port keeps far more slack than the tile's
       worst path (the specification, Tile and Port budgets)
   * - R7
     - medium
     - A bit-exact 16-bit square root of a 31-bit value takes about 16
       conditional subtractions. Two or three fit in a stage at SS, so the
       root alone needs six to eight stages and the clip 11 to 13, which
       raises the latency table from 293 to about 309 cycles.
     - The clip unit compares squared values and forms ``T / |z|`` from a
       reciprocal square root table after normalization, with a multiply and
       a shift, in 10 stages. The latency table of the first issue is 301
       cycles.
     - tile-route-4, whose SIGNOFF PASS includes the clip unit's timing at
       SS, and ``test=latency`` (function-3)
   * - R8
     - medium
     - The path from the clock port to a tile pin is about 287 ps at SS and
       181 ps at FF, 54 ps of it wire. A spine branch matched at SS drifts
       about 27 ps from it at FF, more than the 20 ps that a tile using its
       full 80 ps of skew leaves. With RVT clock buffers the insertion reaches
       about 610 ps.
     - Each tile keeps its skew within 50 ps, which leaves 50 ps across tiles
       and the spine. The spine's branch copies the path to a tile pin in wire
       and buffers. Clock buffers are LVT at both levels, and insertion and
       skew are measured at SS and FF. The copied branch was replaced by a
       short one in top-route-7 (K1 to K8).
     - ``make flat-timing`` on top-mend-2 at SS and FF. No tile has more than
       24.2 ps of skew, the block's skew is inside 100 ps (K4), and the
       integration notes, Clocks, give the insertion at every tile.
   * - R9
     - medium
     - The seven SRAMs have 898 inputs with 50 ps of hold, 55 ps after a 10%
       derate on a typical-only view, plus 10 ps of uncertainty. A flop gives
       30 to 45 ps at FF. Each input then needs two to five buffers, 1,800 to
       4,500 cells that neither the top's 13,500 cells nor the spine's area
       included.
     - The spine's area includes these buffers at the SRAM pin edges. The
       SRAMs may be clocked up to 50 ps early where their read paths allow.
       This fix was replaced by C5 after the first routed tops.
     - see C5
   * - R10
     - low
     - The flops for the filter history, coefficients, retained samples and
       the clip pipeline come to about 1,800 cells, and the clip and filter
       arithmetic to about 3,200. Clip, filter and control then need about
       7,500 cells against the 5,000 planned.
     - None before synthesis, because these are estimates and the register
       file is long by a similar amount. The first synthesis counts each
       unit, and the split is corrected from that count before
       ``MATRIX_SETS`` is fixed. After the count ``MATRIX_SETS`` stays at 2.
     - tile-synth-1, whose count per unit bore the shortfall out (C2)
   * - R11
     - high
     - A load into the active set did not hold off new vectors, so a vector
       could run on a half-written matrix.
     - The loaded flag clears when the LOAD command is accepted, and no new
       vector is accepted while the active set's flag is clear. The stream
       closes at a vector boundary.
     - ``test=loads``
   * - R12
     - high
     - Fill vectors for an ended burst could land between vectors of the next
       burst and shift its filter taps.
     - Once a vector of the next burst has launched, empty slots pass as
       bubbles. The latency table gains one possible slot of 16 cycles, which
       gives 317 cycles in the first issue's table and 318 in the count from
       the RTL, against the bound of 320.
     - ``test=bursts``, ``test=latency``
   * - R13
     - high
     - In a continuous stream the block's own backpressure was taken as a
       burst end.
     - A burst ends after 16 consecutive cycles with ``s_axis_tvalid`` low. A
       cycle with ``s_axis_tvalid`` high and ``s_axis_tready`` low starts the
       count again.
     - ``test=workload`` (full rate with backpressure and no false burst
       end), ``test=bursts``
   * - R14
     - medium
     - A single burst bit could not separate three bursts within the 16-vector
       filter window, because the first and the third carry the same bit.
     - The filter cuts its window at the first change of the burst bit on
       either side of the output's vector. The bit toggles relative to the last
       complete vector kept, and fills take the preceding vector's bit.
     - ``test=bursts`` (bursts P, a one-vector Q and R)
   * - R15
     - high
     - After a compute reset alone, the stream could restart without the
       programmed thresholds and filter.
     - After every compute reset the loader rewrites the thresholds and filter
       coefficients from the AXI4-Lite registers into all tiles before the
       stream can open.
     - ``test=resets``
   * - R16
     - medium
     - A compute reset could produce a false completion toggle in the
       AXI4-Lite domain, depending on the clock phase at which it is asserted.
     - Each toggle detector is masked directly by the other domain's
       synchronized reset, on a timed synchronous path. The one-register copy
       is kept for clearing the toggle ends.
     - ``test=resets`` at both clock phases, and the host unit testbench,
       which has no run record
   * - R17
     - low
     - A command write accepted while the synchronized compute reset was still
       asserted returned ``OKAY`` and took effect when the reset ended before
       the next ``axil_clk`` edge, against the interface's ``SLVERR``. The
       slave checked the reset one cycle after accepting the write.
     - The slave samples the synchronized reset at the edge that accepts a
       command and answers ``SLVERR`` without issuing it.
     - ``test=resets`` (``rst_n`` released 0.3 ns and 1.3 ns after an
       ``axil_clk`` edge with ARM presented, and a write one cycle later)
   * - C1
     - low
     - If the registers that split the clip unit's and the filter's
       multiplies into byte products were new stages, one more clip stage
       would take the count to 322 cycles and one more stage in every multiply
       to 331, against the bound of 320.
     - None needed. They are stages 1, 5 and 9 of the clip unit's ten and lie
       within the filter's ten cycles, which the latency table already counts
       from the RTL (the specification, Latency). The SRAM input registers
       leave the table unchanged, because the delay line's read request
       moves one cycle earlier.
     - ``test=latency`` measured 301 cycles with the SRAM input registers
       (function-3), and the specification's table, recounted after the SRAM
       interface change, kept its worst case
   * - C2
     - low
     - The tile synthesized to 49,462 cells against 28,000, and the top's own
       logic to 26,701 against 13,500. The byte-product registers explain only
       1,000 to 2,000 of the tile's extra cells, and the top's growth had no
       stated cause.
     - The counts become the planned sizes, with the first estimates and the
       reason beside them (the specification, Tile and Top). The clip unit,
       filter and control take most of the tile's growth, as R10 foresaw, and
       the 512-bit vector buffers and the column foot registers of every bus
       most of the top's. No logic is added or removed to move the count.
     - tile-synth-1 and top-place-2, whose counts per unit the specification
       gives
   * - C3
     - medium
     - The specification as first issued still gave a 95 um tile and a 420
       by 485 um die. Bus repeaters and the 600 ps tile port budget would
       then be sized for a column about 40 um shorter than built.
     - The specification, Floorplan, gives the built tile and die and the
       length of the longest column bus from its foot to the pins of the
       north row.
     - ``make flat-timing`` at SS. On top-route-2, before its ECO, it missed
       setup by 66.4 ps on column 3's ``bc_e2`` bus into tile 15. On
       top-mend-2 it passes, so every column bus into tiles 12 to 15 meets
       setup.
   * - C4
     - medium
     - A register at 570 ps at SS arrives at 598.5 ps on the clock that
       sign-off derates by 5% late, over the 590 ps bound, although the
       specification as first issued counted it 20 ps inside.
     - The 20 ps margin is taken on the arrival that the flat timing reports,
       which is the late arrival with the SDC's 5% derate. Delay padding on
       the spine's leaf nets is judged on global route or extracted
       parasitics, never on placement estimates alone.
     - ``make flat-timing`` on top-mend-2 at SS and FF, which reports the
       arrival with the derate at every tile and at the top's registers. The
       latest register misses the margin (K1).
   * - C5
     - high
     - The SRAM inputs need 55 ps of hold, and the first routed tops launched
       them from registers far away in the spine, clocked with the macros.
       In top-route-4 the clock tree stage added 6,593 hold buffers and global
       route 1,494 more, 601 of them in the 36 um channel between the delay
       line's two macros, where the detailed route still had 356 violations
       after about 4 h. Clocking those macros one buffer level earlier took
       only 67 buffers out of the channel and left write data 7.7 ps short of
       setup.
     - Every SRAM wrapper registers the macro's enables, address and write
       data in flops placed beside its pins, and the macro's clock pin is
       taken from the first tree level that gives it a lead of at least
       60 ps at FF, inside the window that the specification derives (SRAM
       interfaces, Early SRAM clock). The enables take the synchronous
       compute reset, so a write held in an input register lands when a
       compute reset follows. The delay line's read request moves one cycle
       earlier, and the store's extra read cycle stays in the loader behind
       its single arbiter.
     - Hold buffer count at the clock tree stage and global route. top-route-7
       needed none at the clock tree stage and 2,312 at global route, 648 of
       them in the delay line's channel, most at the D pins of
       ``u_ram_high``'s write data registers. Its detailed route converged,
       but the count is not yet the few hundred aimed at and stands open. ``test=sram_resets`` (each
       reset alone while an input register holds a write) checks the store's
       case at the ports. The delay line's case was seen only by a probe
       outside the repository, and that weakness stands open too.
       ``test=loads`` and ``test=latency`` cover the extra cycles.
   * - C6
     - medium
     - The top's scan step moved each tile's ``scan_in[0]`` from its
       ``scan_in`` port onto the top's chain, so the final netlist differed
       from the RTL at 16 tile pins and equivalence failed on them
       (top-route-2). Putting each tile first on its chain, as the RTL
       connects it, left the wire from ``scan_in[15]`` to tile 15 too long
       for the 1.0 GHz port budget, which applied in ``func``.
     - Chain ``k`` runs from ``scan_in[k]`` through the first and second
       chains of tile ``k`` and then the top's own flops of the chain to
       ``scan_out[k]``. In ``func`` ``scan_en`` is held at 0 by case analysis
       and the scan data ports carry no function, so setup from ``scan_in``
       and to ``scan_out`` is a false path there. The scan ports are timed in
       ``shift`` at 100 MHz.
     - On top-mend-2 the equivalence and RTL checks of the sign-off passed,
       ``make scan-top`` flushed all 17 chains of the final netlist, and the
       flat timing in ``shift`` passed at SS and FF
   * - K1
     - high
     - The block's latest register must arrive 20 ps before 590 ps at SS on
       extracted wires, with the 5% late derate. On top-route-7's global
       route the latest tile register is at 595.8 ps and the latest spine
       register at 580.2 ps, and the path from the port to a tile pin alone
       takes 379.0 to 393.2 ps against its 300 ps share.
     - None. Three attempts (top-route-4, top-route-6 and top-route-7)
       missed the margin, and the miss stands open. The short branch took the
       block's latest register from 677.8 ps (top-route-6) to 595.8 ps at
       global route, and the tiles now set it. The wide H-tree nets of K6
       are not in the flow.
     - ``make flat-timing`` on top-mend-2 at SS puts the latest register at
       587.4 ps with the derate, inside 590 ps but not 20 ps inside it
   * - K2
     - high
     - The tiles and the spine share only the clock port, so the whole
       derate falls on every path across the tile pins. A spine register at
       the late end feeding an early tile loses the skew and the derate on
       setup at SS, and an early spine register feeding a late tile pin needs
       hold delay at FF.
     - The clock structure was left as it is, because the flat timing of
       the final top passes without a change to it. The flow's hold repair
       sees the tile pins through the tile's timing views at FF, the mend
       stage adds the margins that the views miss (the specification, Top
       floorplan), and the flat timing checks both sides of every tile pin at
       SS and FF. Clocking the column buses' foot registers from the H-tree
       is the fix if the flat timing shows a miss there.
     - ``make flat-timing``. On top-route-7 it missed hold by 5.6 ps at FF
       into tiles 0 and 1, and setup by 14.9 ps at SS from tile 12 into
       column 0's foot register, where the tile views passed. On top-mend-2
       it passes at SS and FF in both modes.
   * - K3
     - medium
     - Leaf padding under the point where an SRAM's clock is taken would
       lengthen the lead past the read data's hold at SS.
     - None needed. The stage takes each SRAM's clock from the padded,
       balanced tree, after the padding and the roots' balance, and measures
       the lead at FF and SS there.
     - The clock report at global route (top-route-7) put every lead inside
       the window (the specification, Early SRAM clock), and the sign-off's
       slack check of top-mend-2, hold at the read data registers included,
       passed at every corner
   * - K4
     - medium
     - The spine's own spread is 70 ps at SS on the estimate (509.9 to
       580.2 ps), which leaves little of the block's 100 ps and has no line
       in the budget.
     - The budget gained no line for the spine, because its spread is
       measured inside the block's 100 ps. The spine's leaves are padded to
       their 95th percentile, and the latest leaves stay above it.
     - ``make flat-timing`` on top-mend-2 gives a block skew of 97.4 ps at SS
       and 91.7 ps at FF, with the spine's registers at 490.0 to 561.1 ps at
       SS
   * - K5
     - medium
     - The port budgets count from one clock arrival. Port registers that
       are clocked well before the mean lose part of their internal share
       against a far end clocked at the stated arrival.
     - The budget reference was not changed, because the sign-off's port
       checks pass with it. The constraints take each budget from the
       register closest to the mean arrival at every corner, and the
       integration notes, Clocks, give the arrival of every group of
       registers at SS and FF.
     - The sign-off's port checks at SS and FF on top-mend-2 passed, and the
       flat timing takes its budgets from the same registers
   * - K6
     - medium
     - The wide rule's gain on the H-tree rests on a global-route estimate.
     - The rule is not in the flow. Its trial in top-route-7 gave 334.7 to
       340.4 ps at the tile pins on global route, but its detailed route went
       from 134 down to 97 violations and back to 163 in the 18th iteration,
       where the system stopped it for memory. No extracted figure exists.
     - trial C of top-route-7, which has no extracted run
   * - K7
     - low
     - The wide nets take about three tracks each on M6 and M7.
     - None needed. The trial's global route had no overflow.
     - trial C of top-route-7 (global route)
   * - K8
     - low
     - The spine's clock path is almost all cells while the tiles' holds
       616 um of wire, so a static drop at the spine's clock buffers slows
       the spine alone.
     - The clock buffers' own drops are not compared with the registers',
       because the sign-off's ``ir`` check measures the drop at every cell of
       the top, clock buffers included.
     - The sign-off's ``ir`` check failed on top-route-7, worst at a clock
       buffer beside the delay line, where the rails ran past their last
       strap. With strap pairs at such rail ends (the specification, Power
       and IR drop) it passed on top-mend-2, worst at tiles 9 and 10
   * - H1
     - high
     - The slow leaves were split after the SRAM taps set their leads, and nothing measured the leads again, so a split of an SRAM's input register leaf could eat into the macro's input hold.
     - Fixed: the split now runs before the roots' balance and the taps, which measure the leads after it.
     - per-pin hold at the SRAMs' input pins at FF in flat timing of the rebuild's top; not yet run
   * - H2
     - medium
     - The split acts on clock pins over 50 ps at TT, a limit that the specification does not give, and leaves on a clock gate's net are only logged.
     - None yet. The 60 ps at TT is the sign-off's clocks limit on ASAP7; the 10 ps margin covers the routed wires. The specification's Clock tree section is to give it.
     - sign-off clocks check of the rebuild's top; not yet run
   * - H3
     - medium
     - The gate balance gave no buffer for gaps of 10 to 17.5 ps, though its comment says every gap over 10 ps is mended.
     - Fixed, then changed: every gate over 10 ps got at least one buffer, but in top-rebuild-1 buffers ahead of gates gave 26 to 77 ps each and groups ended up to 90 ps late. A buffer now goes in only where it gains more than it overshoots, so gaps under half a buffer stay (see G2).
     - the stage log of the rebuild's clock tree stage
   * - H4
     - medium
     - The split and the gate balance add delay after the 575 ps check of the roots' balance.
     - The split now runs before that check. The gate balance still follows it, but adds no buffer that would take a gate's latest register past 575 ps.
     - latest register at SS in flat timing against 570 ps; not yet run
   * - H5
     - medium
     - A late leaf moved up past its own padding left a padding buffer with no load.
     - Fixed: padding buffers left without a load are removed, up the chain. The count on top-rebuild-1's first full clock tree stage found 8 of 1,464 clock buffers without a load, none of them padding: the host tree's leaf buffers, left empty once every host gate moved up (release 1.0's top has 9). Clock buffers without a load are now removed after the gates' moves.
     - count of clock buffers with no load on the rebuild's 5_cts.odb: 8 (first full stage); the last stage's log gives the count removed
   * - H6
     - low
     - A leaf could be lifted onto the spine's root net and miss the root's delay chain.
     - None. The moves stop at two levels, and the spine's tree is seven levels deep below its root.
     - the moves listed in the stage log
   * - H7
     - medium
     - The clock tree stage's incremental routes let any overflow through, and the trees are balanced on parasitics of a congested route.
     - None yet. The global route stage routes in full and fails on overflow.
     - the overflow of the global route stage of the rebuild
   * - H8
     - low
     - The SRAM lead at SS is printed but not held to a bound, and the tap's path now carries the long wire behind its buffer.
     - None yet.
     - read-data hold at SS in flat timing; the stage's SS leads against 171.1 ps
   * - H9
     - medium
     - The SS delays of the hold cells in the table were those of a light rise, below their fall at 2 fF (HB4 94.6 to 114 ps against 73 ps).
     - Fixed: the table takes the slow fall at SS at about 2 fF.
     - setup WNS at SS before and after mend_hold at global route
   * - H10
     - low
     - A shared cell with more than four loads is always a BUFx2, with no bound on the loads or their spread.
     - None yet.
     - slew and fanout of the hold cells at global route
   * - H11
     - medium
     - mend_hold reads hold at FF only and does not count what it leaves.
     - None yet. Hold at SS has more room on every path so far.
     - worst hold at SS and FF after global route
   * - H12
     - medium
     - A copied strap may tie rails that are fed from one side only, without reaching the upper grid.
     - None yet. The same three pairs that the mend stage added are now put in at the power grid stage.
     - static IR drop of the rebuild's top
   * - H13
     - low
     - Runs of fewer than eight rails get no strap pair.
     - None. The one such run (1 rail at 485.73 um) is logged.
     - the power grid stage's log
   * - H14
     - low
     - A third corner slows the clock tree stage and needs TT views.
     - None needed. The TT views of the tile and SRAMs exist; the stage's time-out is now 2 h.
     - the stage's wall time in the rebuild
   * - G1
     - high
     - A gate's first buffer was still taken as 25 ps, so a group whose latest register stood at 518 to 550 ps could pass 575 ps.
     - Fixed: the first buffer counts as 50 ps against the 575 ps bound and 30 ps against the gap.
     - every gate's latest register in the stage's last report, at most 575 ps at SS
   * - G2
     - medium
     - Groups up to half a buffer early (15 to 28 ps) get no buffer, so gated-to-ungated paths keep some hold need at FF.
     - None. A smaller delay cell would cut it, at more buffers and passes.
     - hold cells at global route by group, against top-hold-1
   * - G3
     - low
     - A gate's second buffer is driven by a short net and may give less than its first, so the measured step can refuse a useful buffer.
     - None.
     - the stage's pass lines for any gate with two buffers
   * - G4
     - medium
     - The give-back removes one hoisted buffer only, and nothing later pulls a late group earlier.
     - None. Most gates hoist one buffer.
     - the spine's latest register and its mean in the roots' balance lines
   * - G5
     - low
     - A gate that gives a hoisted buffer back is clocked earlier, which costs its enable setup.
     - None.
     - setup at the clock gates' enable pins at SS in flat timing
   * - G6
     - low
     - The 575 ps bound leaves 15 ps of the 590 ps limit, not the 20 ps margin of the specification.
     - None. The arrivals include the 5% late derate, and the 20 ps margin row stays open.
     - latest register at SS in flat timing
   * - G7
     - medium
     - Buffers added by the gate balance after the SRAM taps change the leads of any SRAM whose input or read-data registers are gated.
     - None yet.
     - hold at the SRAMs' input pins and at their read-data registers in flat timing at SS and FF
   * - G8
     - low
     - The balance is set at SS, and buffer delay shrinks more than wire delay at FF, so a balanced group can be early at FF.
     - None.
     - group arrivals at FF in the stage's report
   * - G9
     - low
     - A gate whose buffer gave nothing took another on every pass.
     - Fixed: such a gate takes no more.
     - the stage's pass lines
   * - G10
     - low
     - The comments and the specification did not state the half-step rule, the 575 ps gate bound and the give-back.
     - Fixed in the specification, Clock tree, steps 2 and 6, and in the stage's comments.
     - \-
   * - L1
     - medium
     - A burst ends with a partial vector. Its beats restart the idle count, so the burst end comes after the first slot boundary that follows the last complete vector's launch, that slot is a bubble, and the tails in flight wait one slot more, past 320 cycles.
     - None in the design, since a dropped vector is not a stream at the specified pacing. The specification, Fill vectors and bubbles and Latency, now limits the claims to bursts of complete vectors and states the extra slot.
     - \-
   * - L2
     - medium
     - An APPLY while vectors are in flight changes ``T`` or ``A`` while a clip operation is between its first and fifth stage, which read the value twice. The result then matches neither value.
     - None in the design. The interface's row on an APPLY while vectors are in flight states it, with the advice to apply new values while the stream is idle.
     - \-
   * - L3
     - low
     - The specification said that a vector waits 0 to 15 cycles for its slot boundary. A vector that queues behind a held one waits up to 33 cycles.
     - Fixed in the specification, Latency: the 15 cycles hold for the oldest complete vector, and a queued vector's first beat waits for the launch of the vector two ahead, which keeps the totals.
     - ``test=bursts``, ``test=latency``
   * - L4
     - low
     - "The 8 beats of a vector span at most 15 cycles" could be read as counting both ends.
     - Fixed: the eighth beat comes at most 15 cycles after the first.
     - \-
   * - L5
     - low
     - The plan did not order the tiles' reset release against the rewrite after a compute reset, whose first writes could land in reset.
     - None needed. The tiles leave reset two cycles after the synchronized reset ends, through the bus pipe's register and the tile's own, and the rewrite's first write reaches them two cycles after that, through the loader's, the bus pipe's and the tile's load registers.
     - ``test=resets``, ``test=apply_copy``
   * - L6
     - low
     - ``load_busy`` reads 1 during a compute reset, where the STATUS table gave 0 as its reset value, and falls when the loader's last write leaves it, a few cycles before that write reaches the tiles.
     - The STATUS table now gives 1 during a compute reset. The last write passes the bus pipe's and the tile's load registers after ``load_busy`` has fallen, and that is left as it is.
     - ``test=apply_copy``
   * - L7
     - low
     - An APPLY that waits behind a busy loader across an AXI4-Lite reset could copy values written after the reset, an outcome that the interface did not list.
     - None needed. The synchronized AXI4-Lite reset cancels a command that still waits in the compute domain, one ``axil_clk`` cycle before the registers reset, so the tiles get the APPLY's values or keep the earlier ones. The interface's row states this.
     - ``test=apply_copy``
