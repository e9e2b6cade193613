=====================
Hoatzin-CFR interface
=====================

You connect Hoatzin-CFR through an input stream from the precoder, an output
stream to digital predistortion, an AXI4-Lite slave for the host, a slot strobe,
two clocks with their resets and the scan ports. Inside, 16 copies of the
hardened tile hang on the top's buses, and their ports are listed here too.
The behaviour behind the ports (arithmetic, stream rules, sets and resets) is
given in *Hoatzin-CFR specification*.

Top ports
=========

The ports of ``cfr_top`` are sampled or driven on the rising edge of their
clock. Both resets are asynchronous and active low at the ports.

==================  ===  =====  ============  =====  ================================================
Port                Dir  Width  Clock         Edge   Function
==================  ===  =====  ============  =====  ================================================
``clk``             in   1      \-            south  compute clock, 1.0 GHz
``rst_n``           in   1      \-            south  compute reset
``axil_clk``        in   1      \-            south  AXI4-Lite clock, 500 MHz, edges aligned to clk
``axil_rst_n``      in   1      \-            south  AXI4-Lite reset
``s_axis_tdata``    in   64     ``clk``       west   input beat, two antennas
``s_axis_tvalid``   in   1      ``clk``       west
``s_axis_tready``   out  1      ``clk``       west
``s_axis_tlast``    in   1      ``clk``       west   set on beat 7
``m_axis_tdata``    out  64     ``clk``       east   output beat, two antennas
``m_axis_tvalid``   out  1      ``clk``       east
``m_axis_tready``   in   1      ``clk``       east
``m_axis_tlast``    out  1      ``clk``       east   set on beat 7
``slot_strobe``     in   1      ``clk``       south  one cycle high per strobe
``s_axil_awaddr``   in   16     ``axil_clk``  south  byte address
``s_axil_awvalid``  in   1      ``axil_clk``  south
``s_axil_awready``  out  1      ``axil_clk``  south
``s_axil_wdata``    in   32     ``axil_clk``  south
``s_axil_wstrb``    in   4      ``axil_clk``  south
``s_axil_wvalid``   in   1      ``axil_clk``  south
``s_axil_wready``   out  1      ``axil_clk``  south
``s_axil_bresp``    out  2      ``axil_clk``  south  OKAY (0) or SLVERR (2)
``s_axil_bvalid``   out  1      ``axil_clk``  south
``s_axil_bready``   in   1      ``axil_clk``  south
``s_axil_araddr``   in   16     ``axil_clk``  south  byte address
``s_axil_arvalid``  in   1      ``axil_clk``  south
``s_axil_arready``  out  1      ``axil_clk``  south
``s_axil_rdata``    out  32     ``axil_clk``  south
``s_axil_rresp``    out  2      ``axil_clk``  south  OKAY (0) or SLVERR (2)
``s_axil_rvalid``   out  1      ``axil_clk``  south
``s_axil_rready``   in   1      ``axil_clk``  south
``scan_en``         in   1      \-            south  high in shift mode
``test_mode``       in   1      \-            south  high in shift mode, bypasses reset synchronizers
``scan_in``         in   17     \-            south  chains 0 to 15 on clk, chain 16 on axil_clk
``scan_out``        out  17     \-            south  tied low in RTL, chains stitched after synthesis
==================  ===  =====  ============  =====  ================================================

Stream packing
==============

Both streams use the same packing. A vector is 8 beats, and beat ``k`` (0 to
7) carries antennas ``2k`` and ``2k + 1``. ``tlast`` is set on beat 7 only.
There are no ``tkeep``, ``tstrb``, ``tid`` or ``tuser`` signals.

=========  =====================
``tdata``  Content
=========  =====================
15:0       I of antenna ``2k``
31:16      Q of antenna ``2k``
47:32      I of antenna ``2k+1``
63:48      Q of antenna ``2k+1``
=========  =====================

Samples are signed 16-bit. The input stage counts beats from the first beat
after a compute reset, a complete vector, a dropped vector or a burst end. The
framing, burst and output rules are given in *Hoatzin-CFR specification*,
section Stream rules.

AXI4-Lite slave
===============

The slave takes one transaction at a time. A write is taken with its address
and its data together and is followed by its B response, and a read is taken
with its address and followed by its R response. No other transaction is
accepted until the response has been taken, so a command that waits for the
compute domain also holds back all later reads and writes.

* Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.
* An unmapped address completes with ``SLVERR``, and a read returns 0.
* A write to a read-only register completes with ``OKAY`` and has no effect.
* A read of a write-only register returns 0 with ``OKAY``.
* ``s_axil_wstrb`` selects the byte lanes written in read-write registers.
  Commands ignore it.
* Unused bits read as 0.
* Reads complete without the compute domain. ``s_axil_rvalid`` rises one
  ``axil_clk`` cycle after the read is accepted.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 14 40

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43465201
     - identification
   * - 0x004
     - ``STATUS``
     - RO, write is CLEAR
     - see below
     - status fields below
   * - 0x010
     - ``LOAD``
     - WO command
     - \-
     - [3:0] store set ``S``, [9:8] tile set ``r``
   * - 0x014
     - ``ARM``
     - WO command
     - \-
     - [1:0] tile set ``r``
   * - 0x018
     - ``APPLY``
     - WO command
     - \-
     - any value
   * - 0x020
     - ``THRESHOLD``
     - RW
     - 0x0000FFFF
     - [15:0] beam threshold ``T``, unsigned
   * - 0x024
     - ``BOUND``
     - RW
     - 0x0000FFFF
     - [15:0] amplitude bound ``A``, unsigned
   * - 0x040 + 4k
     - ``FILTER_k`` (k = 0 to 7)
     - RW
     - 0
     - [15:0] coefficient ``h(k)``, signed Q1.15
   * - 0x060
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - [15:0] dropped output vectors, saturating at 65535
   * - 0x064
     - ``FRAMING_COUNT``
     - RO
     - 0
     - [15:0] framing errors, saturating at 65535
   * - 0x080
     - ``STORE_ADDR``
     - RW
     - 0
     - [7:0] store address, [10:8] word index ``w``
   * - 0x084
     - ``STORE_WDATA0``
     - RW
     - 0
     - bits 31:0 of the 64-bit word to write
   * - 0x088
     - ``STORE_WDATA1``
     - RW
     - 0
     - bits 63:32 of the 64-bit word to write
   * - 0x08C
     - ``STORE_CMD``
     - WO command
     - \-
     - [0] 1 writes the word, 0 reads it
   * - 0x090
     - ``STORE_RDATA0``
     - RO
     - 0
     - bits 31:0 of the last word read
   * - 0x094
     - ``STORE_RDATA1``
     - RO
     - 0
     - bits 63:32 of the last word read

The filter has 16 taps, and ``FILTER_k`` sets both ``h(k)`` and ``h(15 - k)``.
A write to ``THRESHOLD``, ``BOUND`` or ``FILTER_k`` changes only the register.
The tiles take the new value at the next APPLY or compute reset.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``strobe_ignored``
     - 0
     - sticky, a strobe left the active set unchanged
   * - 1
     - ``overflow``
     - 0
     - sticky, an output vector was dropped
   * - 2
     - ``framing``
     - 0
     - sticky, an input vector was dropped for framing
   * - 3
     - ``load_busy``
     - 1 during a compute reset
     - the loader holds an accepted LOAD or APPLY, or is to rewrite or
       rewrites the thresholds and filter after a compute reset
   * - 4
     - ``stream_open``
     - 0
     - a set is active and loaded, and new vectors are accepted
   * - 5
     - ``compute_in_reset``
     - 1 during a compute reset
     - the compute domain's synchronized reset is asserted
   * - 6
     - ``armed``
     - 0
     - a set is armed
   * - 9:8
     - armed set
     - 0
     - the armed set, and 0 while nothing is armed
   * - 13:12
     - active set
     - 0
     - the active set, and 0 while no set is active
   * - 14
     - active valid
     - 0
     - a set is active
   * - 18:16
     - loaded flags
     - 0
     - bit ``16 + r`` is ``loaded[r]``, and bits for ``r >= MATRIX_SETS`` read 0

All STATUS fields except ``compute_in_reset`` belong to the compute domain
and take the reset value at a compute reset, as do the two counters and
``STORE_RDATA0`` and ``STORE_RDATA1``, which then read 0. An AXI4-Lite reset
leaves all of them unchanged. A write to STATUS is the CLEAR command.
Writing 1 to bit 0, 1 or 2 clears that sticky bit, and bits 1 and 2 also clear
their counters.

Commands
========

A write to STATUS, LOAD, ARM, APPLY or STORE_CMD is a command, and the compute
domain carries it out. Its B response is sent once the compute domain has
taken it. ``s_axil_bvalid`` rises three ``axil_clk`` cycles after the write is
accepted for CLEAR and ARM, and for LOAD, APPLY and STORE_CMD when they have
nothing to wait for. A command that is refused because an argument is out of
range, or because the compute domain is in reset, is answered one ``axil_clk``
cycle after it is accepted, with ``SLVERR``. Bits outside a command's fields
are ignored.

=========  =====================================================================
Command    B response is sent when
=========  =====================================================================
CLEAR      the bits are cleared, at once
ARM        the arm is set, at once
LOAD       the loader has accepted it, after finishing any earlier LOAD or APPLY
APPLY      the loader has accepted it, after finishing any earlier LOAD or APPLY
STORE_CMD  the SRAM access is done, and for a read the word is in STORE_RDATA
=========  =====================================================================

A command completes with ``SLVERR`` and has no effect in these cases:

* the compute domain is in reset when the command is issued,
* a compute reset interrupts it before its response (see Requests that meet for
  a store write),
* LOAD or ARM names ``r >= MATRIX_SETS``,
* STORE_CMD names a word index ``w`` above 4.

LOAD(S, r) copies store set ``S`` into tile set ``r`` of all tiles. It clears
``loaded[r]`` when it is accepted and sets it at its last write. APPLY copies
``THRESHOLD``, ``BOUND`` and the eight ``FILTER_k`` into all tiles. The loader
takes the ten register values in the cycle in which it accepts the APPLY,
before the B response, and writes them into the tiles over the next ten
cycles, while ``load_busy`` reads 1. ARM(r) names
the set that the next slot strobe switches to. The rules for loads and strobes
are given in *Hoatzin-CFR specification*, section Matrix sets, loads and
strobes.

Matrix store
============

The store holds 16 store sets of 16 addresses, and each address holds a
320-bit word of 16 lanes of 20 bits. The host reaches it in 64-bit words
through ``STORE_ADDR``, ``STORE_WDATA0``, ``STORE_WDATA1``, ``STORE_CMD`` and
``STORE_RDATA0``, ``STORE_RDATA1``. Word index ``w`` (0 to 4) is bits
``64w + 63`` to ``64w`` of the 320-bit word, which is SRAM ``w``.

Address ``16 S + j`` holds the wrapped diagonal ``j`` of store set ``S``. Lane
``c`` is bits ``20c + 19`` to ``20c`` and holds ``W[(c + j) mod 16][c]`` as
``{Q[9:0], I[9:0]}``. To write a 16x16 matrix into store set ``S``, you compute
the following for each diagonal ``j`` and word ``w``::

   address      = 16 S + j
   lane(c)      = (Q(W[(c + j) mod 16][c]) mod 1024) << 10
                  | (I(W[(c + j) mod 16][c]) mod 1024)
   word320      = sum over c = 0..15 of lane(c) << 20c
   word64(w)    = (word320 >> 64w) mod 2^64

   STORE_ADDR   = address | w << 8
   STORE_WDATA0 = word64(w) mod 2^32
   STORE_WDATA1 = word64(w) >> 32
   STORE_CMD    = 1

A full set takes 80 word writes. Lanes 3, 6, 9 and 12 straddle two SRAMs, so
all five words of an address must be written before the set is loaded.

Worked example
--------------

Take ``W`` as the 16-point DFT matrix scaled by 1/4, which is unitary. In
Q1.9 the scale 0.25 is 128, and ``W[r][c]`` has I equal to
``128 cos(2 pi r c / 16)`` and Q equal to ``-128 sin(2 pi r c / 16)``, each
rounded to nearest with ties away from zero. Diagonal ``j = 1`` of store set
``S = 2`` is at address 33 (0x21).

====  =======  =============  ====  ====  ============
Lane  Bits     Entry          I     Q     20-bit value
====  =======  =============  ====  ====  ============
0     19:0     ``W[1][0]``    128   0     0x00080
1     39:20    ``W[2][1]``    91    -91   0xE945B
2     59:40    ``W[3][2]``    -91   -91   0xE97A5
3     79:60    ``W[4][3]``    0     128   0x20000
4     99:80    ``W[5][4]``    0     -128  0xE0000
5     119:100  ``W[6][5]``    91    91    0x16C5B
6     139:120  ``W[7][6]``    -91   91    0x16FA5
7     159:140  ``W[8][7]``    -128  0     0x00380
8     179:160  ``W[9][8]``    -128  0     0x00380
9     199:180  ``W[10][9]``   -91   91    0x16FA5
10    219:200  ``W[11][10]``  91    91    0x16C5B
11    239:220  ``W[12][11]``  0     -128  0xE0000
12    259:240  ``W[13][12]``  0     128   0x20000
13    279:260  ``W[14][13]``  -91   -91   0xE97A5
14    299:280  ``W[15][14]``  91    -91   0xE945B
15    319:300  ``W[0][15]``   128   0     0x00080
====  =======  =============  ====  ====  ============

The five 64-bit words and the register values that write them are these:

=  ==========  ============  ============  ==================
w  STORE_ADDR  STORE_WDATA0  STORE_WDATA1  64-bit word
=  ==========  ============  ============  ==================
0  0x021       0x45B00080    0x0E97A5E9    0x0E97A5E945B00080
1  0x121       0x00002000    0xA516C5BE    0xA516C5BE00002000
2  0x221       0x0038016F    0xFA500380    0xFA5003800038016F
3  0x321       0x016C5B16    0x0000E000    0x0000E000016C5B16
4  0x421       0x5BE97A52    0x00080E94    0x00080E945BE97A52
=  ==========  ============  ============  ==================

Each word is followed by a write of 1 to ``STORE_CMD``. When LOAD(2, r) runs,
it reads address 33 in its cycle 1 and gives lane 3 (``W[4][3]``) to tile 3 as
column entry 4. It reads the address again in cycle 17, rotates the word by
one lane and gives the same entry to tile 4 as row entry 3.

Tile ports
==========

The ports of ``cfr_tile`` are sampled or driven on the rising edge of ``clk``.
All ports except ``clk``, the scan ports and ``tile_id`` are registered at the
tile's edge.

================  ===  =====  ============================================================
Port              Dir  Width  Function
================  ===  =====  ============================================================
``clk``           in   1      compute clock
``rst_n``         in   1      synchronous reset, active low, from the top's reset pipeline
``tile_id``       in   4      tile index, tied at the top
``bc_x_valid``    in   1      ``x`` element valid
``bc_x_data``     in   32     ``x(a)`` in the ``a``-th valid cycle of a group
``bc_x_set``      in   2      set tag of the vector, constant over the group
``bc_x_burst``    in   1      burst bit of the vector, constant over the group
``bc_e1_valid``   in   1      ``e1`` element valid
``bc_e1_data``    in   32     ``e1(b)``
``bc_y1_valid``   in   1      ``y1`` element valid
``bc_y1_data``    in   32     ``y1(a)``
``bc_e2_valid``   in   1      ``e2`` element valid
``bc_e2_data``    in   32     ``e2(b)``
``ga_e1_data``    out  32     ``e1(t)``, held for 16 cycles
``ga_y1_data``    out  32     ``y1(t)``, held for 16 cycles
``ga_e2_data``    out  32     ``e2(t)``, held for 16 cycles
``ga_corr_data``  out  32     ``f(t)``, held for 16 cycles
``ld_valid``      in   1      load write
``ld_addr``       in   7      load address
``ld_data``       in   20     load data
``scan_en``       in   1      scan shift enable, test enable of the clock gates
``test_mode``     in   1      selects the ``rst_n`` port instead of its edge register
``scan_in``       in   2      chain inputs
``scan_out``      out  2      chain outputs, tied low in RTL
================  ===  =====  ============================================================

Every valid group on a ``bc_`` bus is exactly 16 consecutive cycles, and groups
start at least 16 cycles apart, back to back at full rate. Data words use the
``{Q, I}`` packing. The top samples tile ``j``'s gather output ``j`` cycles
after the first cycle of that output. The first cycles of the gather outputs follow
from the schedule constants in the package ``cfr_pkg``, which are listed in
*Hoatzin-CFR specification*, section Pipeline and slot schedule.

Load addresses
--------------

=================  ===========================================  ================
``ld_addr``        Entry                                        ``ld_data``
=================  ===========================================  ================
``32 s + i``       set ``s``, row entry ``i`` = ``W[t][i]``     19:0, ``{Q, I}``
``32 s + 16 + i``  set ``s``, column entry ``i`` = ``W[i][t]``  19:0, ``{Q, I}``
96                 beam threshold ``T``                         15:0, unsigned
97                 amplitude bound ``A``                        15:0, unsigned
104 + k            filter coefficient ``h(k)``, k = 0 to 7      15:0, signed
other              ignored
=================  ===========================================  ================

Here ``s`` is below ``MATRIX_SETS``, ``i`` runs from 0 to 15 and ``t`` is the
tile's index. The top loads a matrix set only while no vector in flight uses
it, so a load write and a read of one matrix entry never meet. Thresholds and
filter coefficients can change while vectors are in flight (see the APPLY case
in Requests that meet).

Resets at the ports
===================

Each reset is synchronized in its own domain, and the synchronizer both
asserts and releases it synchronously. The synchronized reset is asserted at
the second rising edge of its clock after the port falls, is released at the
third rising edge after the port rises, and lasts at least two cycles. Hold
each reset port low over at least three rising edges of its clock. In
``test_mode`` the port drives it directly. The effects in this section are
counted from the synchronized reset. What each reset does inside the design is given in
*Hoatzin-CFR specification*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or item
     - Compute reset alone
     - AXI4-Lite reset alone
   * - ``s_axis_tready``
     - low from the edge at which the synchronized reset is asserted, and low
       after the reset until a load completes
     - unchanged, the stream runs on
   * - ``m_axis_tvalid``
     - low from one edge after ``s_axis_tready``, so a beat of the vector
       being sent can still be taken at the third rising edge after the port
       falls, and the vector is cut short without ``tlast``
     - unchanged
   * - ``slot_strobe``
     - ignored
     - acts as usual
   * - AXI4-Lite ready and valid outputs
     - unchanged
     - low
   * - AXI4-Lite reads
     - complete normally, STATUS shows ``compute_in_reset``
     - not accepted
   * - commands
     - ``SLVERR``, no effect
     - not accepted
   * - read-write register values
     - kept
     - reset values
   * - STATUS fields, counters, ``STORE_RDATA0`` and ``STORE_RDATA1``
     - reset values
     - kept
   * - matrix store and delay line contents
     - kept
     - kept
   * - applied thresholds and filter in the tiles
     - rewritten after the reset with the register values of its last cycle
     - kept

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, both outcomes are correct and
a testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - host store write to the store set of a load
     - The write is held from the LOAD's acceptance until the load's last read
       of that set, and its B response waits. The load copies the old
       contents, and the new word is in the store afterwards.
   * - any other host store access during a load
     - The access and the load's reads take turns on the SRAMs one access at a
       time, and both complete. They touch different words or only read, so
       the order is free.
   * - strobe during a load of the armed set
     - Ignored. The active set and the arm stay, and ``strobe_ignored`` is set.
   * - strobe between issuing LOAD(S, r) of the armed set ``r`` and its B
       response
     - The order is free. The strobe either switches to ``r`` before the load
       clears ``loaded[r]``, and the load then runs as a load into the active
       set, or it is ignored as above.
   * - load against vectors in flight
     - The copy waits while any vector from the input stage to the end of
       phase 4 carries tag ``r``. No new vector takes tag ``r`` once the LOAD
       is accepted.
   * - load into the active set
     - The stream closes at the next vector boundary (``s_axis_tready`` low)
       and reopens when the load completes, with the same active set. The
       outputs of the last seven vectors before the closure wait for later
       launches, so the latency bound does not hold across such a load.
   * - strobe in the same cycle as a first beat
     - The vector of that beat takes the new set.
   * - ARM against a strobe
     - A strobe after the ARM's B response sees the arm. For a strobe between
       the ARM's issue and its response the order is free.
   * - two commands back to back
     - They take effect in issue order. A LOAD or APPLY that finds the loader
       busy is accepted, and gets its response, when the earlier LOAD or APPLY
       has finished. Until then the slave accepts no other transaction.
   * - a read and a write presented in the same cycle
     - The slave serves them one after the other, and the order is free. A
       read of the register being written returns the old or the new value.
   * - CLEAR against a new event of the same kind
     - An event after the CLEAR's response is recorded. For an event between
       the CLEAR's issue and its response the order is free.
   * - command against a compute reset
     - A command issued while the compute domain is in reset, or interrupted
       by a compute reset before its response, completes with ``SLVERR``.
       Its effect is lost with the reset, with one exception. A store write
       that had reached the SRAM stays written, and the order is free, so you
       must write that word again after the reset.
   * - command against an AXI4-Lite reset
     - A command in progress when the AXI4-Lite reset is asserted is carried
       out at most once in the compute domain, and no response is sent. Read
       STATUS after the reset to see whether a LOAD or ARM took effect.
   * - access in the first cycle after an AXI4-Lite reset
     - Completes normally. It can wait until the slave's ready outputs rise.
   * - access in the first cycle after a compute reset
     - A command issued in the first ``axil_clk`` cycle after the compute
       domain's synchronized reset has ended completes normally, and a LOAD
       or APPLY waits for the rewrite of the thresholds and filter. A command
       issued earlier completes with ``SLVERR``. The slave samples the
       synchronized reset at the edge that accepts the write, so a write
       accepted on the edge where the reset ends also completes with
       ``SLVERR``. Reads always complete.
   * - stream and strobe in the first cycle after a compute reset
     - ``s_axis_tready`` is low because no set is loaded, and
       ``m_axis_tvalid`` is low. A strobe finds nothing armed and sets
       ``strobe_ignored``.
   * - host write to THRESHOLD, BOUND or FILTER_k while the stream runs
     - Changes only the register. It takes effect at the next APPLY or
       compute reset.
   * - host write to THRESHOLD, BOUND or FILTER_k after an APPLY
     - The loader has taken the values before the APPLY's B response, so the
       write changes only the register, even while the copy runs.
   * - APPLY while vectors are in flight
     - The tiles take the new values one after the other while vectors pass,
       so each operation of a vector uses the new value from its own point in
       the pipeline. A vector in flight may see the old threshold in its first
       clip and the new one in its second, and a filter output may mix old and
       new coefficients. A clip operation reads ``T`` or ``A`` twice, in its
       first and its fifth stage, so an operation in its second to fifth
       stage at the change gets a result that matches neither value. If
       bit-exact continuity matters, apply new values only while the stream
       is idle, that is at least 320 cycles after the last input beat of a
       burst and before the next.
   * - AXI4-Lite reset while the stream runs
     - The registers return to their reset values, but the tiles keep their
       applied copies. Program the registers again before the next APPLY or
       compute reset, which would otherwise apply the reset values.
   * - AXI4-Lite reset around an APPLY
     - All tiles end with one whole set of values. Once the B response has
       been taken they hold the APPLY's values. If the reset comes before the
       response, they either get the APPLY's values or keep the values from
       before the APPLY. The latter happens when the loader has not taken the
       command by the edge at which the synchronized AXI4-Lite reset is
       asserted, because that reset cancels a command still waiting in the
       compute domain. The registers take their reset values one
       ``axil_clk`` cycle later, so no APPLY copies them.
   * - AXI4-Lite reset during the rewrite after a compute reset
     - The rewrite copies the register values of the compute reset's last
       cycle, so all tiles get one whole set.
