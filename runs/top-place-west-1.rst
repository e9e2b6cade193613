=================================================================
top-place-west-1: the input stage held by the west pins (stopped)
=================================================================

top-route-10 leaves every setup miss on the stream input's path from the
west pins to the input stage's logic, which the placer puts 320 um east of
them by the delay line. This trial asked whether the placement stage could
hold the input stage by the west pins, as the architecture plans it, to be
judged at global route.

It ran ``flow/top/4_place.tcl`` of commit ``61fca5c`` on the mended top's
scan database (``build/cfr_top/3_scan.odb`` of top-route-8), in a folder of
its own (``TOP_BUILD``), with these lines added ahead of the global
placement. They put the input stage's 3,921 movable cells in an inclusive
region at the west end of the spine::

   set trial_region [odb::dbRegion_create $block input_stage_west]
   $trial_region setRegionType INCLUSIVE
   odb::dbBox_create $trial_region [ord::microns_to_dbu 2.16] [ord::microns_to_dbu 2.16] \
     [ord::microns_to_dbu 170.0] [ord::microns_to_dbu 58.0]
   set trial_group [odb::dbGroup_create $trial_region input_stage_west]
   # every instance named u_datapath/u_input_stage/* that is neither fixed
   # nor locked joins $trial_group

Results:

- With the region 167.8 by 55.8 um, the global placement stopped with
  ``GPL-0305`` (RePlAce diverged, an invalid step length). Its log was
  overwritten by the second attempt, so its last iteration is not
  recorded.
- With the region widened to 227.8 by 57.8 um, it did not stop, but the
  region's overflow stayed between 1.20 and 1.54 from iteration 1,770 to
  2,870 (the whole die's read 0.48 at iteration 2,450), so it was stopped
  by hand.

- A third attempt kept the stage's global placement, which spread the
  input stage's 4,020 movable cells from x = 7.7 to 440.0 um, then moved
  them by script into the same region (x scaled into 5 to 165 um, y into
  5 to 56 um) with the region's group set, and legalized. The detailed
  placement stopped with ``DPL-0036`` (detailed placement failed).

None gave a placement, so nothing was timed. The placer's region
support does not serve this block as set here; holding the input stage
west needs another means, for example a placement of its cells by script
without a region, checked row by row before legalization, or the RTL change
to the launch decision that the record of top-route-10 names.
