First placement of the RTL
==========================

The complete RTL went through synthesis, floorplan, scan and placement with
the settings of ``flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 85,012: 50,458 logic, 17,714 flops, 16,573 inverters, 140 buffers,
       104 clock gates, 2 ties, 21 macros
   * - flavours after synthesis
     - RVT 84.0%, LVT 9.7%, SLVT 6.3%
   * - die
     - 187.284 x 374.568 um, from 52% at the netlist
   * - after placement and repair
     - 117,496 cells, 15,011 um2, 56.3% of the core; SLVT 12.3%
   * - setup at SS, worst / total
     - -218.0 ps / -52,971 ps
   * - hold at FF, before the clock tree
     - -6.5 ps
   * - global route
     - 23,731 gcell edges short of free tracks, 33% of the die over what
       detailed routing can fill, worst near (43.3, 230.3) um

The worst paths started at ``u_device_port.state`` and ended at
``u_hold_queue.replay_hdr``: 34 cells, mostly SLVT, 1,148 ps of arrival
against 930 ps required. Once the chains were mended (rtl-place-5-scan-order)
these paths no longer led.

The congestion is vertical, and sits in the hub band: the router's congestion
report places it at y = 200 to 240 um across the whole width. OpenROAD's
router, run on the placed DEF of the next two runs, put M3, M5 and M7 at 52
to 107% of their capacity and M2, M4 and M6 at 22 to 38%. A wire-demand
estimate of those placements added five vertical strips from row A to row C,
over the three pair channels and the two gaps between pairs. We first took
them for the wires between the hub and the bank logic; they were the scan
chains, stitched by x instead of y (rtl-place-5-scan-order).
