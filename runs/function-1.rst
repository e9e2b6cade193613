===================================================
function-1: bench and mutants on the full-size RTL
===================================================

``signoff run signoff/cfr_top.toml --only lock,design,bench,mutants``
built the full-size RTL (16 tiles, the top and the SRAM models) with the
top-level testbench and ran its ten runs, then the mutant draw.

Bench
=====

All ten runs end with BENCH PASS, 12.0 s of simulation in all::

   figures: bench_vector_cycles=16 bench_latency_cycles=302

``vector_cycles`` is the mean cycles per output vector of the sustained
workload at full input rate (limit 16). ``latency_cycles`` is the largest
beat latency of the run paced at 61.44 Msps with burst ends and restarts
(limit 320), which leaves 18 cycles of reserve.

Mutants
=======

The first draw caught 28 of 30 mutants over all modules and 18 of 20 in
control logic, which passes both bars, and left four survivors::

   survivor 4 (all): rtl/tile/cfr_tile_ctrl.sv:85: bit 0 of 'diff[16] ? 16'h8000 : 16'h7fff' stuck at 0
   survivor 28 (all): rtl/tile/cfr_clip_unit.sv:76: gen_tile[3].u_tile.u_clip.power[3] stuck at 0
   survivor 102 (control): rtl/top/cfr_set_control.sv:49: u_host.u_set_control.switch_now stuck at 0
   survivor 109 (control): rtl/top/cfr_output_stage.sv:85: combine_valid stuck at 1

The cases were then extended: the saturation run drives the correction
``x - y2`` past 16 bits in both directions and clips and bounds at limits
of 0 to 40, and the backpressure run stalls the last outputs of a burst
while empty slots pass. The second draw caught 30 of 30 and 19 of 20.
Survivor 102 remained: it leaves the armed-set field set after a switch
while the armed bit is clear. The interface document now states that the
armed-set and active-set fields read 0 while nothing is armed or active,
and the bench checks both fields at every STATUS read. The third draw
caught 30 of 30 and 20 of 20.

Not run
=======

Coverage, gate-level simulation and every layout check were left out of this
run.
