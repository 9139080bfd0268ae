Throughput 1: a deeper device hold alone
========================================

We ran the sustained workload on the 1.1 RTL with one change, a device hold
of 12 entries instead of 8, to see whether that alone meets the throughput
check of 1.4. The change is ``tests/throughput/deeper_hold.patch``: it sets
``ackee_pkg::DEV_ENTRIES`` to 12 and widens the entry index fields from 3 to
4 bits in the package, the device port, the recall table, the tracker bank
and the top. The bench is that of 1.1, so the figures are the port transfers
of the 3,000-cycle window. Each run used seeds 1 to 24 at 0.832 ns, and every
run ended with ``BENCH PASS``:

.. code-block:: text

   make throughput-deeper-hold
   make slot-count

The second command gives the 1.1 figures beside them
(``runs/throughput-slots-1.1.txt``). Figures are in %.

====  ========  ==========  ==========  ============
Seed  Host, 8   Host, 12    Device, 8   Device, 12
====  ========  ==========  ==========  ============
1     99.23     99.57       98.83       99.67
2     99.20     98.93       99.27       99.67
3     99.27     99.17       99.13       99.50
4     99.20     99.17       99.07       99.70
5     99.30     99.13       99.17       99.87
6     99.17     99.23       99.43       99.77
7     99.33     98.67       99.03       99.67
8     99.27     99.40       98.83       99.70
9     99.13     98.80       99.17       99.60
10    99.20     98.83       99.13       99.23
11    99.20     99.20       98.77       99.67
12    99.27     98.93       99.07       99.70
13    99.23     99.50       98.27       99.70
14    99.20     98.83       98.87       99.67
15    99.00     99.27       98.83       99.77
16    99.30     99.07       99.23       99.70
17    99.30     99.03       99.53       99.47
18    99.23     98.97       99.33       99.87
19    99.30     98.90       99.00       99.77
20    99.13     98.83       99.23       99.67
21    99.43     98.93       98.80       99.60
22    99.40     99.00       99.47       99.70
23    99.07     99.27       99.47       99.73
24    99.37     99.20       99.33       99.50
Mean  99.239    99.076      99.094      99.662
Low   99.00     98.67       98.27       99.23
====  ========  ==========  ==========  ============

The device figures rise on every seed but one (seed 17) and pass both
criteria, with a mean of 99.66% and the lowest window at 99.23% (seed 10).
The host figures fall on 17 of the 24 seeds, to a mean of 99.08%, and 10
windows end below 99.0%. The check fails on the host path alone:

.. code-block:: text

   FAIL: host mean 99.076% is below 99.5%
   FAIL: host window of seed 2 is 98.93%, below 99.0%
   FAIL: host window of seed 7 is 98.67%, below 99.0%
   ...
   FAIL: host window of seed 21 is 98.93%, below 99.0%
   throughput: FAIL
   throughput-deeper-hold: PASS, the check failed on its criteria, as it must

Cause
-----

The slot count of the same runs shows where the slots went. Its check
reconciles to 0 on every run with 12 entries too, since the probe takes the
entry count from the package. Sums over the 24 windows:

=============================================  ==========  ===========
Count                                          8 entries   12 entries
=============================================  ==========  ===========
host transfers                                 71,451      71,336
host cycles with ``host_req_ready`` low        549         664
host slots lost to a replay of a recall        99          79
host slots lost to a full bank queue           155         227
host slots lost to a reserved bank             6           15
host slots lost to the same-bank pair rule     129         174
host slots lost to the reorder buffer          159         170
device transfers                               71,348      71,756
device cycles with ``dev_req_ready`` low       652         244
device slots lost to a replay of a recall      132         130
device slots lost to a replay of a free entry  21          164
device slots lost to a full bank queue         307         7
device slots lost to a reserved bank           15          0
=============================================  ==========  ===========

With 8 entries most device losses are reads that find their bank's
two-entry queue full at stage 1. They stay in the hold, and the port's
ready falls once every entry is taken. With 12 entries the hold has room for
them, so ``dev_req_ready`` is low in 244 cycles instead of 652 and the
device path loses almost nothing to a full queue. The device path then
brings stage 2 a read in more cycles, and because the device access goes
first when both paths bring one to the same bank, the host loses 72 more
slots to full queues and 45 more to the pair rule. The port transfers of
both paths together rise by 293 over the 24 windows, but the limit has moved
to the per-bank queues of stage 2, which both paths share. A deeper hold
without a deeper bank queue therefore does not pass.

What was not checked
--------------------

- The 12-entry RTL was neither synthesized nor timed, so its cells and its
  slack at 832 ps are unknown.
- The runs used the bench of 1.1, which counts port transfers. The 1.4 bench
  counts completions in the window and was not run on this RTL.
- Only the simulator's two-state build was run. On the 1.1 RTL its figures
  and slot counts equal those of a Verilator build of the same sources on
  all 24 seeds, and the 12-entry RTL was not built with Verilator.
