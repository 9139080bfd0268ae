Ackee-DIR release 1.2
=====================

Release 1.2 is a new layout of the 1.1 function, made to give back the area
and margin that the first closure spent on hold repair. The RTL is 1.1's (the
released RTL with the error-counter clear), and the bench and its runs are
1.1's. The die, ports, pins and pin order are those of 1.1, and the abstract
is the same file, so integration can drop 1.2 in place of 1.1. The 1.0 and 1.1
layouts are built as before.

The plan of the recovery is in the plan document (Layout of release 1.2), its
review in the design review (DR-29 to DR-36), the trials in the hold recovery
run record, and what changes for the top level in the integration notes
(Release 1.2).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Where
   * - Clock tree
     - the 24 clock pins of the SRAMs and register files taken from earlier
       nets of their branch, 20 to 39 ps before the registers' mean at FF
     - ``flow/rel12/sram_clock.tcl``
   * - Port registers
     - the buffers above the leaves of port registers stepped in size or
       threshold voltage until those registers lie near the mean arrival
       (three buffers, two of them now LVT)
     - ``flow/rel12/port_clocks.tcl``
   * - Scan
     - the 17 chains ordered on the clock leaves once the tree exists, same
       flops, domains and pins, each beginning and ending on a flop clocked
       within 4 ps of the mean; each ``scan_out`` gets a buffer of its own
     - ``flow/rel12/scan_order.tcl``
   * - Timing closure
     - delay cells for hold repair only, repair in calls of its own at the
       tree stage and global route, padding only of the ends under the
       margin, margins from the trials, scan-enable budgets from the mean
     - ``flow/rel12/``, ``flow/eco.tcl``
   * - Sign-off
     - a configuration of its own with the limits, a frozen table against
       1.1's layout (ports, pins, pin order, outline) and the goals of 1.2
     - ``signoff/ackee_dir-rel12.toml``
   * - Own checks
     - the 1.2 clock check at SS, TT and FF (mean insertion against 1.1's,
       macro clock offsets), the chain table, the count of hold cells, the
       model check
     - ``flow/rel12/checks.mk``, ``tools/hold_cells.mk``, ``flow/handoff.mk``
   * - Views
     - abstract (1.1's) and timing models whose clock tree arcs give the
       registers' mean
     - ``views/ackee_dir-rel12/``, ``make rel12-handoff-views``

``make rel12-layout`` builds 1.2 from the synthesized 1.1 RTL, and ``make
rel12-signoff`` signs it off (Building and checking, Layout and sign-off).

Before and after
----------------

Hold cells by class, from the final netlists (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - Where the hold cells sit
     - 1.0 and 1.1
     - 1.2
   * - only on scan links
     - 3,835
     - 261
   * - on nets to SRAM write data that also reach flop D pins
     - 3,135
     - 16
   * - only on SRAM or register-file data and address nets
     - 1,467
     - 750
   * - only on paths to flop D pins
     - 426
     - 234
   * - on scan enables, and the rest
     - 568
     - 25
   * - all
     - 9,431 (787.1 um2)
     - 1,286 (87.3 um2)

The recovery plan's table of 1.0 (3,091 and 1,511 in the second and third
rows) came from another reading of the same netlist; the script's rule puts
44 cells the other way, and its output gives the rule.

Sign-off figures (1.1: the whole run of commit 956f860; 1.2: the whole run in
make rel12-signoff of commit d504fd2, repeated with --record and --release
after the views were taken; trial 5, the first 1.2 layout, for comparison):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2, trial 5
     - 1.2
     - Goal of 1.2
   * - cells placed
     - 102,896
     - 93,914
     - 93,918
     - at most 98,500
   * - cells inserted by hold repair, every stage
     - 9,451 in 1.0, and 1 in the ECO
     - 1,282
     - 1,292
     - at most 4,000
   * - cell area
     - 14,996 um2
     - 14,183 um2
     - 14,171 um2
     - at most 14,600 um2
   * - power (SS, workload)
     - 151.87 mW
     - 151.08 mW
     - 150.74 mW
     - at most 151.872 mW
   * - worst setup slack (SS)
     - +23.3 ps
     - +30.6 ps
     - +26.1 ps
     - at least +23.3 ps
   * - worst hold slack (FF)
     - +8.7 ps
     - +5.3 ps
     - +2.4 ps
     - at least 0
   * - clock latency (SS)
     - 327.9 ps
     - 329.7 ps
     - 327.2 ps
     - 317.9 to 337.9 ps
   * - clock skew
     - 31.3 ps
     - 45.3 ps
     - 37.0 ps
     - no goal
   * - port register offset from the mean
     - 16.3 ps
     - 22.6 ps
     - 9.5 ps
     - at most 16.3 ps
   * - wire length
     - 922,879 um
     - 917,692 um
     - 916,150 um
     - no goal

Runs
----

These are the runs behind the figures and the sign-off of 1.2, and the last
rebuild of 1.0 and 1.1:

- ``make rel12-signoff`` at commit d504fd2 rebuilt the layout and its views,
  and ran the whole sign-off run and every own check of 1.2 with its bad case
  (Building and checking, Own checks). Every own check passed. Sign-off passed
  29 checks and every goal, and failed only where it had to: the committed
  timing models were still those of trial 5 (``rebuilt``), and the pending row
  of the port skew had nothing under it (``goals``). Commit 5d43e50 takes the
  new views and empties ``signoff/pending``.
- With the views of 5d43e50, ``signoff run signoff/ackee_dir-rel12.toml
  --record`` on the same layout gave SIGNOFF PASS (30 passed, 19 figures
  written to ``runs/signoff.csv``, commit 3450b79). ``signoff run
  signoff/ackee_dir-rel12.toml --release`` then gave SIGNOFF PASS (31 passed,
  record 21 of 21, goals 12 of 12) in 25 minutes. Excerpts of the three runs
  are in ``runs/signoff/release-1.2_d504fd2.txt``.
- CI passed on fresh clones of commits 3450b79 and 96a3a1d with an empty HOME.
  Its early sign-off run read the placed 1.2 design at -40.1 ps worst setup
  slack (96a3a1d), before the clock tree.
- ``make rel12-signoff`` alone, from a fresh clone of commit 470595b with an
  empty HOME, took 33 minutes. It rebuilt views equal to the committed ones
  (``rebuilt`` passed), 30 checks passed with record 21 of 21 and goals 12 of
  12, and every own check passed on the 1.2 layout. The ``frozen`` check could
  not run, because 1.1's final DEF had not been built, and the bad cases of
  four own checks lacked 1.0's placement and 1.1's parasitics. ``make
  signoff`` builds those first, and ``make rel12-signoff`` now builds them too
  (``make rel12-references``, commits c8dd940 and 96a3a1d). In the same clone,
  after ``make rel12-references``, the four bad cases were rejected as they
  must be, and ``signoff run ... --only frozen`` passed (4 of 4). The whole
  target was not run again from a fresh clone.
- ``make signoff`` from a fresh clone last ran on commit 1bebe0c, where 1.0
  and 1.1 gave SIGNOFF PASS with their records (21 of 21 each). The commits
  since then change the 1.2 variant, its views, records and documents, and a
  report target. The builds of 1.0 and 1.1 are therefore as they were.
  ``make signoff`` was not run again from a fresh clone at release 1.2.

Open
----

- Hold inside the block at FF is +2.4 ps (1.1: +8.7 ps; trial 5: +5.3 ps), on
  the input path from ``dev_req_hdr[24]``, which the ECO stage read at +5.2 ps
  or better. The likely cause is the reference register of the port budgets:
  the flow's arrives 3.0 ps after sign-off's at FF (hold recovery run record,
  Port skew); choosing it on the extracted layout in the ECO stage is not
  done. The sensor's ``sel`` hold at FF is +36.6 ps, against +72.2 ps in 1.1.
- Setup slack is +26.1 ps, 2.8 ps above its goal; trial 5 had +30.6 ps before
  the port registers were brought to the mean.
- The timing models are pessimistic by up to 19.6 ps against flat timing, and
  through the FF model two input groups read a hold slack just under 0 (-1.8
  ps at ``dev``, -0.7 ps at ``rsp``) where flat timing reads +6.0 and +8.2 ps.
  The model check compares only the worst figure of each port group.
- The estimates and unjudged checks of 1.0 stand (release notes of 1.0,
  Estimates and what is not judged), and so do the known limits of 1.1
  (release notes of 1.1, Known limits).
- No locked file was found to misstate the requirements.
