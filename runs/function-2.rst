=================================================
function-2: bench and mutants on the reworked top
=================================================

``signoff run signoff/cfr_top.toml --only lock,design,bench,mutants`` on
commit 5018d07, after the datapath moved its buffers onto clock gates and
shortened the gather of ``f`` by a cycle, with the cases that check the
STATUS set fields.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        14 of 14 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 371 s
   figures: bench_vector_cycles=16 bench_latency_cycles=301

All ten runs end with BENCH PASS. The mutant draw caught 30 of 30 over all
modules and 20 of 20 in control logic, with no survivor. The latency is one
cycle under function-1, as the shorter gather of ``f`` predicts, and the
count in the specification gives 302 at most without a burst restart and 318
with one.

Not run
=======

Coverage, gate-level simulation and every layout check were left out of this
run.
