Ackee-DIR release 1.2
=====================

Release 1.2 is a new layout of the 1.1 function, made to give back the area
and margin that the first closure spent on hold repair. The RTL is 1.1's (the
released RTL with the error-counter clear), and the bench and its runs are
1.1's. The die, ports, pins and pin order are those of 1.1, and the abstract
is the same file, so integration can drop 1.2 in place of 1.1. The 1.0 and 1.1
layouts are built as before.

The plan of the recovery is in the plan document (Layout of release 1.2), its
review in the design review (DR-29 to DR-35), the trials in the hold recovery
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
   * - Scan
     - the 17 chains ordered on the clock leaves once the tree exists, same
       flops, domains and pins; each ``scan_out`` gets a buffer of its own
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

``make rel12-layout`` builds 1.2 from the synthesized 1.1 RTL in about two
minutes, and ``make rel12-signoff`` adds its views, its whole sign-off run and
its own checks. ``make signoff`` builds and signs off 1.0, 1.1 and 1.2 in turn.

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
     - 274
   * - on nets to SRAM write data that also reach flop D pins
     - 3,135
     - 20
   * - only on SRAM or register-file data and address nets
     - 1,467
     - 708
   * - only on paths to flop D pins
     - 426
     - 253
   * - on scan enables, and the rest
     - 568
     - 27
   * - all
     - 9,431 (787.1 um2)
     - 1,282 (86.4 um2)

The recovery plan's table of 1.0 (3,091 and 1,511 in the second and third
rows) came from another reading of the same netlist; the script's rule puts
44 cells the other way, and its output gives the rule.

Sign-off figures (1.1: the whole run of commit 956f860; 1.2: the whole run in
make signoff from a fresh clone of commit 1bebe0c, repeated with --record):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Goal of 1.2
   * - cells placed
     - 102,896
     - 93,914
     - at most 98,500
   * - cells inserted by hold repair, every stage
     - 9,451 in 1.0, and 1 in the ECO
     - 1,282
     - at most 4,000
   * - cell area
     - 14,996 um2
     - 14,183 um2
     - at most 14,600 um2
   * - power (SS, workload)
     - 151.87 mW
     - 151.08 mW
     - at most 151.872 mW
   * - worst setup slack (SS)
     - +23.3 ps
     - +30.6 ps
     - at least +23.3 ps
   * - worst hold slack (FF)
     - +8.7 ps
     - +5.3 ps
     - at least 0
   * - clock latency (SS)
     - 327.9 ps
     - 329.7 ps
     - 317.9 to 337.9 ps
   * - clock skew
     - 31.3 ps
     - 45.3 ps
     - no goal
   * - port register offset from the mean (SS)
     - 16.3 ps
     - 22.6 ps
     - at most 16.3 ps, missed
   * - wire length
     - 922,879 um
     - 917,692 um
     - no goal

Open
----

- The port skew goal is missed (22.6 ps against 16.3 ps). The tree stage
  builds a tree as even as 1.0's, but the finished layout spreads the
  registers over 45 ps (1.1: 31 ps), and the cause is not found; the goal is
  in the pending list, so sign-off of 1.2 is open (SIGNOFF OPEN, 29 checks
  passed) and a release run cannot pass.
- Hold inside the block at FF is +5.3 ps, against +8.7 ps in 1.1, and the
  sensor's ``sel`` hold at FF +24.5 ps, against +72.2 ps.
- The timing models are pessimistic by up to 16.5 ps against flat timing.
