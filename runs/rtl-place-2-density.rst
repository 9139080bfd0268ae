Lower placement density
=======================

The hub band held its cells at the target density of 0.62, while the cells
fill only 35% of the free core (``GPL-1004 Minimum Feasible Density
0.3527``). We tried 0.45 to spread the hub logic over more of the core.

.. list-table::
   :header-rows: 1

   * - PLACE_DENSITY
     - 0.62 (rtl-place-1)
     - 0.45
   * - gcell edges short of free tracks
     - 23,731
     - 70,449
   * - share of the die over capacity
     - 33%
     - 54%
   * - setup at SS, worst / total (ps)
     - -218 / -52,971
     - -253 / -68,110
   * - M3 / M5 / M7 use (OpenROAD's router)
     - (not measured)
     - 107% / 89% / 76%

Spreading lengthened the hub's wires more than it lowered their density, so
the demand rose. The density went back to 0.62.

The congestion came from the scan chains (rtl-place-5-scan-order), so this
trial does not judge the density of the present floorplan.
