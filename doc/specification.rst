=========================
Hoatzin-CFR specification
=========================

The design
==========

Hoatzin-CFR reduces the crest factor of 16 antenna streams in the beam
domain. It takes antenna vectors from the precoder and passes them on to
digital predistortion, and a dual-polarized 32T32R radio carries two
instances, one for each polarization. Both streams are 64-bit AXI4-Stream
with two antenna samples in each beat. One vector per 16 cycles of the
1.0 GHz compute clock carries 62.5 M vectors per second, which covers the
61.44 Msps sample rate.

The design has two levels. ``cfr_tile`` is a hardened partition that serves
one beam and one antenna, and ``cfr_top`` places 16 copies of it together with
the stream interfaces, the broadcast and gather buses, seven SRAMs and the
AXI4-Lite registers. All figures in this document are for the ASAP7 PDK at
the SS corner (0.63 V, 100 C) unless it says otherwise.

What you see at the ports and registers, and the outcome wherever two
requests meet, is given in *Hoatzin-CFR interface*. The Python reference
model implements the behaviour of both documents bit-exactly, and the
testbench compares the RTL with it.

Algorithm
=========

An antenna vector ``x`` holds 16 complex samples. The engine runs two
iterations on it. Each iteration computes the beams ``b = W x`` with the
active 16x16 complex matrix, clips each beam whose magnitude exceeds the
beam threshold ``T`` to that threshold, projects the clip error back through
the conjugate transpose (``d = W^H e``), subtracts ``d`` from the antenna
vector and scales each antenna whose magnitude exceeds the amplitude bound
``A`` down to that bound.

The total correction ``c = x - y2`` is filtered per antenna by a symmetric
16-tap real filter over the sequence of vectors, and the filtered correction
is subtracted from the input, which waits in the delay line meanwhile. The
filter has a group delay of 7.5 vectors. Output vector ``m`` is therefore
``x(m) - f(m + 7)`` and can leave only after vector ``m + 7`` has been
processed.

The stream arrives in bursts. When a burst ends, the engine launches zero
fill vectors until the last vector of the burst has been served, and the
filter never mixes corrections of different bursts. The output therefore
depends on where bursts start and end, but not on the length of a gap, on the
number of fill vectors or on the phase of the slot grid.

Number formats and arithmetic
=============================

Formats
-------

===========================================  ===================  =======================
Quantity                                     Format               Packing
===========================================  ===================  =======================
antenna sample, beam, error, correction      signed 16-bit I, Q   32-bit word ``{Q, I}``
weight ``W[r][c]``                           signed 10-bit Q1.9   20-bit entry ``{Q, I}``
beam threshold ``T``, amplitude bound ``A``  unsigned 16-bit      bits 15:0
filter coefficient ``h(k)``                  signed 16-bit Q1.15  bits 15:0
===========================================  ===================  =======================

In a 32-bit word I is in bits 15:0 and Q in bits 31:16. In a 20-bit entry I
is in bits 9:0 and Q in bits 19:10. Internal values are kept exact up to each
rounding point below.

Rounding and saturation
-----------------------

Every stage rounds to nearest with ties away from zero and then saturates to
16 bits. For a shift ``s`` of at least 1 the two operations are defined as
follows::

   rnd(v, s) = (v + 2^(s-1)) >> s          for v >= 0
   rnd(v, s) = -((-v + 2^(s-1)) >> s)      for v < 0
   sat16(v)  = min(32767, max(-32768, v))

I and Q are always rounded and saturated separately. The rounding and
saturation points are exactly these:

==============================  ======================================
Point                           Operation
==============================  ======================================
multiply-accumulate, 4 phases   ``sat16(rnd(sum, 9))``
antenna update, phases 2 and 4  ``sat16(y - d)``, no rounding
clip scale factor               ``min(65535, (M * 2^k + 2^14) >> 15)``
clip and bound output           ``sat16(rnd(z * F, 16))``
correction                      ``sat16(x - y2)``
filter                          ``sat16(rnd(acc, 15))``
output                          ``sat16(x(m) - f(m + 7))``
==============================  ======================================

Multiply-accumulate
-------------------

Phases 1 and 3 multiply the row entries ``w(a) = W[t][a]`` of tile ``t`` with
the input elements ``u(a)``::

   re = sum over a of ( u_I(a) w_I(a) - u_Q(a) w_Q(a) )
   im = sum over a of ( u_I(a) w_Q(a) + u_Q(a) w_I(a) )

Phases 2 and 4 multiply the conjugated column entries ``w(b) = W[b][t]`` with
the errors ``e(b)``::

   re = sum over b of ( e_I(b) w_I(b) + e_Q(b) w_Q(b) )
   im = sum over b of ( e_Q(b) w_I(b) - e_I(b) w_Q(b) )

Each product is at most 2^24 in magnitude and each sum has 32 of them, so
the accumulator is exact in 31 bits. The result is ``sat16(rnd(sum, 9))``.

Clip unit
---------

One clip unit in each tile serves two modes. In clip mode it returns the clip
error of a beam, and in bound mode it returns the antenna scaled to the
bound. Its inputs are ``z`` (signed 16-bit I and Q) and a limit ``L``
(unsigned 16-bit, ``T`` in clip mode and ``A`` in bound mode).

#. Form ``P = z_I^2 + z_Q^2`` and ``L2 = L * L``. Both fit in 32 unsigned bits
   because ``P`` is at most 2^31.
#. Set ``over`` when ``P > L2``.
#. Without ``over``, the factor ``F`` is 0 in clip mode and 65536 in bound
   mode.
#. With ``over``, ``P`` is at least 1. Normalize it by an even shift, with
   ``k = floor(clz32(P) / 2)`` and ``P' = P << 2k``, so that ``P'`` lies in
   [2^30, 2^32). Take the table index ``i = P' >> 24`` (64 to 255), read
   ``R = RSQRT[i]``, form ``M = L * R`` (32 bits) and
   ``G = min(65535, (M * 2^k + 2^14) >> 15)``. The factor ``F`` is
   ``65536 - G`` in clip mode and ``G`` in bound mode.
#. The output is ``sat16(rnd(z_I * F, 16))`` and ``sat16(rnd(z_Q * F, 16))``,
   with ``z`` signed and ``F`` unsigned 17-bit.

``G`` is ``L / |z|`` in unsigned Q0.16. The clip mode output is therefore the
error ``z (1 - L / |z|)``, which is zero below the threshold, and the bound
mode output is ``z`` scaled to ``L``, which is ``z`` itself below the bound.

The table holds the reciprocal square root at the middle of each index
interval, ``RSQRT[i] = round(2^19 / sqrt(i + 0.5))`` with ties rounded up.
The integer definition below is the normative one, and for all indices from
64 to 255 it gives the same value as an exact evaluation of that formula::

   m         = isqrt(2^41 // (2 i + 1))
   RSQRT[i]  = (m + 1) // 2              for i = 64 .. 255
   RSQRT[i]  = 0                         for i = 0 .. 63 (never read)

The first entries are 65281, 64781 and 64292, and the last is 32800. The
reference model generates the table and writes the RTL module
``cfr_rsqrt_table`` from it, and the model and the RTL share that table.

The scale factor replaces a divide by a multiply and a shift. A thesis on
color image processing hardware uses the same idea for a constant divisor,
where a division by 3,280 becomes a multiply by a small constant and a right
shift (*Software/Hardware Tradeoffs in the Speedup of Color Image Processing
Algorithms*, chapter 4, Algorithm Enhancements, with the resulting hardware
reported in section 5.4). Here the divisor ``|z|`` varies, and the table entry
takes the place of the constant while ``k`` adjusts the shift. A bit-serial square root
would need six to eight pipeline stages at 1 GHz and is not used.

Because ``i`` truncates ``P'`` to 8 bits, ``G`` differs from ``L / |z|`` by at
most 0.39 % apart from rounding (at ``i = 64``), falling to 0.10 % at
``i = 255``. The bound is therefore met to within that error, and a bounded
antenna can exceed ``A`` by up to 0.39 %. The model has the same error because
it uses the same table.

As an example, take ``z = 3000 + 4000j`` (``|z| = 5000``) and ``L = 4000``.
Then ``P = 25,000,000``, ``k = 3``, ``i = 95``, ``R = 53650``,
``M = 214,600,000`` and ``G = 52393``, where the exact value is 52429. Clip
mode gives ``F = 13143`` and the error ``602 + 802j`` (exact ``600 + 800j``),
and bound mode gives ``2398 + 3198j`` (exact ``2400 + 3200j``).

One vector
----------

For antenna ``t`` and beam ``t`` one vector is processed as follows, with
``MACfwd`` and ``MACconj`` the two forms above::

   b1(t) = MACfwd(row t, x)      e1(t) = clip(b1(t), T)
   d1(t) = MACconj(col t, e1)    y1(t) = bound(sat16(x(t) - d1(t)), A)
   b2(t) = MACfwd(row t, y1)     e2(t) = clip(b2(t), T)
   d2(t) = MACconj(col t, e2)    y2(t) = bound(sat16(y1(t) - d2(t)), A)
   c(t)  = sat16(x(t) - y2(t))

With the reset values of ``T`` and ``A`` (65535) no beam is clipped and no
antenna is bounded, and with the reset filter coefficients (0) the filter
output is zero. Until you program them, the engine passes its input through
unchanged.

Filter and output
-----------------

Each tile keeps the history of its antenna's corrections over the launched
vectors, ``H[0..15]`` with burst bits ``B[0..15]``. ``H[0]`` belongs to the
newest launched vector ``n`` and ``H[k] = c(n - k)``. The vector served is
``m = n - 7`` at position 7. A mask ``v`` cuts the window at the first change
of the burst bit on either side of position 7::

   v[7] = 1
   v[k] = v[k+1] and (B[k] == B[k+1])      for k = 6 down to 0
   v[k] = v[k-1] and (B[k] == B[k-1])      for k = 8 up to 15

   acc  = sum over j = 0..7 of h(j) * ( v[j] H[j] + v[15-j] H[15-j] )
   f(n) = sat16(rnd(acc, 15))

The accumulator is exact, and 36 bits hold it. Every launched vector, a fill
vector included, shifts the history once, and a bubble does not. After a
compute reset the history holds zero corrections with burst bits 0. The output
for vector ``m`` is ``sat16(x(m) - f(m + 7))``, where ``f(m + 7)`` is the value
computed when the seventh launch after ``m`` is processed.

Stream rules
============

Input framing
-------------

An input vector is 8 beats, and beat ``k`` carries antennas ``2k`` and
``2k + 1``. The input stage counts accepted beats. A beat with
``s_axis_tlast`` before beat 7, or a beat 7 without it, drops the vector being
assembled, including that beat, and counts a framing error. The next beat
starts a new vector.

Slots and launches
------------------

The engine works in slots of 16 cycles on a free-running grid. At each slot
boundary the oldest complete vector is launched, unless it is the first
vector of a new burst that the hold below delays by one slot. If no vector is
complete, the slot carries a fill vector when the rules below call for one and
passes as a bubble otherwise. Launches stay on this grid because each tile shares its
clip unit between four operations and the gather registers hold their values
for one slot.

Bursts and the burst bit
------------------------

A burst ends in the 16th consecutive cycle with ``s_axis_tvalid`` low. A cycle
with ``s_axis_tvalid`` high and ``s_axis_tready`` low starts the count again,
so the engine's own backpressure never ends a burst. A vector that is partly
received when a burst ends is dropped and counted as a framing error.

Every vector carries a burst bit, decided when its first beat is accepted. It
is the bit of the last complete vector that was kept, inverted if a burst end
has occurred since that vector. After a compute reset the last bit is 0 and
no burst end is pending. The bit is not visible at the ports, and only its
changes affect the filter.

Fill vectors and bubbles
------------------------

Seven launches must follow each real vector before its output can be formed.
A slot without a complete vector carries a fill vector when all of the
following hold:

* the burst of the last real vector has ended,
* that vector has had fewer than seven launches after it,
* no vector of a later burst has launched since.

Otherwise the slot is a bubble. A fill vector has all data zero and the burst
bit of the vector launched before it. It gives a correction of exactly zero,
is not written to the delay line and is never sent out. The third condition
stops fills once the next burst has started, because a fill between two
vectors of that burst would shift its filter taps. The outputs of the ended
burst are then formed at the launches of the new burst.

A burst ends in the 16th idle cycle after its last beat. When that beat
completes a vector, the burst end comes no later than the first slot boundary
after the vector's launch, so the vector gets its first fill at that
boundary, even when it launched in the cycle of its last beat.

Once the first vector of a new burst has launched, an empty slot is a bubble.
A later vector of the new burst that misses its slot boundary would then delay
the launches that the old burst's tail still waits for. The sequencer
therefore holds the first vector of a new burst for one slot, and launches a
fill in its place, when all of the following hold at the boundary:

* the last real vector has had fewer than seven launches after it,
* the new vector's last beat came less than 10 cycles before.

Each burst is held at most once. A first vector launched 10 cycles or more
after its last beat leaves the next six vectors of its burst time to meet
their slot boundaries at 61.44 Msps (see Latency), so the old tail gets all of
its launches without a bubble.

Set tags
--------

A vector takes the tag of its matrix set when its first beat is accepted,
not at launch. The first vector whose first beat is accepted in or after the
cycle of a slot strobe takes the new set. A strobe in the same cycle as a
first beat therefore applies to that vector. The tag and the burst bit travel with the
vector on ``bc_x_set`` and ``bc_x_burst``, and each read port of the
register file uses the tag of the vector that it is serving.

Input ready
-----------

``s_axis_tready`` is low while the compute domain is in reset and while the
input buffer has no space. At a vector boundary, when no beat of a new vector
has been accepted yet, it is also low while the stream is closed (see Matrix
sets, loads and strobes).

Output
------

``m_axis`` uses the input's packing and sets ``m_axis_tlast`` on beat 7. The
output stage has a buffer for one vector beyond the vector that it is
sending. A vector counts as sent once its last beat is in the output register,
so while that beat waits the stage keeps two more vectors. The stage decides
on a result four cycles before its first beat can appear on ``m_axis_tdata``.
If the buffer is still full then, the new vector is dropped whole, the sticky
overflow bit is set and the overflow counter counts. The latency bound holds
only while you keep ``m_axis_tready`` up with the stream.

Matrix sets, loads and strobes
==============================

Each tile holds ``MATRIX_SETS`` matrix sets (2, allowed 1 to 3), each
one row and one column of 16 entries of 20 bits. You write matrices into the
matrix store, copy a store set into a tile set with LOAD, and switch between
tile sets with ARM and a slot strobe. The command encodings
and the store layout are given in *Hoatzin-CFR interface*.

Matrix store and loads
----------------------

The store is five ``fakeram_256x64`` macros read together as one 320-bit word
of 16 entries. It holds 16 store sets of 16 addresses. Address ``16 S + j``
holds the wrapped diagonal ``j`` of store set ``S``, in which lane ``c`` (bits
``20c + 19`` to ``20c``) holds ``W[(c + j) mod 16][c]``.

``LOAD(S, r)`` copies store set ``S`` into tile set ``r`` of all tiles in 32
cycles, with one write into each tile per cycle:

* In cycle ``j`` (0 to 15) the loader reads address ``16 S + j`` and writes lane
  ``c`` to tile ``c`` as its column entry ``(c + j) mod 16``.
* In cycle ``16 + j`` it reads the same address again, rotates the word by
  ``j`` and writes ``W[t][(t - j) mod 16]`` to tile ``t`` as its row entry
  ``(t - j) mod 16``.

A row-ordered store could not feed one write port per tile in this way.
Because each word is read twice, 16 cycles apart, a host write to the store
set of a load is held until the load's last read of that set.

Loaded flags and the active set
-------------------------------

Each tile set ``r`` has a loaded flag. ``LOAD(S, r)`` clears ``loaded[r]`` when
the command is accepted. The copy then waits while any vector between the
input stage and the end of phase 4 carries tag ``r``, runs, and sets
``loaded[r]`` at its last write. With no vector of tag ``r`` in flight and no
host store access in between, a slot strobe 40 cycles or more after the
AXI4-Lite slave accepts the LOAD finds set ``r`` loaded.

The stream is open when a set is active and its loaded flag is set. While it
is closed, no new vector is accepted, so a load into the active set closes the
stream at the next vector boundary until the load completes. Vectors already
accepted run on. After a compute reset no set is active and all loaded flags
are clear. The first load that completes after a compute reset also makes its
set active.

Strobes
-------

``ARM(r)`` names the set for the next strobe. At a strobe, a set that is
armed, loaded and not being loaded becomes active, and the arm is cleared. Otherwise
the active set stays, the arm stays, and the sticky
``strobe_ignored`` bit is set. This covers a strobe with nothing armed and a
strobe during a load of the armed set. A strobe switches sets between two
vectors without a gap, and a vector never mixes sets between its forward and
back projections.

With ``MATRIX_SETS = 1`` a new matrix can only be loaded into the active set.
The stream then stays closed until all vectors in flight have left phase 4
and the copy has ended, which is about 10 slots in this pipeline against the
two vectors that the requirements allow.

Thresholds and filter
---------------------

``THRESHOLD``, ``BOUND`` and ``FILTER_k`` live in the AXI4-Lite domain. Their
applied copies in the tiles are written by the loader at the addresses 96
(``T``), 97 (``A``) and 104 to 111 (``h(0)`` to ``h(7)``) of each tile's load
bus. The loader copies them on an APPLY command and after each compute reset,
before the stream can open. A register write alone changes no applied copy,
and you must follow it with APPLY.

The loader takes all ten values into registers of its own in one cycle, the
cycle in which it accepts the APPLY or the last cycle of the compute reset,
and writes the tiles from those over the next ten cycles. An AXI4-Lite reset
or a register write during the copy therefore cannot leave a mix of old and
new values in the tiles.

Pipeline and slot schedule
==========================

Phases
------

=====  =========  =============================================  ===============
Phase  Bus in     Work in tile ``t``                             Gathered result
=====  =========  =============================================  ===============
1      ``bc_x``   ``b1(t)`` with row ``t``, clip                 ``e1(t)``
2      ``bc_e1``  ``d1(t)`` with column ``t``, subtract, bound   ``y1(t)``
3      ``bc_y1``  ``b2(t)`` with row ``t``, clip                 ``e2(t)``
4      ``bc_e2``  ``d2(t)`` with column ``t``, subtract, bound,  ``f(t)``
                  correction, filter
=====  =========  =============================================  ===============

Each phase streams one element per cycle for 16 cycles into its own complex
multiply-accumulator. At full rate all multiply-accumulators and broadcast
buses are busy in each cycle. Between phases the top samples tile
``j``'s gather output in the ``j``-th cycle of the gather window and
broadcasts the value back as element ``j`` of the next bus.

Register file reads
-------------------

Port 0 serves phase 1, port 1 phase 2, port 2 phase 3 and port 3 phase 4.
Ports 0 and 2 read only row entries and ports 1 and 3 only column entries, so
each read tree selects one of ``16 MATRIX_SETS`` entries of 20 bits (32 at two
sets) over its half of the 1,280 flops. A read address registered in one cycle
delivers its entry into the multiplier's operand register at the next edge,
with no pipeline stage in the tree.

Bus schedule
------------

The tile's schedule constants are in the package ``cfr_pkg``. Each
``TILE_GA_*`` constant counts from the cycle in which element 0 of a bus is at
the tile's ports to the first cycle in which the matching gather output shows
the result. ``TOP_TURN`` is the top's turnaround, so element ``j`` of the next
bus is at the tile's ports ``TOP_TURN`` cycles after the top sampled tile
``j``. The package sets ``TILE_GA_E1 = 32``, ``TILE_GA_Y1 = 33``,
``TILE_GA_E2 = 32``, ``TILE_GA_CORR = 44`` and ``TOP_TURN = 4``.

The table gives the events of one vector as they follow from the tile's RTL,
and they agree with the package. Cycle 0 is the cycle in which element 0 of
``bc_x`` is at the tile's ports, two cycles after the launch, and the slot
cycle is the cycle modulo 16.

=====  ==================================================  =====  ==========
Phase  Event                                               Cycle  Slot cycle
=====  ==================================================  =====  ==========
1      element 0 of ``bc_x`` at the tile's ports           0      0
1      ``b1(t)`` enters the clip unit, clip mode           21     5
1      ``ga_e1`` shows ``e1(t)``                           32     0
2      element 0 of ``bc_e1`` at the tile's ports          36     4
2      ``x(t) - d1(t)`` enters the clip unit, bound mode   58     10
2      ``ga_y1`` shows ``y1(t)``                           69     5
3      element 0 of ``bc_y1`` at the tile's ports          73     9
3      ``b2(t)`` enters the clip unit, clip mode           94     14
3      ``ga_e2`` shows ``e2(t)``                           105    9
4      element 0 of ``bc_e2`` at the tile's ports          109    13
4      ``y1(t) - d2(t)`` enters the clip unit, bound mode  131    3
4      ``c(t)`` enters the filter                          142    14
4      ``ga_corr`` shows ``f(t)``                          153    9
=====  ==================================================  =====  ==========

In every phase the multiply-accumulator's result follows element 0 at the
tile's ports by 21 cycles. These are the tile's edge register, the operand
register, the register of the carry-save product rows, the sum of those rows,
16 cycles of accumulation and the rounding register. Adding the rows in a stage
of their own ahead of the accumulator is one stage more than planned, and it
costs 4 cycles over the four phases (see Latency). In phases 2 and 4 the
subtraction takes one more stage before the clip unit. The clip unit takes 10
cycles, and the gather register adds one before the result is at the port.

The four clip unit operations of one vector must enter the clip unit on four
different cycles of the slot, because at full rate the unit takes one
operation of each of four vectors in every slot. They enter in slot cycles 5,
10, 14 and 3. The tile asserts that no two operations request the unit in the
same cycle.

Clip unit stages
----------------

The clip unit has 10 stages from ``in_valid`` to ``out_valid``, which is
``CLIP_LATENCY`` in the package. The 16-bit multiplies are split into byte
products, each registered before it is summed.

=====  ===============================================  ===============================  ===============
Stage  Work                                             Result                           Width
=====  ===============================================  ===============================  ===============
1      byte products of the squares of ``z`` and ``L``  six products for ``z``,          16 bits each
                                                        three for ``L``
2      sum of the byte products                         ``P = z_I^2 + z_Q^2``, ``L2``    32 bits each
3      compare, count leading zero                      ``over``, ``k``, ``i`` (top      1, 4 and 8 bits
       bit pairs, normalize                             byte of ``P << 2k``)
4      table read                                       ``R = RSQRT[i]``                 16 bits
5      limit bytes times the entry                      ``L[15:8] * R``, ``L[7:0] * R``  24 bits each
6      sum of the two                                   ``M = L * R``                    32 bits
7      undo the normalization                           ``(2M) >> (15 - k)``, clamped    17 bits
                                                        so that ``G <= 65535``
8      round to ``G``, select the factor                ``F``                            17 bits
9      byte products of ``z`` and ``F``                 four products                    26 bits each
10     sum with rounding, output register               output I and Q                   16 bits each
=====  ===============================================  ===============================  ===============

In stage 8 the factor is ``G`` in bound mode and ``65536 - G`` in clip mode
when ``over`` is set, and otherwise 65536 in bound mode and 0 in clip mode.
The rounded product never exceeds ``|z|``, so stage 10 needs no saturation.

The unit reads the limit twice, in stage 1 for ``L2`` and in stage 5 for
``M``. A new threshold or bound therefore applies in full to an operation
that enters in the cycle of the change or later, and an operation that
entered up to four cycles before can use the old value in one stage and the
new value in the other.

Latency
=======

Latency is at most 320 cycles from an input beat to the output beat of the
same sample, while the input arrives at 61.44 Msps or faster, at the end of a
burst too, and the downstream is ready. At 61.44 Msps or faster means that in
a burst the first beats of vectors ``m`` and ``m + j`` are at most
``ceil(16.276 j)`` cycles apart (16.276 cycles is one vector at 61.44 Msps),
and that the eighth beat of a vector comes at most 15 cycles after its first. The input beats of a
vector can come back to back, while the output beats leave every second
cycle, so the count is made for the first and for the last beat of a vector.

The output of vector ``m`` waits for ``f(m + 7)``. Its first output beat
leaves a fixed 158 cycles after the launch of ``m + 7``, and its last 14
cycles later. The input side runs from the counted beat of ``m`` to the launch
of ``m + 7``.

==================================================  =====  =====  ===================
Part                                                First  Last   Source
==================================================  =====  =====  ===================
counted beat of ``m`` to the first beat of ``m``    0      -7     input pacing
seven further vectors, first beat to first beat     114    114    input pacing
8 beats of ``m + 7``                                15     15     input pacing
eighth beat of ``m + 7`` to its launch              15     15     RTL, at most
launch to the tile's ports, 2 register stages       2      2      RTL
four phases of 16 elements, multiply and round      84     84     RTL
four clip operations of 10 stages                   40     40     RTL
three gather registers and turnarounds              15     15     RTL
two subtractions and the correction                 3      3      RTL
filter, serial over 8 tap pairs                     10     10     RTL
gather register of ``ga_corr``                      1      1      RTL
column foot of ``f``, combine, output register      3      3      RTL
first to last output beat                           0      14     RTL
total                                               302    309    counted
==================================================  =====  =====  ===================

A vector that is the oldest complete one when its eighth beat is accepted
waits 0 to 15 cycles for the slot boundary, and is launched in the cycle of
that beat if it is a launch cycle. A vector that queues behind another waits
longer, but its first beat was then accepted no earlier than the launch of the
vector two ahead of it, which holds the same input buffer, so the totals
stand. The launch reaches
the tile's ports through the input stage's register and the column foot
register. Each of the three turnarounds takes the tile's gather register and
``TOP_TURN``, 5 cycles in all. After ``ga_corr`` shows ``f`` for tile 0, the
column foot register, the combine straight from the column foot and the output
register take 3 cycles.

Fill vectors stand in for the seven further vectors at the end of a burst.
They launch one a slot from the first boundary after the last vector's
launch, so the last vectors of a burst leave within the same totals. A restart
adds no slot to the old burst's tail, because the hold (see Fill vectors and
bubbles) keeps bubbles out of the launches that it waits for. The count holds
for bursts of complete vectors. A partial vector that a burst end drops keeps
the burst open for the idle count after its beats, so the tails in flight can
wait one slot more, 16 cycles, which can take them past the bound.

The hold delays the new burst instead. Its first vector then launches at most
25 cycles after its last beat, and the launches of the burst follow one a
slot. The worst case is the last beat of the second vector of a held burst
whose beats all come back to back, at 8 cycles a vector:

==================================================  ======  ==============
Part                                                Cycles  Source
==================================================  ======  ==============
last beat of the held vector to its slot boundary   9       hold rule
the held slot                                       16      hold rule
launch of the held vector to that of vector 1 + 7   128     slot grid
launch to the first output beat                     158     RTL
first to last output beat                           14      RTL
last beat of the held vector to the counted beat    -8      input, at most
worst case                                          317     counted
bound                                               320     requirement
==================================================  ======  ==============

Vector 1 is the second vector of the held burst. The held vector itself
counts at most 316 cycles, at its seventh beat when its first seven beats come
back to back and its eighth 9 cycles later. Later vectors of a held burst
count at most 309 cycles, like the vectors of any burst, because at full rate
each waits for the input buffer of the vector two ahead of it. Measured on the
RTL, the bench's ``FIGURE latency_cycles`` reads 307 cycles (function-4),
with the input paced at 61.44 Msps and with burst ends and restarts, and the
largest latency of any beat in the bench is 317 cycles, in ``test=bursts``.
``test=latency`` ends with two schedules of close restarts at 61.44 Msps,
placed on the slot grid, which reach 305 and 300 cycles.

Latency counts from the cycle in which a beat is accepted. A held vector
keeps its input buffer one slot longer, so at full rate, and in places at
61.44 Msps, ``s_axis_tready`` can then stay low for a few cycles. In
these schedules one beat waited 4 cycles, and counted from the cycle in which
it was offered its latency stays within 305 cycles.

The SRAM input registers leave the table unchanged (see SRAM interfaces). The
delay line's read request is issued one cycle earlier, which is exactly the
cycle that the input register adds, so the delayed vector reaches the combine
in the same cycle as before. The matrix store is not on the stream's path.

A stage added in a multiply-accumulator or in the clip unit costs four cycles
and one in a turnaround costs three, so no stage fits in the counted reserve.
If timing closure needs one, the input stage must start ``bc_x`` before the
eighth beat has arrived, which saves up to 14 cycles.

Tile
====

The tile's planned size is about 49,500 cells at ``MATRIX_SETS`` = 2. This is
the count of its first synthesis (tile-synth-1), 49,462 cells of 6,274 um²
with 5,313 flops, before scan insertion, tap cells and repair. The first
estimate was 28,000 cells, and it was replaced by the count because the
estimate for the clip unit, the filter and the control was far too low.

============================  ==============  ===============  =====
Unit                          First estimate  First synthesis  Flops
============================  ==============  ===============  =====
coefficient register file     7,000           6,185            1,392
four multiply-accumulators    16,000          20,216           1,196
clip unit                     part of 5,000   10,433           781
filter                        part of 5,000   7,420            808
control and sample retention  part of 5,000   4,869            972
edge registers                \-              339              164
tile total                    28,000          49,462           5,313
============================  ==============  ===============  =====

The register file is 815 cells under its estimate and is not what makes the
tile large. The clip unit, the filter and the control take 22,722 cells
against 5,000. The clip unit holds the squared magnitudes, the reciprocal
square root table, the scale multiplies and 781 pipeline flops, and the
filter holds sixteen vectors of correction history. Both split every 16-bit
multiply into registered byte products to meet 1.0 GHz at SS, fifteen of them
in the clip unit and four in the filter. The multiply-accumulators are 4,216
cells over their estimate. The function is the one specified here, and no
logic was added or removed to move the count.

``MATRIX_SETS`` stays at 2. One set would save about 3,100 cells (half the
register file) and leave the tile at about 46,000, and it would stall the
stream for about ten slots at every set change. Three sets would add about
3,100 cells. The size depends little on ``MATRIX_SETS``, and no allowed value
comes near the first estimate.

The retention logic holds ``x(t)`` until phase 2 needs it and ``y1(t)`` until
phase 4. Every tile port is registered at the tile's edge except ``clk``, the
scan ports and the static ``tile_id``. The ports and the load address map are
listed in *Hoatzin-CFR interface*.

Top
===

The top contains these units:

* the input stage, which unpacks ``s_axis`` beats, assembles a vector of 512
  bits, tags it and drives ``bc_x``,
* the slot sequencer with the launch and fill rules,
* the bus pipelines, with one register stage at the foot of each tile column
  for each broadcast and gather bus, and the turnaround that gathers ``e1``,
  ``y1`` and ``e2`` and broadcasts them again,
* the matrix store, its loader and the set control,
* the delay line,
* the output stage, which gathers ``f``, subtracts it from the delayed vector
  and drives ``m_axis``,
* the AXI4-Lite registers and the command crossing,
* the reset synchronizers.

The top's own logic is planned at about 26,700 cells, the count of the placed
top (top-place-2). The first estimate was 13,500 cells.

==========================================  ======  =====
Unit                                        Cells   Flops
==========================================  ======  =====
input stage                                 4,270   1,083
slot sequencer                              336     62
bus pipelines, four columns                 6,960   1,504
turnarounds, three                          1,233   198
delay line                                  65      12
output stage                                6,496   1,104
AXI4-Lite registers and crossing            1,403   290
loader and rotator                          5,639   445
counters, set control, reset synchronizers  299     47
top total                                   26,701  4,745
==========================================  ======  =====

The 512-bit vector buffers of the input and output stages and the column foot
registers of every broadcast and gather bus take most of the cells, 17,726 of
them in the input stage, the output stage and the bus pipelines. The SRAM
input registers (see SRAM interfaces) are not in this count. They add 898
flops, one for each SRAM input pin. Without fill and tap cells the routed
block has 844,357 cells, 45,045 of them the top's own (top-route-12) and
49,957 in each tile (tile-route-4). The first estimates gave about 461,000
(16 tiles of 28,000 and a top of 13,500).

The delay line is two ``fakeram7_64x256`` macros that together hold one
512-bit vector per word. The output stage writes each real vector as it passes
on ``bc_x`` and reads it back when ``f`` for it is gathered, one write and one
read per slot on the single port. A vector stays for its seven further
launches and about ten slots of processing, which keeps about 19 of the 64
words in use.

SRAM interfaces
===============

Input registers
---------------

Every SRAM wrapper registers the inputs of its macro, and the placement script
puts these flops beside the macro's pin edge. ``cfr_delay_ram`` does this for
each ``fakeram7_64x256`` of the delay line, and ``cfr_store_ram`` for each
``fakeram_256x64`` of the matrix store. The macro's clock pin is taken from an
earlier point of the clock tree than the registers (see Early SRAM clock), so
the inputs meet hold without delay cells.

=============  ================================  ================  ===========
Macro pin      Reset of its input register       Delay line macro  Store macro
=============  ================================  ================  ===========
``ce_in``      synchronous compute reset, to 0   1                 1
``we_in``      synchronous compute reset, to 0   1                 1
``addr_in``    none                              6                 8
``wd_in``      none                              256               64
=============  ================================  ================  ===========

The last two columns count the flops of one macro. The two delay line macros
take 528 input flops and the five store macros 370, 898 in all. The enables
take the synchronous compute reset of the top's reset pipeline and never an
asynchronous clear. A write held in the input register therefore still lands
when a compute reset follows, because the macro samples it at its early edge
before the register clears. An asynchronous clear could drop the write enable
inside the macro's hold window. Address and write data need no reset, because
the macro ignores them while its chip enable is low.

Delay line
----------

The slot sequencer counts the cycles of a slot from 0 at the launch. It
issues the delay line's write request in cycle 1 of the slot and its read
request in cycle 9, and each reaches the macro through the input register one
cycle later. The read request was in cycle 10 before the input registers were
added, so the delayed vector still reaches the combine in the same cycle. This
works because the read address is a counter and is known a cycle early. The
write lands one cycle later than before, hundreds of cycles before the vector
is read, and the two requests never meet on the single port.

Matrix store
------------

The loader's single arbiter grants one store access per cycle, to the host or
to a copy's read, ahead of the input registers, and the registers pass the
accesses on in the order granted. The rules for a host write followed by a
load and for a host write during a load (see *Hoatzin-CFR interface*,
Requests that meet) therefore hold exactly as specified.

The read data arrives one cycle later than without the input register, and
the loader's read pipeline has one more stage to match. A copy's last write,
which sets ``loaded[r]``, and the end of a host read of the store each come
one compute cycle later. A copy still reads and writes once per cycle for 32
cycles, unless a host access takes a turn. An APPLY waits while a copy's read
is still in the added stage, because the APPLY and the copy share the tiles'
load bus.

Early SRAM clock
----------------

The lead is the clock arrival at a macro's input registers, and at the
registers that take its read data, less the arrival at the macro's clock pin.
It must be long enough for the hold of the macro's inputs, which its input
registers launch after the macro's edge, and short enough for the hold of the
read data, which the macro launches early.

The SRAM views are typical-only. Their setup and hold of 50 ps are taken as
55 ps, and their clock-to-output of 218 ps as 196.2 ps early and 239.8 ps
late, which is the 10% derate that the SDC gives their delays. The flops take
the 5% derate of sign-off. The flow reads the one typical view at every
corner, so the SRAM's clock-to-output is the same at SS and FF, but the lead,
which is made of clock buffers, is about 1.7 times longer at SS than at FF
(see the measured leads below). The hold of the read data at SS therefore
sets the upper bound. These figures are read from the Liberty files that the
flow uses:

=======================================  =====  ==============================================
Figure                                   ps     Cell, corner and table point
=======================================  =====  ==============================================
SRAM setup and hold, every input         50     both SRAM views, every point
SRAM clock-to-output                     218    both SRAM views, every point
input register clock-to-output, FF       26.8   SDFHx1 LVT, QN fall, 5 ps clock slew, 0.72 fF
input register clock-to-output, SS       145.5  SDFHx2 RVT, QN fall, 40 ps clock slew, 5.76 fF
read data register hold, FF              9.4    SDFHx2 RVT, D fall, 5 ps clock slew, 40 ps
                                                data slew
read data register hold, SS              15.1   SDFHx1 RVT, D fall, 5 ps clock slew, 40 ps
                                                data slew
=======================================  =====  ==============================================

Each flop figure is taken over SDFHx1 and SDFHx2 in LVT and RVT, the least for
the clock-to-output at FF and the largest for the others. The clock-to-output
at FF is the least in its table, at a load well under the 5 fF of one SRAM
pin, so the lower bound is safe. The clock-to-output at SS is read at 5.76 fF,
the first load point above one SRAM pin. The holds are the largest at clock
and data slews up to 40 ps, which the SRAM's outputs keep below up to a load
of about 75 fF. The hold tables reach 27.0 ps at FF and 58.7 ps at SS only at
a data slew of 320 ps.

========================  ======  ==========================  ==================================
Check                     Corner  Lead                        Derivation
========================  ======  ==========================  ==================================
hold at the SRAM inputs   FF      at least 39.5 ps            55 + 10 - 0.95 x 26.8
hold of the read data     FF      at most 176.8 ps            0.90 x 218 - 10 - 9.4
hold of the read data     SS      at most 171.1 ps at SS,     (0.90 x 218 - 10 - 15.1) / 1.7
                                  100.6 ps at FF
setup at the SRAM inputs  SS      at most 762 ps at SS        1000 - 30 - 55 - 1.05 x 145.5
========================  ======  ==========================  ==================================

The 10 ps is the hold uncertainty and the 30 ps the setup uncertainty. The
lead must therefore lie between 39.5 and 100.6 ps at FF. The clock tree
stage feeds each macro's clock pin from the first level of the tree, counted
up from its input registers' leaf net, that gives a lead of at least 60 ps at
FF, so that the lead lands in the middle of the window. The read data's setup
gains the lead and needs no bound. The window leaves out the 5% derate of the
clock paths that the macro and its registers do not share, which takes a few
picoseconds off each end, and the flow's timing includes it.

On the global route of top-route-7, whose clock trees the final database
keeps, the leads are 60.8 to 72.0 ps at FF and 109.2 to 123.2 ps at SS, all
inside the window.

Clocks, resets and modes
========================

Clocks
------

``clk`` is the compute clock at 1.0 GHz and ``axil_clk`` the AXI4-Lite clock
at 500 MHz. The SoC derives both from one source with their rising edges
aligned, so every rising edge of ``axil_clk`` is a rising edge of ``clk``.
Paths between the two are timed as synchronous and need no synchronizer.

A command pulse crosses as a toggle because neither side knows the other's
phase. Both ends of each toggle are cleared while either reset is asserted,
because a toggle cleared on one side alone would read as a new command on the
other. Each toggle detector is masked directly by the other domain's
synchronized reset, which is a timed synchronous path. Each domain also takes
the other's synchronized reset through one register, and uses that copy only
to clear its own toggle ends. Without the direct mask, a compute reset could
produce a false completion in the AXI4-Lite domain at one of the two clock
phases at which it can be asserted.

Resets
------

``rst_n`` and ``axil_rst_n`` are asynchronous and active low at the ports. Each
is synchronized in its own domain by ``cfr_reset_sync``, whose flops assert
and release the reset synchronously. The tiles take ``rst_n`` from the top's
reset pipeline as a synchronous reset. No port accepts a transfer while the
logic behind it is in reset.

A compute reset alone does the following:

* discards the vectors in flight and clears the filter histories,
* holds ``s_axis_tready`` and ``m_axis_tvalid`` low, which cuts short an output
  vector that is being sent,
* keeps the contents of all SRAMs,
* clears all loaded flags, the active set and the arm,
* clears the sticky status bits, the counters and ``STORE_RDATA0`` and
  ``STORE_RDATA1``,
* ignores ``slot_strobe``,
* completes each command that it finds in progress, or that is issued while
  it lasts, with ``SLVERR``.

After it ends, the loader rewrites the thresholds and the filter coefficients
into all tiles, with the AXI4-Lite register values of the reset's last cycle,
and the stream stays closed until a load has completed. The read-write
AXI4-Lite registers keep their values.

An AXI4-Lite reset alone returns the read-write AXI4-Lite registers to their
reset values and holds the AXI4-Lite ready and valid outputs low. The STATUS
fields, the counters and ``STORE_RDATA0`` and ``STORE_RDATA1`` belong to the
compute domain and keep their values. The stream runs on with the applied
copies in the tiles. Neither reset creates or repeats a command on the other
side.

Modes
-----

=========  =======  ============  ===========  =============
Mode       ``clk``  ``axil_clk``  ``scan_en``  ``test_mode``
=========  =======  ============  ===========  =============
``func``   1.0 GHz  500 MHz       0            0
``shift``  100 MHz  100 MHz       1            1
=========  =======  ============  ===========  =============

In ``shift`` the scan ports are timed.

Floorplan
=========

Tile floorplan
--------------

The tile is square at 52% utilization. The first synthesis gives 6,274 um² of
cells (tile-synth-1), so the core needs 12,065 um², or 109.8 um on a side. The
floorplan rounds the side up to 407 rows of 0.27 um, which is 109.89 um and
puts the synthesized cells at 52.0% of the core. A margin of 1.08 um (four
rows) on each side makes the die 112.05 um square. After scan insertion, tap
cells and timing repair the placed cells fill 55.0% of the core
(tile-place-1).

The register file was planned for the middle of the tile, with the four
multiply-accumulators around it and their operand registers at its boundary.
The placer puts it on the west side instead, and no fence is used because
every read port keeps far more slack there than the tile's worst path on the
routed tile (see Port budgets). The clip unit, the filter and the edge
registers lie in the band along the pin edge.
Each read port's first mux level sits beside its group of entries, so only the
narrower outputs cross the array.

All pins are on the south edge on M5, facing the spine, with ``clk`` at the
middle of that edge. The tile has 303 signal pins (four broadcast buses of 33
bits plus the 3 tag bits of ``bc_x``, four gather buses of 32 bits, the 28-bit
load bus, ``clk``, ``rst_n``, the 4-bit ``tile_id`` and 6 test pins). The edge
has 2,334 M5 tracks at the 0.048 um pitch. The pins are placed on every sixth
track, 161 west and 141 east of ``clk``, and span 87 um of the 112 um edge.

The tile routes on M1 to M5. Its power grid uses the M1 and M2 rails with M4
and M5 straps, and its supply pins are on M5.

Top floorplan
-------------

The top is a 4 by 4 array of tiles over a spine along the south edge. All
tiles have the same orientation, and no channel between tiles is wider
than 10 um. Tile ``T(4 row + column)`` sits in row ``row`` and column ``column``,
counted from the south-west corner. The lowest row stands directly on the
spine, whose top band holds the bus registers at the foot of each column.

::

   +--------------------------------------------------+  north
   |  T12        T13        T14        T15            |
   |  T8         T9         T10        T11            |
   |  T4         T5         T6         T7             |
   |  T0         T1         T2         T3             |
   |==================================================|
   | input stage | turnaround, AXI4-Lite | delay line |
   |             | store, loader         | and output |
   +--------------------------------------------------+  south
     s_axis on the west edge, m_axis on the east edge,
     clocks, AXI4-Lite, strobe and test on the south edge

The die size follows from the tile and from the tallest SRAM:

============  =======  ==========================================================
Dimension     um       Derivation
============  =======  ==========================================================
column pitch  121.824  a tile and a 9.774 um channel, in whole steps of 0.432 um,
                       the common grid of the sites and the M5 tracks, so that
                       each tile's pins land on the top's tracks
array width   477.5    3 column pitches and a tile
die width     487.9    array and a 5.184 um margin on either side
spine height  66.96    2.16 core margin, 46.8 of ``fakeram7_64x256``, a 2 um
                       halo and a 16 um band for the column feet, in steps of
                       2.16
array height  478.2    4 tiles of 112.05 and 3 channels of 10
die height    550.5    66.96 + 478.2 + 5.184, rounded up to whole rows of 0.27
============  =======  ==========================================================

Every routed top, from top-route-2 to the final top-route-12, has this die.
The earlier top-place-2 placed the columns 122.05 um apart, on a die of
488.6 by 550.5 um.

The spine is 487.9 by 67.0 um (about 32,700 um²). Its SRAMs take 6,623 um²
(``fakeram_256x64`` is 16.72 by 42.0 um and ``fakeram7_64x256`` 33.25 by
46.8 um), and the top's 38,736 placed cells take 6,530 um² with the buffers in
the channels (top-place-2). The spine's height is therefore set by the delay
line macros and the foot band and its width by the array, not by its cell
area.

The spine carries the input stage at its west end next to the ``s_axis`` pins,
the matrix store, loader, turnaround and AXI4-Lite registers in the middle
under the south pins, and the delay line and output stage at its east end
next to the ``m_axis`` pins. Each SRAM has its signal pins on one M4 edge.
The macros are placed in R0 or MY orientation only, so their M4 supply rails
stay horizontal, and each faces its pins towards the logic that uses it. The
five store macros stand on both sides of the loader, mirrored on the west
side, and the delay line macros face the output stage.

Each SRAM's input registers are placed beside its pin edge (see SRAM
interfaces), so the SRAM pins need no hold buffers. The hold buffers that
the first routed tops put in front of the macros, and those that the final
top still needs in the delay line's channel, are counted in *Hoatzin-CFR
design review*, C5.

A tile column is reached from its foot in the spine on M7 over the lower
tiles, and drops to the pins in the channel below each tile. Over a tile of
the lowest row the column carries the four broadcast buses (135 bits),
``rst_n``, ``scan_en`` and ``test_mode`` once and, for each of the three tiles
above, its gather, load and scan wires (160 each). That is 618 wires on the
1,750 M7 tracks over the tile. The north row's pins are 366.2 um above the
spine (3 rows of 112.05 um and 3 channels of 10 um), so the longest column bus
runs about 370 um from its column foot register to the pins of tiles 12 to 15.
The tile's port budget allows up to 400 um of wire (see Port budgets). The
placed top has no failing setup path between the column feet and the tiles
(top-place-2). On the final routed top the flat timing meets setup on every
column bus at SS (top-route-12). The tile's timing views of release 1.0.1
read setup on the paths out of a tile up to 16 ps better, and hold at its
input pins up to 10 ps better, than the flat netlist does (top-route-7),
and that top kept 20 ps and 12 ps of margin there. The flow's tile views
now carry the OCV derates and read at most 0.5 ps better than flat timing
(top-hold-1), and the final top closes on them with no such margin: flat
timing and sign-off read the same worst setup and hold slack of the block,
+2.7 ps and +3.5 ps (top-route-12).

The top routes on M1 to M7. It uses M6 and M7 over the tiles for its buses,
its clock and its power straps, ties its grid into the tiles' M5 straps and
into an M5 grid over each SRAM, and takes its supply from above on its M7
straps.

Clock tree and timing budgets
=============================

Clock tree
----------

``clk`` enters at the middle of the south edge. A trunk runs north through the
channel between columns 1 and 2 to the center of the array, and a designed
H-tree on M6 and M7 reaches the 16 tile clock pins at equal lengths. On the
built floorplan (see Top floorplan) the trunk runs 246.5 um from the port to
the center. Each H-tree path then runs one and a half column pitches across
and one and a half row pitches of 122.05 um along the columns, 365.8 um in
all, to a leaf buffer 3.5 um below its pin. Each tile pin is therefore about
616 um of wire from the port.

The spine's flops and SRAMs are clocked from a short branch of their own,
with one buffer beside the port and one at the middle of the spine, 50 um to
the north. The spine's tree below it has seven levels over 5,360 registers
and takes about 330 to 390 ps at SS by itself (top-route-7), about as long
as the path from the port to a tile pin. A branch as long as the tiles' path
would put every spine register after the tiles. The branch is balanced to
the tiles at SS by buffers at its root, and the spine's leaf nets are padded
to one arrival, both judged on a global route. Each SRAM's clock pin is
taken from an earlier point of the spine's tree than the registers around it
(see SRAM interfaces). ``axil_clk`` has a small tree balanced to the arrival
of ``clk`` at the spine.

The short branch tracks the tiles less closely across corners than a copy
of their path would, because the spine's path is made mostly of buffers and
the tiles' path holds more wire.

The clock tree stage builds and balances the trees on an incremental global
route of the clock nets, and checks them on a full route, in this order:

1. The tree builder makes the spine's and the host's trees below their
   roots. Each clock gate is then hung on the tree net within 150 um
   (80 um for the host's) that brings its registers nearest the ungated
   registers' mean, with delay buffers after it for the rest. Clock
   buffers that the moves leave without a load are removed. Every host
   register sits behind a gate, so the host tree's own buffers are among
   them.
2. The leaf nets are padded to one arrival. The target is the 95th
   percentile of the leaf nets' mean arrivals at SS. A clock gate or a leaf
   net whose registers stay after it is driven from a level nearer the root,
   a level at a time while that brings them earlier, and padding that such
   a move leaves without a load is removed. The delay that every leaf net
   behind a gate shares is moved ahead of the gate. A buffer there is driven
   by a slower ramp than on a leaf, so where a gate's registers come out
   more than 12 ps later than before, the buffer next to the gate is taken
   back.
3. Slow leaves are split. A leaf net with a register clock pin over 50 ps of
   slew at TT gets a second buffer of the leaf driver's master at the centre
   of its far sinks. The sign-off's clock slew limit is 60 ps at TT, and the
   other 10 ps are left for the routed wires.
4. The roots are balanced. The spine's mean arrival goes to the tiles' mean
   at SS unless its latest register would then pass 575 ps, which leaves
   15 ps of the 590 ps limit for the routed wires. The host's root follows
   the spine, and the H-tree's root is delayed when the spine cannot come
   down to the tiles.
5. Each SRAM's clock pin gets its tap (see Early SRAM clock). The tap's
   buffer stands beside the driver of the tree net that it taps, so that the
   long wire to the macro hangs on the tap and not on the tree.
6. Gated groups are balanced. A clock gate whose registers arrive more than
   10 ps before the ungated registers at SS gets delay buffers ahead of it,
   one at a time, each measured before the next. A buffer goes in only
   where it gains more than it overshoots and keeps the gate's latest
   register within 575 ps. The first buffer counts as 30 ps against the gap
   and 50 ps against that bound, because buffers ahead of a gate gave 26 to
   77 ps each in top-rebuild-1.
7. Each scan chain's top flops are regrouped by leaf net (see Design for
   test).
8. The trees are routed again in full, as the global route stage routes
   them. The incremental routes let overflow through, so beside the delay
   line they came out up to 33 ps shorter than the full route in
   top-rebuild-1. A spine leaf net with a register past 578 ps at SS on the
   full route is split as in step 3, and the full route is run again, up to
   three times. Each split buffer loads the leaf's parent net, so the splits
   move the latest register by a few ps either way and need not converge.

The clock tree stage repairs setup but not hold. Hold is repaired at global route, at
FF, on the route's own parasitics, once on the incremental route after the
repairs and once on the full route. A register pin with less than 10 ps of
hold slack at FF gets a delay cell, and the pins of one net share one cell.
The 10 ps cover the change from global route to extracted wires. The cell
is the smallest of ``BUFx2``, ``HB2xp67``, ``HB3xp67`` and ``HB4xp67`` that
covers the largest miss on the net (about 15, 20, 28 and 36 ps at FF) and
whose delay at SS (about 35, 60, 85 and 115 ps) leaves each pin at least
5 ps of setup slack. A cell with more than four loads is a ``BUFx2``,
because the hold cells drive weakly.

Clock buffers are LVT at both levels, because RVT buffers on the same path put
the insertion near 610 ps.

============================  ===  =====================================
Budget                        ps   Notes
============================  ===  =====================================
insertion, top                300  port to tile pin
insertion, tile               250  tile pin to register
insertion, reserve            40
insertion, total              590  port to any register, at SS and FF
skew within a tile            50   80 allowed, 30 kept for the top
skew between tiles and spine  50
skew across the block         100  50 + 50
SRAM clock lead, FF           60   at least, see Early SRAM clock
============================  ===  =====================================

A tile that used its full 80 ps of skew would leave the top only 20 ps. The
split is therefore 50 and 50.

The path from the port to a tile pin takes 379.0 to 393.2 ps at SS on
top-route-7's global route, over its 300 ps share, and the wire is about
half of each of its stages. Routed at twice the default width and spacing,
the trunk's and H-tree's nets brought the tile pins to 334.7 to 340.4 ps in
trial C of top-route-7. That trial's detailed route did not converge, so the
flow keeps the default rule.

The latest register of the block must arrive at least 20 ps before 590 ps at
SS on extracted wires. The margin is taken on the arrival that the flat
timing reports, which includes the SDC's 5% late derate (see *Hoatzin-CFR
design review*, C4). Any delay padding on the spine's leaf nets is judged on
global route or extracted parasitics, never on placement estimates alone.
On the final routed top (top-route-12) the latest register is 15.6 ps
inside the bound, not 20 ps, and that miss is listed as open. The integration
notes, Clocks, give the arrival at every tile and group of registers and
the skew at SS and FF.

Port budgets
------------

The precoder and predistortion blocks are clocked with the same insertion
delay, so a port register and the register at the far end see the same clock
edge. The internal share of a port path is the period less the external delay
and the setup uncertainty.

===============  ============  ========  ===========  ========
Ports            Clock         External  Uncertainty  Internal
===============  ============  ========  ===========  ========
``s_axis_*``     ``clk``       400       30           570
``m_axis_*``     ``clk``       450       30           520
``slot_strobe``  ``clk``       500       30           470
``s_axil_*``     ``axil_clk``  1,100     60           840
tile ports       ``clk``       600       30           370
===============  ============  ========  ===========  ========

All figures are in ps. The tile's 600 ps outside the tile covers the spine
register and up to 400 um of wire to the tile, and the project's flat timing
across both levels checks the sum. Hold is checked with 10 ps of uncertainty
at SS and FF, and sign-off adds 5% on-chip variation.

Every budget counts from the mean clock arrival at the top's own registers.
These are the registers that the sign-off of the top sees, with the tiles
as macros (482.6 ps at SS in top-route-7). The project's flat timing takes
its budgets from the same registers, because a mean over every register of
the flat netlist, the tiles' included, lies 74 ps later and would move
every port budget by as much.

The register file's read trees were expected to be the tile's hardest paths,
and each port's worst slack is reported separately. On the routed tile, with
extracted parasitics and a propagated clock, they have these worst slacks at
SS (tile-route-4, ``make tile-metrics``):

====  =====  ================
Port  Phase  Worst slack (ps)
====  =====  ================
0     1      +232.5
1     2      +240.9
2     3      +209.1
3     4      +190.4
====  =====  ================

SLVT cells are used only on the paths that need them and are at most 28% of
all cells. They are 4.1% of the routed tile's cells (tile-route-4) and
17.2% of the top's own cells (top-route-12).

Power and IR drop
=================

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The drop is analyzed at the typical corner (0.7 V), with the
activity of the testbench's sustained workload, so the shares are given in
millivolts at 0.7 V.

======================  =====  ====
Part                    Share  mV
======================  =====  ====
tile, from its M5 pins  1%     7.0
top, from its M7 feed   2%     14.0
block                   3%     21.0
======================  =====  ====

Each SRAM counts 4 mW, which is 5.7 mA at 0.7 V and 40 mA for all seven.
The top's M5 straps stand 10.8 um apart, so a rail fed from both sides is
never more than 5.4 um from a strap. Where a strap falls into an SRAM's
halo, the rails beside the macro end up to 10.4 um past their last strap
and are fed from one side only. Every such run of rails longer than 8.1 um
gets an extra strap pair 2.5 um inside its end, because the clock buffers
that the tree places on the last sites before a macro otherwise set the
top's worst drop (2.034% in top-route-7). The measured drop of each level and
the block's power are given in *Hoatzin-CFR integration notes*, Power.

Design for test
===============

The design is full scan, and all flops are scan flops. Clock gates sit behind
the ``cfr_clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``, with the test
enable on ``scan_en``. The RTL places them where a register group is written
rarely: 77 in a tile (one for each register file entry, and the sample
store's entries) and 52 in the top (the host's registers, the input buffers
and the output slots), as the synthesized netlists of tile-synth-1 and
top-place-2 count them. In ``test_mode`` the reset synchronizers are bypassed by
the reset ports, and each tile takes its ``rst_n`` port directly instead of its
edge register, so that test patterns control all resets. No chain crosses a
clock domain.

============  ======  ==========================================================
Level         Chains  Contents, in shift order
============  ======  ==========================================================
``cfr_tile``  2       the tile's 5,313 flops, split evenly
``cfr_top``   16      chain ``k``: ``scan_in[k]``, the first and second chains of
                      tile ``k``, a share of the top's ``clk`` flops,
                      ``scan_out[k]``
``cfr_top``   1       chain 16: the ``axil_clk`` flops
============  ======  ==========================================================

The RTL connects tile ``k``'s first chain to ``scan_in[k]`` and its second
chain behind the first, and the top's scan step links the top's own flops of
chain ``k`` between the tile's second chain and ``scan_out[k]``. The final
netlist therefore matches the RTL at every tile pin. The clock tree stage
gives the top's flops of each clock leaf net to one chain, so that the chains
change leaf net as seldom as possible. The integration notes, Scan and test
mode, give the length of every chain in the final netlists.

In ``func`` mode ``scan_en`` is held at 0 by case analysis. No flop then
takes its scan input and ``scan_out`` only repeats a register, so the scan
data ports carry no function. Setup from ``scan_in`` and to ``scan_out`` is
therefore a false path in ``func``, and hold on them stays checked. The scan
ports are timed in ``shift`` at 100 MHz on both clocks. This matters for
``scan_in[15]``, whose wire to tile 15 crosses the whole array and is too long
for the 1.0 GHz port budget but fits the 10 ns shift period.
