Building and checking
=====================

The slice is built with make from the repository's root, and every output goes
to ``build/``. The releases build from one tree. Release 1.0 is the
main flow from the RTL to GDS, with a post-route ECO stage. Release 1.1 is an
ECO on the routed database of 1.0 (``eco/``), release 1.2 lays out the
synthesized 1.1 RTL again in the flow variant ``rel12`` (``flow/rel12/``), and
release 1.3 synthesizes the 1.1 RTL for 832 ps and lays it out in the variant
``rel13`` (``flow/rel13/``, which reuses the 1.2 scripts), with the
constraints in ``constraints/rel13/``. The 1.4 candidate patches the 1.1 RTL
and bench again (``rel14/``), then applies the repairs of 1.5 to both, and lays
the result out in the variant ``rel14`` with 1.3's constraints. Release 1.5
patches the 1.1 RTL and bench with its repairs and their cases (``rel15/``),
synthesizes the result for 832 ps and lays it out in the variant ``rel15``
with 1.3's constraints, always at four threads (``REL15_THREADS``), since a
layout repeats exactly only at a fixed thread count.
The tools that run each step are listed in the tools notes (Steps).

Make redoes a step when the content of a source file that it reads has
changed, not its date: the rules list ``build/stamps/FILE.md5``, which is
rewritten only when the file's checksum differs, and a stage of the layout
flow is redone when one of its inputs' stamps is newer than its database. A
checkout laid anew over a kept ``build/`` therefore redoes nothing; a touched
file with the same content redoes nothing either.

Tests
-----

``make test`` is the test command, and CI runs it from ``.ci/run``, which
installs the packages it needs first. It runs:

- sign-off's lock, design, bench, coverage and mutant checks for release 1.0,
  and again for the patched copy of 1.1 (``make eco-function``),
- the four-state reset run and its bad case,
- the 1.2 flow from the synthesis of the 1.1 RTL through global placement
  (``make rel12-ci``), with the equivalence proof of the placed netlist
  against that RTL, the early sign-off run of the 1.2 configuration and the
  floorplan check,
- the bench at 1.2 GHz and the 1.3 flow from the synthesis for 832 ps
  through global placement (``make rel13-ci``), with the same proof, early
  run and floorplan check,
- the placement of 1.0, which the chain table's bad case reads,
- the throughput check of 1.4 and its self-test (below),
- sign-off's lock, design, bench, coverage and mutant checks for release
  1.4 (``make rel14-function``) and for release 1.5 (``make rel15-function``),
- the 1.5 flow from the synthesis for 832 ps through global placement
  (``make rel15-ci``), with the equivalence proof, the early run and the
  floorplan check, and the four-state reset run of the 1.5 RTL,
- every own check on its bad case.

From a fresh clone with an empty HOME it took 16.5 minutes at commit b416242
(10 to 13 minutes before the 1.3 parts, commits 96a3a1d and 3450b79), and
26.7 minutes at commit 1d3a71a with the 1.4 parts, of which 1.4's bench,
coverage and mutants take about 7 and the throughput check under a minute.
With the 1.5 parts the whole ``.ci/run`` took 40.0 minutes at commit 31ee6fa
and 50.9 minutes at commit 10d5bb4, each beside a whole sign-off run, and 39.3
minutes at commit 8c8453a on this machine. That is well over the 20 minutes that CI should keep to; the 1.2 and
1.3 flows to global placement, which the 1.5 flow repeats, are the first
candidates to leave it.

Throughput
----------

``make throughput`` builds the bench of ``build/rel14/src`` in two states
(``THROUGHPUT_RTL`` can name another RTL folder) and runs the sustained
workload at 0.832 ns with seeds 1 to 24, four runs at a time. It prints each
window's host and device figure and each path's mean and lowest window. The
check passes only when each path's mean is at least 99.5% and every window of
each path is at least 99.0%. A run that exits with an error, runs past 120 s
or lacks ``BENCH PASS`` or one of the two figures stops the check with exit
status 2, as does a FIGURE line that cannot be read, and that is never a
pass. ``make throughput-selftest`` runs the same check on the 1.1 RTL with
the 1.4 bench and passes only when the check fails on its criteria.

Every build binds ``tests/throughput/slot_count.sv``, which counts in the
window each stage-1 slot that a path loses and its cause. ``make slot-count``
runs it on the 1.1 RTL and bench (or on ``SLOT_COUNT_SOURCES``) and prints a
row a seed with the totals by cause. It fails on a failed run, a missing or
unreadable line and a reconciliation check other than 0, and on the 1.1
sources it also writes ``runs/throughput-slots-1.1.txt``. ``make
slot-count-selftest`` must see it reject two damaged copies of its logs.
``make throughput-deeper-hold`` applies ``tests/throughput/deeper_hold.patch``
to a copy of the 1.1 sources and passes only when the check fails there
(run record Throughput 1, a deeper device hold alone).

A build is kept in ``build/throughput/benches`` under the checksum of its
files, so targets on the same sources share it. From an empty build folder
the throughput check and its self-test took 10 s together.

Layout and sign-off
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - What it does
     - Time
   * - ``make signoff``
     - builds the layout of 1.0 and its hand-off views, runs the whole
       sign-off run, which compares the committed views with the built ones,
       then the own checks, the timing excerpt and the two sensor reports;
       then does the same for 1.1 (``make eco-signoff``), 1.2 (``make
       rel12-signoff``) and 1.3 (``make rel13-signoff``), and fails if any
       part failed
     - 86 minutes from a fresh clone (commit 1bebe0c)
   * - ``make final``
     - the layout of 1.0 from the RTL to GDS, post-route ECO stage included
     - about 2 minutes on 8 threads
   * - ``make eco-signoff``
     - the layout of the ECO, its views, the whole run of
       ``signoff/ackee_dir-eco1.toml`` and its own checks
     -
   * - ``make rel12-layout``
     - synthesis of the 1.1 RTL, then the 1.2 flow to GDS
     - about 2 minutes
   * - ``make rel12-references``
     - what the 1.2 run compares against: the final DEF of 1.1 (the frozen
       table), the placement of 1.0 (the bad cases of the chain table and the
       scan checks) and the parasitics of 1.1 (the bad case of the 1.2 clock
       check)
     -
   * - ``make rel12-signoff``
     - ``make rel12-layout`` and ``make rel12-references``, then the 1.2
       views, the whole run of ``signoff/ackee_dir-rel12.toml``, ``make
       rel12-own-checks``, the timing excerpt and the sensor reports
     - 32 minutes (commit d504fd2)
   * - ``make rel13-synth``, ``make rel13-layout``
     - synthesis of the 1.1 RTL for 832 ps, then the 1.3 flow to GDS
     - about 5 and 6 minutes
   * - ``make rel13-signoff``
     - ``make rel13-layout`` and ``make rel13-references`` (1.2's layout and
       views and what 1.2's run needs), then the 1.3 views, the whole run of
       ``signoff/ackee_dir-rel13.toml``, ``make rel13-own-checks``, the timing
       excerpt and the sensor reports
     - 77 minutes from a fresh clone (commit 7b3b692), the whole run 39
       of them
   * - ``make rel14-sources``, ``make rel14-function``
     - 1.1's RTL and bench with ``rel14/rtl.patch`` and ``rel14/tb.patch``
       in ``build/rel14/src``, then lock, design, bench, coverage and
       mutants of ``signoff/ackee_dir-rel14.toml``
     - about 8 minutes
   * - ``make rel14-synth``, ``make rel14-layout``
     - synthesis of the 1.4 RTL for 832 ps, then the 1.4 flow to GDS
       (variant ``rel14``, ``flow/rel14/``)
     - about 2 and 9 minutes at 8 threads
   * - ``make rel14-signoff``
     - ``make rel14-layout`` and ``make rel14-references`` (1.3's layout and
       what 1.3's run needs), then the 1.4 views, the whole run of
       ``signoff/ackee_dir-rel14.toml``, ``make rel14-own-checks``, the timing
       excerpt and the sensor reports
     - not run as a whole
   * - ``make rel15-sources``, ``make rel15-function``
     - 1.1's RTL and bench with ``rel15/rtl.patch`` and ``rel15/tb.patch``
       in ``build/rel15/src``, then lock, design, bench, coverage and
       mutants of ``signoff/ackee_dir-rel15.toml``
     - about 8 minutes
   * - ``make rel15-synth``, ``make rel15-layout``
     - synthesis of the 1.5 RTL for 832 ps, then the 1.5 flow to GDS
       (variant ``rel15``, ``flow/rel15/``) at four threads
     - about 2 and 10 minutes
   * - ``make rel15-signoff``
     - ``make rel15-layout`` and ``make rel15-references`` (1.3's layout and
       what 1.3's run needs), then the 1.5 views, the whole run of
       ``signoff/ackee_dir-rel15.toml``, ``make rel15-own-checks``, the timing
       excerpt and the sensor reports
     - the whole run about 45 minutes
   * - ``make rel13-path-skew``, ``make rel14-path-skew``
     - the 20 worst setup paths at the tree stage and after global route,
       with the launch and capture clock arrivals, the skew against the path
       and any hold buffer on it, in ``build/reports-VARIANT/``
     - about 2 minutes

Every part of a sign-off target runs even when an earlier one fails. ``signoff
run signoff/NAME.toml --release`` applies the release bars to a built layout.

Own checks
----------

The project's own checks run on the routed layout. Each has a ``-selftest``
target that passes only when the check rejects its bad case. Most bad cases
are files in ``tests/cases/``, and the 1.2 clock check is given the layout of
1.1, whose macros are clocked with the registers.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Check
     - Target
     - Bar
   * - scan shift through every chain of the routed netlist
     - ``make scan-shift``
     - every chain shifts its length with its polarity
   * - four-state run: control outputs known after the minimum resets
     - ``make reset-x``
     - 10 outputs never X or Z for 600 cycles
   * - SLVT share
     - ``make check-slvt``
     - at most 35% of the cells
   * - static drop at the sensor's supply pins, from the sign-off voltage maps
     - ``make check-sensor-ir``
     - at most 6.3 mV (1%)
   * - no shape on a reserved M7 track in the routed DEF or the committed
       abstract, whose M7 obstruction covers the rest
     - ``make check-m7-tracks``
     - none, and nothing left open
   * - utilization of the free core
     - ``make check-utilization``
     - at most 80%
   * - clock skew and insertion delay
     - ``make check-clocks``
     - skew at most 80 ps on ``clk``, insertion at most 400 ps
   * - floorplan, pins, layers and chains
     - ``make check-floorplan``
     - 17 checks
   * - 1.2 clock check at SS, TT and FF
     - ``make rel12-check-clocks``
     - mean insertion within 10 ps of 1.1's, macro clock offsets within
       their targets
   * - cells inserted by hold repair, from the stage logs
     - ``make check-hold-cells``
     - at most 4,000 (1.2)
   * - timing models against flat timing
     - ``make rel12-model-check``, ``make rel13-model-check``
     - no model more than 10 ps better than flat timing; for 1.3 also no
       model reading a violation that flat timing meets
   * - 1.3 clock check at SS, TT and FF
     - ``make rel13-check-clocks``
     - mean insertion within 10 ps of 1.2's, macro clock offsets within the
       1.3 targets
   * - the ECO stage's worst FF hold against sign-off's
     - ``make rel13-hold-correlation``
     - within 1 ps in each mode

Releases 1.0 and 1.1 run the first eight (``make own-checks`` and ``make
eco-own-checks``). Release 1.2 runs the first eleven on its layout (``make
rel12-own-checks``), with the floorplan check held to the chain table of 1.2,
and release 1.3 all of them on its own (``make rel13-own-checks``), with its
chain table and its clock targets.

Hand-off views
--------------

``make handoff`` writes the views for the top level from the routed layout of
1.0 to ``build/handoff``, and from the ECO's layout to ``build/handoff-eco1``.
The integration notes (Hand-off views) list the files. The abstract and the
timing models are also committed, in ``views/ackee_dir/`` and
``views/ackee_dir-eco1/``, and ``make handoff-update`` and ``make
eco-handoff-update`` copy new ones there. ``make rel12-handoff-views`` writes
the views of 1.2 to ``build/handoff-rel12``, with the timing models' clock
tree arcs at the registers' mean, and ``make rel12-handoff-update`` copies them
to ``views/ackee_dir-rel12/``. ``make rel13-handoff-views`` and ``make
rel13-handoff-update`` do the same for 1.3, with the arcs at the registers'
mean with the derates (``HANDOFF_TREE_ARCS=derated-mean``).

``make model-check`` (``make eco-model-check`` and ``make rel12-model-check``
for the later releases) times the layout at every port group, flat and
through the timing model of each corner. The model sits in a wrapper netlist
with ideal clocks at the clock arrival that the budgets count from. Input
setup slack and the latest output arrival are compared at SS, and input hold
slack and the earliest output arrival at TT and FF. The scan ports are timed
in shift mode, except for their hold at the inputs, which the functional
views don't carry. The table goes to ``build/model_check/model_check.txt``,
and the run takes 37 s on 4 threads for the ECO's views. ``make
model-check-selftest`` must fail when the SS model is given as the FF one.

Reports
-------

``make timing-excerpt`` writes the worst setup path at SS, the worst hold
path at FF and the ten worst endpoints of each path group of a sign-off run.

Two reports read a finished sign-off run (``build/signoff/ackee_dir``, or
``REPORT_RUN_DIR``) and write to ``build/reports/``. ``make sensor-timing``
times every sensor pin at SS, TT and FF with OpenSTA, in about 4 minutes on 2
threads, and ``make sensor-ir`` lists the drop at each of the sensor's supply
pin shapes. ``make record-sensor-reports RUN="..."`` copies both into
``runs/``. Their assumptions and findings are in the run records Sensor
interface timing and Static drop at the sensor's supply pins.

``make hold-classes`` sorts the hold repair buffers of a final netlist by the
sequential pins that each chain of them delays (scan links, SRAM write data,
macro data and address, flop D pins and the rest), and gives their cells and
area per class and per master. It reads the netlist of 1.0 in the build
folder unless ``HOLD_NETLIST`` names another, writes
``build/reports/hold-classes.txt`` (or ``HOLD_REPORT``) and states its
counting rules at the end. A netlist without hold cells stops it with exit
status 2, which ``make hold-classes-selftest`` shows on
``tests/cases/hold_classes_none.v``.

Other targets
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make model``
     - the protocol models, outside CI, in about 15 minutes
   * - ``make unit``
     - the register block's unit bench
   * - ``make picture``, ``make eco-picture``, ``make rel12-picture``, ``make rel13-picture``
     - the picture of a routed layout in ``doc/ackee_dir.png``
   * - ``make rel12-scan-table``, ``make rel13-scan-table``
     - the committed chain table of 1.2, from the clock tree stage's report

What the build needs
--------------------

The build needs the installed ``signoff`` command, which is the project's
sign-off, Verilator, OpenROAD with the OpenROAD flow scripts (``$FLOW_HOME``)
and the ASAP7 kit, OpenSTA (``sta``) for the sensor timing report, rumur for
the protocol models, and the synthesis, layout, simulation and equivalence
tools named in the tools notes.
