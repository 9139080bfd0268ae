Ackee-DIR release 1.1
=====================

Release 1.1 lets firmware clear the error counters. In release 1.0 each
counter stopped at 0xFFFF and only ``rst_n`` cleared it, and since ``rst_n``
goes with the links of all four heads, a saturated counter stayed saturated in
service. ``CTRL.ERR_CLEAR`` (bit 8) now holds every counter at 0 while the
core's copy of it is 1 (Interface specification, Register port, Clearing the
error counters). No port, clock or reset changed.

The change is an ECO on the routed layout of release 1.0. The released RTL,
bench and flow scripts are unchanged, so ``make`` still rebuilds the 1.0
database, and the change lives in ``eco/``.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Where
   * - Specification
     - the new bit, the copy's timing, reads, the edge cycle and both resets,
       after a review of its own (review rows DR-26 to DR-28)
     - ``doc/interface.rst``, ``doc/design_review.rst``
   * - RTL
     - ``err_clear`` in the register block and in the core's copy, the fourth
       bit of the configuration word, the counters' clear and the read-back
     - ``eco/rtl.patch``
   * - Testbench
     - every 1.0 run kept, CTRL read-back of bit 8, and two runs extended:
       ``test=registers,err_clear`` (edge cycles, close writes, both resets)
       and ``test=errors,err_saturate`` (each counter saturated from the
       ports, then cleared, with reads in flight)
     - ``eco/tb.patch``, ``eco/design.json``, ``tb/README.rst``
   * - Layout
     - cell and net edits on the released routed database, routed
       incrementally, then the flow's post-route ECO stage, fill and GDS
     - ``eco/err_clear.tcl``, ``eco/eco.mk`` (``make eco-layout``)
   * - Sign-off
     - a configuration of its own with the 1.0 limits, a frozen table against
       the released layout and goals on the size of the change
     - ``signoff/ackee_dir-eco1.toml``
   * - Views
     - abstract (unchanged) and timing models (``reg_wdata[8]`` now has a
       load)
     - ``views/ackee_dir-eco1/``, ``make handoff`` into ``build/handoff-eco1``

``make eco-sources`` copies ``rtl/`` and ``tb/`` into ``build/eco/src`` and
applies both patches, ``make eco-synth`` synthesizes the patched RTL (the
netlist that sign-off's equivalence check compares with the ECO's layout), and
``make eco-layout`` builds the ECO from ``base/6_final.odb`` in about 40 s.

The ECO
-------

The script finds every object from the registers and ports that the RTL
names. Each new register copies the D path of the register that it mirrors
(``parity_inject`` in the register block and in the core, ``cfg_data[2]``), so
it inherits that path's hold buffer. Only new cells are placed, in free sites
near their loads, with every released cell locked, and only the fill cells
where they go are removed (run record eco-3-err-clear).

.. list-table:: Netlist edits
   :header-rows: 1

   * - Cells
     - Count
   * - SDFHx1 (``u_reg_block.err_clear``, ``u_reg_block.cfg_data[3]``,
       ``u_core_regs.err_clear``)
     - 3
   * - AO32x1 load gates, with 5 inverters and 1 buffer from the copied paths
     - 9
   * - AND2x2 in front of each counter bit, BUFx4 for each counter
     - 112, 7
   * - AND4x1 and OR2x2 for the read-back of bit 8
     - 2
   * - BUFx2 on ``reg_wdata[8]``
     - 1
   * - Total added; removed, resized, moved
     - 134; 0, 0, 0

The two register-block flops joined chain 16 (71 to 73 flops) and the core's
copy joined chain 15 (1,123 to 1,124), each on the clock leaf of its neighbour
in the chain. The post-route ECO stage found every target met and changed
nothing.

Figures
-------

The figures come from the whole sign-off run of the ECO's configuration at
commit 956f860 (``signoff run signoff/ackee_dir-eco1.toml -j 6 --record``,
SIGNOFF PASS), and from the own checks on the ECO's layout. The 1.0 column is
the whole run of commit 0b1649c. From a fresh clone of commit 629a427 with an
empty HOME, ``make signoff`` rebuilt both layouts and gave SIGNOFF PASS for
each, with the record check equal to these figures (21 of 21 each) and every
own check passed, and ``signoff run signoff/ackee_dir-eco1.toml --release``
gave SIGNOFF PASS at the release bars.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack at SS (func)
     - +23.3 ps
     - +23.3 ps
   * - Hold slack at FF
     - +8.6 ps
     - +8.7 ps
   * - Frozen: ports, pins, pin order, outline, placement
     -
     - kept
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 134, 0, 0, 0; 268
   * - Cell area (standard cells)
     - 14,983.5 um2
     - 14,996 um2
   * - Synthesized cells
     - 82,916
     - 82,665 (patched RTL)
   * - Power at SS on the workload window
     - 151.87 mW
     - 151.87 mW
   * - Scan chains
     - 16 on ``clk`` (1,123 to 1,124), 71 on ``clk_reg``
     - the same, chain 15 at 1,124 and chain 16 at 73
   * - Coverage, mutants (patched copy)
     - 99.85%, 99.34%; 30 of 30, 20 of 20
     - 99.85%, 99.34%; 30 of 30, 20 of 20

Known limits
------------

* The limits and estimates of release 1.0 stand (release notes of 1.0).
* The goal on rerouted nets allows 5 nets beyond the 267 that the edit
  changes, because the incremental detailed route rips up neighbouring wires.
  The first run, with 267 as the bound, rerouted one such net and failed.
* The bench finds the copy's edges from the counters, since sign-off allows it
  no view inside the design. The specification gives no latency from a port
  event to its counter, so the first counted cycle after a write of 0 is
  checked to within a register cycle either side of B+2 to B+8.
* A write of 1 acknowledged in the cycle in which ``rst_reg_n`` falls may still
  reach the core, and ``CTRL`` then reads 0 while the counters are held. The
  bench accepts both outcomes, and in its runs the core never took such a
  write.
* The times in the interface specification (Register port, Clearing the
  error counters) hold only with ``clk`` at least five times as fast as
  ``clk_reg``, as in service.
* The latest output arrival of seven ``snp*_msg`` bits, which share a buffer
  with a ``scan_out`` port, reads about 300 ps late in the timing models of
  1.1. This is pessimistic. The model check found it, and the views are not
  mended, since they are released.
