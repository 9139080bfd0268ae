Recall depth 8 and the joined core
==================================

This is the CI run (``make test`` from a fresh clone with an empty HOME) of
commit 6402779, in which the core's throughput and stage-1 fixes are in and
``RECALL_DEPTH`` is 8. The first whole synthesis at the planned depth of 16
had 83,815 cells, and 91,656 once the core was joined (run of commit
25e6424), so the depth went to 8, the value within 8 to 24 nearest the
planned 50,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - commit 25e6424, depth 16
     - commit 6402779, depth 8
   * - synthesized cells, registers
     - 91,656, 18,858
     - 81,465, 17,473
   * - die
     - 189.684 x 379.368 um
     - 186.401 x 372.802 um
   * - cells after placement and repair, cell area
     - 118,561, 15,591 um2
     - 106,142, 14,065 um2
   * - utilization of the core
     - 55.7%
     - 55.5%
   * - setup at SS, worst / total
     - -101.8 ps / -4,020 ps
     - -50.6 ps / -677 ps
   * - hold at FF, before the clock tree
     - -7.1 ps
     - -6.7 ps
   * - global route
     - not recorded
     - 26 gcell edges over the adjusted capacity, all with free tracks
   * - SLVT share of the placed instances
     - not recorded
     - 5.8%

The equivalence proof of the placed netlist passed, the early sign-off run
passed lock (no lock folder in the clone), placement, exceptions, sdc and
constrained, and the floorplan check passed all 17 of its checks.

The worst setup paths, from ``placed_setup.rpt``::

    u_device_port.dev_lines[21] -> u_recall_check.dev_q[9]      -50.58 ps
    u_device_port.dev_lines[21] -> u_recall_check.dev_q[10]     -49.72 ps
    g_bank[6].u_bank.barrier[13] -> g_bank[6].u_bank.dev_result -44.57 ps

The first is the device path's stage-1 line, selected from the device hold
in the same cycle as its compare with every recall entry. The host path had
the same fault and now takes its stage-1 line from a register; the device
path needs the same change. The second is the bank's compare of its own
barrier with the access at stage 4, which can be computed a cycle earlier
from the stage-3 register. Neither change has been made yet.

The hold misses (-6.7 ps) are into the SRAM inputs and come before the clock
tree and hold repair, which placement does not run.
