Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each row is a
failing case they worked through, the fix now in the plan or the interface
specification, and the test or run that covers it. Bench runs are named by
their plusargs (``test=recall`` and so on); the protocol models are the message
model and the pipeline model under ``model/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A gate on recall entries at the port missed accesses in flight. With
       head 0 at 15 of 16 entries, five admitted reads whose victims head 0
       owns reach stage 4; the second finds no entry and stalls its bank, the
       bank queue fills, ``host_rwd_ready`` falls, and head 0's writeback and
       BIConflict, which its BIRsps wait for, are blocked.
     - serious
     - ``host_req_ready`` depends only on hold-queue reservations. Victims are
       chosen only among ways whose head has an unpromised free entry, else
       the request is held unlinked. RwD never allocates or waits.
     - message model (deadlock, full tables); ``test=recall`` (one head's
       table full under all traffic)
   * - DR-02
     - The bank's write cycle collided with the next access: an access to the
       same set read the row in the cycle before the write and rebuilt it from
       the old contents.
     - serious
     - Every access that can write reserves the port in the cycle after stage
       4, and the written row is forwarded to the next access of the set.
     - pipeline model; ``test=recall`` (back-to-back accesses to one set,
       allocate then recalling device read)
   * - DR-03
     - Ownership moved between heads without a snoop: head 1's read of a line
       owned by head 0 was taken as a transfer.
     - serious
     - A read from another head recalls the line with BISnpInv and waits; its
       replay allocates.
     - message model (single owner); ``test=recall`` (cross-head read)
   * - DR-04
     - Two recalls for one head in one cycle lost a BISnp at the snoop-queue
       macro's single write port.
     - serious
     - Two-entry staging queue a head, counted in the entry reservation.
     - ``test=recall`` (host and device recall to one head in one cycle);
       assertion that no staged BISnp is dropped
   * - DR-05
     - A device read was granted while a MemWr to its line waited under DRAM
       backpressure.
     - serious
     - No grant while a MemWr or MemWrPtl to the line is inside the slice.
     - ``test=device`` (MemWr then device read with ``dram_req_ready`` low)
   * - DR-06
     - ``rst_n`` alone left credits and BITags live at the heads.
     - serious
     - ``rst_n`` is asserted with the transaction layer and all links. Stray
       BIRsps and excess credits are dropped and counted.
     - ``test=errors``; ``test=reset_core``
   * - DR-07
     - Asynchronous reset assertion tore output transfers.
     - serious
     - Both edges of each reset are synchronized; minimum lengths are given.
     - ``test=reset_core``, ``test=reset_min``; sign-off crossings
   * - DR-08
     - ``rst_n`` alone split the core's configuration from the register
       block's.
     - serious
     - The register block sends the whole configuration into the core
       continuously, and the core waits for a copy before its ports open.
     - ``test=reset_core``, ``test=reset_reg``
   * - DR-09
     - A repeated BIRsp freed an entry whose BISnp was still queued, and the
       snoop queue overflowed.
     - serious
     - Entries record BISnp sent and BIRsp received; stray, early and repeated
       responses are dropped and counted.
     - ``test=errors``; assertion on snoop-queue occupancy
   * - DR-10
     - Power via stacks made M7 bars across the reserved tracks.
     - serious
     - Vertical M5 straps over each macro, single-column stacks on free M7
       tracks only.
     - floorplan check in CI (no M7 shape on a reserved track)
   * - DR-11
     - Static IR was planned at TT; the targets are at SS.
     - serious
     - Power and IR are judged at SS, with the sensor at 1.26 mW.
     - sign-off ir at SS; sensor pin IR script
   * - DR-12
     - About 900 ps a stage was 90 ps too high.
     - minor
     - 800 ps of logic a stage, 650 ps after the SRAM.
     - placed timing at SS
   * - DR-13
     - The cell table's sum and range were wrong.
     - minor
     - Sum corrected; the outline follows the depth chosen after synthesis.
     - first synthesis count
   * - DR-14
     - SRAM input hold at FF was missing from the estimate.
     - minor
     - About 2,200 hold buffers in the estimate; hold checked at FF.
     - sign-off slack, hold at FF

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - Replays were not checked against recalls created while they were held.
       Head 0 owns X and reads of X from heads 1, 2 and 3 are held. Head 1's
       replay takes X, head 2's recalls it from head 1, and head 3's replay,
       delayed by a busy bank, found X unowned and allocated it: two owners.
     - serious
     - Every replay passes stage 1 and ignores only the entry that released
       it. Each new recall is compared with everything past stage 1, bank
       queues included.
     - pipeline model; ``test=recall`` (three-head replay case)
   * - DR-16
     - A host could answer a device-read recall with BIRspE and keep the
       line, which the tracker had dropped.
     - serious
     - Every recall is BISnpInv; only BIRspI completes it, and other states
       are counted and leave the recall outstanding.
     - message model; ``test=errors`` (BIRspE, then BIRspI)
   * - DR-17
     - Snoop credits had no starting count: pulses sent in the first cycles
       after reset were lost in the reset synchronizer.
     - serious
     - Each head starts with 4 credits on both sides; pulses only return used
       credits.
     - ``test=reset_core`` (four BISnps leave without a pulse, a fifth waits)
   * - DR-18
     - The sensor's 3.5 ns output delay also served hold analysis, hiding
       hold misses on its outputs, and its select inputs had no hold check.
     - serious
     - The sensor Liberty gives a 0 ns early clock-to-output next to the
       3.5 ns late one, and a hold requirement on the select inputs.
     - sign-off slack, hold at FF on the sensor pins
   * - DR-19
     - A device read could wait forever while two heads kept taking its line,
       because host replays could go first after each recall.
     - serious
     - On completion, held device reads replay before held host headers.
     - message model (deadlock, with polling heads); ``test=device``

Findings of the models and of integration
-----------------------------------------

The protocol models found the first four with the rules as first written; each
fix is in the plan and a fault switch of the model brings the old rule back.
The last two came from the slice testbench on the joined core.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - A header held behind an unlinked header was never woken: after the
       first one replayed and allocated, the second waited for a free entry
       with no recall outstanding.
     - serious
     - A header held behind another becomes ready once the one ahead has
       been looked up again.
     - message model, fault 8 (deadlock); ``test=recall``
   * - DR-21
     - The grant's write check missed the DRAM-side output register, so a
       device read was granted while a MemWr waited there.
     - serious
     - The output register is part of the compare.
     - pipeline model, fault 9; ``test=device``
   * - DR-22
     - A recall entry could free, or start its replays, while an access caught
       on it was still on its way to the hold queue.
     - serious
     - A caught access counts as held on its entry from the cycle it is
       caught (``catch_busy``).
     - pipeline model, fault 8; ``test=recall``
   * - DR-23
     - An access decided at stage 4 to wait for a free entry missed a free in
       the cycle before it reached the hold queue, and waited forever.
     - serious
     - Frees from the cycle before the stage-4 decision onward wake it.
     - pipeline model, fault 10 (deadlock); ``test=device``
   * - DR-24
     - An idle head offered two recall entries only one cycle in three,
       because unused offers counted as pushes into the two-entry staging
       queue. A device read, which needs two offered entries, was held for a
       free that never came.
     - serious
     - Three-entry staging queue, and offers bounded by the pushes actually
       made, so an idle head offers two entries every cycle.
     - ``test=device``, ``test=recall``, ``test=reset_min``
   * - DR-25
     - A device read of a line owned by head h waited for an entry of h, and
       the host path was served first whenever both paths waited. Host
       headers that waited for entries of h took every entry it freed, so
       they could hold the device read off without bound.
     - serious
     - When both paths wait for entries of a head, they take turns, so a
       device read loses at most one entry to the host path and gets one of
       the next two that free. The bound at the ports is in the interface
       specification (Recalls).
     - ``test=device_progress``

Review of release 1.1
---------------------

The error-counter clear (``CTRL.ERR_CLEAR``) was reviewed before its patch by
a reviewer who had only the interface specification and the change as written
up. The reviewer worked the cases in simulation of the patched RTL, with the
clocks at 1.0 GHz and 100 MHz, drifting phases and synchronizers that resolve
late. No RTL fault was found. The two serious findings and the minor ones that
changed the text are below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - The text said that a read before cycle A+9 of a write of 1 returns the
       value from before the write or 0. The counter counts on until the core's
       copy turns 1 (as late as A+8): ``ERR_CREDIT`` read 140 before the write
       and 500 with ``reg_req`` in A+2.
     - serious
     - Such a read returns 0 or the counter as it stands at the snapshot.
       Reads return 0 from A+7 (A+9 was loose), and once a read has returned
       0, later reads return 0 until the copy of 0 arrives.
     - ``test=err_clear``
   * - DR-27
     - The text said that a write acknowledged in the first cycles of
       ``rst_reg_n`` is lost. A write acknowledged in the cycle in which
       ``rst_reg_n`` falls can be captured into a copy round before the reset
       reaches the register block (37 of 232 trials), so the counters are
       cleared and held through the reset while ``CTRL`` reads 0 afterwards.
     - serious
     - The specification gives both outcomes: a write acknowledged in that
       cycle may still reach the core, a later one is lost.
     - ``test=err_clear``
   * - DR-28
     - The first copy after ``rst_n`` can carry ``CTRL`` from before a write
       made during the reset (1,181 of 1,424 trials), and the timing claims
       held only at the clock ratio of service (at 2x a round took 9 cycles
       and a write of 0 in A+7 lost the 1).
     - minor
     - The first copy may be stale, the second arrives within 11 cycles, and
       every time in the section is stated for 1.0 GHz and 100 MHz.
     - ``test=err_clear``

Review of the layout of release 1.2
-----------------------------------

The recovery plan (Plan, Layout of release 1.2) was reviewed before the first
whole sign-off run of 1.2 by a reviewer who had only the requirements and the
plan, and the kit's Liberty and LEF files to recompute figures. Three findings
were serious. The fixes below are in the plan and the 1.2 flow variant, and
the run record of the recovery gives the figures of the covering runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - The plan's own figures did not add up: a flop that launches 20 ps
       after its clock misses the SRAMs' 50 ps of hold plus 8 ps of
       uncertainty by 38 ps, not 20 ps, so a 25 ps advance still leaves an
       SDFHx4 SLVT launch (28 ps clock to output at FF) short, and more so
       where the launching leaf is early against the mean.
     - serious
     - The figures are corrected, and the plan counts on the advance only
       for most pins: the clock-tree stage reports the hold slack of every
       macro input before repair, and the pins still short get repair cells
       on their own branch. A larger advance would need taps higher up the
       tree, whose wires load the tree more than they gain.
     - 1.2 trials, clock-tree stage log (hold classes)
   * - DR-30
     - Freeing the delay cells in the list of barred cells also lets the
       port buffering, the setup repair and the sizing pick them. The first
       1.2 trial had 238 input and 395 output port buffers as delay cells,
       which changes the ports' timing and the hand-off views.
     - serious
     - The delay cells stay barred in every stage, and only the hold repair
       calls lift the bar, at the clock-tree stage and at global route (whose
       repair the variant makes in a hook of its own, in the flow's order).
     - 1.2 trials 3 and later: no delay cell outside hold repair
   * - DR-31
     - A global-route margin of 5 ps plus one measured loss still leaves the
       endpoints whose own loss is larger under the ECO stage's target, and
       that stage then pads them and keeps more in hand, at the cost of setup.
     - serious
     - The global-route margin is set from the worst loss seen from global
       route to the routed stage on a 1.2 trial, and every hold repair pads
       only the ends under its margin, so the ECO stage mends only what is
       still short.
     - 1.2 trial 3 (ECO stage 214 cells) and trial 4
   * - DR-32
     - The scan enable's early budget, given with a reference pin while its
       late budget had none, was timed from the clock's edge at the port, so
       the repair spent over 2,100 cells on scan-enable pins in trial 2.
     - minor
     - Both budgets count from the mean arrival, as for every other port.
     - 1.2 trial 3: one scan-enable pin under the margin before repair
   * - DR-33
     - A weight of 4 um per ps lets the chain walk step to a leaf 15 ps
       later for 60 um, which an SLVT launch does not survive at FF.
     - minor
     - The weight is 8 um per ps; the links that are still short get repair
       cells, counted in the 4,000.
     - 1.2 trial 3 and later, hold classes
   * - DR-34
     - The tap rule named every macro clock pin, the sensor's included.
     - minor
     - Only the 24 clock pins of the SRAMs and register files move.
     - clock-tree stage log
   * - DR-35
     - The hand-off Liberty's minimum clock-tree path becomes an SRAM tap,
       not the mean that the top balances to.
     - minor
     - The integration notes name the figure to balance to (the mean at the
       registers) and say what the views' clock-tree arcs hold.
     - integration notes, model check
   * - DR-36
     - Found by the goals of sign-off on trial 5, not by the review: the
       plan held the tree's mean to 1.1's but nothing held the port
       registers to it. The last flop of chains 9 and 10, on a late gated
       leaf, sat 22.6 ps from the mean at SS in shift mode, and the DRAM
       request header leaf 17.3 ps at FF, against the goal of 16.3 ps.
     - serious
     - The clock-tree stage steps the buffers above the port registers'
       leaves (size or threshold voltage) until they lie within 8 ps of the
       mean where a step helps, and each chain begins and ends on a flop
       within 4 ps of the mean (Plan, Port registers).
     - 1.2 trial 10, sign-off goals (port skew)

Review of the speed grade of release 1.3
----------------------------------------

The speed-grade plan (Plan, Speed grade of release 1.3) was reviewed after the
first trial layouts and before the first whole sign-off run of 1.3, by a
reviewer who had only the requirements, the release's targets and the plan,
and read the 1.2 sign-off reports and the first 1.3 stage reports to
recompute figures. Three findings were serious. The run record of the speed
grade gives the figures of the covering runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-37
     - The power budget was nearly spent before any change. Of 1.2's
       150.74 mW, the cells' dynamic power is 29.7 mW and their leakage
       0.56 mW, so the unchanged 1.2 netlist at 832 ps comes to about
       169.8 mW, 0.4 mW under the goal of 170.2 mW. The 1.1 area that the
       plan allowed costs about 1.4 mW at 832 ps, and an SLVT share up to
       half of the limit about 0.9 mW of leakage. Leakage is 1.9% of the
       cells' power, not a large part.
     - serious
     - Power is measured on every trial layout. The clock tree keeps 1.2's
       buffer family, and cells off the critical paths go back to higher
       threshold voltages after global route (Plan, Clocks and power).
     - 1.3 trials 2 to 11, sign-off power (169.61 mW on trial 11)
   * - DR-38
     - Sign-off picks the register that the port budgets count from at each
       corner (at FF a register behind a clock gate), while the flow's ECO
       stage picks one per mode before extraction. A port hold miss at FF
       could then read as met in the flow, against the goal of reading hold
       within 1 ps of sign-off.
     - serious
     - The ECO stage extracts the routed layout as sign-off does (OpenROAD
       from the DEF), and its pick on those wires reads the worst FF hold
       endpoints within 0.1 ps of sign-off on the 1.2 layout. Leaving the
       pick before extraction, as it is, was closer than a pick per mode
       after it (run record of the ECO extraction). An own check holds the
       stage's worst FF hold to sign-off's within 1 ps in each mode.
     - ECO extraction run record, ``check_hold_correlation`` on 1.3
   * - DR-39
     - The budget table left out the hub-to-bank paths, the second worst
       group of 1.2: ``own_key_diff`` from the recall tables' ``offer_key``
       (+38.9 ps at 1 GHz, -129 ps at 832 ps), from ``write_row`` (-126 ps)
       and ``barrier`` from ``forward`` (-119 ps). None of the listed fixes
       touches them, and the first 1.3 placement's worst path (bank result
       to the recall tables' ``offer_valid``, -176 ps) was missing too.
     - serious
     - The table is rebuilt from every endpoint group of the 1.2 sign-off
       run. Synthesis at 832 ps is the first fix for every group. An RTL
       change for the victim select was held back until a stage missed,
       and none did.
     - 1.3 trial 2, whole sign-off run (every group met)
   * - DR-40
     - The clock-gate row described the wrong path. The worst enable starts
       at ``host_q`` (the bank-select bit) and runs through the bank room
       and the allocation to ``entry_write``; there is no recall compare on
       it. There are 16 hold-queue gates, their clock pins sit about 77 ps
       before their registers at FF, and the reorder-buffer and device-hold
       gates (-6 and -7 ps at 832 ps) were not listed.
     - minor
     - The row is corrected and the candidate dropped. Every gate enable is
       repaired as a path; the gates stay one per entry.
     - 1.3 whole sign-off run (``ENA`` pins met)
   * - DR-41
     - The plan said flops and clock buffers stay RVT, but repair already
       gave 1.2 LVT and SLVT flops, and at 832 ps the tree builder chose
       the SLVT buffer family by itself, so the mean insertion fell to
       218 ps.
     - minor
     - The tree gets 1.2's RVT buffer list. The text says that repair may
       swap flops.
     - 1.3 trial 3, clock check
   * - DR-42
     - Macro clock offsets taken from the layout they check cannot fail on
       that layout.
     - minor
     - Kept as the release asks, since the offsets follow the new tree. The
       1.3 targets are the first 1.3 layout's means, which lie within 1.2's
       bands of 1.2's targets, so a rebuild that moves a tap or the tree
       under the macros still fails. The check's own bad case (1.1's
       layout) fails it.
     - ``rel13-check-clocks`` and its self-test
   * - DR-43
     - The recall check compares a request with 32 outstanding entries
       (8 a head), not 64.
     - minor
     - Text corrected.
     - none needed
   * - DR-44
     - The register test cannot run with a 10 ns register clock at 832 ps:
       the bench needs a copy round of 7 register cycles to be whole core
       cycles (84.1 cycles).
     - minor
     - That run uses a 10.816 ns register clock (91 core cycles); the
       others keep 10 ns. The release notes say so.
     - 1.3 bench (``test=registers,err_clear``)

Review of release 1.4
---------------------

The 1.4 plan (Plan, Release 1.4) was reviewed before its RTL was committed, by
a reviewer who had only the requirements, the plan and the interface
specification, and who worked the stage-2 cases through a small model of the
queues and picks. Rows DR-45 to DR-49 are the checks that the plan already
carried from an earlier reading of 1.3, each with its covering run. Four of
the reviewer's findings were serious.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-45
     - The bench's rates counted port transfers, and a deeper buffer in
       front of stage 1 raises them without raising what leaves the slice:
       the 1.1 RTL with a 12-entry device hold and nothing else reads 99.66%
       device acceptance but lowers the host's to 99.08%.
     - serious
     - The 1.4 workload counts completions in the window (host headers
       leaving on the DRAM side, device grants), with the acceptance
       printed beside them.
     - 1.4 bench (``test=workload``), ``make throughput-deeper-hold``
   * - DR-46
     - A count of ready-low cycles at the ports cannot say why a slot was
       lost: ``dev_req_ready`` has one term, and the host's readies fall
       together in every window.
     - serious
     - Lost slots are counted at the stage-1 offer, by cause, with each
       path's total reconciled against its ready-low cycles and the change
       in requests waiting, and stage-2 issue stalls beside them.
     - ``make slot-count`` (1.1 table in the run records)
   * - DR-47
     - One seed at sign-off can land anywhere in a spread of 0.28%: 1.1's
       device reads are below 99% in 7 of 24 windows at 832 ps.
     - serious
     - Every one of 24 windows must reach 99.0% and each path's mean 99.5%,
       in CI. The 1.1 RTL fails the check.
     - ``make throughput``, ``make throughput-selftest``
   * - DR-48
     - 1.1's whole run was killed when the machine ran out of memory with
       other runs beside it, so ``make signoff`` of five releases had never
       run as one target.
     - serious
     - Each release's peak memory is measured and ``make signoff`` runs the
       releases with a job limit that fits 48 GiB.
     - the fresh-clone run of ``make signoff`` (release notes of 1.4)
   * - DR-49
     - The 1.3 integration notes promise the top a mean insertion within
       5 ps of 1.2's, but the 1.3 clock check allowed 10 ps, and the sign-off
       latency goal 313.5 to 333.5 ps at SS.
     - serious
     - The 1.4 clock check holds the mean within 5 ps of 1.2's at SS, TT
       and FF, and the 1.4 latency goal is 322.2 to 332.2 ps.
     - ``rel14-check-clocks`` and its self-test, 1.4 sign-off goals
   * - DR-50
     - A device agent that reads with a 4 KB stride sends every read to one
       bank, which issues two reads every four cycles. The device read
       waiting at stage 1 takes every single free entry, two entries are
       never free together, and a host header to that bank never passes
       stage 1 (inherited from 1.1).
     - serious
     - Neither path holds more than two of a bank's three entries, and the
       host takes a single free entry when the device access of the cycle
       may not enter.
     - ``test=bank_stream`` on the 1.4 bench (host headers leave within 8
       cycles)
   * - DR-51
     - With the strict preferences, host and device accesses to one bank in
       each cycle, stepping through banks 1 to 15, keep a preferred bank in
       every cycle, and a device read alone in bank 0 never issues: no
       grant, and no BISnp within the interface's bound when its line is
       owned.
     - serious
     - A preferred bank goes first only up to the end of the round-robin
       pointer's lap, which ends with the lowest request.
     - open: no directed test yet (the reviewer's model case only)
   * - DR-52
     - The plan's own projection gives 15,365 um2 of cells against the goal
       of 14,996, and names no saving. The trial of items 2 to 4 on
       two-entry queues had not been run.
     - serious
     - The trial was run and falls short (host 99.32%, lowest 99.00%), so
       the third entry stays. The goal is kept. The layout attempts at the
       area are in the 1.4 run records, and a miss stays in
       ``signoff/pending``.
     - 1.4 run records, sign-off goals
   * - DR-53
     - The 1.4 clock window was not in the plan, and 48 new clock gates were
       not in its clock plan.
     - serious
     - The plan states the window and the check (DR-49) and the new gates.
     - ``rel14-check-clocks``, 1.4 sign-off goals
   * - DR-54
     - The plan said the power budget leaves 0.6 mW, but its table leaves
       0.39 mW, and the activity rise alone is about 0.5 mW.
     - minor
     - The budget starts from 1.3's measured 169.59 mW (0.61 mW left), and
       the gating saving is set against the rise.
     - 1.4 sign-off power
   * - DR-55
     - As worded, the oldest-first pick could issue into a bank reserved
       for its write cycle.
     - minor
     - Text corrected: the pick is among banks that may issue, as the RTL
       does.
     - ``a_reserved`` assertion in every bench run
   * - DR-56
     - The plan did not say when a slot's mark clears.
     - minor
     - The pointer clears each mark as it steps over it.
     - ``make throughput``
   * - DR-57
     - The integration changes left out the scan chains, timing models and
       power figure.
     - minor
     - Listed in the plan and in the 1.4 integration notes.
     - integration notes, Release 1.4
   * - DR-58
     - The trials that decided 1.4 were not kept, and the pipeline model was
       not brought to the new stage 2.
     - minor
     - The trials are in a run record. The model update is not done and is
       listed as open.
     - run record Release 1.4 trials

Review of release 1.5
---------------------

The repairs of release 1.5 (Plan, Release 1.5) were reviewed after their RTL
and the bench cases were written, from the requirements, the plan and the
interface specification alone, by a reviewer who had no part in them. Where
the plan's text was wrong but the RTL was not, the fix is the text, and the
row names the check that covers the RTL. Probe runs are scratch cases of the
bench on the 1.5 RTL that were run once and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-59
     - As written, the pause held the access issued a cycle after the
       writing one. Then the access issued two cycles after it reads the
       macro in the cycle of the write.
     - serious (text)
     - Text corrected: the access issued two cycles after the writing one
       waits at stage 3, as the RTL does, and the one right behind takes the
       written row.
     - ``a_port`` assertion of the bank in every bench run
   * - DR-60
     - As written, the pause was registered at the bank and again at stage
       2, so stage 2 would learn of it a cycle late, and two accesses of one
       path would meet at stage 4.
     - serious (text)
     - Text corrected: stage 2 registers the bank's pause once, from the
       bank's stage-4 compare, and blocks the path in the same cycle as the
       bank's stage 3 waits. The 1.5 layout meets 832 ps with that path.
     - ``a_blocked`` and ``a_reserved`` assertions in every bench run; 1.5
       sign-off slack
   * - DR-61
     - A recall raised by an access that reserved nothing (a device read
       that recalls, a read held for want of an entry) would miss an access
       issued in the cycle before the catch cycle.
     - serious (text)
     - Every access that writes or raises a barrier pauses the bank, and a
       waiting stage-3 access is compared with each new barrier, as the RTL
       does. Plan text corrected (Recall creation and catching).
     - ``a_pause`` assertion; a probe of a release, a recalling device read
       and a lookup of the recalled line in one bank, 80 alignments, passed
   * - DR-62
     - A device read that arrives during the host replays waits behind every
       held host header, and so for the recalls that they make, for example
       three taking reads of alternating heads: more than the two recalls
       that the specification promised.
     - serious
     - The specification now bounds only a device read held on a recall by
       two recalls, and says that one arriving during the host replays waits
       for the recalls that the held host headers make.
     - specification text; no case of the bench
   * - DR-63
     - The host release lasts while any host header is held on the entry,
       so a stream of new headers to the line that are held on it could keep
       a device read from its replay without bound.
     - serious
     - Not reproduced: with 400 cycles of MemSpecRd to the line from all
       heads during the replays, a device read arriving 6 and 20 cycles
       after the BIRspI was granted 26 and 71 cycles after it (1.1: 16 and
       30). A bound of the host release, for example to the headers held
       when it begins, is not designed.
     - open: a probe only; no bound proved
   * - DR-64
     - Two or more host headers in a row to a bank that a device stream
       fills: the k-th leaves 8 + k cycles after its transfer, not within 9.
     - minor
     - The specification states 9 + k and at most 13 for the k-th, 10 for a
       single header and 13 for the headers behind it to other banks, since
       the turn may stand against the host path when its first header
       arrives.
     - probe of 1 to 5 and of 1 to 11 headers in a row from random heads,
       each followed by six to other banks, 60,000 groups (the k-th up to
       10, 11, 12 and 13 cycles, the others up to 13)
   * - DR-65
     - ``PARAMS[23:16]`` was stated as 10 for every release from 1.4.
     - minor
     - Stated per release: 10 in 1.4, 8 in the others.
     - ``test=registers``
   * - DR-66
     - After ``rst_reg_n`` alone, a write of ``CTRL`` that only sets another
       field writes ``SLICE_ID`` 0, which the core then takes with recalls
       open.
     - minor
     - The specification says that the first write of ``CTRL`` after the
       reset must carry the slice number in service.
     - specification text
   * - DR-67
     - A read whose tag matches an owned entry with bad parity pauses its
       bank, although the entry counts as unowned.
     - minor
     - Stated in the specification as an exception to one bank cycle.
     - specification text

