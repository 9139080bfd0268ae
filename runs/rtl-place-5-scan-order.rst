Scan chains stitched across the die
===================================

The congestion of the first RTL placements was caused by the scan chains.
``flow/scan_stitch.tcl`` sorted the flops into bands by their x instead of
their y, so each chain was a strip about 12 um wide and 370 um tall, walked in
the order of x. Nearly every one of the 17,700 scan hops then ran the height
of the die: ``scripts/check_floorplan`` measured 82,985 um of stitching on the
longest chain. These vertical nets were the strips of demand seen over the
channels and the overload of M3, M5 and M7, and their repair buffers crowded
the hub.

Fix: the bands are cut by y, and each band is walked in four passes by x, as
the script's heading says. The longest chain now has 4,938 um of stitching,
and ``check_floorplan`` reports that length, so a chain that wanders shows.

.. list-table::
   :header-rows: 1

   * - Figure
     - rtl-place-4 (chains by x)
     - rtl-place-5 (chains by y)
   * - gcell edges short of free tracks
     - 30,484
     - 0 (17 edges over the adjusted capacity, all with free tracks)
   * - setup at SS, worst / total
     - -208.2 ps / -49,850 ps
     - -74.8 ps / -604 ps
   * - hold at FF, before the clock tree
     - -7.6 ps
     - -5.4 ps
   * - cells after repair, cell area
     - 116,766, 14,991 um2
     - 111,345, 14,702 um2
   * - SLVT share of the cells
     - 12.3%
     - 8.8%

The worst paths now run from ``g_bank[15].u_bank.barrier`` to
``u_bank_dispatch.catch_busy`` (-74.8 ps), from row C to the hub, and inside
``u_device_port`` (-50.3 ps). The density (rtl-place-2) and the SRAM straps
(rtl-place-3) were judged while the chains dominated, so both trials say
nothing about the present floorplan.

The early sign-off run on this placement passed lock, placement, exceptions
and constrained. The sdc check failed only on the scan ports of the shift
mode, for which the configuration has no ``[[timing.port]]`` entry yet.
