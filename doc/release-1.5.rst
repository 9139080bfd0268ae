Ackee-DIR release 1.5
=====================

Release 1.5 is the 1.1 function with six repairs, laid out at 1.2 GHz as a
drop-in for 1.3. The die, ports, pins, pin order, register map and the 7-cycle
latency are 1.3's, and the abstract is the same file. The repairs add no
feature: each removes a fault that the released function shows at its ports,
and each has a bench case that fails on the 1.1 RTL (Plan, Release 1.5). The
1.0 to 1.3 layouts are built as before, and the 1.4 candidate's sources carry
the same repairs.

The plan is in the plan document (Release 1.5), its review in the design
review (DR-59 to DR-67), the runs in the run record of the 1.5 repairs, and
what changes for the top level in the integration notes (Release 1.5).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Where
   * - RTL
     - replays pass completed recalls of their line; the host release keeps
       later device reads behind the held host headers; the slice number
       outlasts ``rst_reg_n`` alone; the last free entry of a bank queue goes
       to the paths in turn; the device hold replays round robin; only taking
       reads reserve the bank's write cycle, and other writes pause the bank
       from stage 4
     - ``rel15/rtl.patch`` on 1.1's RTL
   * - Bench
     - seven cases (``recall_again``, ``slice_reset``, ``bank_stream``,
       ``hold_age``, ``bank_rate``, ``replay_join``, ``catch_banks``) in one
       run, the device run joined with ``device_progress``, and
       ``reset_reg``'s slice-number check on the new rule
     - ``rel15/tb.patch`` on 1.1's bench, ``flow/rel15/design.json``
   * - Specification
     - the slice number at ``rst_reg_n``, the order of requests that arrive
       during the replays, the device hold's order, one bank cycle for a
       request that changes no owner, the bank's entries in turn
     - Interface specification, Recalls, Device read and grant, Throughput
       and latency, Resets
   * - Layout
     - the 1.3 flow with 1.4's threshold-voltage recovery and without 1.3's
       root buffer, in variant ``rel15``
     - ``flow/rel15/``
   * - Sign-off
     - a configuration of its own with the limits, a frozen table against
       1.3's layout and 1.3's goals, with the clock latency within 5 ps of
       1.2's
     - ``signoff/ackee_dir-rel15.toml``
   * - Views
     - abstract (1.3's) and timing models of the 1.5 layout
     - ``views/ackee_dir-rel15/``

``make rel15-layout`` builds 1.5 and ``make rel15-signoff`` signs it off
(Building and checking).

Before and after
----------------

The 1.3 figures are from its whole run with ``--record`` on the layout of
commit 5d3311c, the 1.5 figures from the whole run of
``signoff/ackee_dir-rel15.toml`` with ``--record`` on the layout of commit
e2e85af (rows in commit 7b7d296, excerpt
``runs/signoff/release-1.5_e2e85af.txt``) and the 1.5 own checks on that
layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.5
     - Goal of 1.5
   * - setup slack (func, SS)
     - +2.2 ps
     - +4.1 ps
     - at least 0
   * - hold slack (FF)
     - +5.1 ps
     - +5.4 ps
     - at least 0
   * - bench host and device-read rate
     - 99.23%, **98.83%**
     - 99.50%, 99.13%
     - at least 99% each
   * - latency without contention
     - 7 cycles
     - 7 cycles
     - at most 8
   * - synthesized cells
     - 81,245
     - 86,751
     -
   * - placed cells
     - 93,438
     - 99,005
     - at most 102,896
   * - cell area
     - 14,265 um2
     - 14,699 um2
     - at most 14,996 um2
   * - power (SS, workload)
     - 169.59 mW
     - **170.59 mW**
     - at most 170.2 mW
   * - clock latency (sign-off)
     - 324.5 ps
     - 324.8 ps
     - 322.2 to 332.2 ps
   * - mean insertion at SS, TT, FF
     - 320.5, 227.7, 176.1 ps
     - 321.3, 229.8, 178.4 ps
     - within 5 ps of 1.2's (323.5, 232.2, 181.1)
   * - macro clock pins in the band (SS)
     - 24 of 24
     - **20 of 24**
     - 24 of 24
   * - clock skew, slew (sign-off)
     - 49.1 ps, 38.8 ps
     - 52.0 ps, 39.6 ps
     -
   * - port skew
     - 13.4 ps
     - **17.8 ps**
     - at most 16.3 ps
   * - static IR drop
     - 1.99%
     - 2.39% (15.0 mV)
     - at most 3%
   * - wire length
     - 922,656 um
     - 936,060 um
     -

Without 1.3's root buffer the mean insertion comes within 2.7 ps of 1.2's at
every corner, where the first 1.5 layout with it was 16.9 ps over at SS and
missed the latency goal (343.0 ps). The port skew went the other way: the
first layout met it and this one is 1.5 ps over. Over 24 seeds of the
sustained workload at 832 ps (``make slot-count
SLOT_COUNT_SOURCES=build/rel15/src``) 1.5 completes 99.54% of cycles on the host path on average (lowest window
99.10%) and 99.06% on the device path (lowest 98.73%), against 1.1's 99.21%
and 99.09% (lowest 98.97% and 98.27%). The host path gains from the bank
rate, and the device path loses about as much to the turn at a contested
bank as it gains from the bank rate, so the bench's 99.13% for device reads
is a draw of its seed that meets the goal, as 1.3's 98.83% was one that
missed it.

Runs
----

- Whole sign-off run of ``signoff/ackee_dir-rel15.toml`` with ``--record``
  on the layout of commit e2e85af: 29 checks passed, ``goals`` failed on
  power (170.59 mW) and port skew (17.8 ps), and the 19 figures went into
  ``runs/signoff.csv`` (commit 7b7d296). The power row of ``signoff/pending``
  was written while the run was under way, so the run did not read it. About
  49 minutes, beside a CI run.
- The first whole run, without ``--record``, on the layout of commit 01ade0f
  (with 1.3's root buffer): 29 checks passed, ``goals`` failed on power
  (170.55 mW) and clock latency (343.0 ps), and ``record`` had no rows yet.
  Its mutant check left four survivors, of which ``catch_banks`` now kills
  the one in bank 9's early catch.
- The 1.5 own checks on the layout of commit e2e85af (``make
  rel15-own-checks``): the four-state reset run, the scan shift of all 17
  chains, the floorplan check with the 1.5 chain table, the SLVT share (7.3%
  of cells), the sensor's IR drop (0.87 mV on VDD, 0.71 mV on VSS), the M7
  tracks (971 reserved, none used), the utilization, the hold cells over
  every stage (901 against 4,000) and the hold comparison (the ECO stage's
  worst FF hold +5.44 ps against sign-off's +5.43 ps) passed, and every bad
  case was rejected. The 1.5 clock check failed on the macro band (Open), and
  the model check on one false violation: the SS model reads -0.1 ps of setup
  at ``dram_req_hdr[32]``, where flat timing meets it by 22.9 ps.
- ``make slot-count SLOT_COUNT_SOURCES=build/rel15/src`` (24 seeds, above).
- The layout attempts for power and the clock are in the run record of the
  1.5 repairs and ``runs/runs.csv``.
- CI (``.ci/run`` from a fresh clone with an empty HOME) ran through on
  commit e2e85af in 51.6 minutes beside the whole run. On commit da49fc9 it
  passed every part up to the 1.5 bench in 32.9 minutes, where the bench did
  not compile in the sign-off bench's simulator (``pause_ways`` passed an
  array where the bench's task takes a queue). Commit 39738ba fixes it, and
  from fresh clones with an empty HOME ``make rel15-function`` passed there
  and again on commit c4ac882 (5.0 minutes, mutants 7 and 30 surviving),
  where ``pause_ways`` was made to show a missing pause at the ports;
  ``make rel15-ci rel15-reset-x`` passed from the clone of 39738ba (14.6
  minutes with ``rel15-function``). A whole ``.ci/run`` on the last commit
  was not run.

Open
----

- Power is 170.59 mW against 170.2 (1.2's energy a cycle). Four layouts of
  the 1.5 netlist read 170.54 to 171.33 mW; the repairs' logic (about 5,500
  more synthesized cells, 1,100 of them the stage-3 hold) and the window's
  higher rates cost it. Closing it needs a cheaper pause or a goal per
  completed request. The row is in ``signoff/pending``.
- Port skew is 17.8 ps against 16.3. The layout with 1.3's root buffer met
  it and missed the clock latency; the ECO stage's port-register steps were
  not tuned to the tree without the buffer. The row is in
  ``signoff/pending``.
- The 1.5 clock check's macro band: the clock pins of banks 4 and 5 and of
  head 2's snoop queue arrive about 100 ps before the registers' mean at SS,
  outside the band; why their early taps land there was not traced. The row
  is in ``signoff/pending``.
- With those rows open the run ends without SIGNOFF PASS, so 1.5 is not
  signed off, and ``--release`` was not run.
- The host release lasts while any host header is held on a completed
  recall, and no bound of it is proved (DR-63); a probe with a stream of
  MemSpecRd to the line did not starve a device read.
- Mutants 7 (a bit of the device hold's recall link at allocation) and 30
  (the device path ignoring a taking read's reservation, which the stage-3
  pause then covers) survive the whole run's mutant check and have no test.
  Mutant 23 (bank 3's pause leaving out an owned line in the fourth way)
  survived it too and is killed by ``pause_ways``, written after the run
  (``make rel15-function`` on commit c4ac882).
- The timing model's false setup violation at the DRAM-side output (above)
  fails the model check; its cause was not traced. The row is in
  ``signoff/pending``.
- The protocol model of the pipeline (``make model``) is 1.1's and was not
  brought to the repairs.
- Timing through the SRAMs, power and IR drop are estimates, the kit has no
  antenna rules, and the scan and reset runs are zero-delay.
