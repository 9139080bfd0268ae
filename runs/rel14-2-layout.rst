Release 1.4: layout attempts
============================

The 1.4 RTL (Plan, Release 1.4) was laid out with the 1.3 flow in variant
``rel14`` (``make rel14-layout FLOW_THREADS=8``), and each change was judged
on the ECO stage's report, the 1.4 clock check (``make rel14-check-clocks``)
and the cell area of the final DEF without fill and tap cells, which is what
sign-off counts. Slacks are in ps at SS (setup) and FF (hold) after the ECO
stage, insertion is the mean at the clk registers at SS, TT and FF against
1.2's 323.5, 232.2 and 181.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 37 12 16 12 18

   * - Layout
     - Change
     - Setup / hold
     - Insertion (difference)
     - Cell area
     - Tree
   * - 1
     - the RTL before the review's fixes (strict preferences, no per-path
       limit), the 1.3 flow
     - +3.2 / +5.7
     - not read
     - 15,561
     - not read
   * - 2
     - the 1.4 RTL, the 1.3 flow
     - stopped
     -
     -
     -
   * - 3
     - as 2, with the ECO stage's fix (commit a376449)
     - +2.1 / +5.2
     - +34.9, +26.1, +20.0
     - 15,567
     - 1,460 buffers, depth 7 to 9
   * - trial
     - as 3, the queue payload without clock gates (enable flops, as in 1.1)
     - +3.8 / +6.0
     - +28.9, +20.6, +14.8
     - 15,812
     - 1,053 buffers
   * - 4
     - as 3, without 1.3's root buffer
     - +16.9 / +5.8
     - +10.9, +9.4, +7.5
     - 15,599
     - 1,460 buffers
   * - 5
     - as 4, slew aim 50 ps at the registers (1.3: 55)
     - +5.1 / +5.7
     - +21.2, +10.2, +3.8
     - 15,510
     - 1,224 buffers

Layout 2 stopped at the final report with 326 open nets. The ECO stage's
second round ran a setup repair that changed no cell, and the stage took
that as "changed nothing" and placed the fill, but the repair had removed
the detailed wires of the nets it tried (laypnr's warning GRT-1347). The ECO
stage now routes again whenever nets are left without wires (commit
a376449). 1.3's trial 12 had stopped the same way at hand-off. The rebuilt
1.3 layout takes the same path as before (+2.39 ps setup, +5.09 ps hold).

Area
----

The cell area is 15,510 to 15,599 um2 against the goal of 14,996. Against
1.3 (14,265) the 1.4 layout has 773 more scan flops (+280 um2 at R, +190 at
L and SL), 1,700 more XOR2 (the catch compares and the picks, +320 um2),
2,700 more AO32 (+400 um2) and 1,600 more buffers (+170 um2). Three attempts
at the area kept the rates and failed the goal:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Attempt
     - Result
   * - the layouts above (the tree and its root, gated or enable-flop
       queues)
     - 15,510 to 15,812 um2; the gated queues are the smaller by 245 um2
   * - synthesis for area (the synthesis goal ``area``, and four tries
       keeping the best), against the speed build of 1.3's flow
     - 35,986 and 35,974 um2 with macros, against 35,974; no smaller
       netlist
   * - an RTL with less storage or logic: a 9-entry device hold, or no
       preference for a head with the other path's access behind it
     - both fail the throughput check (Release 1.4 trials)

The flow's own power recovery (``repair_timing -recover_power 100`` on the
global-route database of layout 3) changed no cell. The goal stays, and
the area stays open in ``signoff/pending``.

Clock tree
----------

The 1.4 tree has 1,460 buffers and 7 to 9 levels, where 1.3's has 652 and 5
to 7. The 48 clock gates of the queue payload and the 1,290 new flops in the
hub's middle band make the tree builder balance deeper branches, and without
the gates (the trial) it still builds 1,053 buffers. Dropping 1.3's root
buffer (layout 4) took 24 ps off the mean insertion at SS, and the slower
slew aim of layout 5 made the tree cheaper but no earlier at SS. The best,
layout 4, is 10.9, 9.4 and 7.5 ps over 1.2's at SS, TT and FF, against the
5 ps of the 1.4 clock check and of the 1.3 integration notes. The flow of
layout 4 is the committed ``rel14`` variant.

Power
-----

Sign-off's power group on layout 3 summed to 117.95 mW over the cells and
macro Liberty power, which with the macros' fixed budgets of 53.26 mW is
171.2 mW against the goal of 170.2 mW. By kind, against 1.2 scaled to
832 ps (Plan, Clocks and power): clock tree 7.18 mW (7.21), flops and gates
18.25 mW (18.94), other cells 12.23 mW (10.11), macros 80.28 mW (80.29). The
gating of the queue payload saves what it was planned to save; the new
logic costs about 2.1 mW more than the plan's estimate.

Layout 6 is layout 4's flow built again from the committed variant (commit
1cf424f), with the same stage figures. Sign-off's groups size, placement,
slack, power, clocks and goals on it (excerpt
``runs/signoff/rel14-groups_1cf424f.txt``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 359 s
   PASS  clocks       16 of 16 items passed, 2216 s
   FAIL  goals        6 of 12 items passed, 0 s
           fail power_mw: 172.28 (at most 170.2)
           fail cell_area_um2: 15599 (at most 14996)
           fail clock_latency_ns/max: 0.33857 (at most 0.3322)

Setup slack is +17.1 ps and hold +5.7 ps, 102,742 cells are placed (goal at
most 102,896), the port-register skew is 8.4 ps (16.3) and the tree's power
7.22 mW. The three bench goals were not measured by these groups.

What was not run: a whole sign-off run of 1.4, and so its DRC, LVS, IR, views
comparison, frozen table and record; the 1.4 own checks other than the clock
check and the hold-cell count.
