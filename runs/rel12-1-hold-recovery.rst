Release 1.2: hold recovery trials
=================================

Release 1.2 is a new layout of the 1.1 function in the flow variant
``rel12`` (Plan, Layout of release 1.2). We judged each change at the
clock-tree stage and at global route, from the stages' logs (hold repair's
counts and the hold classes that the variant prints before and after each
repair), and ran the timing and layout groups of sign-off on the routed
trials that decided something:

.. code-block:: text

   make -f flow/flow.mk final FLOW_VARIANT=rel12 FLOW_THREADS=8
   signoff run signoff/ackee_dir-rel12.toml --only timing,layout,goals --out build/signoff/rel12-tN

The cell counts are those of ``tools/count_hold_cells`` (every stage that
inserts hold cells), the slacks in ps.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 8 8 8 8 18

   * - Trial
     - Commit
     - Change
     - Tree stage
     - Global route
     - ECO stage
     - All
     - Sign-off, timing and layout groups
   * - 1
     - 781a0b2
     - macro clock pins two nets up the branch, chains ordered on the
       leaves (4 um a ps), delay cells free in every stage, margins 10 ps
     - 2,176
     - 827
     - 0
     - 3,003
     - equivalence failed (703 registers), workload failed
   * - 2
     - 6e5898d
     - the ``scan_out`` port buffer keeps its functional loads, the port
       gets a buffer of its own
     - 3,049
     - 927
     - 0
     - 3,976
     - setup +25.9; 2,130 cells on scan-enable pins; 238 input and 395
       output port buffers are delay cells
   * - 3
     - work tree of 25beeb0
     - delay cells only in the hold repair calls, scan-enable budgets both
       from the mean arrival, 8 um a ps, global-route repair in the
       variant's hook at a 7 ps margin
     - 849
     - 797
     - 214
     - 1,860
     - not run; the ECO stage read hold +1.7 (func, FF) and -8.7 (shift,
       FF) before its repair
   * - 4
     - 25beeb0
     - hold repair pads only the ends under its margin, global-route
       margin 10 ps
     - 491
     - 94
     - 39
     - 624
     - setup +41.1, hold +6.8, 14,105 um2, 93,204 cells, 150.96 mW,
       clock latency 337.8, skew 52.6, port skew 28.1
   * - 5
     - 56483e5
     - the macro's leaf buffer moves beside the tree buffer of its new net,
       so the tree gains a buffer input instead of a wire
     - 1,175
     - 103
     - 4
     - 1,282
     - setup +30.6, hold +5.3, 14,183 um2, 93,914 cells, 151.08 mW,
       clock latency 329.7, skew 45.3, port skew 22.6
   * - 6
     - work tree of 1bebe0c
     - late budget of the scan enable from the clock's edge again
     - 2,221
     - not run
     - not run
     - not run
     - dropped: 3,536 setup ends short before repair as in trial 5, and
       hold at -255 ps after the tree stage

Trial 5 is the layout of release 1.2.

Causes and fixes
----------------

Trial 1 moved the ``scan_out`` port buffers to the new last flops. The
stitcher had put each one right after its chain's last flop, so it also
drove that flop's functional loads, which then moved to another flop.
Sign-off's comparison with the synthesized netlist found 703 registers
with other next states and the workload failed. Trial 2 keeps the old
buffer with its loads.

In trial 2 the port buffering, setup repair and sizing picked the delay
cells as well, and the scan enable's early budget was timed from the clock's
edge, because a reference pin on the early budget alone is not taken while
the late one has none. Trial 3 lifts the bar on the delay cells only around
the hold repair calls, which needs the global-route repair in a hook of its
own, and gives both budgets of the enable from the mean.

With the stock repair, trial 3 still spent 787 cells at global route for 16
ends that were short: the repair also keeps slack in hand at ends that
meet their margin. Trial 4 pads only the ends under the margin.

Trial 4 met every 1.2 goal but the port skew, and its clock latency was
0.1 ps inside its bound. The wires from the branch nets to the macros loaded
the tree: at the tree stage the registers' mean moved 7.3 ps later at FF
when the taps moved. Trial 5 moves the macro's strong leaf buffer beside the
tree buffer of its new net, so the net gains one buffer input: the mean moved
2.1 ps, and sign-off's clock latency is 329.7 ps (1.1: 327.9). The macros come
a little later than in trial 4 (mean offset at FF -32.1 ps against -33.1 ps,
but up to 16 of 24 pins short of the 25 ps aim), so more SRAM inputs took
repair cells (708 cells on SRAM and register-file data and address nets).

Stage correlation
-----------------

Worst hold slack of the 1.2 layout (trial 5) at each stage, in ps:

.. list-table::
   :header-rows: 1

   * - Stage and timing
     - Func, FF
     - Shift, FF
   * - clock tree, after repair, placement estimate
     - +10.0
     - not timed
   * - global route, before repair, its estimate
     - -0.8 (137 sequential ends under 10)
     - not timed
   * - global route, after repair
     - +10.0
     - not timed
   * - ECO stage, extracted, before repair
     - +2.7
     - -4.6
   * - ECO stage, after repair (4 cells)
     - +5.1
     - +5.2
   * - sign-off
     - +5.3
     - +5.3

From global route to the routed layout the worst end lost 7.3 ps on trial 5
and 5.3 ps on trial 3; the global-route margin of 10 ps (5 ps and the loss of
trial 3) leaves a few ends to the ECO stage, which pads only those. The ECO
stage read hold within 0.2 ps of sign-off.

Not met
-------

The port skew goal (at most 16.3 ps, 1.1's figure) is missed: 22.6 ps on
trial 5, 28.1 ps on trial 4. The tree stage gives the same skew as 1.0's
(26.4 ps against 27.5 ps by the tree builder), but the finished layout spreads
the registers of ``clk`` over 45 to 56 ps at SS, against 33 ps in 1.1. Trial 6
tested whether the setup repair of the tree stage, which starts from 3,536
short ends at the ``clk_reg`` flops' scan enables, is the cause, by timing the
enable's late budget from the clock's edge again; the short ends stayed and
hold broke, so it was dropped. The cause is not found, and the goal stands in
the pending list.
