First routed design and whole sign-off runs
===========================================

The flow was taken past placement for the first time: clock trees with a
40 ps skew bound, the SDC read again on the built tree, global and detailed
routing on M2 to M7 with the reserved M7 tracks left out, fill, the final
report and the GDS. On 8 threads the whole flow from synthesis to GDS takes
about two minutes.

The first global route stopped because 2202 SRAM pins had no access point.
Row B of the banks and the snoop-queue macros sat half an M4 track off the
router's grid (91.8 um is not a multiple of 0.048 um from the die's corner).
Every macro's lower edge now sits on a 2.16 um step from the core's corner,
which is both a whole number of rows and of M4 tracks.

Whole run 1 (``signoff run``, layout of commit 55b325d with the bench of
1374c1b in the work tree) passed 20 checks. It failed these:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause and fix
   * - structure, equiv
     - net ``scan_out[0]`` has drivers that can fight; ``g_bank[4].u_bank.write_row[60]`` differs
     - The scan stitcher moved the port off its constant net but kept the net,
       named ``scan_out[0]``, so the netlist read it as the port. The net is
       renamed now.
   * - rtl
     - 449 registers differ, 64 loops only in the RTL
     - Indexed writes to ``occupied`` in ``bank_dispatch`` made a false loop
       in the RTL. Each bit is now written whole (commit 8bbd98c).
   * - structure
     - 69 unread inputs
     - Reserved and slice-select bits that the specification leaves unread,
       now listed with their reasons.
   * - crossings
     - 89 crossings with no entry
     - The two handshakes, both resets and the three held words, now listed.
   * - electrical
     - 25 scan ports with no buffer
     - The chains' ports were unconnected when the flow buffered the ports.
       The stitcher now buffers all 34.
   * - slack
     - hold in shift mode -74.8 ps at SS, scan_in to the first flop of a chain
     - The flow timed no hold on the scan ports. The tree stage now times
       them from the mean clock arrival, as the shift-mode constraints do.
   * - ir
     - 10.8% on VDD, 11.6% on VSS, at the snoop-queue macro of head 1
     - One M8 pair crossed each 16.8 um macro. M8 now comes every 5.4 um and
       the macro straps every 1.152 um.
   * - mutants
     - nothing failed under the pending row
     - The bench now catches 29 of 30, so the row went.

Whole run 2 (commit 9563112, recorded in ``runs/signoff.csv``) passed 27
checks and failed only ir, by a small margin:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1271 s
           fail drop/VDD: 3.1754 % (at most 3), 20 mV at g_head[1].u_snoop_queue.u_ram.u_macro (42.784, 211.584)
           fail drop/VSS: 3.4286 % (at most 3), 21.6 mV at g_head[1].u_snoop_queue.u_ram.u_macro (42.784, 210.816)
   figures: ... power_mw=150.54 period_ns=1 setup_slack_ns=0.040061 hold_slack_ns=0.007356

The solver's current map shows the snoop-queue macro's 6.5 mW (its Liberty
power plus the 1 mW budget) leaving on 0.4 um M8 straps toward the M9
strap 5 um east, and sign-off takes M8 and M9 at 0.4 ohm a square. The
cells around that macro dropped 3.6 mV at the median and 10.3 mV at most.
The sensor dropped 2.16 mV, under its 6.3 mV target (the own check). The
next run widens M8 and puts 1.6 um M9 straps every 10.8 um.

Whole run 3 (commit 20b61b5: M8 straps 0.96 um every 5.4 um, M9 straps
1.6 um every 10.8 um, the outline given directly) passed ir at 1.18%
(7.5 mV) and every other check but drc:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1387 s
           fail rule/M6.W.2: 1007 of 'Max. vertical width of M6 : 640nm' at (13.88, 257.96) in ackee_dir, ...

Each climb from M5 to M8 lands on M6 with a pad as tall as the M8 strap is
wide. The M8 straps are now 0.6 um wide (commit f729f48). The own check read
0.71 mV of drop at the sensor's VDD pin and 0.55 mV at VSS in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - whole run 1
     - whole run 2
     - whole run 3
   * - setup slack, worst mode and corner
     - 29.3 ps
     - 40.1 ps
     - 24.3 ps
   * - hold slack, worst mode and corner
     - -74.8 ps (shift, SS)
     - 7.4 ps
     - 6.1 ps
   * - worst static drop
     - 11.6%
     - 3.4%
     - 1.18%
   * - DRC markers judged
     - 0
     - 0
     - 1007 (M6.W.2)
   * - cell area
     - 14,757 um2
     - 14,711 um2
     - 14,610 um2
   * - power at SS on the workload window
     - 151.4 mW
     - 150.5 mW
     - 150.3 mW
