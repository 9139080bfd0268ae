Release 1.5: repairs of the 1.1 function
========================================

Six faults of the released function were run at the ports and traced in the
1.1 RTL. For each we first wrote a bench case from the interface
specification (testbench, the cases marked 1.5), saw it fail on the 1.1 RTL,
then repaired the RTL (Plan, Release 1.5). The bench runs below are
``signoff run signoff/ackee_dir-rel15.toml --only lock,design,bench`` and
single cases of the same bench at 0.832 ns.

Failing on 1.1
--------------

The first error line of each case on the 1.1 RTL with the 1.5 bench (commit
571bb86), and ``+test=reset_reg``, whose slice-number check follows the new
rule:

.. code-block:: text

   ERROR 3659968 ns cycle 4399: BISnp to head 0 carries SLICE_ID 0, allowed 0010
   ERROR 1986400 ns cycle 2387: recall again, 7 lookups behind, head 0 answering 1 cycles after the BISnp: 8 of 9 headers did not leave within 200 cycles of the last BIRspI (cycle 2186), the first head 2's read
   ERROR 1195370 ns cycle 1436: slice reset, open recall: ERR_RSP_STRAY reads 1, expected 0
   ERROR 667680 ns cycle 802: bank stream, bank 11, MemSpecRd first: 7 of 7 headers did not leave within their bound while the device reads went on, the header to bank 11 has waited 407 cycles since its transfer
   ERROR 1909024 ns cycle 2294: hold age, a read in every cycle: 1 of 1006 device reads waited more than 64 cycles for the grant, the first read 12 of the stream, 1988 cycles and not granted yet
   ERROR 1493856 ns cycle 1795: bank rate: 0.501 grants a cycle for device reads into bank 9, below 0.98
   ERROR 606112 ns cycle 728: replay join, second device read 4 cycles after the BIRspI: granted in cycle t+14, the held read left in t+15, and X was not recalled from head 0

``hold_age`` first failed only through the bank rate: a repair of the rate
alone made it pass. Its third part (taking reads into the same bank, which
halve the device path's share) fails on the 1.5 RTL with 1.1's device-hold
pick put back (a read waits 591 cycles), so it now catches that fault on its
own. ``bank_rate`` also runs MemRd without A to unowned lines (0.501 a cycle
on 1.1). ``replay_join`` first held every offset from 0 to 12 to the order
behind the held host read, and failed on 1.1 at 0, 1, 2 and 4. At 0 to 2 the
second device read reaches the recall check while the held device read still
passes it and goes with it. The specification now allows that (Recalls), and
the case holds the order from 3 on.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 RTL
     - 1.5 RTL
   * - ``recall_again``, longest time from the last BIRspI
     - hangs at 27 of 63 points
     - 29 cycles
   * - ``bank_stream``, host header to the busy bank, others
     - 407, 406 cycles (still waiting)
     - 8, 8 cycles
   * - ``hold_age``, longest wait for a grant
     - 1,988 cycles (still waiting)
     - 28 cycles
   * - ``bank_rate``, device reads, MemSpecRd, MemRd without A a cycle
     - 0.501, 1.000, 0.501
     - 1.000, 1.000, 1.000
   * - workload of the bench (``bench_host_rate_pct``, ``bench_dev_rate_pct``)
     - 99.23%, 98.83%
     - 99.50%, 99.13%
   * - latency without contention
     - 7 cycles
     - 7 cycles
   * - synthesized cells at 832 ps (``make rel13-synth``, ``make rel15-synth``)
     - 81,266
     - 86,772

Over 24 seeds of the workload at 832 ps, 1.5 reads host 99.54% and device
99.06% on average (1.1: 99.24% and 99.09%), from the scratch runs of the
repair's checks; the rate that the bench reports is one draw of the frozen
seed. About 1,100 of the added cells hold the stage-3 access while a row is
written.

Layout
------

The layout is the 1.3 flow in variant ``rel15`` with 1.4's threshold-voltage
recovery (``make rel15-layout FLOW_THREADS=8``). Slacks in ps after the ECO
stage, setup at SS and hold at FF; insertion is the mean at the ``clk``
registers at SS against 1.2's 323.5 ps (the 1.5 clock check); power is
sign-off's on the workload window, against the goal of 170.2 mW.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL and flow
     - Setup / hold
     - Insertion
     - Power
   * - 0
     - 1.1's RTL, the 1.3 flow with its root buffer
     - +3.60 / +5.77
     - not read
     - not read
   * - 1
     - the repairs before the device path passed over pausing banks
     - +4.80 / +5.34
     - not read
     - not read
   * - 2
     - the repairs (commit 8709eac), the 1.3 flow with its root buffer
     - +2.49 / +5.48
     - +16.9
     - 170.55
   * - a
     - as 2, without the root buffer (4 threads)
     - +3.75 / +5.44
     - -2.2
     - 170.59
   * - b
     - as a, with a 20 ps floor added to the threshold-voltage recovery
     - +2.14 / +5.44
     - -2.6
     - 170.54
   * - c
     - as 2, with a BUFx16f root buffer in place of BUFx6f
     - +15.00 / +5.36
     - +17.5
     - 171.33
   * - 3
     - as a, committed (commit e2e85af, 8 threads)
     - +3.75 / +5.44
     - -2.2
     - 170.59

Layout 2 went through a whole sign-off run (commit 01ade0f): every check
passed but the goals, power at 170.55 mW and the clock latency at 343.0 ps
against 322.2 to 332.2 ps, and the record, which that run did not write. The
root buffer that 1.3 needed to come up to 1.2's insertion overshoots by
16.9 ps on the 1.5 tree, as it did on 1.4's, and layout a without it comes
within 2.7 ps of 1.2 at every corner. Trials a, b and c were judged on the
1.5 clock check and on sign-off's power group alone (``signoff run ... --only
power,goals`` on a copy of the configuration that names each trial's
layout). No layout came under 170.5 mW: the power follows the repairs' logic
and the window's higher rates, not the tree, so the power goal stands open
with these attempts (``signoff/pending``).

In every layout the clock pins of banks 4 and 5 and of head 2's snoop queue
arrive about 100 ps before the registers' mean at SS, outside the 1.2 clock
check's band of 30 ps around the 1.3 target, while the mean offset passes.

Review
------

The review (design review, DR-59 to DR-67) found the plan's text of the pause
and the catch wrong where the RTL was right, and two behaviours of the host
release that lasts while a host header is held. Three probe cases of the
bench on the 1.5 RTL, run once and not kept, gave:

- a release, a recalling device read and a lookup of the recalled line in one
  bank, 4 banks by 4 by 5 offsets: every check of the bench passed;
- 400 cycles of MemSpecRd to a line from all heads during its replays, with a
  device read 6 or 20 cycles after the BIRspI: granted 26 and 71 cycles after
  the BIRspI (1.1: 16 and 30), so no starvation showed, and the bound stays
  open (DR-63);
- 4 and 6 host headers in a row to a bank under a device stream: the k-th
  left 7 + k cycles after its transfer, up to 11.

Releases by another head
------------------------

A MemClnEvct, or a MemWr or MemWrPtl with meta 0/0, from a head that does not
own the line changes no owner and writes no row, but the stage-4 pause took
the release kinds for any owned tag. ``release_rate`` (commit 2a3f96c) sends
such headers from heads 0, 2 and 3 to eight lines of head 1, one a cycle for
1,500 cycles of each kind. On the 1.5 RTL before the repair, on the repaired
1.4 candidate and on 1.1 all three streams left at 0.501 a cycle:

.. code-block:: text

   ERROR 1514656 ns cycle 1820: release rate: 0.501 MemClnEvct a cycle from heads 0, 2 and 3 leave from bank 6, below 0.98

With the release term taken only for ways that the requester owns (commit
e42e525, in both patch series) all three read 1.000, and every run of both
benches passes; the workload figures are unchanged (99.50% and 99.13%).

Bounds while device reads stream into one bank
----------------------------------------------

A probe case of the 1.5 bench, run and not kept: a device read to a new line
of bank 6 in every cycle; after 100 cycles, groups of k MemSpecRd to new lines
of bank 6 (k drawn from 1 to 5, or from 1 to 11) and then six to other banks,
one a cycle, from heads drawn at random; 20 to 40 cycles after the last header
of a group has left, the next group. Longest time from transfer to leaving
over 60,000 groups (seeds 1 to 12):

.. list-table::
   :header-rows: 1

   * - Header
     - 1.5
     - 1.4 candidate (20,000 groups)
   * - 1st in a row to bank 6
     - 10
     - 9
   * - 2nd, 3rd
     - 11, 12
     - 11, 13
   * - 4th and later
     - 13
     - 15
   * - behind them, to other banks
     - 13
     - 13

With the heads in turn (0, 1, 2, 3) in place of random ones the 1.5 figures
were 9, 11, 12 and 12, and 11 behind them. The interface specification states these bounds
(Throughput and latency).

Second round of layouts
-----------------------

The RTL changed twice after the layout of commit e2e85af: the release repair
above (commit e42e525) and a cheaper issue for empty banks (commit 7759a08;
Plan, Release 1.5, Power). Sign-off figures are from ``signoff run ... --only``
runs on each layout (slack, clocks, power), and for layout 7 from its whole
run; insertion is the 1.5 clock check's mean at SS, TT and FF against 1.2's.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL and flow
     - Setup / hold
     - Clock latency, port skew
     - Insertion
     - Power
   * - 4
     - the release repair; no root buffer, 8 threads
     - +2.26 / +5.31
     - 330.8 ps, 12.4 ps
     - not read
     - 170.79
   * - 5
     - and the empty banks' issue; no root buffer, 4 threads (commit e3ea5a6)
     - +27.2 / +5.1
     - **309.7 ps**, 9.3 ps
     - -20.3, -16.7, -14.6
     - 168.16
   * - 6
     - as 5, with 1.3's root buffer (commit b481cc8)
     - +2.9 / +5.8
     - **320.9 ps**, 10.1 ps
     - -3.6, -4.1, -4.2
     - 167.66
   * - 7
     - as 6, with a BUFx3 of low threshold voltage as the root buffer (commit
       fe7806a)
     - +20.0 / +5.9
     - 327.8 ps, 9.1 ps
     - +0.9, -0.8, -2.2
     - 168.51

Layout 4 stayed over the power goal by 0.59 mW. In the sign-off power report
of the layout of commit e2e85af, the flops that no clock gate reaches drew
18.0 mW of the 19.1 mW of all flops, 10.0 mW of it in the sixteen banks,
whose stage registers took every host access as their issue, valid or not.
Holding an empty bank's issue (layout 5) saved 2.6 mW against layout 4. The
tree of the new netlist without the root buffer came 20 ps under 1.2's, so
layout 6 puts 1.3's root buffer back. Its mean insertion passed the 1.5 clock
check, but sign-off's clock latency stayed 1.3 ps under its goal: the two
measures differ by 1.0 to 6.5 ps from layout to layout (sign-off's own
extraction and derates against the check's midway arrival). A sweep of the
root buffer's master on layout 6 at SS, in the clock check's measure, read
BUFx6f_R 319.9, BUFx3_L 324.9, BUFx8_R 325.8, BUFx4f_R 328.9 and BUFx5_R
330.8 ps; BUFx3_L, 5.0 ps slower from the cell itself, sits between the two
bars (BUFx8's step comes from the port's driving cell instead), and layout 7
uses it. Layouts 5 to 7 are made at four threads, and the committed flow
repeats each of them DEF for DEF. A whole run with ``--record`` on layout 6 was stopped
after 29 minutes, once the trial run's clock latency of that same layout had
come in under the goal; it wrote no rows. Layout 7 went through the whole run
with ``--record``, which ended SIGNOFF PASS, and then a run with
``--release`` (SIGNOFF PASS; sign-off refuses the two flags in one run)
(release notes of 1.5).

Not checked
-----------

The protocol model of the pipeline has not been brought to the repairs. No
bound of the host release (DR-63) is proved. The repaired 1.4 candidate was
synthesized but not laid out.
