Pessimism of the 1.2 timing models
==================================

The block's timing models (Liberty at SS, TT and FF, written by ``make
handoff-views``) carry a min and a max clock tree arc on ``clk`` and
``clk_reg``. A top that times the block with ideal clocks takes these arcs
off its clock latency at the block's clock pin, and the model's setup, hold
and clock-to-output tables then start from that pin. The model check times
the port groups flat and through the models, with ideal clocks at the early
and late arrival of the reference register that the port budgets count from.
Through the 1.2 models every figure read 4.6 to 19.6 ps pessimistic, and at
FF the ``dev`` and ``rsp`` inputs read hold violations of -1.8 and -0.7 ps
where flat timing meets them by 6.0 and 8.2 ps.

Cause
-----

The layout tool writes the clock tree arcs without the on-chip variation
derates: they are the earliest and latest clock pin at nominal delay. The
model's tables, and the arrivals at the registers, carry the derates (0.95
early, 1.05 late). With ``HANDOFF_TREE_ARCS=mean`` the 1.2 hand-off moved
each arc by the registers' derated mean less the derated earliest or latest
pin, so the arc ends at the nominal extreme plus that difference rather than
at the mean. The min arc comes out late by 5 % of the earliest pin's
insertion, and the max arc early by 5 % of the latest pin's. We checked this
in a session on the 1.2 layout at FF with the hand-off's own constraints
(``clk``, rising edge, ps):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Early (min arc)
     - Late (max arc)
   * - extreme pin, nominal (the tool's arcs)
     - 136.10
     - 195.03
   * - extreme pin, derated
     - 129.30
     - 204.78
   * - registers' mean, derated
     - 162.64
     - 189.80
   * - arcs of the released FF model (mean)
     - 169.45
     - 180.05

The same holds at the other corners (min arc late, max arc early):

.. list-table:: ``clk`` rising arcs at zero clock slew (ps)
   :header-rows: 1

   * - Corner
     - Tool's min, max
     - Released (mean) min, max
     - Derated mean min, max
     - Error of the released arcs
   * - SS
     - 229.72, 343.07
     - 299.09, 320.93
     - 287.60, 338.08
     - +11.5, -17.2
   * - TT
     - 170.05, 247.60
     - 216.06, 230.73
     - 207.56, 243.11
     - +8.5, -12.4
   * - FF
     - 136.10, 195.03
     - 169.45, 180.05
     - 162.64, 189.80
     - +6.8, -9.8

A late min arc makes the capture clock early (less input setup slack, an
earlier earliest output). An early max arc makes the launch and hold capture
clocks late (a later latest output, less input hold slack). Every check
therefore reads pessimistic, by the arc error plus a few ps of port slew and
lumped pin capacitance. The worst FF hold path at ``dev`` shows it. Flat
timing captures at the port register's own late arrival:

.. code-block:: text

   196.545 ^ u_device_port.edge_line[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     7.673  212.219   library hold time
                      218.227   data arrival time
                        6.009   slack (MET)

Through the released FF model the clock reaches the block pin at the
reference register's late arrival less the max arc (194.515 - 180.05), 9.75
ps later than the derated mean puts it:

.. code-block:: text

    14.465   14.465   clock network delay (ideal)
   153.179  175.644   library hold time
            173.870   data arrival time
             -1.774   slack (VIOLATED)

At SS the latest output of ``dev`` reads 625.977 ps through the model
(clock at the pin 30.908 ps, that is 351.838 - 320.93, then a 595.069 ps arc)
against 606.365 ps flat, the +19.6 ps of the record.

Neither the reference register nor the slew at the clock port explains the
gap. In flat timing the reference register's early and late arrival lie
within 1.8 ps of the registers' mean at SS and FF (FF: 167.62 and 194.52
against 166.93 and 195.27 ps), and the clock port's driver adds the same
about 2 ps (FF) both to the reference register and to the port registers.

Release 1.1 used the tool's arcs as written. The same basis error was there,
but its extreme pins lay near the registers, so the errors were small and
partly cancelled. The 1.1 views against the 1.1 layout read from 7.2 ps
optimistic (FF ``host`` hold) to 9.3 ps pessimistic (SS ``reg`` latest
output), apart from one outlier noted below. In 1.2 the SRAMs are clocked
early on purpose and the earliest pin is an SRAM tap, so 1.2 needed the arcs
moved, and the move took the derate error along. The error is set by the
extreme pins' insertion, not by the port registers, which is why the
port-register clock steps of the final tree stage did not remove it. The
16.5 ps that the integration notes quote is of the trial 5 layout of 1.2, not
of 1.1, and we have not rerun that layout.

Fix
---

``HANDOFF_TREE_ARCS=derated-mean`` (commit 0c55b1d) writes the registers'
derated mean early and late arrival at each clock edge, taken in the model
session after the model is written, and the Liberty step sets each arc to it
at zero clock slew, keeping the arc's own slew steps. An empty value and
``mean`` build as before. At commit a42e5c6 ``make handoff-views`` rebuilt
the 1.0, 1.1 and 1.2 LEF and Liberty views from their layouts, and every one
equals the committed view byte for byte.

The model check gained ``--no-false-violations`` (commit a42e5c6, make
variable ``MODEL_CHECK_TABLE_OPTIONS``). The sessions now also record the
worst setup and hold slack at the output ports, and with the option the
table lists every input and output slack of each group and fails where flat
timing meets a check and the model reads it violated, or where a figure is
missing. Without it the table is unchanged: the 1.2 check at a42e5c6 printed
the same table as its record. ``make model-check-violations-selftest`` runs
the option on the released 1.2 FF model, which must fail.

Before and after
----------------

All figures are of the 1.2 layout of commit d504fd2, checked at commit
a42e5c6 with ``--no-false-violations``. Before is the released 1.2 views
(``mean``), after is views written by ``make handoff-views
HANDOFF_TREE_ARCS=derated-mean`` into a scratch folder. The full after table
is in the model check record of the derated mean views.

.. list-table:: Model less flat (ps)
   :header-rows: 1

   * - Check
     - Corner
     - host
     - dram
     - dev
     - snp
     - rsp
     - reg
     - scan
   * - input setup slack, before
     - SS
     - -13.4
     - -13.4
     - -16.4
     - -13.4
     - -13.3
     - -10.4
     - -13.3
   * - input setup slack, after
     - SS
     - -1.9
     - -1.9
     - -4.9
     - -1.9
     - -1.8
     - -1.4
     - -1.8
   * - latest output arrival, before
     - SS
     - +19.4
     - +19.4
     - +19.6
     - +19.2
     -
     - +9.3
     - +18.7
   * - latest output arrival, after
     - SS
     - +2.3
     - +2.2
     - +2.5
     - +2.0
     -
     - -0.4
     - +1.6
   * - input hold slack, before
     - TT
     - -7.1
     - -13.8
     - -12.1
     - -13.7
     - -13.8
     - -7.2
     -
   * - input hold slack, after
     - TT
     - +5.2
     - -1.4
     - +0.3
     - -1.3
     - -1.5
     - -0.1
     -
   * - input hold slack, before
     - FF
     - -9.0
     - -8.9
     - -7.8
     - -8.8
     - -9.0
     - -6.0
     -
   * - input hold slack, after
     - FF
     - +0.8
     - +0.8
     - +2.0
     - +0.9
     - +0.8
     - -0.1
     -
   * - earliest output arrival, before
     - FF
     - -6.2
     - -6.3
     - -6.3
     - -6.3
     -
     - -4.6
     - -4.8
   * - earliest output arrival, after
     - FF
     - +0.6
     - +0.5
     - +0.5
     - +0.5
     -
     - +0.4
     - +0.3

.. list-table:: Summary
   :header-rows: 1

   * - Views
     - Pessimism
     - Optimism
     - Violations that flat timing meets
     - Verdict with the option
   * - 1.2 as released (``mean``)
     - 4.6 to 19.6 ps
     - none
     - FF ``dev`` and ``rsp`` input hold (-1.8, -0.7 ps)
     - FAIL
   * - 1.2 with ``derated-mean``
     - up to 4.9 ps (SS ``dev`` setup)
     - up to 5.2 ps (TT ``host`` hold)
     - none
     - PASS

With ``derated-mean`` the FF hold slacks of ``dev`` and ``rsp`` read 8.0 and
9.0 ps. Output slacks still read 5 to 30 ps lower through the models than
flat, because flat timing gets clock reconvergence credit between the
launching register and the reference register (27.0 ps on ``dev_req_ready``
at SS), which a model under ideal clocks cannot have. No output slack reads
violated. The self-test failed as it must, on the two FF hold rows:

.. code-block:: text

   FAIL FF func dev input hold slack: the model reads a violation of -1.8 ps (at dev_req_hdr[33] to u_block/dev_req_hdr[33]) where flat timing meets it by 6.0 ps (at dev_req_hdr[33] to u_device_port.edge_line[31]$_DFF_P_/D)
   FAIL FF func rsp input hold slack: the model reads a violation of -0.7 ps (at rsp2_msg[9] to u_block/rsp2_msg[9]) where flat timing meets it by 8.2 ps (at rsp2_msg[9] to g_head[2].u_recall_table.rsp_word[9]$_DFF_P_/D)
   model_check: FAIL

Release 1.3 should set ``HANDOFF_TREE_ARCS=derated-mean`` for its hand-off
and ``MODEL_CHECK_TABLE_OPTIONS=--no-false-violations`` for its model check,
with ``make model-check-violations-selftest`` among its own checks.

Not run or still open
---------------------

* No 1.3 views were built here, and no sign-off run was made. The released
  views of 1.0, 1.1 and 1.2 are unchanged.
* The option also fails the 1.1 views. At SS the tool's model of 1.1 gives
  ``snp2_msg[37]`` (which also feeds ``scan_out[11]``) a late
  clock-to-output arc of 758 to 1137 ps, and the ``snp`` outputs read a
  setup slack of -107.3 ps through it, where flat timing meets them by
  215.8 ps and the port's flat arrival is 569.4 ps. This is the +300.9 ps on
  the ``snp`` latest output of the 1.1 check, which the check passes because
  a pessimistic figure never fails it. The arc is already in the tool's raw
  model, and we have not found its cause. The 1.2 models do not show it
  (``snp`` latest output +19.2 ps released, +2.0 ps with ``derated-mean``).
* The scan inputs' hold is not in the views (functional mode), so the option
  cannot judge it.
* The residual 5.2 ps of optimism at TT ``host`` hold is inside the 10 ps
  tolerance and was not analysed.
* The trial 5 layout of 1.2 was not rerun.
