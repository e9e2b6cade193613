==========================================
tile-route-1: tile detailed route and fill
==========================================

The tile's routing was split into a global stage (``6_1_groute.tcl``) and a
detailed stage (``6_2_droute.tcl``, eight threads), so that detailed routing
restarts from the saved global route. The global route is the one of
tile-cts-1, from the same ``5_cts.odb``.

Global route
============

Global routing on M2 to M5 had no overflow. The router's wires put setup
53 ps behind the tree stage's estimate, and the repair that follows in the
same stage recovered most of it::

   M2   206028   105502   51.21%   0 / 0 / 0
   M3   331019   142661   43.10%   0 / 0 / 0
   worst slack max -53.4     (before repair)
   [INFO RSZ-0038] Inserted 34 buffers in 17 nets.
   [INFO RSZ-0032] Inserted 82 hold buffers.
   worst slack max -8.7      (after repair, global-route parasitics)
   worst slack min 8.7

Detailed route
==============

The first detailed route converged in 34 minutes at eight threads::

   [INFO DRT-0199]   Number of violations = 14608.
   [INFO DRT-0199]   Number of violations = 1933.
   [INFO DRT-0199]   Number of violations = 1225.
   [INFO DRT-0199]   Number of violations = 63.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [ERROR DPL-0050] No fillers found for LVTN.

The fill that followed stopped the run before the database was written,
because only RVT fill was offered and every Vt flavour has its own implant.
The stage now writes ``6_2_droute.odb`` straight after detailed routing and
fills with the decaps and fillers of all three flavours (53,360 cells). The
second run routed to the same zero violations. The kit's technology LEF has
no antenna rules, so the antenna check finds nothing to judge.

Extracted result
================

``7_final.tcl`` extracted the routed tile (``8_report.tcl`` reads it at SS
and FF in a session of its own):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS
     - +10.3 ps
     - +160.2 ps
   * - hold WNS
     - +17.8 ps
     - +5.1 ps
   * - clock latency from the port, min to max with OCV
     - 185.9 to 244.0 ps
     - 107.5 to 144.7 ps
   * - read ports 0 to 3, setup
     - +327.6, +297.9, +268.3, +224.9 ps
     - \-

Setup gained 19 ps from global route to extraction. The tile holds 49,668
cells without fill and taps, 4.1% of them SLVT.

What failed
===========

``signoff run signoff/cfr_tile.toml`` on this layout passed slack in every
mode and corner (30 of 30 items), but failed two checks:

* electrical: 71 pins at SS and 162 at FF over the 320 ps slew limit, all on
  four select nets of the register file's second set, worst 392 ps at FF.
  Global routing's estimate had left them just under the limit.
* lvs, ``gds/wires``: five M2 shapes of the database missing from the GDS.
  The final stage extracted parasitics before it wrote the DEF, and
  extraction drops the router's patch wires from the database.

The fixes are an ECO stage on the routed database (``6_3_eco.tcl``), which
repairs slew on parasitics extracted in a session of their own, and a final
stage that writes the database, netlist and DEF before it extracts.
