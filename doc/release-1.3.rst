Ackee-DIR release 1.3
=====================

Release 1.3 is the 1.2 GHz speed grade of the slice: the 1.1 function closed
with ``clk`` at 832 ps at SS, 0.63 V and 100 C, and every other target of the
specification as before. The RTL is 1.1's, unchanged, and so are the bench and
its runs. The die, ports, pins and pin order are those of 1.2, and the abstract
is the same file, so integration can drop 1.3 in place of 1.2. The 1.0, 1.1
and 1.2 layouts are built as before.

The plan is in the plan document (Speed grade of release 1.3), its review in
the design review (DR-37 to DR-44), the trials in the speed-grade run record,
and what changes for the top level in the integration notes (Release 1.3).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Where
   * - Constraints
     - the functional mode at 832 ps, with the crossing, reset and scan-port
       bounds of one core period; port budgets and uncertainties unchanged
     - ``constraints/rel13/``
   * - Synthesis
     - the 1.1 RTL synthesized for 832 ps with the search that also tries the
       slower mapping (81,266 cells against 82,686 for 1.0 GHz)
     - ``make rel13-synth``, ``tools/tools.mk``
   * - Clock tree
     - 1.2's RVT buffers named for the tree, a 55 ps slew aim at the
       registers, and one buffer at the root that brings the mean insertion
       back to 1.2's
     - ``flow/rel13/config.mk``, ``flow/rel13/root_delay.tcl``
   * - Power
     - after the global-route repair, cells with setup slack to spare step up
       one threshold voltage at a time, with a 6 ps guard
     - ``flow/rel13/vt_recovery.tcl``
   * - ECO stage
     - the routed layout is extracted by OpenROAD from the DEF, as sign-off
       extracts it, so the stage reads hold and setup as sign-off does; the
       setup target is 2 ps; before its repair, the port-register steps run
       again on the extracted layout and change a leaf buffer's threshold
       voltage or size, from the leaf up two levels
     - ``flow/eco.tcl``, ``flow/eco_extract.tcl``,
       ``flow/rel13/port_clocks_eco.tcl``
   * - Sign-off
     - a configuration of its own with the limits, the 832 ps design file, a
       frozen table against 1.2's layout and the speed grade's goals
     - ``signoff/ackee_dir-rel13.toml``, ``flow/rel13/design.json``
   * - Own checks
     - 1.2's own checks on the 1.3 layout, the clock check against 1.2's mean
       insertion and 1.3's macro offsets, the model check that fails a model
       reading a violation that flat timing meets, and the ECO stage's hold
       against sign-off's
     - ``flow/rel13/release.mk``, ``flow/rel13/checks.mk``
   * - Views
     - abstract (1.2's) and timing models whose clock-tree arcs are the
       registers' mean arrival with the derates
     - ``views/ackee_dir-rel13/``, ``make rel13-handoff-views``

``make rel13-layout`` builds 1.3 and ``make rel13-signoff`` signs it off
(Building and checking).

The bench's counter-clear test runs with the register clock at 10.816 ns
(91 core cycles) instead of 10 ns, because the bench needs a copy round of 7
register cycles to be whole core cycles, and 10 ns is 12.02 core cycles. The
other tests keep 10 ns.

Before and after
----------------

The 1.2 figures are from ``make rel12-signoff`` at commit d504fd2, the 1.3
figures from the whole sign-off run with ``--record`` on the layout of commit
5d3311c (views in 8a59309, rows committed in 5f6ea4b) and the 1.3 own
checks on that layout. The layout of commit 7271d85, released before with
port skew open, read the same but for the figures that the notes below
name. Slacks are the worst of every mode at the corner that
binds.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
     - Goal of 1.3
   * - ``clk`` period
     - 1000 ps
     - 832 ps
     - at most 833.4 ps
   * - setup slack (func, SS)
     - +26.1 ps
     - +2.2 ps (``own_key_diff`` from a recall table's ``offer_key``;
       7271d85: +3.2 ps)
     - at least 0
   * - hold slack (FF)
     - +2.4 ps
     - +5.1 ps (``g_bank[12].u_bank.s4``)
     - at least 0
   * - ECO stage's worst FF hold against sign-off's
     - 2.7 ps apart
     - within 0.1 ps (0.05 ps)
     - within 1 ps
   * - synthesized cells
     - 82,665
     - 81,245
     -
   * - placed cells
     - 93,918
     - 93,438
     - at most 102,896
   * - cell area
     - 14,171 um2
     - 14,265 um2
     - at most 14,996 um2
   * - SLVT share (cells)
     - 4.1%
     - 6.0% (4.3% of the area)
     - at most 35%
   * - power (SS, workload)
     - 150.74 mW
     - 169.59 mW
     - at most 170.2 mW
   * - hold cells, every stage
     - 1,292
     - 1,316 (1,169 tree, 140 global route, 7 ECO)
     - at most 4,000
   * - clock latency (sign-off, SS)
     - 327.2 ps
     - 324.5 ps
     - 317.2 to 337.2 ps
   * - mean insertion at SS, TT, FF
     - 323.5, 232.2, 181.1 ps
     - 320.5, 227.7, 176.1 ps
     - within 10 ps of 1.2's
   * - clock skew (sign-off)
     - 37.0 ps
     - 49.1 ps (7271d85: 42.7 ps; the port steps made some of the
       port leaves' parents smaller)
     -
   * - port skew
     - 9.5 ps
     - 13.4 ps (FF; 10.5 ps at SS; 7271d85: 19.0 ps)
     - at most 16.3 ps
   * - clock slew at the registers (TT)
     - 32.2 ps
     - 38.8 ps
     - at most 60 ps
   * - wire length
     - 916,150 um
     - 922,656 um
     -
   * - models against flat timing
     - 4.6 to 19.6 ps pessimistic, two false hold violations at FF
     - 4.3 ps pessimistic to 2.4 ps optimistic, none
     - no false violation
   * - device-read rate of the workload
     - 99.2%
     - **98.83%** (open)
     - at least 99%

Runs
----

- Whole sign-off run of ``signoff/ackee_dir-rel13.toml`` with ``--record`` on
  the layout of commit 5d3311c (views committed in 8a59309): 29 checks
  passed, and ``goals`` failed on the device-read rate and on the port skew
  row of ``signoff/pending``, which nothing failed under any more; the 19
  figures were written to ``runs/signoff.csv`` (commit 5f6ea4b), and
  the port skew row was taken out of ``signoff/pending``. 45 minutes.
- The SLVT, sensor IR, M7 track, utilization and clock checks and the hold
  comparison read that run and passed (``make rel13-checks`` and ``make
  rel13-hold-correlation``: the ECO stage's worst FF hold +5.09 ps against
  sign-off's +5.14 ps in both modes), and the sensor reports were recorded.
- The 1.3 own checks on the same layout (``make rel13-own-checks``): the
  reset run, the scan shift run of all 17 chains and its bad case, the
  floorplan check with the chain table and its bad cases, the hold-cell count
  and its bad cases, the model check with the rule against false violations
  and its two bad cases, the 1.3 clock check and its bad case, and the hold
  comparison's bad case all passed.
- ``make rel13-signoff`` from a fresh clone of commit 7b3b692 with an empty
  HOME: the 1.3 views equal the committed ones, the whole run gave SIGNOFF
  OPEN (30 checks passed, record 21 of 21, ``goals`` open on the device-read
  rate alone), and every own check passed with its bad case; 77 minutes.
- The layout of commit 7271d85 (before the ECO stage's port-register steps):
  whole run with ``--record`` (rows in dff35b5) and a second whole run at
  a1869cc, SIGNOFF OPEN on port skew and the device-read rate.
- CI (``.ci/run`` from a fresh clone with an empty HOME) passed on commit
  7b3b692 in 25.8 minutes, beside the fresh-clone sign-off run (821b569: 18
  minutes).
- The trials are in the speed-grade run record and ``runs/runs.csv``.

Open
----

- The device-read rate of the bench's workload is 98.83% against 99%. The
  RTL and the bench are 1.1's; the bench's random traffic shares one stream
  with the register-clock process, so the draw follows the phase of
  ``clk_reg`` against ``clk``. At 1.2's clock ratio (``clk_reg`` at 8.32 ns)
  the 1.3 RTL runs cycle for cycle as 1.2 and reads 99.20%, and the same RTL
  at 1.0 GHz reads 98.27% to 99.40% over seeds 1 to 5, so the releases
  before passed this goal on their draw. ``signoff/pending`` has the row.
- With the row open the 1.3 run ends SIGNOFF OPEN, and ``--release`` was
  not run, since it cannot pass with an open row.
- ``make signoff`` for all four releases was not run as one target at this
  state, but in parts from fresh clones with an empty HOME. From a clone of
  commit 821b569, 1.0 and 1.2 passed their whole runs (SIGNOFF PASS) and
  every own check; 1.1's whole run there was ended by the machine running out
  of memory while other runs shared it, and ``make eco-signoff`` in the same
  clone then gave SIGNOFF PASS (31 passed) with every own check. 1.3 passed
  ``make rel13-signoff`` from a clone of 7b3b692 (above). The commits after
  821b569 leave 1.0 to 1.2 as they were: the 7b3b692 clone's 1.0, 1.1 and
  1.2 DEFs equal the 821b569 clone's byte for byte, and in the working tree
  every 1.2 database rebuilt from the tree stage on came out byte for byte
  as before.
- The fault seen in a rebuild of 1.2, where the stock flow's final step
  copied the filled routed database over the ECO stage's result, is found and
  fixed: an ECO result equal to the last one kept its old date, older than
  the new routed database, and the stock copy rule then ran (commit 34baf04).
- The threshold-voltage recovery keeps a cell's size and so may give a
  barred size another threshold voltage (``NOR2xp67`` to RVT, with a
  warning); sign-off's checks passed on the result.
- Mutant 26 (``g_bank[5].u_bank.barrier_late[50]`` stuck at 0 in the catch
  condition) survives the bench at 1.2 GHz, where 1.1's run killed it; the
  mutants check still passes its bar. The bench is frozen, so no test was
  added.
- Setup at SS is +2.2 ps: the threshold-voltage recovery spends the slack
  that the power goal needs, and the port steps' smaller parent buffers took
  1 ps more.
- Known limits of 1.0 to 1.2 stand: SRAM and sensor power and timing are
  estimates, the kit has no antenna rules, and the scan and reset runs are
  zero-delay.
