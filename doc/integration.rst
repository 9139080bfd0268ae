Integration notes
=================

Ackee-DIR is one flat block, 186.401 um wide and 372.802 um tall, with its
origin at the lower left corner and its core from (1.080, 2.160) to (185.274,
370.440) um. Signals are routed on M2 to M7, and M8 and M9 carry only the power
grid, whose M9 straps are the supply pins. Host requests, snoops and responses
enter on the west edge, the DRAM side and the device reads on the east edge,
and the register port on the north edge. The thermal sensor is placed inside
the block near its south edge.

These notes are for the team that places the slice in the expander. The
behaviour at the ports is in the interface specification, and the design in the
slice plan. The views for the top level (LEF, Liberty, SDC, SPEF and netlists)
are written by ``make handoff`` (Hand-off views).

Figures in a column or table marked *as built* come from the whole sign-off run
of commit 0b1649c (``signoff run signoff/ackee_dir.toml -j 6 --record``, which
gave SIGNOFF PASS) and from the project's own checks on the same layout. A
later run replaces them in those places only. Every other figure is a
requirement or a setting of the constraints and the flow.

Release 1.5
-----------

Release 1.5 is the 1.1 function with six repairs (Plan, Release 1.5), laid
out at 1.2 GHz as a drop-in for 1.3. The die, the ports, the pins, the pin
order and the register map are 1.3's, and the abstract in
``views/ackee_dir-rel15/`` equals 1.3's byte for byte. ``make
rel15-handoff-views`` writes the views to ``build/handoff-rel15``. The figures
below are from the layout of commit fe7806a and its whole sign-off run with
``--record``, and from the 1.5 own checks on the same layout; the release notes
of 1.5 list them all.

For the top level, these things change:

- Firmware: after ``rst_reg_n`` alone, ``CTRL`` reads 0 but the core keeps
  its slice number, and the first write of ``CTRL`` after the reset must carry
  the slice number in service (Interface specification, Resets).
- A request that changes no owner holds its bank one cycle, so a device agent
  that reads unowned lines of one bank (a 4 KB stride) is granted one read a
  cycle, host headers to such a bank are no longer kept out of it, and
  MemClnEvct or releasing writes to lines that another head owns go into one
  bank at one a cycle.
- A device read that arrives while a completed recall's held host headers are
  looked up again waits behind them (Interface specification, Recalls).
- The timing models, the chain table (``flow/rel15/scan_chains.txt``, 17
  chains, 1,129 to 1,130 flops on ``clk``) and the power figure are new.
- The mean insertion at the ``clk`` registers is 324.4, 231.4 and 178.9 ps at
  SS, TT and FF, within 2.2 ps of 1.2's and so inside the 5 ps that these
  notes promise. The ``clk`` pin drives a BUFx3 of low threshold voltage as
  the root buffer, a smaller load than 1.3's BUFx6f; the timing models carry
  its capacitance. Bank 5's SRAM clock pin, and at FF four
  more SRAM and register-file pins, sit outside the 1.2 clock check's band
  (release notes of 1.5, Open).

The slices of releases 1.1 to 1.3 keep the six faults that 1.5 repairs: a
line recalled again while the first recall's held headers replay can hang
the host path, ``rst_reg_n`` alone sets the core's slice number to 0 (so with
``SLICE_ID`` 1 to 3 a recall open across it is lost and a queued BISnp names a
line of slice 0), device reads into one bank stop the host path and can
starve a read in a high device-hold entry, a device read of an unowned line
and a release or releasing write to a line that another head owns hold their
bank two cycles, and a device read arriving 4 cycles after a
BIRspI can be looked up ahead of the held host header. A top that keeps 1.3
should avoid ``rst_reg_n`` alone while ``SLICE_ID`` is not 0.

Release 1.4 (candidate)
-----------------------

Release 1.4 is the 1.2 GHz slice with more room at stage 2 and a 10-entry
device hold (Plan, Release 1.4). It is not released: its layout misses the
area, power and clock-insertion goals (release notes of 1.4), so the top
keeps 1.3. If a later 1.4 closes them, these things change for the top:

- The slice completes at least 99.5% of cycles on each path on average over
  a 3,000-cycle window with both ports offering in every cycle, and at least
  99.0% in every window (Interface specification, Throughput and latency).
  1.3 reaches about 99.2% and 99.1%, with windows down to 98.3%.
- ``PARAMS[23:16]`` reads 10 device hold entries (8 before).
- The latency, the readies' rules, the ordering rules, the ports, the pins,
  the pin order and the outline stay 1.3's, and the abstract in
  ``views/ackee_dir-rel14/`` equals 1.3's.
- The timing models, the chain table and the power figure are new. Each of
  the 16 core scan chains grows by about 80 flops, since the netlist has
  1,290 more flops.
- The mean insertion at the ``clk`` registers of the candidate layout is
  334.4, 241.6 and 188.6 ps at SS, TT and FF, 10.9, 9.4 and 7.5 ps over 1.2's
  and over the 5 ps that these notes promise. That is one of the open goals.

Release 1.3
-----------

Release 1.3 is the 1.2 GHz speed grade of the slice (Plan, Speed grade of
release 1.3) and drops in for 1.2. The die, the ports, the pins and the pin
order are those of 1.2, and the abstract in ``views/ackee_dir-rel13/`` equals
1.2's byte for byte. ``make rel13-handoff-views`` writes the views to
``build/handoff-rel13``. The figures below are from the 1.3 layout of commit
5d3311c (views committed in 8a59309) and its whole sign-off run with
``--record``, and from the 1.3 own checks on the same layout; the release
notes of 1.3 list the sign-off figures.

For the top level, these things change:

- ``clk`` is 832 ps (1.2 GHz) at SS. The port budgets are the same absolute
  times as before (host 400 ps, DRAM side 500 ps, device reads, snoops and
  responses 450 ps, register port 3.5 ns), counted from the mean clock
  arrival at the registers, so the top has 168 ps less around each of them.
- The numbered SDC of each mode and corner comes from the 1.3 constraints,
  whose crossing, reset and scan-port bounds are one 832 ps period.
- The timing models' clock-tree arcs are the registers' mean early and late
  arrival with the 5% derates (1.2: without them), so the models now read
  within 4.3 ps pessimistic and 2.4 ps optimistic of flat timing at every
  port group, and no model reads a violation that flat timing meets (``make
  rel13-model-check``).
- The scan chains keep their flops, domains, pins and lengths; their order and
  ends are new (table below).

The mean insertion delay, which the top balances to, stays within 5 ps of
1.2's (the 1.3 clock check, at the registers, macros left out). A buffer at
the root of the tree keeps it there, since the 1.3 tree has fewer buffers and
slower edges than 1.2's:

.. list-table:: Mean insertion delay at the ``clk`` registers (ps)
   :header-rows: 1

   * - Corner
     - 1.2
     - 1.3
     - SRAM and register-file clock pins against the mean, 1.3
   * - SS
     - 323.5
     - 320.5
     - -62.3 on average, -72.5 to -48.7
   * - TT
     - 232.2
     - 227.7
     - -39.0 on average, -47.7 to -31.2
   * - FF
     - 181.1
     - 176.1
     - -26.0 on average, -37.5 to -16.3

Sign-off's own figure for the mean (the register nearest it at SS) is
323.1 ps, against 327.2 ps for 1.2, and its skew over the registers 42.7 ps.
The largest offset of a port register from the mean is 19.0 ps at SS
(``u_host_ingress.s1_lines[40]``, early), 13.2 ps at TT and 15.6 ps at FF, over
1.2's 9.5 ps and the release's bound of 16.3 ps (release notes, Open). A top
should leave that much at the host inputs. Worst hold slack inside the block
at FF is +5.2 ps (1.2: +2.4 ps).

.. list-table:: Scan chains of 1.3, as the floorplan check holds them
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop
     - Last flop
   * - 0
     - ``clk``
     - 1,124
     - ``g_bank[0].u_bank.s3[51]$_DFF_P_``
     - ``u_bank_dispatch.payload[80]$_DFFE_PP_``
   * - 1
     - ``clk``
     - 1,124
     - ``g_bank[0].u_bank.s4[38]$_DFF_P_``
     - ``g_bank[5].u_bank.own_key_diff[29]$_DFF_P_``
   * - 2
     - ``clk``
     - 1,124
     - ``g_bank[6].u_bank.write_row[98]$_DFF_P_``
     - ``g_bank[5].u_bank.write_valid$_DFF_P_``
   * - 3
     - ``clk``
     - 1,123
     - ``g_bank[4].u_bank.barrier_late[12]$_DFF_P_``
     - ``g_bank[4].u_bank.s3[35]$_DFF_P_``
   * - 4
     - ``clk``
     - 1,124
     - ``g_bank[4].u_bank.s3[32]$_DFF_P_``
     - ``u_hold_queue.link_kind[7]$_DFFE_PP_``
   * - 5
     - ``clk``
     - 1,124
     - ``u_hold_queue.age[84]$_DFFE_PP_``
     - ``u_hold_queue.age[85]$_DFFE_PP_``
   * - 6
     - ``clk``
     - 1,123
     - ``u_device_port.linked[14]$_DFF_P_``
     - ``u_device_port.linked[13]$_DFF_P_``
   * - 7
     - ``clk``
     - 1,124
     - ``u_device_port.linked[18]$_DFF_P_``
     - ``g_head[2].u_recall_table.resv_map[14]$_DFFE_PP_``
   * - 8
     - ``clk``
     - 1,124
     - ``g_head[2].u_recall_table.resv_map[12]$_DFFE_PP_``
     - ``g_head[3].u_recall_table.offer_map[0]$_DFF_P_``
   * - 9
     - ``clk``
     - 1,123
     - ``g_head[0].u_recall_table.g_entry[7].line_q[0]$_DFF_P_``
     - ``g_head[0].u_recall_table.g_entry[7].line_q[2]$_DFF_P_``
   * - 10
     - ``clk``
     - 1,124
     - ``g_head[3].u_snoop_queue.stage_word[2][36]$_DFFE_PP_``
     - ``g_head[3].u_snoop_queue.stage_word[1][2]$_DFF_P_``
   * - 11
     - ``clk``
     - 1,124
     - ``g_head[2].u_snoop_queue.snp_msg[45]$_DFFE_PP_``
     - ``g_head[0].u_recall_table.g_entry[6].line_q[25]$_DFF_P_``
   * - 12
     - ``clk``
     - 1,123
     - ``g_head[3].u_recall_table.rsp_word[3]$_DFF_P_``
     - ``g_head[2].u_snoop_queue.snp_msg[71]$_DFFE_PP_``
   * - 13
     - ``clk``
     - 1,124
     - ``g_head[3].u_snoop_queue.snp_msg[13]$_DFFE_PP_``
     - ``g_head[3].u_snoop_queue.snp_msg[19]$_DFFE_PP_``
   * - 14
     - ``clk``
     - 1,124
     - ``g_head[3].u_snoop_queue.snp_msg[71]$_DFFE_PP_``
     - ``g_head[3].u_snoop_queue.snp_msg[69]$_DFFE_PP_``
   * - 15
     - ``clk``
     - 1,123
     - ``u_core_regs.err_count[1][13]$_DFF_P_``
     - ``g_bank[11].u_bank.write_set[3]$_DFF_P_``
   * - 16
     - ``clk_reg``
     - 73
     - ``u_reg_block.reg_rdata[31]$_DFF_P_``
     - ``u_reg_block.cfg_data[0]$_DFFE_PP_``

Release 1.2
-----------

Release 1.2 is a new layout of the 1.1 function (Plan, Layout of release
1.2) that drops in for 1.1. The die, the ports, the pins and the pin order
are those of 1.1, and the abstract in ``views/ackee_dir-rel12/`` equals 1.1's
byte for byte. The timing models differ in their figures only. ``make
rel12-handoff-views`` writes them, with the rest of the hand-off files, to
``build/handoff-rel12``. The figures below are from the 1.2 layout of commit
d504fd2 (the hold recovery run record, trial 10) and its whole sign-off run
in ``make rel12-signoff``, and the release notes of 1.2 list its sign-off
figures.

For the top level, three things change:

- The port registers sit closer to the mean insertion delay that the port
  budgets count from: the largest offset is 9.5 ps (func, SS; 1.1: 16.3 ps),
  and at most 8.4 ps in shift mode. Two buffers above port leaves are LVT
  for this (Plan, Port registers).
- Worst hold slack inside the block at FF is +2.4 ps (1.1: +8.7 ps), on the
  input path from ``dev_req_hdr[24]``. A flat top timed with this block
  should leave that much margin at the ``dev_req_hdr`` inputs.
- The SRAMs and register files are clocked early on purpose, so the timing
  models' clock tree arcs now give the registers' mean early and late
  arrival, not the earliest and latest clock pin (below).

The mean insertion delay, which the top balances to, is unchanged within
4.4 ps (the 1.2 clock check, at the registers, macros left out):

.. list-table:: Mean insertion delay at the ``clk`` registers (ps)
   :header-rows: 1

   * - Corner
     - 1.1 (sign-off)
     - 1.2 (1.2 clock check)
     - SRAM and register-file clock pins against the mean, 1.2
   * - SS
     - 327.9
     - 323.5
     - -65.5 on average, -79.2 to -53.0
   * - TT
     - 236.2
     - 232.2
     - -43.8 on average, -52.3 to -34.1
   * - FF
     - 184.0
     - 181.1
     - -31.4 on average, -37.6 to -23.4

Sign-off's own figure for the mean (the register nearest it at SS) is
327.2 ps, against 327.9 ps for 1.1. The 24 macro clock pins are the 16 SRAMs'
``clk`` and the register files' ``wclk`` and ``rclk``; the sensor's clock is
unchanged.

The timing models were compared with flat timing of the same layout (``make
rel12-model-check``: each port group, setup and the latest output arrival
through the SS model, hold and the earliest output arrival through the TT and
FF models, with ideal clocks at the early and late arrival of the register
that the budgets count from). Every figure of the models is pessimistic, by
4.6 to 19.6 ps:

.. list-table:: Models against flat timing, 1.2 (ps, model less flat)
   :header-rows: 1

   * - Check
     - host
     - dram
     - dev
     - snp
     - rsp
     - reg
   * - input setup slack, SS
     - -13.4
     - -13.4
     - -16.4
     - -13.4
     - -13.3
     - -10.4
   * - latest output arrival, SS
     - +19.4
     - +19.4
     - +19.6
     - +19.2
     -
     - +9.3
   * - input hold slack, FF
     - -9.0
     - -8.9
     - -7.8
     - -8.8
     - -9.0
     - -6.0
   * - earliest output arrival, FF
     - -6.2
     - -6.3
     - -6.3
     - -6.3
     -
     - -4.6

The models give one pair of clock tree arcs for all registers, at their mean,
while flat timing clocks each port register by its own branch. As written by
the layout tool, the earliest arc was an SRAM tap, 58 ps earlier than in 1.1's
SS model, and the models then read up to 57 ps optimistic; that is why the
1.2 views move both arcs to the registers' mean. On the layout of trial 5 the
models were 4.5 to 16.5 ps pessimistic; on this one the latest output arrival
at SS reads up to 19.6 ps late. The cause was found after the release (run
record of the model pessimism): the layout tool writes the arcs without the
derates, so moving them to the registers' derated mean shifted them by the
wrong amount. The 1.2 views stay as released, and 1.3's carry the fix. Through the FF
model the ``dev`` and ``rsp`` inputs read a hold slack of -1.8 and -0.7 ps,
where flat timing reads +6.0 and +8.2 ps: a top timed with the views sees
them short by that much, pessimistically. The whole table is in the model
check's record of 1.2. The scan inputs have no hold check in the views,
which are of the functional mode.

The scan chains keep their flops, domains and pins, and are ordered anew on
the clock leaves. Their ends change: each chain begins and ends on a flop
clocked within 4 ps of the mean arrival at both corners of the layout flow,
so that the scan ports' budgets count from a register at the mean (in
sign-off, at most 8.4 ps from it in shift mode):

.. list-table:: Scan chains of 1.2, as the floorplan check holds them
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop
     - Last flop
   * - 0
     - ``clk``
     - 1,124
     - ``g_bank[1].u_bank.write_row[115]$_DFF_P_``
     - ``g_bank[0].u_bank.barrier[22]$_DFF_P_``
   * - 1
     - ``clk``
     - 1,124
     - ``g_bank[0].u_bank.s4[37]$_DFF_P_``
     - ``g_bank[5].u_bank.write_row[104]$_DFF_P_``
   * - 2
     - ``clk``
     - 1,124
     - ``g_bank[5].u_bank.write_row[102]$_DFF_P_``
     - ``g_bank[4].u_bank.write_row[91]$_DFF_P_``
   * - 3
     - ``clk``
     - 1,123
     - ``g_bank[4].u_bank.write_row[106]$_DFF_P_``
     - ``u_hold_queue.link_index[22]$_DFFE_PP_``
   * - 4
     - ``clk``
     - 1,124
     - ``g_head[0].u_snoop_queue.snp_msg[25]$_DFFE_PP_``
     - ``g_head[0].u_snoop_queue.snp_msg[35]$_DFFE_PP_``
   * - 5
     - ``clk``
     - 1,124
     - ``g_head[0].u_snoop_queue.snp_msg[45]$_DFFE_PP_``
     - ``u_hold_queue.age[49]$_DFFE_PP_``
   * - 6
     - ``clk``
     - 1,123
     - ``g_head[1].u_recall_table.rsp_word[13]$_DFF_P_``
     - ``g_head[1].u_snoop_queue.snp_msg[3]$_DFFE_PP_``
   * - 7
     - ``clk``
     - 1,124
     - ``g_head[1].u_snoop_queue.stage_word[1][4]$_DFF_P_``
     - ``g_head[3].u_recall_table.resv_map[1]$_DFFE_PP_``
   * - 8
     - ``clk``
     - 1,124
     - ``g_head[3].u_recall_table.resv_map[2]$_DFFE_PP_``
     - ``g_head[1].u_snoop_queue.stage_word[1][10]$_DFF_P_``
   * - 9
     - ``clk``
     - 1,123
     - ``g_head[3].u_recall_table.g_entry[5].line_q[0]$_DFF_P_``
     - ``g_head[3].u_recall_table.g_entry[5].line_q[3]$_DFF_P_``
   * - 10
     - ``clk``
     - 1,124
     - ``g_head[3].u_recall_table.g_entry[5].line_q[12]$_DFF_P_``
     - ``g_head[3].u_recall_table.g_entry[1].line_q[12]$_DFF_P_``
   * - 11
     - ``clk``
     - 1,124
     - ``g_head[2].u_snoop_queue.snp_msg[48]$_DFFE_PP_``
     - ``g_head[2].u_snoop_queue.snp_msg[45]$_DFFE_PP_``
   * - 12
     - ``clk``
     - 1,123
     - ``g_head[3].u_recall_table.rsp_word[3]$_DFF_P_``
     - ``g_head[2].u_snoop_queue.snp_msg[65]$_DFFE_PP_``
   * - 13
     - ``clk``
     - 1,124
     - ``g_head[3].u_snoop_queue.snp_msg[14]$_DFFE_PP_``
     - ``g_head[3].u_snoop_queue.snp_msg[13]$_DFFE_PP_``
   * - 14
     - ``clk``
     - 1,124
     - ``g_head[3].u_snoop_queue.snp_msg[70]$_DFFE_PP_``
     - ``g_head[3].u_snoop_queue.snp_msg[65]$_DFFE_PP_``
   * - 15
     - ``clk``
     - 1,123
     - ``g_bank[12].u_bank.write_row[31]$_DFF_P_``
     - ``u_core_regs.snap_data[12]$_DFFE_PP_``
   * - 16
     - ``clk_reg``
     - 73
     - ``u_reg_block.reg_rdata[31]$_DFF_P_``
     - ``u_reg_block.snap_req$_DFFE_PP_``

Release 1.1
-----------

Release 1.1 adds ``CTRL.ERR_CLEAR`` (Interface specification, Register port,
Clearing the error counters) as an ECO on the routed layout of release 1.0.
The die, the core, every pin and every released cell stay where they were,
and 134 cells are added in free sites: three registers, their load gates, an
AND gate in front of each of the 112 counter bits, the read-back of bit 8 and
a buffer on ``reg_wdata[8]``, which now has a load. The abstract is unchanged,
and the timing models differ only at that pin. The views of 1.1 are in
``views/ackee_dir-eco1/`` and, with the rest of the hand-off files, written to
``build/handoff-eco1`` by ``make handoff``. Chains 15 and 16 are one and two
flops longer (Scan). The other tables marked as built are those of 1.0. The
ECO's whole sign-off run gave the same worst setup slack (+23.3 ps), a worst
hold slack of +8.7 ps (1.0: +8.6 ps) and the same power (151.87 mW), and the
release notes of 1.1 list its figures.

Pins
----

Every signal pin sits on the die edge. The west and east pins are spread over
the hub band between the bank rows (y = 177.9 to 273.3 um), so that they face
the units that use them. Within a group, the bits run from bit 0 at the south
or west end upwards.

.. list-table:: West edge, M4, 0.084 x 0.024 um pins at a 0.192 um pitch
   :header-rows: 1

   * - Group, south to north
     - Ports
     - Pins
     - y (um)
   * - head 0
     - ``rsp0_valid``, ``rsp0_msg``, ``snp0_valid``, ``snp0_credit``, ``snp0_msg``
     - 99
     - 177.996 to 196.716
   * - head 1
     - the same ports of head 1
     - 99
     - 196.908 to 215.676
   * - host requests
     - ``host_req_valid``, ``host_req_hdr``, ``host_req_ready``, ``host_rwd_ready``
     - 99
     - 215.868 to 235.356
   * - core controls, between ``host_req_hdr[47]`` and ``[48]``
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 4
     - 225.228 to 225.804
   * - head 2
     - the same ports of head 2
     - 99
     - 235.548 to 254.268
   * - head 3
     - the same ports of head 3
     - 99
     - 254.460 to 273.228

The scan ports of chains 0 to 15 are on the west edge too, on M6, at the
heights listed under Scan.

.. list-table:: East edge, M4, 0.084 x 0.024 um pins at about 0.5 um (0.480 and 0.528 um in turn)
   :header-rows: 1

   * - Group, south to north
     - Ports
     - Pins
     - y (um)
   * - DRAM side
     - ``dram_req_ready``, ``dram_req_valid``, ``dram_req_hdr``
     - 106
     - 178.140 to 231.132
   * - device reads
     - ``dev_req_valid``, ``dev_req_ready``, ``dev_gnt_valid``, ``dev_req_hdr``,
       ``dev_gnt_tag``
     - 83
     - 231.660 to 273.084

.. list-table:: North edge, M5, 0.024 x 0.084 um pins at a 0.288 um pitch
   :header-rows: 1

   * - Group, west to east
     - Ports
     - Pins
     - x (um)
   * - register port and chain 16
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``scan_in[16]``, ``scan_out[16]``
     - 87
     - 80.796 to 105.564

Every port meets a buffer of its own before any logic. The timing holds for inputs
driven like a ``BUFx4_ASAP7_75t_R`` and for a 5 fF load on every output, so a
neighbour that drives more weakly or loads more heavily must take the
difference out of its budget.

Timing at the ports
-------------------

The budgets are the part of the cycle that belongs outside the slice. They
count from the mean arrival of the clock at the slice's registers, not from the
clock pin. An input may therefore arrive at its pin as late as its budget after
that edge, and an output leaves the slice early enough for a path of its budget
outside. The minimum budgets are 0, so an input must not change before the
edge reaches the slice's registers. The last two columns show the margin that
the slice leaves inside.

.. list-table:: Port budgets in functional mode (ps)
   :header-rows: 1

   * - Interface
     - Clock
     - Input budget
     - Output budget
     - As built, setup slack at SS (in, out)
     - As built, hold slack at FF (in, out)
   * - host requests
     - ``clk``
     - 400
     - 400
     - 67.3, 287.7
     - 23.2, 93.1
   * - DRAM side
     - ``clk``
     - 500
     - 500
     - 26.1, 216.0
     - 29.3, 53.0
   * - device reads
     - ``clk``
     - 450
     - 450
     - 91.4, 308.3
     - 16.9, 49.3
   * - snoops and responses
     - ``clk``
     - 450
     - 450
     - 228.7, 255.5
     - 23.1, 53.0
   * - register port
     - ``clk_reg``
     - 3,500
     - 3,500
     - 5,535.0, 6,010.7
     - 12.7, 51.3

The worst port path is the DRAM side's input, from ``dram_req_ready`` into the
occupancy count of the result merge, so that budget has the least room to grow.
Only a path inside a bank is worse (23.3 ps at SS). Hold is worst at FF for
every interface.

Three kinds of port have a bound instead of a budget. ``rst_n`` and
``rst_reg_n`` must reach their synchronizers within one period of their clock
(1,000 and 10,000 ps), and the scan ports are held to 1,000 ps in functional
mode, where nothing uses them. Paths between ``clk`` and ``clk_reg`` are held
to 1,000 ps and have no hold check, because the clocks are asynchronous and
meet only at handshake synchronizers.

Clocks
------

The slice has its own clock trees, built from each clock pin. The SRAMs sit on
the register tree of ``clk``.

.. list-table:: Clocks as built
   :header-rows: 1

   * - Figure
     - ``clk``
     - ``clk_reg``
   * - period
     - 1,000 ps
     - 10,000 ps
   * - uncertainty assumed, setup and hold
     - 30 and 8 ps
     - 300 and 8 ps
   * - mean insertion delay at SS, TT and FF (sign-off)
     - 327.9, 236.2 and 184.0 ps
     - 222.0, 161.1 and 126.2 ps
   * - insertion delay at the registers, late, SS (own check)
     - 331.4 to 364.7 ps
     - 232.1 to 234.9 ps
   * - insertion delay at the macros, late, SS (own check)
     - 339.7 to 359.0 ps (SRAMs)
     - 233.0 ps (sensor)
   * - skew over the registers (own check)
     - 33.3 ps
     - 2.7 ps
   * - largest offset of a port register from the mean, SS (sign-off)
     - 16.3 ps
     - 3.3 ps
   * - worst clock slew at a register, TT (sign-off)
     - 29.4 ps
     - below 29.4 ps

The top level must supply ``clk`` at 1.0 GHz and ``clk_reg`` at 100 MHz, each
with its jitter and the top's own skew inside the uncertainty above. Because the
budgets count from the mean insertion delay, the top's tree should bring the
edge to ``clk`` that much earlier than to the neighbours' registers. For
example, if the DRAM scheduler's registers see the edge at time T, the edge
should reach the slice's ``clk`` pin at T - 328 ps at SS. The slice's delay
shrinks to 184 ps at FF, so a top-level tree of the same kit's buffers follows
it best. Any difference between the two trees comes out of the port budgets, at
setup in one direction and at hold in the other.

Both clocks must run while either reset is asserted. ``clk`` and ``clk_reg``
need no phase relation. For scan shift the tester drives both pins at 200 MHz
from separate channels.

Resets
------

Both resets are asynchronous and active low. Each is synchronized inside the
slice on both edges by two flip-flops, so the top may assert and release it at
any point in the cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the whole core, then the tracker by its initialization walk
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - the register block and the sensor interface

After ``rst_n`` rises, the readies stay low for about 260 ``clk`` cycles while
the banks clear their rows and the core takes a copy of the configuration,
provided that ``clk_reg`` runs and ``rst_reg_n`` is released.
The first register access is taken at the third rising edge of ``clk_reg``
after ``rst_reg_n`` rises. With ``test_mode`` high the reset ports drive the
registers directly, past the synchronizers, and must then stay steady while the
tester shifts.

What the neighbours must do
---------------------------

The transaction layer, the DRAM scheduler and the device agents share state
with the slice, and it relies on them for the following.

* ``rst_n`` clears recall numbers, BITags and snoop credits, which the heads
  hold too. It must be asserted together with the transaction layer's reset and
  the links of all four heads, never alone while the links carry traffic.
* Each head starts with 4 snoop credits for this slice after reset, and returns
  a credit only for a BISnp that it has taken out of its buffer. Pulses that
  the slice would count above 4 are dropped and counted in ``ERR_CREDIT``.
* A head sends its BIRsp for a line only after its writeback of that line, if
  any, has completed. The slice orders a device read behind the writes that it
  has seen, and a writeback still on the link is not one of them.
* Every BISnpInv is answered with BIRspI once the line is invalid in the head.
  Any other response state is counted and leaves the recall open.
* The host header may change while valid is high and no ready has taken it, as
  on the CXL link. Req and RwD headers share the wires and have a ready each.
* ``dram_req_hdr[95:0]`` is the host header unchanged and ``[103:96]`` the
  lookup result. ``dram_req_valid`` holds its header until ``dram_req_ready``.
  DRAM-side backpressure lowers both readies in the same cycle, and
  ``host_req_ready`` also falls while 16 Req-class headers are outstanding. The
  scheduler returns a BIConflictAck only behind every completion for that line
  that it was given earlier.
* A device read is a request for permission. The agent reads DRAM itself once
  ``dev_gnt_valid`` returns its tag, and grants can come out of request order.
* The register port takes one access at a time.

Scan
----

Scan uses the kit's muxed-D flip-flops in 17 chains that never cross a clock
domain. Chains 0 to 15 are horizontal bands of the ``clk`` flops, south to
north, and each starts and ends at the west edge at the height of its band.
Chain 16 holds the ``clk_reg`` flops and has its pins with the register port.
Each flop passes its inverted output to the next one, so a chain with an odd
number of flops delivers the complement of the data shifted in.

.. list-table:: Scan chains, as built (scan shift run on the routed netlist)
   :header-rows: 1

   * - Chain
     - ``scan_in`` (um)
     - ``scan_out`` (um)
     - Clock
     - Flops
     - ``scan_out`` gives
   * - 0
     - west, y = 13.200
     - west, y = 14.160
     - ``clk``
     - 1,124
     - the data
   * - 1
     - west, y = 36.176
     - west, y = 37.200
     - ``clk``
     - 1,124
     - the data
   * - 2
     - west, y = 59.216
     - west, y = 60.176
     - ``clk``
     - 1,123
     - the complement
   * - 3
     - west, y = 82.192
     - west, y = 83.216
     - ``clk``
     - 1,124
     - the data
   * - 4
     - west, y = 105.232
     - west, y = 106.256
     - ``clk``
     - 1,124
     - the data
   * - 5
     - west, y = 128.272
     - west, y = 129.232
     - ``clk``
     - 1,123
     - the complement
   * - 6
     - west, y = 151.248
     - west, y = 152.272
     - ``clk``
     - 1,124
     - the data
   * - 7
     - west, y = 174.288
     - west, y = 175.312
     - ``clk``
     - 1,123
     - the complement
   * - 8
     - west, y = 197.328
     - west, y = 198.288
     - ``clk``
     - 1,124
     - the data
   * - 9
     - west, y = 220.304
     - west, y = 221.328
     - ``clk``
     - 1,124
     - the data
   * - 10
     - west, y = 243.344
     - west, y = 244.368
     - ``clk``
     - 1,123
     - the complement
   * - 11
     - west, y = 266.384
     - west, y = 267.344
     - ``clk``
     - 1,124
     - the data
   * - 12
     - west, y = 289.360
     - west, y = 290.384
     - ``clk``
     - 1,124
     - the data
   * - 13
     - west, y = 312.400
     - west, y = 313.424
     - ``clk``
     - 1,123
     - the complement
   * - 14
     - west, y = 335.440
     - west, y = 336.400
     - ``clk``
     - 1,124
     - the data
   * - 15
     - west, y = 358.416
     - west, y = 359.440
     - ``clk``
     - 1,124
     - the data
   * - 16
     - north, x = 105.276
     - north, x = 105.564
     - ``clk_reg``
     - 73
     - the complement

The lengths are those of release 1.1. Its ECO added the core's copy of
``CTRL.ERR_CLEAR`` to chain 15 and the two new register-block flops to chain
16. In release 1.0, chain 15 had 1,123 flops and gave the complement, and
chain 16 had 71.

The west scan pins are on M6, 0.070 x 0.032 um, clear of the M4 pins. Chain
16's pins are on M5 like the rest of the north edge.

While shifting, ``scan_en`` and ``test_mode`` are high, every clock gate is
open and the tester holds the functional inputs and both resets. The shift
period of 5,000 ps is split as follows, and the slice meets its share with
room to spare.

.. list-table:: Shift budget (ps)
   :header-rows: 1

   * - Part
     - Budget
     - As built, setup slack at SS
     - As built, hold slack at FF
   * - tester skew, pads and top-level route to ``scan_in``
     - 2,000
     -
     -
   * - inside the slice, from any scan pin to the first or last flop
     - 3,000
     - 2,681 (``scan_in``), 2,782 (``scan_out``)
     - 18.1 (``scan_in``), 47.9 (``scan_out``)
   * - ``scan_out`` through the top level and pads to the tester
     - 2,000
     -
     -

``scan_en`` and ``test_mode`` are constants in each mode, so no check times
their switching. The tester must let ``scan_en`` settle before the first shift
edge and before the capture edge. A capture with ``test_mode`` high is timed by
neither mode.

Power
-----

The supply pins are the M9 straps, which run the height of the core, and the
top level's grid connects to them.

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres (x, um)
     - Extent (y, um)
   * - ``VDD``
     - M9
     - 17
     - 1.600
     - 10.800
     - 5.080 to 177.880
     - 2.151 to 370.449
   * - ``VSS``
     - M9
     - 17
     - 1.600
     - 10.800
     - 7.680 to 180.480
     - 2.151 to 370.449

Below them, M8 straps of 0.600 um run east to west in pairs every 5.400 um
(``VDD`` at y = 4.160 um and ``VSS`` at 5.260 um first), and M5 straps and
the M1 and M2 rails feed the cells. The slice routes no signal on M8 or M9, but
a top-level wire over the slice on those layers must keep clear of the straps.

The block's own static drop is measured with ideal supplies at its M9 straps,
at SS (0.63 V) with the power of the workload window. The drop of the top
level's grid up to those straps adds to it.

.. list-table:: Static drop, as built
   :header-rows: 1

   * - Where
     - ``VDD``
     - ``VSS``
   * - worst in the block (sign-off)
     - 10.7 mV, 1.70%, at the snoop queue macro of head 1 (42.8, 211.6 um)
     - 9.8 mV, 1.55%, at the snoop queue macro of head 2 (25.5, 238.9 um)
   * - at the sensor's supply pins (own check, limit 6.3 mV)
     - 0.87 mV
     - 0.71 mV

The top must hold its grid's share within what the chip allows, less the
block's own drop. For example, if the chip allows 3% (18.9 mV) from the supply
to any cell, as the specification allows the slice, the top may drop at most
8.2 mV on ``VDD`` and 9.1 mV on ``VSS`` up to the slice's straps. If the
sensor's 1% (6.3 mV) counts from the chip's supply as well, the straps near the
sensor (x = 73 to 113 um) may drop at most 5.4 mV on ``VDD`` and 5.6 mV on
``VSS``.

Reserved M7 tracks
------------------

One M7 track in three is left free across the whole outline for the DRAM
controllers' read-data buses, which cross the slice. The slice's own M7 wires
and power vias use the other two tracks of each step (x = 0.080 and 0.144 um
plus multiples of 0.192 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - direction and extent
     - vertical, over the whole die height (y = 0 to 372.802 um)
   * - first track
     - x = 0.016 um from the die's west edge
   * - pitch
     - 0.192 um, every third track of the kit's 0.064 um M7 grid
   * - count
     - 971, the last at x = 186.256 um
   * - keep-out
     - no shape of the slice within 0.048 um of a track's centre line, which
       leaves a 0.032 um wire at the 0.032 um spacing
   * - as built (own check)
     - 0 shapes over a reserved track

The reserved tracks fall on the top level's M7 grid when the slice's x origin
is a whole multiple of 0.064 um from the top's origin and the top keeps the
kit's M7 offset of 0.016 um. The buses then run at 0.016 um plus multiples of
0.192 um from the slice's origin.

Thermal sensor
--------------

The sensor's origin is at (78.138, 15.120) um, unrotated, so it covers x =
78.138 to 108.138 um and y = 15.120 to 39.120 um. Its lower edge is raised from
the required 15 um to the next row boundary, which is also on the M4 grid, so
the sensor stays on the placement grid and its pins on track. A 5 um halo and a
placement blockage over the same area, from (73.138, 10.120) to (113.138,
44.120) um, keep every cell away from it. M1 to M4 are closed over the sensor
but for a 0.12 um band on M4 along its north edge, where its signal pins are,
and its supply pins take their own via stacks from M5 to the M8 straps.

The sensor is a black box. Its LEF and Liberty are written by the project from
the requirements' figures, and where a figure is not given we chose the safe
side.

.. list-table::
   :header-rows: 1

   * - Item
     - Given
     - Assumed
   * - size, pins
     - 30 x 24 um, pins on M4 and M5
     - signal pins on M4 along the north edge, supply pins as M5 stripes at
       both sides, M1 to M3 blocked over the whole outline, M4 too except a
       0.072 um clearance round each pin
   * - outputs
     - valid 3.5 ns after the clock pin
     - 3.5 ns for setup and 0 ns for hold, since no minimum is given, with at
       most 15 fF load and twice the transition of the kit's ``BUFx2``
   * - inputs
     - 2 ns setup
     - 200 ps hold on ``sel``, 2 fF on ``sel`` and 4 fF on ``clk``
   * - power
     - 2 mA from the core supply
     - not in the Liberty views, counted once by sign-off as a 1.26 mW macro
       budget
   * - corners
     - none
     - the same timing at SS, TT and FF

.. list-table:: Sensor interface, as built
   :header-rows: 1

   * - Check
     - Slack
   * - read path (``valid`` into ``SENSOR_CODE``), setup at SS
     - 5,412 ps
   * - ``sel`` into the sensor, hold at FF
     - 72.2 ps

Estimates
---------

The kit's ``fakeram_256x128`` and ``fakeregfile_32x46`` have a typical Liberty
view only, which every corner uses with a 10% derate either way. Every timing
figure of a path through them is an estimate. Their power comes from the same
views, and sign-off adds the requirements' budget of each macro on top, so the
macro power counts both. The sensor's power is its budget alone. Because the
static drop follows from this power, it is an estimate too.

.. list-table:: Power at SS over the workload window (694 to 3,694 ns), as built
   :header-rows: 1

   * - Part
     - Power (mW)
   * - standard cells and clock trees
     - 31.4
   * - SRAMs from their Liberty views (2.82 a bank, 5.51 a snoop queue)
     - 67.2
   * - budgets (3.0 a bank, 1.0 a snoop queue, 1.26 for the sensor)
     - 53.3
   * - total
     - 151.9

Glitch power is left out, because the activity comes from a simulation
without cell delays.

What the GDS leaves out
-----------------------

In the slice's GDS the 16 ``fakeram_256x128``, the 4 ``fakeregfile_32x46`` and
the sensor are empty references, cells by name with no shapes. The top level
must put the memories' and the sensor's own layouts in their place before its
DRC and LVS. Sign-off traced the slice's metal to the LEF pins of these
cells, since the kit has no LVS deck, and its DRC saw nothing inside them.

Hand-off views
--------------

``make handoff`` writes the views below to ``build/handoff`` from the routed
layout. It runs after the flow's final target and takes about a minute on 4
threads. The database, DEF, netlist and GDS are the flow's final results
unless ``HANDOFF_DB``, ``HANDOFF_DEF``, ``HANDOFF_NETLIST`` and
``HANDOFF_GDS`` name those of another run, such as a post-route ECO. The
abstract and the timing models are committed too, in ``views/ackee_dir/``,
where the macro views' notes describe them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``gds/ackee_dir.gds``
     - the merged layout, in which the 16 ``fakeram_256x128``, the 4
       ``fakeregfile_32x46`` and the thermal sensor are empty references, so
       the top level merges their layouts
   * - ``lef/ackee_dir.lef``
     - the abstract
   * - ``lib/ackee_dir_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing models, functional mode
   * - ``netlist/ackee_dir.v``
     - the final netlist without taps, fill and decaps (102,783 instances)
   * - ``netlist/ackee_dir_with_physical.v``
     - the same with them (268,418 instances, of which 15,273 taps, 51,657
       fill and 98,705 decaps)
   * - ``spef/ackee_dir_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the parasitics of the final layout at each corner
   * - ``sdc/ackee_dir_func_SS.sdc`` and so on
     - the constraints of each mode at each corner, with the port budgets as
       numbers
   * - ``manifest.txt``
     - the commit, the inputs, notes on each view and the SHA-256 of every
       file

The build ends with the reserved-track check on the DEF and the built
abstract, and stops if it fails. Two builds of the same layout give byte-equal
LEF, Liberty, SDC, SPEF and netlist files. From a fresh clone of commit
beda88c, ``make handoff`` with the flow on 4 threads took 3 minutes 24 s from
the RTL, and its LEF and Liberty files equalled the committed ones. The
figures in this section come from the hand-off build of the layout that the
whole sign-off run of commit 0b1649c signed off, whose DEF, netlist and GDS
checksums in ``manifest.txt`` equal that run's inputs. The GDS is the flow's file, and its checksum
changes with every build, because the flow merges it again on every run of its
final target and writes the time of the merge into it.

Constraints
~~~~~~~~~~~

The project's constraints count each port budget from the clock arrival at
one register of the built tree, which sign-off's SDC procedure ``at_mean_arrival``
picks as the one nearest the mean. The hand-off files write that arrival into
the delays and source no other file. An input delay adds the late arrival for
setup and the early one for hold, and an output delay takes off the early one
for setup and the late one for hold, which is how the timer reads a reference
pin. The arrival differs by corner, so each mode comes in one file a corner.
The arrivals are the same in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, early and late
     - ``clk_reg``, early and late
   * - SS
     - 295.81 and 351.62 ps
     - 202.77 and 233.86 ps
   * - TT
     - 214.69 and 249.23 ps
     - 146.45 and 168.92 ps
   * - FF
     - 166.62 and 193.56 ps
     - 114.45 and 131.78 ps

Timed on the routed design with the hand-off's parasitics, one corner a
session, the numbered files give nearly the same worst slack as the project's
on input paths, at most 2.3 ps less at SS and within 0.1 ps at FF. On output
paths they read 27 to 54 ps less, because a port shares no clock path with the
register that launches its data, so the common-path credit of the reference
register is lost. The numbered files are therefore pessimistic there:

.. list-table:: Worst slack, the project's constraints against the numbered ones (ps)
   :header-rows: 1

   * - Mode, corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - func, SS
     - 29.11, 26.85
     - 39.29, 37.03
     - 206.89, 153.34
     - 116.03, 62.48
   * - func, FF
     - 225.25, 225.16
     - 13.05, 13.13
     - 346.82, 319.96
     - 50.24, 23.33
   * - shift, SS
     - 2681.75, 2679.48
     - 66.72, 64.46
     - 2782.69, 2729.15
     - 106.99, 53.44
   * - shift, FF
     - 2830.91, 2830.82
     - 19.37, 19.33
     - 2874.54, 2847.68
     - 47.46, 20.56

Parasitics
~~~~~~~~~~

Each corner is extracted with the kit's ``rcx_patterns.rules`` after the via
resistances that sign-off uses are set: 17.2 ohm a cut on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7 and 6.3 on V8 and V9. The rules file holds one
model, so the three files are in effect one RC corner: every one of the
105,405 nets has the same total capacitance in all three. They differ only in
how 12 nets are split into nodes, with at most 0.5 ohm between their summed
resistances.

Placing the abstract
~~~~~~~~~~~~~~~~~~~~

The block's pins and reserved tracks lie on the kit's track grid when its
origin is on a multiple of 0.192 um in both directions, which is a whole
number of M4 to M7 pitches. We tried the abstract in a small top level in
OpenROAD, with 50 nets to the block's M4, M5 and M6 pins and a bus wire on
one reserved track across it; this trial is not part of the repository. With
the origin at (6.528, 11.904) um the detailed router reached every pin and
left no violation. With the origin at (6.4, 12.0) um, off that grid, it found
no access point to ``reg_addr[0]`` (DRT-0073). OpenROAD's global router
merges a block's obstructions on each layer into one rectangle, so it routes
nothing across the block on M7, and the buses must be laid on the reserved
tracks as fixed wires. The detailed router's check found nothing wrong with
such a wire on a reserved track, and a short on the next M7 track, and also
on the reserved track when the stock abstract, which closes all of M7, was
used instead.

