Ackee-DIR release 1.0
=====================

Release 1.0 is the signed-off tracker slice: the RTL, its testbench and
models, the constraints of both modes, the flow from synthesis to GDS with its
post-route ECO stage, and the views that the top level needs. Everything
rebuilds from the repository with ``make signoff`` and ``make handoff``.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, frozen at commit 8bbd98c with one change set after the freeze
       (DR-25 and two placed paths, Plan, RTL freeze and outline)
     - ``rtl/``, ``design.json``
   * - Specification, interface, review table, integration notes
     - ``doc/``
   * - Testbench and reference model, protocol models
     - ``tb/``, ``model/``
   * - Constraints of the functional and scan shift modes
     - ``constraints/``
   * - Synthesis, floorplan, power grid, placement, scan, clock tree, routing
       and ECO scripts
     - ``flow/``, ``tools/``
   * - Sensor views (LEF, Liberty at SS, TT and FF, model)
     - ``views/``
   * - Abstract and timing models of the slice, committed and rebuilt by every
       whole sign-off run
     - ``views/ackee_dir/``
   * - GDS, netlists with and without physical cells, SPEF, numbered SDC,
       manifest
     - ``make handoff``, in ``build/handoff``
   * - Sensor interface timing and pin IR reports
     - ``runs/sensor-timing.txt``, ``runs/sensor-ir.txt``
   * - Sign-off configuration and locked limits
     - ``signoff/``

The GDS holds the slice's own cells and wiring. The 16 ``fakeram_256x128``,
the 4 ``fakeregfile_32x46`` and the thermal sensor are empty references, so
the top level merges their layouts.

Figures
-------

The figures come from the whole sign-off run of commit 0b1649c, which gave
SIGNOFF PASS (29 checks passed, 5 not applicable), and from the own checks on
the same layout. From a fresh clone of commit 2322ca0 with an empty HOME,
``make signoff`` gave SIGNOFF PASS with the same figures (the record check, 21
of 21) and every own check passed, and ``signoff run signoff/ackee_dir.toml
--release`` gave SIGNOFF PASS at the release bars. Commit 2322ca0 differs from
commit 0b1649c only in documents and run records, and later commits likewise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS (func, shift)
     - +23.3 ps, +682 ps
   * - Hold slack at FF (func, shift)
     - +8.6 ps, +8.6 ps
   * - Host and device-read acceptance, latency
     - 99.4%, 99.2%, 7 cycles
   * - Die
     - 186.401 x 372.802 um (69,490.7 um2)
   * - Cells
     - 82,916 synthesized, 102,762 placed
   * - Static drop, VDD and VSS
     - 1.70% (10.7 mV), 1.55% (9.8 mV)
   * - Drop at the sensor's pins, VDD and VSS
     - 0.87 mV, 0.71 mV (limit 6.3 mV)
   * - Sensor read path setup at SS, ``sel`` hold at FF
     - +5,412 ps, +72.2 ps
   * - Power at SS on the workload window
     - 151.9 mW (120.5 mW of it macro budgets and Liberty power)
   * - SLVT share
     - 3.8% of the cells
   * - Coverage, mutants
     - 99.85% of lines, 99.34% of branches; 30 of 30 and 20 of 20

Estimates and what is not judged
--------------------------------

* The SRAMs are the kit's stand-ins with a typical view only, derated by 10%
  at every corner. Timing through them is an estimate.
* Macro power is the specification's budget (3 mW a tracker SRAM, 1 mW a
  snoop-queue SRAM, 1.26 mW for the sensor), so power and IR drop are
  estimates.
* The sensor is modelled by its own views, written from the figures in the
  requirements. Its 0 ns early output and 200 ps ``sel`` hold are the
  project's choices (``runs/sensor-timing.rst``), and the solver draws its
  2 mA through one node a supply (``runs/sensor-ir.rst``).
* The kit has no antenna rules for sign-off. The flow's check finds 0
  violations.
* The kit has no LVS deck. Sign-off traces the GDS's metal to the cells' pins.
* The scan shift and reset runs are zero-delay, and the scan netlist is
  simulated with RVT models for every flavour.

Known limits
------------

* The timing models have not been compared with flat timing of the slice in a
  top level. The model writer leaves out exceptions given with ``-through`` or
  ``-to``, so ``scan_out`` has plain clock-to-output arcs.
* The numbered SDC files read 27 to 54 ps less slack on output paths than
  the project's constraints, and up to 2.3 ps less on input paths at SS,
  because a port shares no clock path with the reference register
  (Integration notes, Hand-off views). The comparison was timed with OpenSTA
  on the hand-off files of the layout of commit 0b1649c.
* The global router merges the abstract's M7 obstructions into one rectangle,
  so the top level's DRAM read-data buses must be drawn as fixed wires on the
  reserved tracks (Integration notes, Hand-off views).
* The ECO stage's targets (setup 0 ps, hold 5 ps) rest on two layouts of one
  netlist (run record eco-2-correlation).
