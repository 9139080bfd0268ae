Ackee-DIR release 1.4 (candidate, not released)
===============================================

Release 1.4 is the 1.2 GHz slice with a functional change at stage 2 and in
the device hold, so that both paths keep up with ports that offer in every
cycle (Plan, Release 1.4). The die, ports, pins and pin order are 1.3's, the
7-cycle latency and every ordering rule stay, and ``PARAMS[23:16]`` reads 10
device hold entries. The function passes the bench, the throughput check and coverage; two
mutants still survive. The layout meets the
832 ps clock but misses three of its goals, so 1.4 is not released and 1.3
stays the current release (SIGNOFF OPEN on its device-read rate).

Function
--------

The lost stage-1 slots of 1.1 were counted by cause (``make slot-count``,
``runs/throughput-slots-1.1.txt``), and the change removes their cause at
stage 2. The bench of 1.4 counts completions in the window (host headers
leaving on the DRAM side, device grants) and prints the acceptance beside
them. Over seeds 1 to 24 at 832 ps:

.. list-table:: Workload over 24 windows of 3,000 cycles at 832 ps (%)
   :header-rows: 1

   * - Figure
     - 1.3 (1.1 RTL)
     - 1.4
   * - host completions, mean and lowest window
     - 99.21, 98.97
     - 99.73, 99.57
   * - device grants, mean and lowest window
     - 99.09, 98.27
     - 99.64, 99.23
   * - host acceptance, mean and lowest window
     - 99.24, 99.00
     - 99.82, 99.67
   * - device acceptance, mean and lowest window
     - 99.09, 98.27
     - 99.68, 99.23
   * - lost stage-1 slots, host and device
     - 548, 475
     - 128, 224
   * - stage-2 cycles with an access and no issue, host and device
     - 423, 519
     - 58, 119

The 1.3 column is ``make slot-count`` on the 1.1 sources at commit 9769180;
the 1.4 column is ``make slot-count`` with ``SLOT_COUNT_SOURCES`` at the 1.4
sources and ``make throughput`` at commit 7ece898 with the bench of commit
03ca2ab. ``make throughput`` passes (each mean at least 99.5%, every window
at least 99.0%), and it fails the 1.1 RTL and the 1.1 RTL with a 12-entry
device hold.

Repairs of 1.5
--------------

The candidate shares the cause of every fault that release 1.5 repairs (Plan,
Release 1.5), and its sources carry the same repairs: ``rel14/repair_rtl.patch``
after the 1.4 RTL patch, and the repair cases of the 1.5 bench, with
``release_rate``, after the 1.4 bench patch (``rel14/repair_tb.patch``). The
device hold's round robin and the stage-4 pause, which a release raises only
where the requester owns the line, are those of 1.5 on 1.4's ten entries and
three-entry queues, where both paths pass over a bank that may pause after the
oldest host access. 1.5's hold of an empty bank's issue is not in the
candidate. The take rule stays 1.4's, because neither path may hold more
than two of a bank's three entries, so a device stream into one bank never
shuts the host path out (the host headers of ``bank_stream`` leave within 8
cycles on the candidate before the repairs too, while its device reads wait
in the device hold without bound). Without the repairs, ``+test=reset_reg``
and every repair case fail on the 1.4 RTL (testbench, Failing runs).

With the repairs the 1.4 bench passes every run (16 of 16, commit 8fed4fd,
``signoff run signoff/ackee_dir-rel14.toml --only lock,design,bench``):
host 99.63% and device 99.57% on its workload (before: 99.77% and 99.57%),
latency 7 cycles. With the release repair (commit e42e525) every run of the
bench passes again, ``release_rate`` at 1.000 a cycle and the workload
unchanged, and from a fresh clone of commit 10d5bb4 with an empty HOME ``make
rel14-function`` passed (mutants 7, 23, 26 and 30 surviving: the 1.4 bench
has no ``catch_banks`` or ``pause_ways``) and ``make throughput`` read the
same 99.667% and 99.677%, lowest 99.40% and 99.40%. ``make throughput`` passes: host 99.667% and device 99.677%
on average over 24 seeds, the lowest windows 99.40% and 99.40% (before:
99.690%, 99.688%, 99.37% and 99.33%).

Layout
------

The layout figures below are of the candidate before the repairs, and no
layout of the repaired candidate was made. Its synthesis for 832 ps
(``make rel14-synth`` at commit 8fed4fd) gives 89,807 cells, 19,433 of them
registers, and misses the clock by 60 ps by the synthesis estimate of the
layout.

The layout is the 1.3 flow in variant ``rel14`` without 1.3's root buffer
(run record Release 1.4 layout attempts). Figures of layout 6 (commit
1cf424f, ``make rel14-layout FLOW_THREADS=8``) from sign-off's groups
size, placement, slack, power, clocks and goals
(``signoff run signoff/ackee_dir-rel14.toml --only ... --out
build/signoff/rel14-l6``, excerpt ``runs/signoff/rel14-groups_1cf424f.txt``)
and the 1.4 clock check:

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - 1.3 (5d3311c)
     - 1.4 (layout 6)
   * - clock period at SS
     - at most 0.8334 ns
     - met, +2.2 ps
     - met, setup +17.1 ps, hold +5.7 ps
   * - cell area
     - at most 14,996 um2
     - 14,265
     - **15,599**
   * - placed cells
     - at most 102,896
     - 93,438
     - 102,742
   * - power at SS, workload window
     - at most 170.2 mW
     - 169.59
     - **172.28**
   * - mean insertion at SS, TT, FF against 1.2's
     - within 5 ps (1.3: 10 ps)
     - -3.0, -4.5, -5.0
     - **+10.9, +9.4, +7.5**
   * - clock latency (sign-off)
     - 322.2 to 332.2 ps
     - 324.5
     - **338.6**
   * - port-register skew
     - at most 16.3 ps
     - 13.4
     - 8.4

Open
----

* Cell area, power and the clock latency and insertion miss their goals after three
  attempts each (run record Release 1.4 layout attempts), and stand in
  ``signoff/pending``. The change costs 1,290 flops and about 1,300 um2 of
  cells in the layout, and its new logic about 2 mW. What it would take: a
  cheaper stage 2 (for example a small pool of spill entries shared by the
  banks in place of sixteen third entries, with a plan, review and trials of
  its own), or goals for area, power and insertion that allow the rates.
* No whole sign-off run of 1.4 was made, and so no DRC, LVS, IR, views
  comparison or record; of the 1.4 own checks only these ran: the reset run,
  the scan shift, the floorplan check with the 1.4 chain table and the hold
  cells over every stage (1,854 against 4,000) passed, and the clock check
  failed on the mean insertion; its macro-offset targets are still 1.3's.
* The pipeline model (``make model``) has not been brought to the new
  stage 2.
* Sign-off's mutant check on 1.4 passes its score (``make rel14-function``)
  but leaves survivors without a test: before the repairs mutants 25 (bank
  11 always counted as preferred for the host pick) and 92 (a free queue
  entry marked caught) in ``bank_dispatch``, and on the repaired candidate
  mutants 7, 23, 26 and 30 (the draw changed with the sources). 7 and 30 also
  survive on 1.5; 23 is the pause mutant that 1.5's ``pause_ways`` kills, a
  case that the 1.4 bench does not run. Each needs a test of the specified
  behaviour. DR-50 is
  covered by the 1.5 case ``bank_stream``; no directed test of DR-51 is
  written yet.
* The lap bound of the stage-2 pick is weaker than the plan states: the
  device pointer wraps from bank 15 to 0 and starts a new lap, so with host
  and device accesses to one bank stepping up from bank 1 to 15 and a device
  backlog, a device read in bank 0 waits until the stream ends (128 cycles in
  a trial bench run). Directed tests for DR-50, DR-51 and the two mutants
  were written afterwards but not landed; the RTL or the plan's claim must
  change first.
