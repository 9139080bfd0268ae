Flow checks on bad inputs
=========================

Each check that stops the flow was run once on a deliberately broken input,
taken from the placed RTL databases, and stopped as it must:

.. list-table::
   :header-rows: 1

   * - Check (hook)
     - Bad input
     - Message
   * - SDC names nothing (``check_constraints.tcl``)
     - ``get_ports dram_req_readyy``
     - ``SDC: 1 constraints match nothing``
   * - unconstrained endpoint (``check_constraints.tcl``)
     - output delays of the DRAM side left out
     - ``synthesis: 105 unconstrained endpoints``
   * - illegal macro placement (``macro_place.tcl``)
     - bank channel of -20 um
     - ``macro placement: g_bank[0]... overlaps g_bank[1]...``
   * - unconnected supply pin (``check_supply.tcl``)
     - VDD of bank 5 disconnected
     - ``supply: 1 supply pins unconnected``
   * - grid on a reserved M7 track (``check_supply.tcl``)
     - a VDD strap centred on a reserved track
     - ``supply: 1 M7 shapes of the grid lie within 0.048 um of a reserved track``

``scripts/check_floorplan`` has its own bad case in ``tests/cases/``, which
``make check-floorplan-selftest`` runs; it fails 11 of its 17 checks.
