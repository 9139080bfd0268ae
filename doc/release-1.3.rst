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
       setup target is 2 ps
     - ``flow/eco.tcl``, ``flow/eco_extract.tcl``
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
7271d85 (rows committed in dff35b5) and the 1.3 own checks on that layout
(commit c344bd6). Slacks are the worst of every mode at the corner that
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
     - +3.2 ps (``own_key_diff`` from a recall table's ``offer_key``)
     - at least 0
   * - hold slack (FF)
     - +2.4 ps
     - +5.2 ps (``g_bank[10].u_bank.s4``)
     - at least 0
   * - ECO stage's worst FF hold against sign-off's
     - 2.7 ps apart
     - within 0.1 ps
     - within 1 ps
   * - synthesized cells
     - 82,665
     - 81,245
     -
   * - placed cells
     - 93,918
     - 93,441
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
     - 169.61 mW
     - at most 170.2 mW
   * - hold cells, every stage
     - 1,292
     - 1,319 (1,169 tree, 140 global route, 10 ECO)
     - at most 4,000
   * - clock latency (sign-off, SS)
     - 327.2 ps
     - 323.1 ps
     - 317.2 to 337.2 ps
   * - mean insertion at SS, TT, FF
     - 323.5, 232.2, 181.1 ps
     - 318.9, 226.7, 175.4 ps
     - within 10 ps of 1.2's
   * - clock skew (sign-off)
     - 37.0 ps
     - 42.7 ps
     -
   * - port skew
     - 9.5 ps
     - **19.0 ps** (open)
     - at most 16.3 ps
   * - clock slew at the registers (TT)
     - 32.2 ps
     - 38.8 ps
     - at most 60 ps
   * - wire length
     - 916,150 um
     - 922,645 um
     -
   * - models against flat timing
     - 4.6 to 19.6 ps pessimistic, two false hold violations at FF
     - 5.6 ps pessimistic to 2.8 ps optimistic, none
     - no false violation
   * - device-read rate of the workload
     - 99.2%
     - **98.83%** (open)
     - at least 99%

Runs
----

- Whole sign-off run of ``signoff/ackee_dir-rel13.toml`` with ``--record`` on
  the layout of commit 7271d85: 29 checks passed, ``goals`` failed on the two
  open items below, and the 19 figures were written to ``runs/signoff.csv``
  (commit dff35b5).
- A second whole run on the same layout at commit a1869cc, with both open
  goals in ``signoff/pending``: SIGNOFF OPEN, 30 checks passed, record 21 of
  21 (every figure as recorded), 38 minutes.
- The SLVT, sensor IR, M7 track, utilization and clock checks and the hold
  comparison read that run and passed (``make rel13-checks`` and ``make
  rel13-hold-correlation``: the ECO stage's worst FF hold +5.25 ps against
  sign-off's +5.16 ps in both modes), and the sensor reports were recorded.
- The 1.3 own checks on the same layout, at commit c344bd6: the reset run,
  the scan shift run of all 17 chains and its bad case, the floorplan check
  with the chain table and its bad cases, the hold-cell count and its bad
  cases, the model check with the rule against false violations and its two
  bad cases, the 1.3 clock check and its bad case, and the hold comparison's
  bad case all passed.
- CI (``.ci/run`` from a fresh clone with an empty HOME) passed on commit
  7fde659 in 24.8 minutes beside the whole run, and on commit b416242 in
  16.5 minutes, with the bench at 1.2 GHz, the 1.3 flow to
  placement (WNS -64.0 ps on ideal clocks) and its equivalence with the 1.1
  RTL proved.
- The trials are in the speed-grade run record and ``runs/runs.csv``.

Open
----

- The port skew goal is missed: 19.0 ps against 16.3 ps, on
  ``u_host_ingress.s1_lines[40]``, 19 ps before the mean at SS. The tree's
  55 ps slew aim, which the power goal needs, leaves most port leaves over
  the port-register steps' slew guard. A wider guard reached 13.8 ps at the
  tree stage, but that layout's ECO stage left 853 open nets and was not
  used; the cause of the opens is not found. ``signoff/pending`` has the row.
- The device-read rate of the bench's workload is 98.83% against 99%. The
  RTL and the bench are 1.1's; the bench's random traffic shares one stream
  with the register-clock process, so the draw follows the phase of
  ``clk_reg`` against ``clk``. At 1.2's clock ratio (``clk_reg`` at 8.32 ns)
  the 1.3 RTL runs cycle for cycle as 1.2 and reads 99.20%, and the same RTL
  at 1.0 GHz reads 98.27% to 99.40% over seeds 1 to 5, so the releases
  before passed this goal on their draw. ``signoff/pending`` has the row.
- With both rows open the 1.3 run ends SIGNOFF OPEN, and ``--release`` was
  not run, since it cannot pass with open rows.
- ``make signoff`` for all four releases from a fresh clone was not run at
  this state, nor ``make rel13-signoff`` as one target. The pieces were run
  in the working tree as listed above. In the working tree, 1.0, 1.1 and 1.2
  were rebuilt from synthesis after the changes to the shared flow files, and
  their views came out equal to the committed ones, byte for byte; their
  whole sign-off runs were not repeated.
- In that rebuild the 1.2 flow's final step once copied the filled routed
  database over the ECO stage's result (the stock flow's copy rule ran after
  the project's), so the first 1.2 views differed; a second ``make
  rel12-layout`` copied the ECO stage's database and the views were equal.
  The cause in the make rules is not found, and a fresh clone was not seen
  to do it.
- The threshold-voltage recovery keeps a cell's size and so may give a
  barred size another threshold voltage (``NOR2xp67`` to RVT, with a
  warning); sign-off's checks passed on the result.
- Mutant 26 (``g_bank[5].u_bank.barrier_late[50]`` stuck at 0 in the catch
  condition) survives the bench at 1.2 GHz, where 1.1's run killed it; the
  mutants check still passes its bar. The bench is frozen, so no test was
  added.
- Setup at SS is +3.2 ps: the threshold-voltage recovery spends the slack
  that the power goal needs.
- Known limits of 1.0 to 1.2 stand: SRAM and sensor power and timing are
  estimates, the kit has no antenna rules, and the scan and reset runs are
  zero-delay.
