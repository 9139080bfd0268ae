Power grid beside the reserved M7 tracks
========================================

This was the first pass of the power grid, on a flow trial before the RTL
was complete (a netlist with the real ports and macros and placeholder
logic). The reserved M7 tracks were blocked right after the floorplan, and
pdngen then stopped:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 17 part(s) ...
   [ERROR PDN-0179] Unable to repair all channels.

With the blockages taken out of a copy of the database, the same grid built
at once, and every M5 to M8 stack came out one track wide on a free track
(phases 0.080 and 0.144 of the 0.192 um step). So pdngen drops any via stack
whose M7 part lies within spacing of a blockage, even where the stack itself
keeps clear.

We then measured what the blockages cost the global router, with OpenROAD's
router on the placed DEF (same adjustment of 0.25):

.. list-table::
   :header-rows: 1

   * - M7 set-up
     - M7 resources
   * - free tracks only
     - 1,053,558
   * - free tracks and a 0.032 um blockage on each reserved track
     - 499,278
   * - free tracks and a 0.008 um blockage on each reserved track
     - 520,734

A blockage of any width costs the router one more track in each 0.192 um, so
M7 falls to a third of its full capacity instead of two thirds.

Fix: the reserved tracks are left out of the track pattern from the floorplan
on (``flow/make_tracks.tcl``), which gives both routers exactly the two free
tracks of each step, and the blockages (``flow/reserve_m7.tcl``) are made in
``PRE_DETAIL_ROUTE_TCL``, where only the detailed router sees them.
``flow/check_supply.tcl`` proves after the grid that no supply shape comes
within 0.048 um of a reserved track's centre; the trial grid had 4,776 M7
shapes, all clear. Not checked yet: the detailed router's behaviour with the
blockages, since the flow here ends at placement.
