==================================================
function-4: bench and mutants with the three mends
==================================================

``signoff run signoff/cfr_top.toml --only lock,design,bench,mutants,coverage``
as CI runs it, on a clean clone of commit ``dea566f``, whose RTL carries the
mends of commit ``ecaed31`` (the hold of a new burst's first vector, the
burst end in its 16th idle cycle, the loader's copy of the ten threshold and
filter values, and ``load_busy`` over that copy and the rewrite) and whose
bench adds the restart schedules to ``test=latency`` and the new
``test=apply_copy``.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 331 s
   figures: bench_vector_cycles=16 bench_latency_cycles=307

The design check allows at most 12 bench runs, so the three new cases were
first written as runs of their own and then folded into two. Coverage is
1,125 of 1,127 lines and 565 of 567 branches, the same two lines and
branches of ``cfr_axil_regs`` as before. The mutant draw caught 30 of 30
and 20 of 20. None of its mutants fell in the new lines of the sequencer or
the loader.

Before and after
================

The new cases were run on the RTL before the mends, with the same bench.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL before the mends
     - Mended RTL
   * - ``test=latency``, restart schedule A
     - ``BENCH FAIL: latency: input 108 beat 0: latency 331 cycles, over the bound of 320``
     - 305 cycles at the worst beat
   * - ``test=latency``, restart schedule B
     - 323 cycles at the last beat of P9 (a copy of the case run alone)
     - 300 cycles
   * - ``test=apply_copy``, AXI4-Lite reset after the APPLY's response
     - ``BENCH FAIL: apply_copy: segment 0: output vector 0 mismatch``
       (``h(7)`` left at its reset value)
     - the APPLY's values
   * - ``test=apply_copy``, reset 1.3 to 5.3 cycles after the APPLY
     - a mix at each offset (copies run alone)
     - the APPLY's values at each offset
   * - ``test=apply_copy``, STATUS during the rewrite and after an APPLY
     - ``read of 0x004 gave 0x00000000, expected 0x00000008 under mask
       0x00000028`` (the case run alone)
     - ``load_busy`` 1 at 3 and 9 cycles after the reset's release and 10
       cycles after the APPLY

Largest latency per run on the mended RTL, from the bench's logs (cycles):

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mends (function-3's bench)
     - Mended
   * - ``test=latency`` (its ``FIGURE``)
     - 301
     - 307
   * - ``test=bursts``
     - 303
     - 317
   * - ``test=strobes``
     - 312
     - 311
   * - ``test=framing``
     - 301
     - 309

The rise in ``test=bursts`` is the hold. Its worst beat is the last beat of
the second vector of a held burst whose vectors come at full rate, which the
specification counts at 317 cycles. An earlier version of the hold, which
held every new burst's first vector whether or not its last beat was recent,
gave 319 cycles there, and the count for it was 323, so the hold now applies
only to a vector whose last beat came less than 10 cycles before.

Not run
=======

Gate-level simulation and every layout check. The development testbench of
the datapath (``tb/top_dev``) has no target; a build by hand is described in
``signoff/pending`` (``cfr_top_dev_bench``).
