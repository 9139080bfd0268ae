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
   * - 7
     - work tree of 716cb35
     - port registers' leaves: buffers above them one size larger or
       smaller (sizes only, 8 ps band); chains begin and end on flops
       within 4 ps of the mean
     - 22 buffers resized; port registers within 19.2 ps (late, SS) and
       9.5 ps (early, FF)
     -
     - setup +17.8, hold +7.1 (func, FF)
     -
     - not run: the left-edge leaves stayed 19 ps late
   * - 8
     - work tree of 716cb35
     - the mean leaves the SRAM and register-file pins out
     - 17 buffers resized; 19.1 ps and 9.5 ps
     -
     - setup +18.1, hold +6.8
     -
     - not run
   * - 9
     - work tree of 716cb35
     - the same, with every try printed
     - the same as trial 8
     -
     - the same
     -
     - not run; the log shows why the left-edge leaves stayed (below)
   * - 10
     - d504fd2
     - a threshold-voltage step (RVT, LVT, SLVT) beside the size step
     - 3 buffers changed (two to LVT, one size); 9.2 ps and 7.5 ps;
       hold cells 1,207
     - 82
     - 3; setup +17.7, hold +5.2
     - 1,292
     - whole sign-off run: setup +26.1, hold +2.4, 14,171 um2, 93,918
       cells, 150.74 mW, clock latency 327.2, skew 37.0, **port skew
       9.5**

Trial 10 is the layout of release 1.2. Trials 7 to 9 were routed with the
whole flow but judged at the tree stage and the ECO stage's report only; for
them the tree stage's and the ECO stage's figures stand in the columns.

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

Port skew
---------

The port skew goal (at most 16.3 ps, 1.1's figure) was missed on trial 5
(22.6 ps) and trial 4 (28.1 ps). Trial 6 tested whether the setup repair of
the tree stage, which starts from 3,536 short ends at the ``clk_reg`` flops'
scan enables, is the cause, by timing the enable's late budget from the
clock's edge again; the short ends stayed and hold broke, so it was dropped.

Sign-off's clock check of trial 5 named the registers: the figure was the
last flop of chains 9 and 10 in shift mode, on a gated leaf 22.6 ps late at
SS, and in mission mode the DRAM request header leaf at FF (17.3 ps) and the
snoop and response leaves of heads 2 and 3 at the left edge at SS (15.2 ps).
So the cause was where the port registers sit in the tree, not the spread of
all registers. Per leaf, the deviation from the mean that the tree stage
read foretold the routed one to about 2 ps (correlation 0.97 over the port
leaves, at SS and at FF; timing sessions on the tree stage's and the final
database of trial 5, not committed).

Trials 7 to 10 act at the tree stage (Plan, Port registers). In trials 7 to
9 only sizes were stepped: the six left-edge leaves share one branch buffer
fed over 51 um from the macro tree's leaf, and each larger buffer on that
branch loaded the net above it, which made the sibling leaves later, so every
try raised the cost and the leaves stayed 19 ps late. In trial 10 one LVT
buffer at the top of that branch brought the group in (cost 2,466 to 927),
and one LVT buffer above the DRAM header leaf with one size step on the leaf
did the same there. Sign-off then read 9.5 ps (func, SS), 7.5 ps (func, TT),
8.8 ps (func, FF) and at most 8.4 ps in shift mode.

What trial 10 costs: setup +26.1 ps (trial 5: +30.6; the goal is +23.3), and
hold at FF +2.4 ps (trial 5: +5.3). The worst hold end is an input port path
(``dev_req_hdr[24]`` to ``u_device_port.edge_line[22]``), which the ECO stage
read at +5.2 ps or better: the stage and sign-off differ by 2.8 ps on it,
where on trial 5 they agreed within 0.2 ps. The port budgets count from a
reference register near the mean arrival. The flow's written constraints
carry the one picked when the tree stage read the constraints again, before
the macro taps and the port-register steps moved the arrivals
(``u_hold_queue.link_entry[38]``), and the ECO stage picks its own when it
reads the constraints, before it extracts the wires; sign-off picks its own
on the final layout (``u_hold_queue.g_entry[11].hdr_q[14]``). In sign-off's
FF timing the flow's reference arrives 3.0 ps after sign-off's (186.9
against 183.9 ps), which would make every input hold budget read 3 ps easier
in the flow and matches the 2.8 ps. The ECO stage does not print which
register it took, so this is the likely cause, not a proven one. Choosing
the reference on the extracted layout in the ECO stage is not done in
release 1.2, and the margin is listed in the release notes.
