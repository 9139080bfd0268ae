Routed change set: whole sign-off run of commit 0b1649c
=======================================================

The RTL change set after the freeze (DR-25 and the two placed paths, Plan, RTL
freeze and outline) went through the whole flow with the post-route ECO stage
in place, and through the whole sign-off run with ``--record``. The run gave
SIGNOFF PASS with 29 checks passed and 5 not applicable (frozen, antenna,
levels, faults, and record on its recording run). The rebuilt check passed for
the abstract and the three timing models, which ``make handoff-update`` had
taken from this layout, and the outline goal (``die_area_um2`` between 69,490
and 69,491) read 69,490.67.

We first timed the routed change set alone (``signoff run --only timing`` on
the flow's output of commit 6200b82, before the ECO stage was merged). It met
with +23.3 ps of setup at SS and +8.6 ps of hold at FF, so the two placed
paths that used to rely on the tree's repair are gone from the routed top ten.
The ECO stage then ran on the same routed database and found nothing below its
targets (setup 0 ps, hold 5 ps, set from the correlation record):

::

  mode   corner      setup      setup       hold       hold
                    before      after     before      after
  func   slow       14.79      14.79      23.06      23.06
  func   fast      227.32     227.32       9.02       9.02
  shift  slow      682.38     682.38      23.06      23.06
  shift  fast      935.35     935.35       9.02       9.02
  missed before: none, database unchanged
  run time: 9 s

The stage reads setup 8.5 ps below sign-off at func SS, and hold 0.4 ps above
it at FF, both inside the gaps found in the correlation record.

.. list-table:: Whole runs before and after the change set
   :header-rows: 1

   * - Figure
     - commit f729f48
     - commit 0b1649c
   * - setup slack, func SS
     - 27.7 ps
     - 23.3 ps
   * - hold slack, func FF
     - 7.1 ps
     - 8.6 ps
   * - setup slack, shift SS
     - 686.9 ps
     - 682.0 ps
   * - placed setup slack at SS (CI)
     - -82.7 ps (commit a6b2f7c)
     - -20.6 ps
   * - synthesized cells
     - 81,444
     - 82,916
   * - cell area
     - 14,754 um2
     - 14,983 um2
   * - worst static drop (VDD)
     - 1.70%
     - 1.70%
   * - power at SS on the workload window
     - 150.6 mW
     - 151.9 mW
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - host and device acceptance
     - 99.1%, 99.27%
     - 99.4%, 99.2%

The worst setup path at SS now runs inside bank 9, from ``write_row[34]`` to
``write_row[127]`` (the read-modify-write of a row), and the worst hold at FF
runs from bank 10's ``write_row[97]`` into its SRAM's write data.
Both, and the ten worst endpoints of each path group, are in
``runs/signoff/timing_0b1649c.txt``. Every own check passed on the same
layout (``runs/signoff/ackee_dir_0b1649c.txt``).

Not run here: the protocol models (unchanged since commit edef69b, and the
pipeline model cannot show DR-25 at its size, as its notes say).
