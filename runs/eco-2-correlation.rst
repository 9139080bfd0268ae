Correlation of the ECO stage with sign-off
==========================================

The post-route ECO stage times the routed design in both modes at SS and FF
in one session, on wires that the router extracts with the kit's rules and
sign-off's cut resistances, and repairs to its own targets. Those targets
only mean something if we know how far the stage's slack lies from
sign-off's. We compared the two on two layouts:

* A, the routed design of commit f729f48, which sign-off passed. The stage's
  figures are its "before" columns (commit 53aa1e5, nothing to repair at a
  hold target of 5 ps). Sign-off's come from the whole run of f729f48. A
  fresh flow run of commit d4ca8ed from the RTL at 4 threads wrote the same
  DEF, byte for byte, and the same figures.
* B, layout A after the stage at a hold target of 20 ps (run record "ECO
  stage with a hold target of 20 ps"). The stage's figures are its "after"
  columns. Sign-off's come from ``signoff run signoff/ackee_dir.toml -j 4
  --only timing --out build/so_hold20`` on B's DEF (SIGNOFF PARTIAL, 8 checks
  of the group passed, 23 minutes).

Worst slack
-----------

In ps; the gap is the stage's figure less sign-off's, so a positive hold gap
means the stage reads hold better than sign-off does.

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - A stage
     - A sign-off
     - A gap
     - B stage
     - B sign-off
     - B gap
   * - setup
     - func
     - SS
     - 21.65
     - 27.69
     - -6.04
     - 8.96
     - 21.66
     - -12.70
   * - setup
     - func
     - FF
     - 243.69
     - 246.78
     - -3.09
     - 243.28
     - 247.27
     - -3.99
   * - setup
     - shift
     - SS
     - 679.52
     - 686.91
     - -7.39
     - 678.43
     - 686.83
     - -8.40
   * - setup
     - shift
     - FF
     - 962.50
     - 962.99
     - -0.49
     - 961.70
     - 962.73
     - -1.03
   * - hold
     - func
     - SS
     - 21.07
     - 20.10
     - +0.97
     - 42.38
     - 38.78
     - +3.60
   * - hold
     - func
     - FF
     - 7.45
     - 7.13
     - +0.32
     - 20.17
     - 18.46
     - +1.71
   * - hold
     - shift
     - SS
     - 21.07
     - 21.41
     - -0.34
     - 51.89
     - 50.91
     - +0.98
   * - hold
     - shift
     - FF
     - 10.53
     - 7.71
     - +2.82
     - 20.17
     - 18.46
     - +1.71

The stage does not time TT. Sign-off's TT figures lie between SS and FF and
are never the worst: hold 12.64 ps (func) and 15.95 ps (shift) on A, 32.44
and 32.80 ps on B; setup 178.04 and 863.71 ps on A.

Causes
------

We timed sign-off's worst path of each scene in the stage's session and
compared them stage by stage.

* Wire capacitance. The router's extractor reads 8.3% more wire capacitance
  than sign-off's on A (160.0 against 147.7 pF in total, 13% more on the
  median net). Data paths are slower, so setup reads worse in the stage at
  every scene. On ``dram_req_ready`` to ``u_result_merge.dram_req_valid``
  (func, SS, the worst path on A) the logic after the port took 3.2 ps more.
  The gap grows where a weak driver sees it: on B the stage's worst path
  (``write_row[14]`` to ``dev_result[10]`` of bank 11) starts with an INVx1
  whose net reads 7.66 fF against sign-off's 7.00, with a 147 ps slew, and
  the path reads 8.96 ps in the stage against 32.8 ps in sign-off. That path
  sets the -12.70 ps gap of B at SS.
* Clock-tree delays. Stage by stage the tree's buffers differ by up to 2 ps
  in either direction. On ``scan_in[1]`` to ``g_bank[0].u_bank.s4[43]``
  (shift, FF, sign-off's worst on A) the capture clock arrives 3.7 ps
  earlier in the stage, mostly at two trunk buffers (BUFx16f and BUFx24 with
  28 and 34 fF), which reads hold 2.8 ps too well. This is the largest hold
  gap at FF.
* Port budgets. Input and output delays count from the register nearest the
  mean clock arrival. Sign-off picks it in a session of one corner, the
  stage for both corners of a mode at once, and the two tools see slightly
  different arrivals. On A the two chose different registers for ``clk``
  at SS, one in ``u_hold_queue`` against one in ``g_head[2].u_snoop_queue``,
  which started the budgets 1.4 ps later in the stage.

Where a path's launch and capture clocks shift alike, the gap stays small.
On ``reg_wdata[1]`` to ``u_reg_block.slice_id[1]`` (func, FF, the worst hold
on A) the whole ``clk_reg`` tree reads 4.6 ps faster in the stage, at the
budget's register and at the capture register alike, and the hold gap is
0.3 ps.

The SPEF is read for each scene (``read_spef -corner``), so the stock final
report's fast-corner hold error, where one SPEF read serves only one corner,
does not arise here. Sign-off's Liberty copies drop the ``when`` condition of
the clock gates' arc; run-time copies with the same change gave the same slack
in the stage, so that is no cause on this design.

Targets
-------

Over both layouts the stage reads setup 0.5 to 12.7 ps worse than sign-off
and hold 0.3 ps worse to 3.6 ps better (at most 2.8 ps better at FF). The
stage's targets are set from that (``flow/config.mk``):

* Setup 0 ps. A layout that meets it in the stage is expected at +0.5 ps or
  more at sign-off, and usually far more.
* Hold 5 ps. A layout that meets it in the stage is expected at +1.4 ps or
  more at sign-off (+2.2 ps at FF). The flow repairs hold to 10 ps before
  routing (HOLD_SLACK_MARGIN), so the stage acts only where routing has taken
  more than 5 ps of that.

Layout A meets both targets in the stage, as it did at sign-off. The ranges
come from two layouts of one netlist, 16 scene figures in all, and a change
of tools or of the extraction rules needs a new comparison.
