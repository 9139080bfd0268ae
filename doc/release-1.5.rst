Ackee-DIR release 1.5
=====================

Release 1.5 is the 1.1 function with six repairs, laid out at 1.2 GHz as a
drop-in for 1.3. The die, ports, pins, pin order, register map and the 7-cycle
latency are 1.3's, and the abstract is the same file. The repairs add no
feature: each removes a fault that the released function shows at its ports,
and each has a bench case that fails on the 1.1 RTL (Plan, Release 1.5). Stage
2 also gives an empty bank its queue's head entry as its issue, which changes
no function and keeps the stage registers of the banks that a cycle's accesses
do not reach still (Plan, Release 1.5, Power). The 1.0 to 1.3 layouts are
built as before, and the 1.4 candidate's sources carry the same repairs.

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
       from stage 4, a release only where the requester owns the line; an
       empty bank's issue holds its queue's head entry
     - ``rel15/rtl.patch`` on 1.1's RTL
   * - Bench
     - nine cases (``recall_again``, ``slice_reset``, ``bank_stream``,
       ``hold_age``, ``bank_rate``, ``replay_join``, ``catch_banks``,
       ``pause_ways``, ``release_rate``) in one run, the device run joined
       with ``device_progress``, and ``reset_reg``'s slice-number check on the
       new rule
     - ``rel15/tb.patch`` on 1.1's bench, ``flow/rel15/design.json``
   * - Specification
     - the slice number at ``rst_reg_n``, the order of requests that arrive
       during the replays, the device hold's order, one bank cycle for a
       request that changes no owner, releases by another head among them,
       the bank's entries in turn and the bounds while device reads stream
       into one bank, and when an allocation may wait for an offered entry
     - Interface specification, Allocation, Recalls, Device read and grant,
       Throughput and latency, Resets
   * - Layout
     - the 1.3 flow with 1.4's threshold-voltage recovery and a BUFx3 of low
       threshold voltage as 1.3's root buffer, in variant ``rel15``, at four
       threads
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
fe7806a (rows in commit 36d5361, SIGNOFF PASS, and again with
``--release``; excerpts in ``runs/signoff/release-1.5_fe7806a.txt``) and the
1.5 own checks on that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.5
     - Goal of 1.5
   * - setup slack (func, SS)
     - +2.2 ps
     - +20.0 ps
     - at least 0
   * - hold slack (FF)
     - +5.1 ps
     - +5.9 ps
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
     - 83,738
     -
   * - placed cells
     - 93,438
     - 98,171
     - at most 102,896
   * - cell area
     - 14,265 um2
     - 14,627 um2
     - at most 14,996 um2
   * - power (SS, workload)
     - 169.59 mW
     - 168.51 mW
     - at most 170.2 mW
   * - clock latency (sign-off)
     - 324.5 ps
     - 327.8 ps
     - 322.2 to 332.2 ps
   * - mean insertion at SS, TT, FF
     - 320.5, 227.7, 176.1 ps
     - 324.4, 231.4, 178.9 ps
     - within 5 ps of 1.2's (323.5, 232.2, 181.1)
   * - macro clock pins in the band (SS, TT, FF)
     - 24 of 24
     - **23, 23 and 19 of 24**
     - 24 of 24
   * - clock skew, slew (sign-off)
     - 49.1 ps, 38.8 ps
     - 32.6 ps, 38.5 ps
     -
   * - port skew
     - 13.4 ps
     - 9.1 ps
     - at most 16.3 ps
   * - static IR drop
     - 1.99%
     - 2.76% (17.4 mV)
     - at most 3%
   * - wire length
     - 922,656 um
     - 980,225 um
     -

Over 24 seeds of the sustained workload at 832 ps (``make slot-count
SLOT_COUNT_SOURCES=build/rel15/src``, on the RTL of commit 7759a08) 1.5
completes 99.54% of cycles on the host path on average (lowest window 99.10%)
and 99.06% on the device path (lowest 98.73%), against 1.1's 99.21% and
99.09% (lowest 98.97% and 98.27%). The host path gains from the bank rate,
and the device path loses about as much to the turn at a contested bank as it
gains from the bank rate, so the bench's 99.13% for device reads is a draw of
its seed that meets the goal, as 1.3's 98.83% was one that missed it.

Runs
----

- Whole sign-off run of ``signoff/ackee_dir-rel15.toml`` with ``--record``
  on the layout of commit fe7806a: SIGNOFF PASS, 30 checks passed (antenna,
  levels, faults and record not applicable), and the 19 figures went into
  ``runs/signoff.csv`` (commit 36d5361). About 45 minutes, beside a CI run.
  Mutants 7 and 30 survive its mutant check (Open).
- The run with ``--release`` on the same layout, after it: SIGNOFF PASS, 31
  checks passed (``record`` compared its 21 items with the rows of commit
  36d5361), about 41 minutes.
- The 1.5 own checks on the layout of commit fe7806a (the parts of ``make
  rel15-own-checks``, each run on its own): the four-state reset run, the scan
  shift of all 17 chains, the floorplan check with the 1.5 chain table, the
  SLVT share (14.2% of cells), the sensor's IR drop (0.87 mV on VDD, 0.71 mV
  on VSS), the M7 tracks (971 reserved, none used), the utilization (37.8% of
  the free core), the hold cells over every stage (1,810 against 4,000), the
  hold comparison (the ECO stage's worst FF hold +5.84 ps against sign-off's
  +5.91 ps) and the model check at SS, TT and FF passed, and every bad case
  was rejected. The 1.5 clock check passed the mean insertion and the
  macros' mean offsets and failed on the macro band (Open).
- ``make slot-count SLOT_COUNT_SOURCES=build/rel15/src`` (24 seeds, above).
- The layouts of the 1.5 RTL, among them the earlier whole runs on the
  layouts of commits 01ade0f and e2e85af, are in the run record of the 1.5
  repairs and ``runs/runs.csv``. The layout of commit e2e85af failed the
  goals power (170.59 mW) and port skew (17.8 ps); the RTL then took the
  release repair and the hold of an empty bank's issue, and the flow 1.3's
  root buffer as a BUFx3 of low threshold voltage.
- CI (``.ci/run`` from a fresh clone with an empty HOME) passed on commit
  31ee6fa, the flow of the layout above, in 40.0 minutes beside the whole
  run, on commit 10d5bb4 in 50.9 minutes, and on commit 8c8453a, with these
  notes and the run's records, in 39.3 minutes.

Open
----

- The 1.5 clock check's macro band: the clock pin of bank 5's SRAM arrives
  92.4 ps before the registers' mean at SS, against the band's 90.5 ps, and
  at FF four more pins (banks 8 and 15, snoop queues 0 and 1) lie outside
  their 16 ps band; the macros' mean offsets pass at every corner, and
  sign-off's timing meets setup and hold at every SRAM pin. Why the early
  taps land there was not traced. The row is in ``signoff/pending``.
- The host release lasts while any host header is held on a completed
  recall, and no bound of it is proved (DR-63); a probe with a stream of
  MemSpecRd to the line did not starve a device read.
- Mutants 7 (a bit of the device hold's recall link at allocation) and 30
  (the device path ignoring a taking read's reservation) survive the mutant
  check and have no test. 30 is covered only by the bench's ``a_reserved``
  assertion, which sign-off's mutant runs leave out: a taking read also
  pauses its bank from stage 4, so a device access issued into the reserved
  cycle waits a cycle at stage 3 and reads the written row, and the mutant
  costs the device path a cycle without changing a result. A scratch case
  (a device read of an owned line 0 to 4 cycles behind a taking read in
  every bank) passed on the mutant without assertions; a test would have to
  measure that cycle.
- The protocol model of the pipeline (``make model``) is 1.1's and was not
  brought to the repairs.
- Timing through the SRAMs, power and IR drop are estimates, the kit has no
  antenna rules, and the scan and reset runs are zero-delay.
