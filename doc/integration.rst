=============================
Hoatzin-CFR integration notes
=============================

Hoatzin-CFR is a hardened block of 488.6 by 550.5 um (top-place-2) that sits
between the precoder and digital predistortion of one polarization. A
dual-polarized 32T32R radio SoC carries two instances, and each instance has
its own streams, registers and slot strobe. You connect the precoder stream on the west edge,
the predistortion stream on the east edge and everything else on the south
edge. The ports and registers are listed in *Hoatzin-CFR interface*, and the
design and its budgets in *Hoatzin-CFR specification*.

Clocks
======

The block takes two clocks:

* ``clk`` at 1.0 GHz for the datapath, the tiles and the SRAMs,
* ``axil_clk`` at 500 MHz for the AXI4-Lite slave.

You must derive both from one source with their rising edges aligned, so that
every rising edge of ``axil_clk`` is a rising edge of ``clk``. The block times
the paths between them as synchronous and has no synchronizer between them.
The AXI4-Lite ports are timed against ``axil_clk`` as it arrives at the
block's port, and the AXI4-Lite master must be clocked by the same
``axil_clk``.

The insertion delay of ``clk`` inside the block is at most 590 ps from the port
at SS and FF, to match the precoder and predistortion blocks. Balance the
SoC's clock to the three blocks' ports so that their registers see the same
edge, because the port budgets assume it. The insertion at every tile is not
measured yet and is listed among the open figures at the end.

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode``
high. Chains 0 to 15 are on ``clk`` and chain 16 on ``axil_clk``.

Resets
======

``rst_n`` resets the compute domain and ``axil_rst_n`` the AXI4-Lite domain.
Both are asynchronous and active low at the ports, and you can assert and
release each one alone. The block synchronizes each in its own domain, and the
synchronizers assert and release the reset synchronously, so keep the clock
running while a reset is asserted. Hold each reset low for at least two
cycles of its own clock.

A compute reset keeps the SRAM contents and the AXI4-Lite registers, but
clears the loaded matrix sets. The stream then stays closed until you load a
set again. An AXI4-Lite reset returns the registers to their reset values
while the stream runs on. In ``test_mode`` the reset ports drive the resets directly.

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
the reset values into the tiles. Change them with APPLY only while the stream
is idle if bit-exact continuity matters.

Streams
=======

Both streams are 64-bit AXI4-Stream with 8 beats per vector and ``tlast`` on
beat 7. The latency from an input beat to the output beat of the same sample is
at most 320 cycles while the precoder delivers at 61.44 Msps or faster and
``m_axis_tready`` keeps up.

* Within a burst, never leave ``s_axis_tvalid`` low for 16 consecutive
  cycles. Such a gap ends the burst, and a vector that is partly received
  then is dropped.
* Cycles in which the block holds ``s_axis_tready`` low never end a burst.
* Predistortion must take the vectors at the rate at which the precoder
  delivers them. The output has a buffer of one vector, and a vector that
  finds it full is dropped whole and counted in ``OVERFLOW_COUNT``.
* A LOAD into the active set closes the input stream for the drain and the
  copy, and the latency bound does not hold across it.

Power
=====

The SoC supplies the block from above on the top's M7 straps. The feed points
are not fixed yet, and the IR drop analysis at sign-off will state them. The
block's static IR drop is at most 3% of 0.63 V, shared as 2% in the top
and 1% in each tile, with 4 mW counted for each of the seven SRAMs.

Hand-off views
==============

The views are not built yet. They follow routing, and the Makefile will
build them from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - ``cfr_top`` with the 16 tiles and seven SRAMs
   * - LEF
     - abstract of ``cfr_top``, with pins, blockages and the M7 supply straps
   * - Liberty
     - timing model of ``cfr_top`` at SS (0.63 V, 100 C) and at FF
   * - netlist
     - Verilog of ``cfr_top`` and ``cfr_tile`` after scan insertion and routing
   * - SPEF
     - parasitics of ``cfr_top`` and ``cfr_tile`` at each corner
   * - SDC
     - constraints of ``cfr_top`` for ``func`` and for ``shift``

Measured figures
================

These figures come from the runs named, whose records are in ``runs/``. The
timing figures are after placement, with ideal clocks and estimated
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Run
   * - die size
     - 488.6 by 550.5 um
     - top-place-2
   * - latency, ``FIGURE latency_cycles``
     - 301 cycles, against 318 at worst by the count in the specification
     - function-2
   * - cycles per output vector, ``FIGURE vector_cycles``
     - 16.00
     - function-2
   * - worst slack of register file read ports 0 to 3, placed
     - +378.4, +373.2, +206.8 and +354.5 ps
     - tile-place-1
   * - scan chain lengths
     - 5,591 or 5,592 flops on chains 0 to 15, 291 on chain 16
     - top-place-2

Figures still open
==================

These figures do not exist yet. Each comes from the stage named.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Stage that measures it
   * - insertion delay at every tile, SS and FF
     - clock tree insertion of the top
   * - skew within a tile and across the block
     - clock tree insertion of each level
   * - worst slack of each register file read port after routing
     - routing of the tile
   * - power and current for the IR analysis
     - power analysis of the routed design
   * - static IR drop of each level
     - sign-off of each level
   * - supply feed points
     - sign-off of the top
