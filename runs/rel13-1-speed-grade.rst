Release 1.3: speed-grade trials
===============================

Release 1.3 closes the 1.1 function at 832 ps in the flow variant ``rel13``
(Plan, Speed grade of release 1.3). We judged each change at the clock-tree
stage and at global route from the stages' logs, then routed it and read
the ECO stage's report, and ran sign-off's power and slack groups on the
routed trials that decided something:

.. code-block:: text

   make -f flow/flow.mk final FLOW_VARIANT=<trial variant> FLOW_THREADS=4 to 8
   signoff run <trial copy of signoff/ackee_dir-rel13.toml> --only power,slack --out build/signoff/rel13-tN

The trial variants were scratch copies of ``flow/rel13`` with one setting
changed; every setting that was kept is now in ``flow/rel13/config.mk``.
Slacks are in ps, power in mW at SS on the workload.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 9 12 12 9 9

   * - Trial
     - Change
     - Tree stage
     - Global route
     - ECO stage, setup / hold
     - Sign-off, setup / hold
     - Power
     - Mean insertion
   * - 1
     - 1.1 RTL synthesized at 832 ps, default effort (84,451 cells); the 1.2
       flow otherwise
     - +13.9
     - +5.1
     - +15.6 / +5.8
     - not run
     -
     -
   * - 2
     - synthesis at the higher effort (81,266 cells)
     - +15.5
     - +11.8
     - +16.4 / +5.0
     - +25.3 / +5.7 (whole run)
     - 171.71
     - 218 ps
   * - 3
     - tree from 1.2's RVT buffer list
     - +10.1
     - not read
     - +1.7 / +6.1
     - +3.6 / +6.5
     - 172.39
     - tree 330 to 360 ps
   * - 4
     - tree slew aim 37.5 ps; ECO stage extracts as sign-off does
     - not read
     - +9.3
     - +17.7 / +5.4
     - +17.7 / +5.3
     - 171.59
     - tree 314 to 341 ps
   * - 5
     - threshold-voltage recovery after global route, floors 150 to 50 ps
     - as 4
     - +5.7
     - +17.7 / +5.3
     - +17.7 / +5.2
     - 171.07
     -
   * - 6
     - tree slew aim 45 ps; floors down to 35 ps, no guard
     - +16.1
     - +5.9
     - +22.0 / +5.5
     - +21.9 / +5.6
     - 171.15
     - tree 336 to 361 ps
   * - 7
     - as 6, floors down to 50 ps
     - +16.1
     - not read
     - not read
     - +11.7 / +7.2
     - 170.56
     -
   * - 8
     - as 7, floors down to 22 ps with a 6 ps guard
     - +16.1
     - +5.9
     - +0.9 / +6.8
     - +1.0 / +6.9
     - 170.36
     -
   * - 9
     - as 8, tree slew aim 55 ps
     - +2.2
     - +4.4
     - +0.9 / +5.6
     - met (slack group passed)
     - 169.58
     - tree 318 to 352 ps
   * - 10
     - one BUFx6f at the root of the tree
     - +2.2
     - +2.3
     - -0.02 / +5.6
     - not run
     -
     -
   * - 11 (7271d85)
     - recovery floors down to 30 ps, ECO setup target 2 ps
     - +2.2
     - +2.3
     - +2.7 / +5.3
     - +3.2 / +5.2 (whole run)
     - 169.61
     - 318.9 ps (1.2: 323.5)
   * - 12 (e1a082f)
     - port-register steps' slew guard 60 ps, 80 rounds
     - +4.6
     - not read
     - +1.2 / +5.4
     - not run: 853 open nets
     -
     -
   * - 13
     - as 11, and in the ECO stage the port-register steps on the extracted
       layout, threshold voltage only
     - +2.2
     - +2.3
     - +2.7 / +5.3
     - +3.2 / +5.2 (timing group)
     - not run
     -
   * - 14 (5d3311c)
     - as 13, with steps of buffer size too
     - +2.2
     - +2.3
     - +2.4 / +5.1
     - +2.2 / +5.1 (whole run)
     - 169.59
     - 320.5 ps

Timing
------

The 1.2 netlist was synthesized for 1000 ps, where synthesis met the clock
with 4 ps to spare by its own estimate. Synthesized again for 832 ps, the
same RTL met the new clock at every stage of the first trial, with no RTL
change: the way parity became a tree of XOR gates, and the other deep stages
were rebuilt in the same way. The higher synthesis effort (trial 2) gave
3,200 fewer cells and 6 ps more at global route, and is kept. The worst
sign-off setup path of trial 2 was ``own_key_diff`` after the SRAM
(``g_bank[9]``, +25.3 ps), and no endpoint group of the plan's budget table
missed.

Clock tree
----------

Trial 2 failed the latency goal with 218 ps against 317.2 to 337.2 ps. The
tree stage's log says why:

.. code-block:: text

   [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree
   keeps to the families of BUFx10_ASAP7_75t_SL and CKINVDCx10_ASAP7_75t_L.
   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 33.1 ps at the registers

At 832 ps the tree builder chose the SLVT buffers and a sharper slew by
itself (1.2: RVT, 37.5 ps). With 1.2's RVT buffers named (trial 3) the tree
came back to 1.2's latency, but with 1,265 buffers against 1.2's 959 its
power rose to 8.6 mW. A slew aim of 45 ps and then 55 ps at SS cut the
buffers to 1,077 and 652 and the tree's power to 6.7 mW, for 14 ps of setup
at the tree stage, which the repair recovered.

Power
-----

Trial 2 drew 171.71 mW against the goal of 170.2 mW. The sign-off power
report, summed by kind, put the excess in the clock tree (+0.9 mW over 1.2
scaled to 832 ps) and in the other cells (+1.0 mW, half of it SLVT leakage).
``repair_timing -recover_power`` changed nothing: each of its batches
lowered the worst slack and was taken back whole (trial 4's global-route
log). We therefore step cells ourselves (``flow/rel13/vt_recovery.tcl``):
after the global-route repair, each cell whose worst setup slack at SS is
above a floor goes one threshold voltage up, in passes from 150 ps down,
and after each pass the cells now on a path under 6 ps go back. Without
the guard (trial 6) the repair after it put most cells back. With floors
down to 22 ps (trial 8) the SLVT share fell from 11.7% to 5.4%, the cells'
leakage from 0.98 to 0.60 mW, and setup ended at +1.0 ps. Trial 9 put the
smaller tree on top and reached 169.58 mW.

Hold at FF
----------

The ECO stage of the 1.2 flow read hold up to 4 ps better than sign-off,
because the layout tool's extraction gives the clock trunks less and the
leaves more capacitance than sign-off's OpenROAD extraction of the same
layout (run record of the ECO extraction). From trial 4 on the stage
extracts with OpenROAD from the DEF, and it read the worst FF hold within
0.1 ps of sign-off and setup within 0.1 ps on every trial since.

Port skew
---------

The whole run of trial 11 passed every check but two goals: the device-read
rate (release notes) and port skew, 19.0 ps against 16.3 ps, on
``u_host_ingress.s1_lines[40]``, 19 ps before the mean at SS. The
port-register steps of 1.2 refuse a step that puts a leaf over their 45 ps
slew guard, and with the 55 ps aim most port leaves were over it, so the
steps stopped with 36 leaves outside their 8 ps band (14.5 ps late and
14.3 ps early at the tree stage, which read 19.0 ps at sign-off). With the
guard at 60 ps and 80 rounds (trial 12) the tree stage reached 13.8 ps, and
more tree levels per step (4 and 6, tree stage only) changed nothing. Trial
12's ECO stage needed three rounds and resized 76 cells, and the hand-off
extraction of its layout then stopped on 853 faults of the layout (open
nets), so trial 12 was dropped; the opens were not analysed.

Sign-off's timing group of trial 11, read leaf by leaf (the port registers'
arrivals at SS, TT and FF against the mean of every register), showed where
the 19.0 ps came from. Only one leaf was over the bound:
``clknet_leaf_37_clk`` (5 registers), at -19.0 ps at SS but +7.1 ps at FF.
The tree-stage steps had made its buffer LVT to pull it in at FF, and an LVT
buffer gains more at SS than at FF, so the leaf came out early at SS once
the wires were extracted. Ten more leaves stood between 13 and 16 ps, five
of them with the same sign change between SS and FF. The steps' estimate of
the wires could not see this, so trials 13 and 14 run the steps once more in
the ECO stage, on the layout that it has extracted as sign-off does, before
its repair (``flow/rel13/port_clocks_eco.tcl``, band 10 ps, from the leaf up
two levels):

- Trial 13, a step of threshold voltage only (no wire changes): 9 leaf
  buffers changed, ``clknet_leaf_37_clk`` back to RVT. Sign-off's timing
  group read 15.8 ps (SS), on three leaves already RVT and early at every
  corner (``clknet_leaf_330_clk`` to ``332``), which only a smaller buffer
  could slow. Setup +3.2 ps, hold +5.2 ps.
- Trial 14, steps of buffer size as well: 14 buffers changed, 8 of them to
  another size (the leaves' parents among them), placed and routed again in
  the ECO's first round. The timing group read the port registers within
  13.4 ps of the mean (FF; 10.5 ps at SS, 7.4 ps at TT), setup +2.2 ps and
  hold +5.1 ps; the ECO stage needed two rounds. The hand-off extraction
  and sign-off's parasitics found no open net.

Trial 14 is the layout of release 1.3 from commit 5d3311c on. Its whole
sign-off run with ``--record`` read port skew 13.4 ps at FF (10.5 ps at SS,
7.4 ps at TT), setup +2.2 ps, hold +5.1 ps, power 169.59 mW, clock latency
324.5 ps and skew 49.1 ps (trial 11: 42.7 ps, since the smaller parent
buffers move whole branches); the 1.3 clock check read the mean insertion
3.0 to 5.0 ps under 1.2's, and the ECO stage's worst FF hold was within
0.05 ps of sign-off's. ``make rel13-layout`` built the same DEF twice, byte
for byte.

What failed or was not run
--------------------------

- Trial 2's whole run also failed the bench at 1.2 GHz in the counter-clear
  test (the bench's own error: 7 register cycles are not whole core cycles
  at 10 ns), fixed by a 10.816 ns register clock for that test, and the
  device-read rate of the workload (98.83%, goal 99%; see the release notes).
- Trials 3 to 9 ran only sign-off's power and slack groups (trial 9 also
  the clock group); the whole run is on the final layout.
- Trial 1 and the trials on 4 threads were not repeated at 8 threads. Trial
  9 at 6 threads and ``make rel13-layout`` at 8 threads with the same
  settings wrote the same DEF, byte for byte.
- Trial 11 was the layout of release 1.3 until commit 5d3311c: ``make
  rel13-layout`` at commit 7271d85. Trial 14 replaces it.
- Trials 13 and 14 were read by sign-off's timing group on their final
  layouts, and trial 14 then by the whole run; trial 13's power, clock and
  other groups were not run.
