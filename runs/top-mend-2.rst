==========================================================
top-mend-2: the last clock pin buffered, one slew swap
==========================================================

top-mend-1's fixed database (``6_6_fix.odb``) was taken through two more
stages on its extracted wires, then to a final database, GDS and a whole
``signoff run``. Timing is at SS and FF with 5% OCV.

Leaf fix
========

top-mend-1 failed sign-off on one register clock pin, at 72.0 ps of slew at
TT against 60 ps. The register lies east of ``u_ram_low``, 48 um from its
leaf driver around the macro, so the wire sets the slew, and the fix
stage's larger driver had made it worse. The leaf stage
(``flow/top/6_7_leaf.tcl``) puts a BUFx4 beside every register clock pin
still over 55 ps at TT, in series, so that the pin is driven over a short
wire; the register is clocked about one buffer later, and hold is mended
afterwards. From ``logs/6_7_leaf.log``::

   leaf: u_datapath/u_input_stage/gen_buffer[1].gen_beat[3].stored[34]$_DFF_P_/CLK at 72.0 ps, leaf_slew_0 beside it
   hold: 0 buffers put by hand
   eco: 1 cells new, resized or moved, 27 cells beside them, 62 nets to reroute

The 62 nets rerouted to zero violations in eight iterations (844 after the
first) and 1 h 12 min on ten threads; the router's first iteration again
spanned the whole die. The stage ran in a build folder of its own from the
committed script and the fix stage's database and extraction (the same
extraction, byte for byte apart from its header, as the flow's
``6_6_fix.spef``), and its database was taken into the build.

On the new wires one tile input (``gen_tile[7].u_tile/bc_e2_valid``) came
out at 320.08 ps of slew. A last swap round (``6_3_eco.tcl`` with
``TOP_ECO=swap``, ``logs/6_8_swap.log``) moved its driver one flavour
faster without new wire::

   eco: 0 setup, 0 hold, 1 slew and 0 capacitance violations
   eco: after 1 driver swaps, 0 setup, 0 hold, 0 slew violations

Results
=======

``signoff run signoff/cfr_top.toml --out build/signoff/cfr_top -j 6
--record`` ran whole on the final database (drc 67 min)::

   SIGNOFF FAIL cfr_top (not signed off): 28 passed; failed: clocks

clocks failed only on its pending row, which matched nothing: no register
clock pin is over 60 ps at TT any more. The row was removed, and
``signoff run --only clocks,electrical`` on the same database passed both.
No whole run has been made since, so the top has no SIGNOFF PASS line yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-mend-1
     - top-mend-2
   * - register clock pins over 60 ps at TT
     - 1 (72.0 ps)
     - 0 (worst 55.2 ps)
   * - pins over the slew limit, SS
     - 0
     - 0 (worst 315.7 ps)
   * - setup at SS / hold at FF, sign-off
     - +1.1 / +0.5 ps
     - +1.2 / +0.03 ps
   * - flat setup at SS / hold at FF, func
     - +1.1 / +0.5 ps
     - +1.2 / 0.0 ps
   * - flat hold in shift, SS / FF
     - +6.2 / +0.5 ps
     - +6.3 / 0.0 ps
   * - block skew, SS / FF (flat)
     - 97.5 / 91.8 ps
     - 97.4 / 91.7 ps
   * - latest register, SS (flat)
     - 587.4 ps
     - 587.4 ps
   * - static drop, VDD / VSS
     - 1.645% / 1.670%
     - 1.645% / 1.670%

The slower clock on the buffered register took hold at FF to its limit on
the output stage's ``m_axis_tdata[4]`` (+0.03 ps in sign-off, 0.0 ps in the
flat timing). ``make flat-timing`` passed all four sessions,
``make scan-top`` flushed all 17 chains of the final netlist,
``make check-top-final`` passed 27 of 27, and ``make handoff`` and the
integration tables were rebuilt from this database.

Not run
=======

The tile's sign-off was not run again. ``make bad-inputs`` was not run
again.
