=============================
Hoatzin-CFR integration notes
=============================

Hoatzin-CFR is a hardened block that sits between the precoder and digital
predistortion of one polarization. It contains 16 copies of the hardened tile
``cfr_tile`` in a 4 by 4 array over a spine along the south edge, and seven
SRAMs in the spine. You connect the precoder stream on the west edge, the
predistortion stream on the east edge, and the clocks, resets, AXI4-Lite
slave, slot strobe and test ports on the south edge. The ports and registers
are specified in *Hoatzin-CFR interface*, and the design, its sizes and its
budgets in *Hoatzin-CFR specification*.

The block is signed off at both levels, with three goals of its closure
missed (see Open items). The views come from the final databases of the top
(top-route-12) and of the tile (tile-route-4). The figures below come from
the release run release-1.2, which timed and checked both databases, where
a figure names no other run; the tile's figures that name release-1.0 are
those of the same tile database.

Hand-off views
==============

``make handoff`` builds the views from the final databases of both levels
into ``build/handoff``. The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C)
and FF (0.77 V, 0 C) of the ASAP7 PDK.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``cfr_top.gds``
     - The whole block. The tiles' layout is merged in from the tile's GDS.
       The kit has no layout for its SRAMs, so each SRAM is an empty cell
       named after its master (``fakeram_256x64``, ``fakeram7_64x256``), at
       its place and orientation.
   * - ``cfr_top.lef``
     - Abstract with the block's size, its signal pins (west and east on M4,
       south on M5), its ``VDD`` and ``VSS`` pins on the M7 straps, and an
       obstruction over every layer from M1 to M7.
   * - ``cfr_top_SS.lib``, ``cfr_top_TT.lib``, ``cfr_top_FF.lib``
     - Timing model of the block in ``func`` mode with the port timing, one
       corner in each file. The models were written without
       ``set_driving_cell``, which would otherwise put the clock port's
       driver into every arc, so apply your own drivers and loads in the SoC.
   * - ``cfr_top.v``
     - Final netlist after scan stitching and routing, with the tiles as
       ``cfr_tile`` instances.
   * - ``cfr_top_SS.spef``, ``cfr_top_TT.spef``, ``cfr_top_FF.spef``
     - Parasitics of the top's own wires. The kit has one set of extraction
       rules, so the three files are the same extraction under each corner's
       name.
   * - ``cfr_top.func.SS.sdc`` and the other five
     - Constraints of the two modes (``func``, ``shift``), one file for each
       corner, with every port budget written as a number (see Hand-off
       constraints).
   * - ``cfr_tile/``
     - The same views of the tile. You need them only to time the block
       flat, with the tile's netlist and SPEF in every tile.

Note these points about the views:

* The SRAMs have a typical view only (0.7 V, 25 C), which the SS and FF
  timing reads as it is with a 10% derate. Every figure that rests on an SRAM
  is an estimate, and the SS and FF models say so in their ``comment``
  attribute, with the number of port paths that start or end at an SRAM.
* ``make handoff`` also times each level in each mode and corner from these
  views alone (see Hand-off constraints), and fails if a port's slack differs
  from the closed block's by more than 0.5 ps.
* ``views/`` in the repository holds the released LEF, Liberty, SDC and
  netlists of both levels. Sign-off compares every rebuilt view with them.

Hand-off constraints
====================

The block was closed with port budgets that count from the clock's arrival
at one of the top's own registers, the one nearest the mean arrival of that
clock at every corner. The hand-off SDC gives each budget as a plain number
at one corner, so that any STA tool reads it as it is. Each file names the
reference register and gives its early and late arrival above the budgets.
An input delay is the budget plus the arrival, and an output delay is the
budget less the arrival. The late arrival goes into ``-max`` and the early
one into ``-min``. For example the precoder inputs have a 400 ps budget, so
at SS their ``-max`` delay is 400 + 516.643 = 916.643 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 42 12 12

   * - Level
     - Clock
     - Corner
     - Reference register (clock pin)
     - Early (ps)
     - Late (ps)
   * - ``cfr_top``
     - ``clk``
     - SS
     - ``u_host/u_matrix_store/gen_ram[3].u_ram/wd_q[5]$_DFF_P_``
     - 450.966
     - 516.643
   * - ``cfr_top``
     - ``clk``
     - TT
     - ``u_datapath/gen_column[1].u_bus_pipe/y1_column[29]$_DFF_P_``
     - 341.990
     - 389.842
   * - ``cfr_top``
     - ``clk``
     - FF
     - ``u_datapath/u_output_stage/gen_slot[0].contents[118]$_DFF_P_``
     - 279.028
     - 319.898
   * - ``cfr_top``
     - ``axil_clk``
     - SS
     - ``u_host/u_axil_regs/gen_wdata[7].lane_value[4]$_DFF_P_``
     - 442.833
     - 525.178
   * - ``cfr_top``
     - ``axil_clk``
     - TT
     - ``u_host/u_axil_regs/gen_config[0].gen_lane[0].lane_value[1]$_DFF_P_``
     - 341.281
     - 404.809
   * - ``cfr_top``
     - ``axil_clk``
     - FF
     - ``u_host/u_axil_regs/gen_wdata[2].lane_value[4]$_DFF_P_``
     - 286.189
     - 339.933
   * - ``cfr_tile``
     - ``clk``
     - SS
     - ``u_cmac3/imag_carry_q[12]$_DFF_P_``
     - 196.638
     - 227.056
   * - ``cfr_tile``
     - ``clk``
     - TT
     - ``u_ctrl/filter_coef[28]$_SDFFE_PN0P_``
     - 144.742
     - 166.896
   * - ``cfr_tile``
     - ``clk``
     - FF
     - ``u_clip/valid[1]$_SDFF_PN0_``
     - 115.927
     - 133.154

Both modes use the same reference at each corner. The rest of each file is
as the block was closed: clocks and uncertainty, propagated clocks, the 5%
derates (10% on the SRAMs), the mode's case analysis, the
``BUFx4_ASAP7_75t_R`` drivers and output loads, the reset exceptions of
``func`` mode and the false paths on the scan ports. ``flow/handoff_sdc.tcl``
writes the files from the final databases and the project's own constraints.

``make handoff`` then reads only the hand-off views (netlist, SPEF, LEF and
Liberty of the tile, the kit's cells and SRAMs) and each hand-off SDC, in an
OpenROAD session with the sign-off installation off the search path. In the
release-1.2 run all 12 sessions gave the closed block's worst setup and
hold slack and every port's slack within 0.002 ps, and after sign-off the
worst setup and hold slack of each mode and corner agreed with the sign-off
run's within 0.047 ps.

Note that the kit's clock gate (``ICGx*``) arcs carry a ``when`` condition on
``ENA`` and ``SE``, and OpenSTA passes no clock edge through such an arc while
``SE`` is held at 1. In ``shift`` mode the registers behind the 52 clock gates
of the top and the 77 of each tile would then go untimed. The check reads a
run-time copy of the kit's sequential Liberty with that condition removed
from the timing arcs, and you should do the same in your own STA session.

Clocks
======

The block takes two clocks:

* ``clk`` at 1.0 GHz for the datapath, the tiles and the SRAMs,
* ``axil_clk`` at 500 MHz for the AXI4-Lite slave.

You must derive both from one source with their rising edges aligned, so that
every rising edge of ``axil_clk`` is a rising edge of ``clk``. The block times
the paths between them as synchronous and has no synchronizer between them.
The AXI4-Lite master must be clocked by the same ``axil_clk``.

The tables below give the late arrival of the rising edge at the registers,
with the 5% late derate of sign-off, counted from the port with a
``BUFx4_ASAP7_75t_R`` driving it. The limits on insertion and skew are those
of the specification, Clock tree and timing budgets. The SRAM clock pins are
listed apart, because the SRAMs are clocked early on purpose to meet their
input hold. Tile ``Tk`` is instance ``gen_tile[k].u_tile``, in row ``k / 4``
and column ``k mod 4`` from the south-west corner.

.. include:: integration_tables.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

Balance the SoC's clock to the three blocks so that the precoder's and
predistortion's registers see the same edge as this block's registers, as
the specification, Port budgets, assumes.

Register file read ports
========================

Each tile's coefficient register file has four read ports, and a read reaches
the multiplier's operand register in one cycle. Port 0 serves phase 1, port 1
phase 2, port 2 phase 3 and port 3 phase 4. The table gives each port's worst
setup slack at every tile.

.. include:: integration_tables.rst
   :start-after: .. begin read ports
   :end-before: .. end read ports

Port budgets
============

The block was closed with these external delays, counted from the mean arrival
of the port's clock at the top's own registers. The minimum delay is 0 on every
port. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads
10 fF. The setup uncertainty is 30 ps on ``clk`` and 60 ps on ``axil_clk`` and
between the two clocks, and the hold uncertainty 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 36 12 15 15

   * - Interface
     - Ports
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - precoder stream
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``
     - ``clk``
     - 400
     - 400
   * - predistortion stream
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``
     - ``clk``
     - 450
     - 450
   * - slot strobe
     - ``slot_strobe``
     - ``clk``
     - 500
     - 500
   * - AXI4-Lite
     - ``s_axil_*``
     - ``axil_clk``
     - 1,100
     - 1,100
   * - compute reset
     - ``rst_n``
     - ``clk``
     - 1,000 at most, no hold check
     - 500
   * - AXI4-Lite reset
     - ``axil_rst_n``
     - ``axil_clk``
     - 2,000 at most, no hold check
     - 1,100
   * - test controls
     - ``scan_en``, ``test_mode``
     - ``clk``
     - 500, held at 0
     - 500, held at 1
   * - compute chains
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - hold only
     - 500
   * - AXI4-Lite chain
     - ``scan_in[16]``, ``scan_out[16]``
     - ``axil_clk``
     - hold only
     - 1,100

In ``func`` each reset port is bounded by a maximum delay to the first flop of
its synchronizer, because it is asynchronous there. The scan data ports carry
no function while ``scan_en`` is held at 0, so in ``func`` they have no setup
check and keep their hold check. The clocks run at 100 MHz in ``shift``.

Resets
======

``rst_n`` resets the compute domain and ``axil_rst_n`` the AXI4-Lite domain.
Both are asynchronous and active low at the ports. The block synchronizes each
in its own domain, and the synchronizer asserts the reset at the second rising
edge of its clock after the port falls and releases it at the third rising
edge after the port rises. Keep the clock running while a reset is asserted,
and hold each reset port low over at least three rising edges of its clock.
In ``test_mode`` the ports drive the resets directly.

You can assert and release each reset alone, and neither creates or repeats a
command in the other domain. A compute reset alone discards the vectors in
flight, holds ``s_axis_tready`` and ``m_axis_tvalid`` low, keeps the SRAM
contents and the AXI4-Lite registers, and clears the loaded matrix sets, so
the stream stays closed until you load a set again. A command issued during a
compute reset, or interrupted by one, completes with ``SLVERR``, and reads
complete as usual. An AXI4-Lite reset alone returns the registers to their
reset values and holds the AXI4-Lite ready and valid outputs low, while the
stream runs on with the values the tiles already hold. The full rules, with
the first access after each reset, are in *Hoatzin-CFR interface*, sections
Resets at the ports and Requests that meet.

Bring-up
========

After both resets have ended, bring the block up in this order:

#. Wait until ``STATUS.compute_in_reset`` and ``STATUS.load_busy`` read 0.
#. Write ``THRESHOLD``, ``BOUND`` and ``FILTER_0`` to ``FILTER_7``, then write
   ``APPLY``. The tiles take the register values only at an APPLY or a compute
   reset.
#. Write the matrix into a store set with the diagonal layout, 80 word writes
   for a 16x16 matrix.
#. Write ``LOAD`` with that store set and tile set 0. The first load after a
   compute reset also makes its set active, and ``STATUS.stream_open`` reads 1
   when it completes.
#. Start the precoder stream.

To change the matrix without a gap, write the new matrix into another store
set, LOAD it into the other tile set, ARM that set and pulse ``slot_strobe``
at the point where the change should take effect. The first vector whose first
beat is accepted in or after the strobe's cycle uses the new set. Check
``STATUS.strobe_ignored`` afterwards, because a strobe that comes while the
armed set is still loading, or with nothing armed, is ignored.

Reload ``THRESHOLD``, ``BOUND`` and ``FILTER_k`` after an AXI4-Lite reset,
before the next APPLY or compute reset, because either would otherwise copy
the reset values into the tiles.

Streams
=======

Both streams are 64-bit AXI4-Stream with 8 beats per vector and ``tlast`` on
beat 7. The latency from an input beat to the output beat of the same sample is
at most 320 cycles while the precoder delivers at 61.44 Msps or faster and
``m_axis_tready`` keeps up, counted from the cycle in which the block accepts
a beat. The testbench measured at most 307 cycles in its latency run and 317
at the worst beat of any run, and one vector every 16 cycles in its sustained
workload (function-4). The bound assumes bursts of complete vectors.

* Within a burst, never leave ``s_axis_tvalid`` low for 16 consecutive
  cycles. Such a gap ends the burst, and a vector that is partly received
  then is dropped.
* Predistortion must take the vectors at the rate at which the precoder
  delivers them. The output has a buffer of one vector beyond the vector
  being sent, and a vector counts as sent once its last beat is in the output
  register, so while that beat waits the stage keeps two more vectors. A
  vector that finds the buffer full four cycles before its first beat could
  appear is dropped whole and counted in ``OVERFLOW_COUNT``.
* A LOAD into the active set closes the input stream for the drain and the
  copy, and the latency bound does not hold across it.

Scan and test mode
==================

The block is full scan. In ``shift`` both clocks run at 100 MHz and
``scan_en`` and ``test_mode`` are high. ``scan_en`` also opens every clock
gate, and ``test_mode`` bypasses the reset synchronizers so that the reset
ports drive the resets. Hold both at 0 in functional operation.

The block has 17 chains, and no chain crosses a clock domain. Compute chain
``k`` (0 to 15) starts at ``scan_in[k]`` on the first chain of tile ``k``,
runs through that tile's second chain and then through the top's own ``clk``
flops of the chain, and ends at ``scan_out[k]``. Chain 16 holds the
``axil_clk`` flops.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Chains
     - Contents, in shift order
     - Length (flops)
   * - 0 to 15, on ``clk``
     - tile ``k``'s two chains (2,656 and 2,657 flops), then 288 to 438 of
       the top's flops
     - 5,601 to 5,751
   * - 16, on ``axil_clk``
     - the AXI4-Lite domain's flops
     - 291

The tile's chains are those of tile-route-4. The top's share of each chain
follows its clock leaf nets (see the specification, Design for test). The
lengths are those that ``make scan-top`` counted when it flushed all 17
chains of the final netlist of top-route-12. ``make check-top-final`` traces them, and
the chain file ``build/cfr_top/scan_chains.txt`` lists each chain in shift
order.

Power
=====

The SoC supplies the block from above on the top's M7 straps. They run north
to south over the whole die, 0.544 um wide, with one ``VDD`` and one ``VSS``
strap every 21.6 um, and each strap is a supply pin of the abstract. Below
them the top's M6 straps tie into the tiles' M5 straps and into an M5 grid
over each SRAM, and the spine's cells take their supply through M5 straps
and the M1 and M2 rails. Each tile's own grid runs from its M5 straps
(0.12 um wide, one pair every 5.4 um) through M4 straps to the M1 and M2
rails.

The static IR drop analysis fed each level over the whole length of its supply
pins on their highest layer, with no other source. For the top these are its
M7 straps, so you must contact every strap of both nets from above, along its
whole length, or the drop will exceed the figures below. Each level's limit
is its share of the 3% that the specification, Power and IR drop, sets out.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Level
     - Limit
     - Static drop
     - Run
   * - tile, fed at its M5 pins (21 for each net)
     - 1%
     - 0.22% VSS, 0.18% VDD
     - release-1.0
   * - top, fed at its M7 straps
     - 2%
     - 1.670% VSS, 1.645% VDD, worst at tiles 9 and 10
     - release-1.2
   * - block
     - 3%
     - 1.89% at most, the sum of the two
     - release-1.0, release-1.2

The drop and the power were analyzed at the corner and activity that the
specification, Power and IR drop, gives. The block draws 332.3 mW
(release-1.2). That figure counts each tile at 16.6 mW, the power of the
tile's own sign-off run, and each of the seven SRAMs at the 4 mW that the
specification allows for it, since their model is a typical-only stand-in.
The SRAMs' share and every drop that includes it are therefore estimates.

Two instances in the SoC
========================

A dual-polarized 32T32R panel carries two instances, one for each
polarization. Each has its own streams, AXI4-Lite slave, registers, matrix
sets and scan chains, and no signal passes between the two blocks.

* Drive both from the same ``clk`` and ``axil_clk``, balanced as under
  Clocks.
* Give each AXI4-Lite slave its own 64 KB window, because its addresses are
  16 bits wide. Both return the same ``ID``, so the address alone tells them
  apart.
* Drive ``slot_strobe`` of both from one source if both polarizations must
  change their matrix at the same vector. The switch takes effect at the first
  vector whose first beat is accepted in or after the strobe's cycle, so it
  falls on the same vector of both streams only if their first beats arrive in
  the same cycle.
* You can share the resets, or reset each block alone.
* Each block needs its own supply feed on its own M7 straps, and each draws
  the power given under Power.
* The two blocks together have 34 scan chains, 17 on each.

Open items
==========

The items below stand open in ``signoff/pending``, each with its latest
figure.

.. include:: integration_tables.rst
   :start-after: .. begin open items
   :end-before: .. end open items
