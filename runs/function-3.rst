==================================================
function-3: bench and mutants with the SRAM inputs
==================================================

``signoff run signoff/cfr_top.toml --only lock,design,bench,mutants,coverage``
as CI runs it, on a clean clone of commit 28941ae, whose RTL registers every
SRAM input beside its macro (commit c0bd6ec) and whose bench adds
``test=sram_resets``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 37 s
   PASS  coverage     3 of 3 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 304 s
   figures: bench_vector_cycles=16 bench_latency_cycles=301

All eleven runs end with BENCH PASS. The latency is the same as in
function-2, since the delay line's read request moved one cycle ahead of
its input registers. ``test=sram_resets`` resets each domain alone in the
cycle in which a store input register holds a write, and checks the word
read back. It cannot see the outcome of the delay line case at the ports,
because the written vector is never read after the reset, and the bench
may not reach inside the design, so a probe that checks that case by the
SRAM model's memory ran outside the repository only.

Not run
=======

Gate-level simulation and every layout check were left out of this run.
