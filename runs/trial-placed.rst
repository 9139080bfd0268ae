First complete pass to placement
================================

The flow trial (real ports and macros, placeholder logic) went through
synthesis, floorplan, scan, placement and repair, and served to settle the
constraints with the early sign-off run before the RTL was complete.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after repair
     - 60,634 (7,782 um2), 12,208 scan flops in 17 chains
   * - utilization of the core
     - 55.6%
   * - setup at SS, worst / total
     - -90.6 ps / -90.6 ps
   * - hold at FF, before the clock tree
     - -7.7 ps
   * - global route
     - 6,358 gcell edges over the adjusted capacity, all with free tracks

The one failing path ran from ``dram_req_ready`` straight to
``host_rwd_ready`` through logic of the placeholder, 500 ps in and 400 ps out.
The RTL registers every port, so it does not occur there.

The early sign-off run changed the constraints twice:

* Scan ports had port delays in the functional mode, and functional ports had
  them in the shift mode. No limit covers either (``no [[timing.port]] gives
  input_ns``), so in each mode the ports that carry no data there are now
  bounded by one period with ``set_max_delay -ignore_clock_latency`` and have
  hold cut, with the reason beside each exception.
* ``get_ports -regexp`` found nothing in OpenSTA, so the scan port lists are
  written out.

With a ``[[timing.port]]`` entry for ``scan_*`` in the shift mode (0 to 2 ns,
as derived in the shift SDC), the trial passed lock, placement, sdc and
constrained. The exceptions on the clock crossings matched no path only
because the placeholder had no crossing left after synthesis; the RTL has
them. The equivalence check proved the placed netlist, chains stitched, equal to
its RTL in 7 s.
