Placement of the change set after the freeze
============================================

The placed run of the frozen RTL (CI run of commit a6b2f7c) missed setup by
82.7 ps at SS before the clock tree, on two path groups that only the tree's
repair closed. We placed the frozen RTL again at 4 threads for a baseline,
then the change set of commit 45a5ade, which also holds the fix of review
item DR-25. Both runs are ``make -f flow/flow.mk place FLOW_THREADS=4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen RTL (commit fdbb163)
     - change set (commit 45a5ade)
   * - synthesized cells, registers
     - 81,465, 17,473
     - 82,937, 18,049
   * - cells after placement and repair, cell area
     - 106,289, 14,074 um2
     - 107,299, 14,286 um2
   * - utilization of the core
     - 55.5%
     - 55.9%
   * - setup at SS, worst / total
     - -84.7 ps / -3,570.8 ps
     - -20.6 ps / -87.1 ps
   * - hold at FF, before the clock tree
     - -6.3 ps
     - -5.7 ps
   * - global route
     - 30 gcell edges over the adjusted capacity, all with free tracks
     - 28, all with free tracks

The two paths of the frozen RTL, and their worst slack in the new run::

    g_bank[6].u_bank.barrier[13] -> g_bank[6].u_bank.dev_result[10]   -84.7 ps
    u_device_port.dev_lines[90]  -> u_recall_check.dev_q[5]           -69.7 ps

    barrier -> dev_result, host_result (now the link select alone)    +432.1 ps
    dev_lines -> dev_q                                                 +54.5 ps

The first went from a bank's barrier register, which also drives the far
compares at the hub, through the bank's compare with its own stage 4 into
every stage-4 result. The bank now compares the barrier as stage 4 raises it
with the access at stage 3 and registers the key difference, so stage 4
reduces local flops. The second started at the device stage-1 line, whose
register waited on its input side for the recall tables' releases through a
32-way select and so lay far from the compares. The device port now
registers each read's release, as the host path does, and the line is chosen
from registers. Neither change moves a latency.

The intermediate runs showed how much the far paths between the banks and
the hub move from one netlist to the next. With the two fixes alone the worst
path was the flag that a head has a free entry, reduced from its entries and
sent to all banks (-122.1 ps), which is now registered from the next
allocation. The next was the stage-5 results into the recall tables' offer
select through the order of the waiting paths of DR-25 (-58.0 ps), which now
comes from the registered waits. The worst paths of the final run stay inside
one bank::

    g_bank[13].u_bank.write_row[62] -> g_bank[13].u_bank.dev_result[10]   -20.6 ps
    g_bank[13].u_bank.write_row[62] -> g_bank[13].u_bank.host_result[10]  -19.9 ps
    g_bank[1].u_bank.own_kind       -> g_bank[1].u_bank.host_result[11]   -14.5 ps
    u_host_ingress.s1_lines[1]      -> u_recall_check.host_q[4]            -1.9 ps

The placed netlist of commit 45a5ade was proved equal to its RTL
(``make -f flow/flow.mk equivalence FLOW_THREADS=4``, scan held off), and
the early sign-off run on its placed DEF passed placement, exceptions, sdc and
constrained (lock is not applicable outside the project's own checkout). The
testbench passed all twelve runs on the same RTL, with 99.4% host and 99.2%
device acceptance and 7 cycles of latency for both paths.

Not run here: the clock tree, routing and the whole sign-off of the new RTL,
so the routed figures in the README are still those of commit f729f48.
