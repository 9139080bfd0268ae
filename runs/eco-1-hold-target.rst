ECO stage with a hold target of 20 ps
=====================================

The post-route ECO stage of commit 53aa1e5 was run once on a layout that
missed its target, to see it repair. The input was a copy of the routed
database of commit f729f48 (the layout that sign-off passed, with its fill
cells), whose worst hold slack at FF read 7.45 ps in the functional mode and
10.53 ps in the shift mode. We raised the hold target from 5 to 20 ps, so
both fast scenes missed it, and ran the stage in a variant folder that held
copies of ``5_3_fillcell.odb`` and ``5_1_grt.sdc``:

.. code-block:: text

   make -f flow/flow.mk eco FLOW_VARIANT=hold20 FLOW_THREADS=4 ECO_HOLD_SLACK_MARGIN=20

Result
------

Slack in ps, from the stage's report (``5_4_eco.rpt``), on wires extracted
before and after the ECO. No scene had a negative slack, so every total is 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - SS
     - 21.65
     - 8.96
     - 21.07
     - 42.38
   * - func
     - FF
     - 243.69
     - 243.28
     - 7.45
     - 20.17
   * - shift
     - SS
     - 679.52
     - 678.43
     - 21.07
     - 51.89
   * - shift
     - FF
     - 962.50
     - 961.70
     - 10.53
     - 20.17

.. code-block:: text

   missed before: hold func fast, hold shift fast
   missed after: none
   rounds: 2
   cells added: 8504
   cells removed: 0
   cells resized: 1572
   cells moved or reconnected: 8073
   router violations: 0
   antenna violations: 0
   run time: 55 s

The first round found 2,733 endpoints under 20 ps, inserted 5,611 hold
buffers and resized 748 cells. The repair's own estimate then read 20.0 ps,
but the wires extracted after the incremental route gave 19.1 ps, so a second
round followed. It found 30 endpoints under the target, yet inserted 2,893
more buffers, because the repair also pads endpoints that meet the target
narrowly. The "moved or reconnected" cells are the drivers and loads of the
new buffers. The legalizer moved no cell, since the repair had already put
every buffer on a free site, and the locked cells kept their places.

The two rounds took 15,360 and 11,665 nets through the global router again,
and the detailed router went from 1,812 and 1,521 violations to 0 within six
iterations (8 s and 7 s). The whole run took 55 s of wall time on 4 threads
and 7.1 GB at most. On the same layout with the normal target of 5 ps the
stage found nothing to repair, passed the database on unchanged and took 13 s.

The buffers cost 668 um2 of cell area (14,754 to 15,423 um2, 4.5% more) and
12.7 ps of the stage's setup slack at SS in the functional mode, where the
worst path now runs from ``write_row[14]`` to ``dev_result[10]`` of bank 11
through a new hold buffer. Sign-off read that loss as 6.0 ps (27.7 to
21.7 ps). Fill, the final report and the GDS of the variant were made
from the stage's database with ORFS's ``do-`` targets, and sign-off's timing
group read this layout too (the run record on the ECO stage's correlation with
sign-off): every slack check passed, with hold at +18.5 ps at FF in both
modes.

The stage's own check of the router's result was seen to fail once: with
the same target and the detailed router cut to one iteration (a scratch copy
of the script), it stopped with "ECO: 1265 router violations" and make
failed, and the count equalled the router's last one.

Not checked
-----------

On the repaired copy we ran only sign-off's timing group. Sign-off's DRC,
LVS, IR drop, power, antenna and equivalence checks, the own checks (reserved M7
tracks among them) and the scan shift run of the new netlist were not run.
The hold buffers change no logic, but no equivalence proof covers them. The
copy is not the design's layout: the flow's own target is 5 ps, which this
layout already meets.
