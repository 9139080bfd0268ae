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
