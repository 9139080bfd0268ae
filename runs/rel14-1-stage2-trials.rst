Release 1.4: stage-2 trials
===========================

The 1.4 change (Plan, Release 1.4) was chosen from trials on patched copies
of the 1.1 RTL. Each copy was built with the lost-slot count bound into the
1.1 bench and run at seeds 1 to 24 at 832 ps, the same runs that
``make slot-count`` makes. The copies were scratch trees outside the
repository: a parameterized ``bank_dispatch`` (queue depth 2, 3 or 4), the
device hold at 8, 10 or 12 entries with its index widened, the reorder buffer
with 5-bit slots and an occupancy limit of 16, 20, 22 or 24, and the pick
rules below. The patches of the trials were not kept; the one that was chosen
is ``rel14/rtl.patch``, and its figures come from ``make slot-count`` and
``make throughput`` on the 1.4 sources.

Completions in the window, mean and lowest of the 24 windows (%). Acceptance
is the port figure that the 1.1 bench printed.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Trial
     - host mean
     - host lowest
     - device mean
     - device lowest
   * - 1.1 (depth 2, hold 8, reorder 16; the parameterized copy at depth 2
       gave the same figures, seed for seed)
     - 99.21
     - 98.97
     - 99.09
     - 98.27
   * - hold 12 only
     - 99.05
     - 98.60
     - 99.58
     - 99.17
   * - depth 3 only
     - 99.42
     - 99.07
     - 99.05
     - 98.20
   * - depth 4 only
     - 99.38
     - 98.90
     - 99.18
     - 98.67
   * - depth 3, hold 12
     - 98.07
     - 96.70
     - 99.73
     - 99.60
   * - depth 3, reorder 24
     - 99.72
     - 99.43
     - 98.32
     - 96.40
   * - depth 2, hold 12, reorder 24
     - 99.25
     - 98.87
     - 99.58
     - 99.20
   * - depth 3, hold 12, reorder 20
     - 99.31
     - 98.57
     - 99.75
     - 99.57
   * - depth 3, hold 12, reorder 24
     - 99.59
     - 99.37
     - 99.73
     - 99.57
   * - depth 3, hold 10, reorder 16, oldest host first (exact minimum)
     - 99.75
     - 99.60
     - 99.65
     - 99.40
   * - the same with the lagging oldest-slot pointer of 1.4
     - 99.66
     - 99.20
     - 99.56
     - 99.13
   * - depth 2, hold 10, lagging oldest first, preferences
     - 99.32
     - 99.00
     - 99.57
     - 99.30
   * - depth 2, hold 10, oldest first, preferences, host first in a pair
     - 99.64
     - 99.40
     - 99.20
     - 98.93
   * - depth 3, hold 10, oldest first, strict preferences
     - 99.78
     - 99.67
     - 99.74
     - 99.53
   * - the same, hold 8
     - 99.78
     - 99.60
     - 99.17
     - 98.37
   * - 1.4: depth 3 with at most two entries a path, hold 10, oldest first,
       preferences within the pointer's lap
     - 99.73
     - 99.57
     - 99.64
     - 99.23

What the trials show: the device path needs room for its backlog, so the
hold grows, but a longer device backlog alone fills the two-entry bank
queues and takes the host's slots. A third entry a bank removes the host's
bank-queue losses, which then turn into reorder-buffer losses unless the
host issues its oldest access first. The preferences cut the stage-2 stalls
from 423 (host) and 519 (device) cycles to under 60 and 120. The hold of 8
is not enough with them, and two-entry queues are not enough without a third
entry. The per-path limit and the lap bound, added after the design review
(DR-50, DR-51), cost about 0.1% of the device's completions.

Two trials on the committed 1.4 RTL, made after its first layouts read
15,561 um2 of cells against the goal of 14,996, checked whether the RTL
could give back area and keep the rates (``make throughput`` with
``THROUGHPUT_RTL`` at the trial copy):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Trial
     - host mean
     - host lowest
     - device mean
     - device lowest
   * - hold 9
     - 99.72
     - 99.37
     - 99.48
     - 98.93
   * - no preference for a head with the other path's access behind it
     - 99.35
     - 98.90
     - 99.58
     - 99.13

Both fail the throughput check (completions, 1.4 bench).
