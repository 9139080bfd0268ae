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

Not checked
-----------

The protocol model of the pipeline has not been brought to the repairs. No
bound of the host release (DR-63) is proved. The repaired 1.4 candidate was
synthesized but not laid out.
