Integration notes
=================

These notes are for the team that places the slice in the expander. The
behaviour at the ports is in the interface specification, and the design in
the slice plan. Here we list what the slice expects of its neighbours, what
the hand-off views assume, and where they rest on estimates.

What the neighbours must do
---------------------------

CXL.mem transaction layer
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``rst_n`` clears recall numbers, BITags and snoop credits, which the heads
  hold too. Assert it together with the transaction layer's reset and the links
  of all four heads, never alone while the links carry traffic.
* Each head starts with 4 snoop credits for this slice after reset. Return a
  credit only for a BISnp that has been taken out of the head's buffer. Pulses
  that the slice would count above 4 are dropped and counted in
  ``ERR_CREDIT``.
* Send a head's BIRsp for a line only after its writeback of that line, if
  any, has completed. The slice orders a device read behind writes that it has
  seen, and a writeback still on the link is not one of them.
* Answer every BISnpInv with BIRspI once the line is invalid in the head. Any
  other response state is counted and leaves the recall open.
* The host header may change while valid is high and no ready has taken it,
  as on the CXL link. Req and RwD headers share the wires and have a ready
  each.

DRAM scheduler
~~~~~~~~~~~~~~

* ``dram_req_hdr[95:0]`` is the host header unchanged, and ``[103:96]`` the
  lookup result. A BIConflict arrives as a header like any other. The
  scheduler must return its BIConflictAck behind every completion for that
  line that it was given earlier.
* ``dram_req_valid`` holds its header until ``dram_req_ready``. Backpressure
  stalls the slice's RwD path, and then its Req path.

Device agents
~~~~~~~~~~~~~

A device read is a request for permission. The agent reads DRAM itself once
``dev_gnt_valid`` returns its tag. Grants can come out of request order.

Register port and clocks
~~~~~~~~~~~~~~~~~~~~~~~~

``clk_reg`` is asynchronous to ``clk`` and must keep running while either
reset is asserted, as must ``clk``. ``rst_n`` must be at least 8 ``clk``
cycles long and ``rst_reg_n`` at least 4 ``clk_reg`` cycles. The register port
takes one access at a time, and the first one three ``clk_reg`` edges after
``rst_reg_n`` rises.

Pins and layers
---------------

Host requests, snoops and responses are on the west edge; the DRAM side and
device reads on the east edge; the register port on the north edge. Signals
use M1 to M7, and one M7 track in three (every third track of the 0.064 um
grid) is left free across the whole outline for the DRAM controllers'
read-data buses. M8 and M9 carry power, and the block's supply pins are its M9
straps.

Hand-off views
--------------

``make handoff`` writes the views below to ``build/handoff`` from the routed
layout. It runs after the flow's final target and takes about a minute on 4
threads. The database, DEF, netlist and GDS are the flow's final results
unless ``HANDOFF_DB``, ``HANDOFF_DEF``, ``HANDOFF_NETLIST`` and
``HANDOFF_GDS`` name those of another run, such as a post-route ECO. The
abstract and the timing models are committed too, in ``views/ackee_dir/``,
where the macro views' notes describe them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``gds/ackee_dir.gds``
     - the merged layout, in which the 16 ``fakeram_256x128``, the 4
       ``fakeregfile_32x46`` and the thermal sensor are empty references, so
       the top level merges their layouts
   * - ``lef/ackee_dir.lef``
     - the abstract
   * - ``lib/ackee_dir_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing models, functional mode
   * - ``netlist/ackee_dir.v``
     - the final netlist without taps, fill and decaps (101,832 instances)
   * - ``netlist/ackee_dir_with_physical.v``
     - the same with them (268,641 instances, of which 15,273 taps, 52,298
       fill and 99,238 decaps)
   * - ``spef/ackee_dir_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the parasitics of the final layout at each corner
   * - ``sdc/ackee_dir_func_SS.sdc`` and so on
     - the constraints of each mode at each corner, with the port budgets as
       numbers
   * - ``manifest.txt``
     - the commit, the inputs, notes on each view and the SHA-256 of every
       file

The build ends with the reserved-track check on the DEF and the built
abstract, and stops if it fails. Two builds of the same layout give byte-equal
LEF, Liberty, SDC, SPEF and netlist files. From a fresh clone of commit
beda88c, ``make handoff`` with the flow on 4 threads took 3 minutes 24 s from
the RTL, and its LEF and Liberty files equalled the committed ones. The
figures in this section come from that layout, whose flow inputs are unchanged
since commit f729f48. The GDS is the flow's file, and its checksum
changes with every build, because the flow merges it again on every run of its
final target and writes the time of the merge into it.

Constraints
~~~~~~~~~~~

The project's constraints count each port budget from the clock arrival at
one register of the built tree, which sign-off's helper ``at_mean_arrival``
picks as the one nearest the mean. The hand-off files write that arrival into
the delays and source no other file. An input delay adds the late arrival for
setup and the early one for hold, and an output delay takes off the early one
for setup and the late one for hold, which is how the timer reads a reference
pin. The arrival differs by corner, so each mode comes in one file a corner.
The arrivals are the same in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, early and late
     - ``clk_reg``, early and late
   * - SS
     - 282.38 and 331.03 ps
     - 210.47 and 242.52 ps
   * - TT
     - 201.58 and 233.94 ps
     - 150.74 and 173.35 ps
   * - FF
     - 155.67 and 179.83 ps
     - 116.27 and 133.58 ps

Timed on the routed design with the hand-off's parasitics, one corner a
session, the numbered files give the same worst slack as the project's on
input paths. On output paths they read less, because a port shares no clock
path with the register that launches its data, so the common-path credit of
the reference register is lost. The numbered files are therefore slightly
pessimistic there:

.. list-table:: Worst slack, the project's constraints against the numbered ones (ps)
   :header-rows: 1

   * - Mode, corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - func, SS
     - 24.67, 24.67
     - 22.47, 22.47
     - 113.83, 102.64
     - 80.95, 69.75
   * - func, FF
     - 247.00, 247.00
     - 8.02, 8.02
     - 305.24, 299.49
     - 33.12, 27.38
   * - shift, SS
     - 2726.96, 2726.96
     - 28.15, 28.16
     - 2751.75, 2733.64
     - 81.80, 62.18
   * - shift, FF
     - 2847.85, 2847.85
     - 10.82, 10.82
     - 2860.74, 2854.99
     - 25.95, 20.20

Parasitics
~~~~~~~~~~

Each corner is extracted with the kit's ``rcx_patterns.rules`` after the via
resistances that sign-off uses are set: 17.2 ohm a cut on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7 and 6.3 on V8 and V9. The rules file holds one
model, so the three files are in effect one RC corner: every one of the
104,443 nets has the same total capacitance in all three. They differ only in
how 10 to 14 nets are split into nodes, with at most 3.8 ohm between their
summed resistances.

Placing the abstract
~~~~~~~~~~~~~~~~~~~~

The block's pins and reserved tracks lie on the kit's track grid when its
origin is on a multiple of 0.192 um in both directions, which is a whole
number of M4 to M7 pitches. We tried the abstract in a small top level in
OpenROAD, with 50 nets to the block's M4, M5 and M6 pins and a bus wire on
one reserved track across it; this trial is not part of the repository. With
the origin at (6.528, 11.904) um the detailed router reached every pin and
left no violation. With the origin at (6.4, 12.0) um, off that grid, it found
no access point to ``reg_addr[0]`` (DRT-0073). OpenROAD's global router
merges a block's obstructions on each layer into one rectangle, so it routes
nothing across the block on M7, and the buses must be laid on the reserved
tracks as fixed wires. The detailed router's check found nothing wrong with
such a wire on a reserved track, and a short on the next M7 track, and also
on the reserved track when the stock abstract, which closes all of M7, was
used instead.

Thermal sensor views
--------------------

The sensor is a black box. Its LEF and Liberty are written by the project from
the requirements' figures, and where a figure is not given we chose the safe
side.

.. list-table::
   :header-rows: 1

   * - Item
     - Given
     - Assumed
   * - size, pins
     - 30 x 24 um, pins on M4 and M5
     - signal pins on M4 along the north edge, supply pins as M5 stripes at
       both sides; M1 to M3 blocked over the whole outline, M4 too except a
       0.072 um clearance round each pin
   * - outputs
     - valid 3.5 ns after the clock pin
     - 3.5 ns for setup; 0 ns for hold, since no minimum is given; at most
       15 fF load, with twice the transition of the kit's BUFx2
   * - inputs
     - 2 ns setup
     - 200 ps hold on ``sel``; 2 fF on ``sel`` and 4 fF on ``clk``
   * - power
     - 2 mA from the core supply
     - not in the Liberty views; sign-off counts it once, as the 1.26 mW
       macro budget
   * - corners
     - none
     - the same timing at SS, TT and FF

Placement puts the sensor's origin on the 0.048 um M4 grid, so its lower edge
sits at 15.024 um rather than exactly 15 um, to keep its pins on track.

Estimates
---------

The kit's ``fakeram_256x128`` and ``fakeregfile_32x46`` have a typical
Liberty view only. Their timing carries a 10% derate, and every timing and
power figure that involves them is an estimate. Their power at sign-off is
the requirements' budget (3 mW and 1 mW a macro), not a measurement.
