Fewer M5 straps over the SRAMs
==============================

Over a bank only M5 to M7 are free, and M5 carries the vertical wires between
the hub and rows A and B. The SRAM grid's M5 pairs every 2.304 um take about
16% of M5 over the banks, so we tried a pitch of 6.912 um.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM strap pitch
     - edges short of free tracks
     - setup worst / total (ps)
   * - rtl-place-1
     - 2.304 um
     - 23,731
     - -218 / -52,971
   * - rtl-place-3
     - 6.912 um
     - 26,428
     - -235 / -40,665
   * - rtl-place-4 (repeat of rtl-place-1)
     - 2.304 um
     - 30,484
     - -208 / -49,850

The repeat of the first settings moved the congestion by 28% and the total
slack by 6%, so placement differs from run to run by about that much, and the
sparser grid showed no gain beyond it. The pitch went back to 2.304 um, which
is kinder to the macros' IR drop. Comparisons of floorplan changes need
several placements each from here on.
