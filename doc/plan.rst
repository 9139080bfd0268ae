Ackee-DIR slice plan
====================

Ackee-DIR is one of the four tracker slices of a four-headed CXL 3 Type 3
memory expander. It records which lines a host holds with ownership (meta
state A), so that reads from the device's own agents go straight to DRAM when
no host owns the line, and wait behind a back-invalidate snoop when one does.
The behaviour at the ports is in the interface specification. This page is the
design: the pipeline, the units, the memories, the clocks and the floorplan.

The slice is one flat level, ``ackee_dir``, with a 1.0 GHz core clock ``clk``
and a 100 MHz register clock ``clk_reg``. Its size is set by ``RECALL_DEPTH``,
the recall entries of each head.

Pipeline
--------

A host header goes through seven stages, and a device read through the same
seven with its own ports at both ends.

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Work
   * - 0
     - ``host_ingress``, ``device_port``
     - edge register, class decode, readies, hold-space reservation
   * - 1
     - ``recall_check``, ``hold_queue``
     - line against every recall entry and every held header, bank select,
       reorder-buffer slot
   * - 2
     - ``bank_dispatch``
     - bank queues, issue to the bank, register at the bank
   * - 3
     - ``tracker_bank``
     - address, write and forwarding mux in front of the macro
   * - 4
     - ``tracker_bank``
     - parity, four-way compare, victim, new row, result
   * - 5
     - ``result_merge``, ``recall_table``, ``hold_queue``, ``device_port``
     - result back at the hub: recall created, header held or completed
   * - 6
     - ``result_merge``, ``device_port``
     - DRAM-side output register, grant register

A header that transfers in cycle ``c`` is in the stage-0 register in cycle
``c+1`` and in the DRAM-side output register in cycle ``c+7``, which is the
7-cycle latency of the interface specification. The macro's own input
register is the stage-3 boundary.

The host path and the device path each pass stage 1 once a cycle. A replay
from the hold queue uses the host path and a device replay the device path, and
both go through the recall check like new requests. Stage 2 issues at most one
host-path access and one device-path access a cycle, to different banks, so at
most two accesses reach stage 4 in a cycle, and at most two recalls are created
in a cycle.

Bank port and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~

Each bank macro does one read or one write a cycle. An access issued to bank
``b`` in cycle ``t`` is registered at the bank at the end of ``t``, reads the
macro in ``t+1`` and is at stage 4 in ``t+2``. If it writes, the write uses the
port in ``t+3``. A taking read nearly always writes, so it reserves the port in
``t+3`` at issue, and ``bank_dispatch`` issues nothing to that bank in
``t+2``. Any other access writes only when its tag is owned (a read, a
release by the owner, or a device read whose owner has an offered entry), which
stage 4 knows only from the macro's data. At stage 4 in ``t+2`` the bank then
raises a pause from the tag and head compares alone, ahead of the parity check,
and registers it, so that the access issued in ``t+2``, which would read the
macro in ``t+3`` while the row is written, waits a cycle at stage 3. Stage 2 registers the same
pause straight from the bank, and in ``t+3`` it issues nothing to that bank and
nothing on the waiting access's path, because the waiting access reaches stage
4 in ``t+5``, where that path's access issued in ``t+3`` would meet it. The
access issued in ``t+1`` reads the macro in ``t+2`` and takes the written row
at ``t+3``, as before. Every access that writes or raises a barrier raises the
pause (an assertion of the bank checks it), and an access that waits at stage
3 is compared with the bank's new barrier in every cycle that it waits. The
device path passes over a bank that may pause while it has another
candidate. An access that changes nothing therefore holds its bank one cycle,
and one that changes an owner two. (Releases 1.0 to 1.3 reserve the port for
every access but a lookup, so a device read of an unowned line also holds its
bank two cycles.)

The access issued in ``t+1`` reads the macro in ``t+2``, before the write of
``t+3`` lands. Its stage 4 in ``t+3`` takes the row from the write register
instead of the macro when the sets match. No access stalls on a set.

Ordering point
~~~~~~~~~~~~~~

Stage 1 orders the slice. Every access is looked up in its bank in the order in
which it passed stage 1, and in a cycle in which both paths pass stage 1 to the
same bank the device access is ahead. Host headers leave on the DRAM side in
stage-1 order too: stage 1 gives each host-path access a slot of the reorder
buffer in ``result_merge``, which holds the 96-bit header while the bank sees
only the line, the head, the kind of access and the slot number. Held headers
leave their slot empty, and the buffer skips them.

Recall creation and catching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A recall is decided at stage 4 of the bank that holds the line, so the recalled
line (the requested line or a victim) always belongs to that bank. Requests
that passed stage 1 before the recall existed are all on their way to the same
bank, and are caught there:

* stage 4 registers the new recall (line, head, entry) at its end, and in the
  next cycle the recall table writes the entry, which stage 1 sees from the
  cycle after;
* in that next cycle (the catch cycle) the registered recall is compared with
  both stage-1 inputs (bypass), both stage-1 output registers and the bank's
  queue in ``bank_dispatch``; the bank itself compares it with the access at
  its stage 3 (issued in the catch cycle) and at its stage 4; every match is
  marked caught, with the recall entry;
* the bank's compare with its own stage 4 is made a cycle early: while stage
  4 raises the recall, its line is compared with the access at stage 3 and the
  difference is registered, so the catch cycle reduces only local registers;
* a caught access changes nothing at stage 4 and is held on that entry.

The access issued in the catch cycle is caught at the bank, from the bank's own
registered barrier, because a compare at the hub would cross the chip twice in
one cycle. In the cycle before, the bank issues nothing when the
recall-creating access is a taking read, which reserved the port, and
otherwise the access issued then waits at stage 3, because the recall-creating
access paused the bank, and the bank compares it there with the new barrier.
So no access of the bank slips between the compares.

A host header that is held at stage 4 for want of a recall entry raises the
same kind of barrier on its own line (a line barrier), linked to its hold
entry. Later Req-class headers to that line that are already past stage 1 are
caught behind it, so that same-line order holds when an entry frees. A line
barrier catches no device read and no RwD header.

Holding and replay
~~~~~~~~~~~~~~~~~~

A Req-class header that matches an outstanding recall at stage 1 goes from
there to the hold queue, linked to that recall entry. One that is caught, or
that needs a recall at stage 4, is held at stage 5, and its header moves from
the reorder buffer to the hold queue. Device reads go to the device hold in the
same way. RwD headers never match and never wait.

A header that needs a recall entry of a head that has none free waits in the
hold queue, and is replayed when any recall entry frees. Such a header stays
fenced until its replay has been looked up again: while fenced, it still holds
back later headers to its line at the line check, so that a header caught
behind its line barrier cannot be overtaken. Because the offers
for stage 4 are registered ahead (see Reservations), a free in the cycle before
the stage-4 decision or later wakes it, so the last free cannot be missed. A
new Req-class header to the same line as a held header is held behind it (the
hold queue's line check at stage 1), and becomes ready to replay as soon as the
one ahead has left the hold queue.

The device port registers the release of each read held on a recall, so the
held device reads start to replay in the cycle after the recall completes.

Every Req-class header takes its hold-queue entry at its first stage-1 pass,
and the header is written there, so the age order of the hold queue is the
stage-1 order. When a recall completes, its held device reads are replayed
first. Once they have all passed stage 1, and no access caught on the entry is
still on its way to the hold queue, the held host headers follow, oldest first.
The host release lasts while a host header is held on the entry, and the
device release is off meanwhile, so a device read held on the entry then
waits behind the host headers. A replay passes every entry of its line whose
BIRspI has come and waits only for recalls that are still open, so that two
completed recalls of one line never hold each other's replays. A new request
to the same line that reaches stage 1 meanwhile is held on the same entry,
behind the others. The entry frees when nothing is held on
it, nothing caught on it is in flight, and no stage-1 compare matches it in
that cycle. The free is reported to the holds a cycle later, from a register,
and the wake windows count from then.

Reservations
~~~~~~~~~~~~

The hold queue has 16 entries and the device hold 8. ``host_ingress`` counts
the Req-class headers that it has admitted and that are not yet done (left
stage 5 without being held, or been replayed and then done). Each of them has a
hold-queue entry in reserve, so a header that must be held always finds one,
and ``host_req_ready`` falls when the count would pass 16. It also falls when
the small queue behind the edge register, shared by both classes, is nearly
full, because replays take stage 1 first; that clears without any BIRsp. The
device port counts device reads in the same way against the device hold.
Neither depends on the recall tables.

Each recall table offers, a cycle ahead, up to two free entries for stage 4:
the first to the host path, the second to the device path. An offer leaves out
the entries offered in the two cycles before, because a decision made at stage
4 is written into the table a cycle later. The host-path access at stage 4 may
recall from a head with one offered entry, and the device-path access from a
head with two, so the two together never take more than there is. The number
offered is also bounded by the occupancy of the head's three-entry staging
queue, which drains one a cycle, counting only the pushes actually made, so a
staged BISnp is never dropped and an idle head offers two entries in every
cycle. With a two-entry queue and unused offers counted as pushes, an idle head
offered two entries only one cycle in three, and a device read could be held
for a free that never came.

A request that stage 4 holds for want of an offer asks its head for an entry,
one request a path at a time, and the head reserves the next free entry for
it. When both paths wait and fewer than two entries are free, they take turns.
Each head keeps a turn bit, which passes to the device path when an entry is
offered to the host path while a device read waits without one, and back when
the device path is served while a host header waits. The order of the picks
and of the staging slot comes from the registered waits and the turn. A device
read that waits therefore loses at most one entry of its head to the host
path. Before this rule the host path was always served first, and waiting
host headers that kept a head at one free entry could hold a device read off
without bound.

Device grants
~~~~~~~~~~~~~

A device read that finds its line unowned at stage 4 goes to ``device_port`` at
stage 5. There its line is compared with every MemWr and MemWrPtl in the slice
that has not yet left on the DRAM side: the host stage-0 register and the queue
behind it, stage 1, the reorder buffer and the DRAM-side output register. With no match it is granted in stage 6. With a match it
waits in the device hold until the write has left, and is then granted. One
waiting read is checked again each cycle, and a grant goes out at most once a
cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Job
   * - ``host_ingress``
     - 1
     - edge register, Req and RwD queues, both readies, reservations
   * - ``recall_check``
     - 1
     - both stage-1 lines against 4 x ``RECALL_DEPTH`` entries and the bypass
   * - ``hold_queue``
     - 1
     - 16 held headers, line check, replay order
   * - ``bank_dispatch``
     - 1
     - two-entry queue a bank, port reservations, catching, issue
   * - ``tracker_bank``
     - 16
     - macro wrapper, parity, compare, replacement, victim, forwarding, write
   * - ``result_merge``
     - 1
     - 16-slot reorder buffer, DRAM-side header and output register
   * - ``device_port``
     - 1
     - edge register, 8-entry device hold, write check, grants
   * - ``recall_table``
     - 4
     - ``RECALL_DEPTH`` entries, BITag, BIRsp checks, release, counts
   * - ``snoop_queue``
     - 4
     - three-entry staging, 32x46 macro, credits, BISnp register
   * - ``reg_block``
     - 1
     - registers, configuration and counter crossings
   * - ``sensor_if``
     - 1
     - sensor select and code capture

Tracker row
~~~~~~~~~~~

A row of a 256x128 macro holds the four ways of one set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31*w+25 : 31*w]``
     - way ``w`` tag
   * - ``[31*w+27 : 31*w+26]``
     - way ``w`` owning head
   * - ``[31*w+29 : 31*w+28]``
     - way ``w`` state: 0 free, 1 owned, 2 and 3 unused
   * - ``[31*w+30]``
     - way ``w`` parity, even over its other 30 bits
   * - ``[127:124]``
     - recently-used bit of each way

An owned way whose parity fails, or whose state is 2 or 3, counts as free and
reports a parity error. The victim is the first eligible way whose
recently-used bit is clear, else the first eligible way. An access that hits
or allocates a way sets its bit, and when that would set all four the others
are cleared.

Snoop queue word
~~~~~~~~~~~~~~~~

Each 46-bit word of a 32x46 macro holds the line's upper 38 bits
(``L[39:2]``), the 5-bit recall entry and the 1-bit snoop opcode, which is
always BISnpInv. The slice select bits come from the configuration, so bits 45
and 44 are written as 0 and not read. The queue is deeper than any recall
table, and each outstanding recall owns at most one word, so it cannot
overflow.

Clocks and resets
-----------------

Everything in the pipeline runs on ``clk``. The register block, the sensor
interface and the sensor run on ``clk_reg``. Two crossings join the domains,
both four-phase request and acknowledge handshakes with two-flop synchronizers:
the configuration goes into the core continuously, and a snapshot of the status
and error counters comes back on request. In both, the data is held in
registers that do not change between request and acknowledge. The
configuration word carries a flag that ``CTRL`` has been written since the
register block's reset, and the core takes the slice number only from a word
with the flag, or while it initializes, because open recalls and queued BISnps
carry the slice number across a reset of the register block alone.

Each reset passes through its own two-flop synchronizer for both edges, and the
registers use synchronous resets, because no ASAP7 scan flop has an
asynchronous one. ``test_mode`` selects the raw reset port in place of the
synchronizer output. Registers that only hold data have no reset.

Clock gates are the kit's latch-based ICG cells behind the ``clock_gate``
wrapper, with their test enable on ``scan_en``. They gate the header storage of
the reorder buffer, the hold queue and the device hold, and the line storage of
the recall tables, whose registers load rarely.

Sizes
-----

``RECALL_DEPTH`` was planned at 16, to be set within 8 to 24 after the first
synthesis to come nearest 50,000 cells. The first whole synthesis at 16 gave
83,815 cells, and 91,656 once the core was joined, so the depth is 8, which
gives 81,465 (both at SS, before placement). Recall throughput for each head
is then 8 recalls a snoop round trip.

The units came out larger than planned, mostly in storage and in compares
that the plan's figures left out: the reorder buffer's 16 headers of 96 bits
(6,100 cells for ``result_merge``), the hold queue's headers with their age
order and replay select (8,600), the per-bank queues of ``bank_dispatch``
with their catch compares (10,100), and ``recall_check`` (11,900 at depth 16,
7,100 at 8). These are the figures of each unit synthesized alone.

RTL freeze and outline
----------------------

The RTL is frozen at commit 8bbd98c. The first whole sign-off runs on the
routed design called for one last change, which removed a false
combinational loop in ``bank_dispatch`` that the comparison of the layout
with the RTL could not follow. A later RTL change needs a reason from a
report, a review or a failing test.

The outline is derived from the frozen netlist. Synthesis gives 81,465
instances, with 35,302.5 um2 of cells and macros. At the starting
utilization of 52% the core needs 67,889 um2, and a core twice as tall as
wide is then 184.2 x 368.5 um. Snapped to the site and row grid, the core
runs from (1.080, 2.160) to (185.274, 370.440) um, or 67,835 um2. The die
adds margins of 1.08 um at the sides and 2.16 um at the bottom and top, so it
keeps the core's 2:1. It is 186.401 x 372.802 um, 69,490.7 um2. The
floorplan settings give both boxes directly (``DIE_AREA`` and ``CORE_AREA``),
so the outline no longer follows the netlist.

One change set was made after the freeze, for two reasons. Review item DR-25,
a forward-progress fault, is fixed by the turn between the waiting paths
(Reservations). The placed run of the frozen RTL missed setup by 82.7 ps on
two paths that only the clock tree's repair closed, and three changes of
timing alone remove them and the next worst path: the bank's own barrier
compare is made a cycle early (Recall creation and catching), the device port
registers the releases behind its replay choice (Holding and replay), and the
flag that a head has a free entry is registered before it goes to the banks.
The latencies are unchanged. Synthesis now gives 82,937 cells, 1.8% more than
the frozen netlist, and the outline stays as derived above.

Layout of release 1.2
---------------------

Release 1.2 is a new layout of the 1.1 function that integration can drop in
place of 1.1: the same outline, ports, pins and pin order. The first closure
spent 9,431 cells (787 um2, 5.3% of the cell area) on hold repair, and the
worst setup path carried four of them. Release 1.2 gives that area and margin
back. The 1.0 and 1.1 layouts are left as they are.

We traced every hold cell of the 1.0 netlist through the logic to the
sequential pins that it delays (``make hold-classes``). The table gives the
classes, their cause and what removes it. The subsections below explain each
change.

.. list-table:: Hold cells of release 1.0 by class
   :header-rows: 1
   :widths: 30 8 32 30

   * - Where the cells sit
     - Cells
     - Cause
     - Change in 1.2
   * - only on scan links, from one flop's QN to the next flop's SI
     - 3,835
     - chains stitched by location before any clock leaf existed, so that
       neighbours in a chain sit on leaves up to 30 ps apart
     - chains ordered on the leaves once the tree exists (Scan)
   * - on nets to SRAM write data that also reach flop D pins
     - 3,091
     - the SRAMs ask 50 ps of hold and were clocked with the registers, so
       the repair padded the shared trunk
     - SRAM clocks taken from earlier taps (Clocks)
   * - only on nets to SRAM or register-file data and address pins
     - 1,511
     - the same 50 ps of hold
     - the same
   * - only on paths to flop D pins
     - 426
     - short paths between leaves of different insertion delay, and the
       stage margins
     - margins from measurement, delay cells, padding only where short
       (Timing closure)
   * - on scan enables, and the rest
     - 568
     - the enable's budget
     - the enable's budgets from the mean arrival (Timing closure)

Clocks
~~~~~~

The fakeram and fakeregfile models ask 50 ps of hold, and 50 ps of setup, at
every input at every corner. With the 8 ps of hold uncertainty, data must
arrive 58 ps after the macro's clock at the fast corner, while a flop's clock
to output there is 28 ps (SDFHx4 SLVT) to 56 ps (SDFHx1 RVT) into one macro
pin. A macro clocked with the registers therefore misses hold at most data
and address pins, by up to 30 ps. The inputs have over 300 ps of setup slack
at the slow corner (1.0 sign-off layout: 325 ps at the worst SRAM input, 494
ps at the worst register-file input), while the read data has little (28 ps).
An earlier macro clock costs nothing that is short and helps the read path.

The tree builder gives each macro clock pin a leaf buffer of its own, right at
the pin. After the tree is built, the input of that buffer is moved up the
macro's branch of the register tree, one net at a time, to the lowest net from
which the macro's clock comes 25 ps or more before the mean arrival at the
registers at the fast corner, and at most two nets up. This applies to the
24 clock pins of the 16 SRAMs (``clk``) and the 4 register files (``wclk`` and
``rclk``), and not to the sensor. Higher nets span more of the die, and their
wires to the macros load the tree more than they gain: in an experiment that
went up to four nets, the registers' mean moved 48 ps later at the fast
corner. The leaf buffer is moved beside the tree buffer that its new net
feeds, so the net gains only one buffer input and the leaf buffer drives the
long wire to the macro. On the fourth trial the macro's pin hung on the
branch net by a wire of its own, which loaded the tree: the registers' mean
moved 7 ps later at the fast corner, and port registers lay 28 ps off the
mean (hold recovery run record, Causes and fixes). Where a macro's leaf net
also clocks registers, the macro's pins get a new buffer of the leaf
buffer's size, and that buffer is moved instead. The advance does not clear
every input for every launching flop, so the clock-tree stage reports the
hold slack of every macro input before repair, and the inputs still short
get repair cells on their own branch.

The offset is intended, and the 1.2 clock check bars it at each corner with
its own target and tolerance. The shared clock check of 1.0 is unchanged in
its bars, and it leaves the macros out of its register figures.

The mean insertion delay at the registers is what the top level balances to
(Integration, Clocks). The 1.2 tree is held within 10 ps of 1.1's mean at each
corner, and the largest offset of a port register from the mean is held to
1.1's 16.3 ps. The hand-off views' clock-tree arcs give the earliest and the
latest clock pin, the earliest now being a macro tap; the integration notes
say which figure to balance to.

Port registers
^^^^^^^^^^^^^^

The top's port budgets count from the mean, so a register on a port path
that is clocked away from the mean spends the top's margin. The tree builder
balances all registers together, and the first 1.2 layout (trial 5 of the
hold recovery run record) put its port registers up to 22.6 ps from the mean
in sign-off's figure: the last flop of two chains, on a gated leaf late at
SS, in shift mode; and in mission mode the DRAM request header leaf, 17.3 ps
late at FF, and the snoop and response leaves of heads 2 and 3 at the left
edge, 15.2 ps late at SS. Per leaf, the tree stage's deviation from the mean
foretold the routed one to about 2 ps (correlation 0.97 over the port
leaves at SS and at FF).

After the macro taps, the buffers above the leaves of the port registers are
stepped one size or one threshold voltage at a time (``port_clocks.tcl``).
The leaf whose port registers lie furthest outside an 8 ps band around the
mean, late arrival at SS or early arrival at FF, gets each buffer from the
leaf up three levels tried one step faster (late leaf) or slower (early
leaf), and the try that lowers the excess most is kept. A threshold step
keeps the buffer's input load; on the first trial, larger buffers above the
late leaves at the left edge loaded the branch above and made their siblings
later, while one LVT buffer there brought the whole group in. Buffers whose
subtree clocks a macro, and the macro taps, are not touched, so that the
macro offsets stay.

The port registers are found in the netlist, forward from every data input
and backward from every output through cells without a clock pin. The
clocks, the resets, ``test_mode``, ``scan_en`` and the scan ports are left
out, since the scan order picks the registers of the scan ports. A try is
scored over every port register at both corners by the worst excess over the
band, times 100, plus the sum of the excesses, so the worst excess weighs
most. A try that takes the slew at the leaf's clock pins
over 45 ps is not kept, and a leaf that no try improves is left as it is.

The scan ports are port paths in shift mode. Each chain now begins on the
flop nearest its ``scan_in`` buffer and ends on the one nearest its
``scan_out`` buffer among the flops clocked within 4 ps of the mean at both
corners (Scan). A chain without such a flop takes the one nearest the mean,
and a synchronizer's stages never end a chain.

Scan
~~~~

The 17 chains keep their flops, domains and ports: chains 0 to 15 hold the
``clk`` flops in 16 bands of equal count, and chain 16 holds the ``clk_reg``
flops. The 1.0 flow stitched them by location after the first global
placement. Consecutive flops then often sit on different clock leaves, and a
link whose capture flop is clocked later than its launch flop misses hold at
the fast corner.

In 1.2 the chains are ordered again once the tree exists, before the timing
repair of the clock-tree stage. Each chain goes leaf by leaf, so the flops on
one clock net follow each other in a nearest-neighbour walk, where the skew is
a few ps. The next leaf is the one nearest to the last flop, and a leaf that
is clocked later than the current one costs 8 um for each ps that it is later.
A link across leaves therefore launches no earlier than it captures wherever a
near leaf allows it, and the links that are still short get repair cells. A
synchronizer's first stage stays followed by its own second stage, so no
chain ends on one. The walk starts on the flop chosen as the chain's first,
and the flop chosen as its last comes after the walk (Port registers).

The stitcher put the port buffer of each ``scan_out`` right after the last
flop's output, so that buffer also drives the flop's functional loads. When
the order changes, that buffer stays with its flop and its functional loads,
and the port gets a buffer of its own from the new last flop. The core chains
stay balanced within one flop. The integration notes give the new chain
table, which the floorplan check holds the final layout to; the placed design
still has the stitched order, so CI checks the chains' flops, domains and
balance there.

Timing closure
~~~~~~~~~~~~~~

Hold repair picks the buffer with the most delay for its area. The kit's list
of barred cells holds every ``*xp*`` cell, the delay cells ``HB1xp67`` to
``HB4xp67`` among them. At the fast corner ``HB4xp67`` (RVT) gives about 38 ps
for 0.102 um2 and ``BUFx2`` about 13 ps for 0.073 um2. The delay cells stay
barred in every stage, because the port buffering, the setup repair and the
sizing would pick them as well, and only the hold repair calls of the
clock-tree stage and of global route lift the bar. The flow's own repair at
global route is therefore made in a hook of the variant, in the flow's order,
with hold in a call of its own.

Every hold repair of the variant pads only the ends under its margin. By
default the repair also keeps some slack in hand at ends that already meet
it, which on the third trial added 787 cells at global route for 16 ends
that were short.

The scan enable is left free in the layout flow, so that the shift paths get
hold repair, and sign-off holds it by case analysis. Its budgets count from
the mean clock arrival, as every other port's do. With only the early budget
given that way, the repair counted it from the clock's edge at the port, a
full insertion delay before any register, and spent over 2,100 cells on
scan-enable pins in the second trial.

The margins of the repair stages come from the 1.2 trials (the hold recovery
run record). A stage's margin covers what the next stage's timing finds
short. The clock-tree stage keeps 10 ps on placement estimates, and global
route, on its own estimates, then found 18 sequential ends under 7 ps on the
third trial. The
global-route margin is also 10 ps: on the third trial, with 7 ps there, the
routed layout read 1.7 ps at the worst end, a loss of 5.3 ps, so the margin is
the ECO stage's target of 5 ps plus that loss. The ECO stage, on extracted
wires, keeps its 5 ps target, which the correlation record ties to sign-off
(the stage read hold up to 3.6 ps better). It also times shift mode, which
the earlier stages do not, and it pads only the ends that are still short.

With the SRAM inputs mostly clear of hold before repair, the nets to SRAM
write data that also feed flop D pins get no cells (1.0 had 3,091 there, the
second trial none). Flops that talk within a
bank sit on leaves of matched insertion where the tree builder clusters them
together, and 1.2 adds no constraint for it beyond the tree builder's skew
limit of 40 ps.

Speed grade of release 1.3
--------------------------

Release 1.3 is the same slice at 1.2 GHz: ``clk`` at 832 ps at SS, 0.63 V and
100 C. Function, die, ports, pins and every other target are those of 1.2,
so integration can drop it in place of 1.2. We use 832 ps and not 833.3 ps
because the testbench's 1 ps step would round the half period up and give a
834 ps clock, under which an 8-cycle reset pulse spans only 7 rising edges at
some phases.

The port budgets are absolute times and do not scale: the host inputs still
arrive 400 ps after the mean clock arrival, the DRAM side 500 ps, device
reads, snoops and responses 450 ps. Every port path therefore loses the whole
168 ps. The uncertainties (30 ps setup, 8 ps hold), the 5% derates, the
register clock, scan shift, the SLVT share and the IR limits are unchanged.

Budgets at 832 ps
~~~~~~~~~~~~~~~~~

The table takes the worst sign-off setup slack of each endpoint group of the
1.2 layout at 1 GHz (the whole sign-off run of commit d504fd2) and subtracts
168 ps, which is what the 1.2 netlist would show at 832 ps. Every stage of
the core misses by 50 to 140 ps. The groups not listed have more slack than
the last core row.

.. list-table:: Critical stages of the 1.2 netlist at the 832 ps clock (SS)
   :header-rows: 1
   :widths: 34 10 10 46

   * - Stage (worst endpoint group)
     - 1.2 at 1 GHz
     - at 832 ps
     - What limits it
   * - stage 4 after the macro (``write_row``, ``host_result``,
       ``dev_result`` from ``rd_out``)
     - +26.1
     - -142
     - 240 ps in the macro with its 10% derate, then the way parity
       (``way_sum``, an XOR of 28 bits) mapped as six full-adder sums in
       series (about 610 ps), then the result select
   * - stage 4 from the write register (``write_row`` to ``host_result``
       and ``forward``)
     - +50.1
     - -118
     - the same parity and select, from the bypass instead of the macro
   * - recall tables from the bank barriers (``wake_valid``, ``offer_map``)
     - +48.8
     - -119
     - a barrier bit of one bank fans out to the four heads' tables
   * - device port from the bank results (``dev_req_ready``, ``admitted``)
     - +60.0
     - -108
     - sixteen banks' results merged at the east edge
   * - DRAM-side input (``dram_req_ready`` to ``result_merge``)
     - +63.9
     - -104
     - 500 ps of the budget, then ``advance``, the reorder slot update and
       the header register's enable
   * - host inputs (``host_req_hdr`` to ``host_ingress``)
     - +65.9
     - -102
     - 400 ps of the budget, then the decode into ``host_req_ready`` and the
       line registers
   * - recall check (``host_q``, ``dev_q``)
     - +69.5
     - -98
     - the compare of a registered request with all 32 outstanding recalls
       (8 a head)
   * - bank results to the recall tables (``offer_valid``, ``wake_valid``)
       and ``own_key_diff`` from the tables' ``offer_key``
     - +38.9
     - -129
     - the offer compare, the victim select and the line compare between the
       hub and the banks, with no parity on the way
   * - hold-queue clock-gate enables (``g_entry[*].u_gate``, 16 gates)
     - +114.4
     - -54
     - from ``host_q`` (the bank-select bit) through the bank room and the
       allocation to ``entry_write``; the gate's clock pin comes about
       77 ps before its registers at FF. The reorder-buffer and device-hold
       gates are at -6 and -7 ps
   * - SRAM write data and address (50 ps setup)
     - +286.0
     - +118
     - met; the macros' clock comes about 65 ps early at SS (Clocks), which
       this path pays and can afford
   * - DRAM-side outputs
     - +215.0
     - +47
     - met

No stage needs a new register. The latency and throughput of the interface
specification therefore stay, and every change must keep the 1.1 registers and
their behaviour in every cycle, which equivalence with the 1.1 RTL proves.

Fixes and their order
~~~~~~~~~~~~~~~~~~~~~

The 1.2 netlist was synthesized for 1000 ps, and synthesis met that clock with
4 ps to spare by its own estimate, so every deep stage was built just short
enough for 1 GHz and no shorter. The parity was left as a chain because it
fitted. We therefore try the fixes in this order, judging each at the
clock-tree stage and at global route, and go on only where a stage still
misses.

1. Synthesis at 832 ps, with the search that also tries the slower mapping
   and keeps the better netlist. The synthesis estimate then rebuilds the
   deep stages for the new clock.
2. Timing repair with all three threshold voltages. RVT is named first, so
   taps, fill and the flops that synthesis places are RVT, and repair swaps
   LVT and SLVT in along failing paths, flops included. We expect the SLVT
   cells in stage 4 beside the macros, in the recall tables and in the input
   cones at the west and east edges. After global route, every cell whose
   paths keep slack goes back up one threshold voltage at a time (SLVT to
   LVT, LVT to RVT), in passes whose floor falls from 150 ps to 22 ps; a
   cell that then sits on a path under 6 ps goes back. This spends the
   slack that is not needed on leakage and internal power. The share is
   measured on the final layout by the SLVT check against the
   specification's 35%.
3. Hold cells off setup paths. The SRAM inputs need 50 ps of hold, and where
   the macro taps leave them short, hold repair pads the net at its driver.
   On nets that also feed stage-4 logic (``write_row`` feeds both the macro's
   write data and the bypass), the padding then sits on a setup path. If a
   trial shows such cells on the worst paths, the SRAM pins get a buffer of
   their own before repair so that the padding goes on their branch only.
4. RTL changes, only for a stage that the first three leave short. Each keeps
   the registers and is proved equal to the 1.1 RTL. The candidates are
   ``way_sum`` written as a balanced tree, both outcomes of ``advance``
   computed ahead of ``dram_req_ready`` and selected late in ``result_merge``,
   and the hold-queue enables decoded from the recall check's registered
   match rather than from its compare.

The clock-gate enables get no change of their own. The gates stay one per
hold-queue entry, and an enable that misses is repaired like any other path.
A gate moved further up the tree would spend more of the period on the
gate's earlier clock.

Hold
~~~~

Faster cells make hold harder, and 1.2 ended with 2.4 ps at FF on a device
input. The flow picks the register that port budgets count from when it
reads the constraints. The 1.2 ECO stage read hold up to 4 ps better than
sign-off, and the run record of the ECO extraction found why: the layout
tool's extraction gives the clock trunks less and the leaves more
capacitance than sign-off's OpenROAD extraction of the same layout, while
the register picks explain only 1 ps. The 1.3 ECO stage therefore extracts
with OpenROAD from the DEF, so that it reads the same hold as sign-off at the
worst endpoint (to within 1 ps), and an own check holds it to that. The repair margins of 1.2 stay: 10 ps at the
clock-tree stage and at global route, 5 ps at the ECO stage.

Clocks and power
~~~~~~~~~~~~~~~~

The clock tree is built as in 1.2, with the macro taps, the port-register
steps and the scan order on the leaves. At 832 ps the tree builder picks the
SLVT buffer family and a sharper slew at the registers by itself, which made
the first 1.3 tree 109 ps faster than 1.2's and its power 35% higher. The 1.3
tree is therefore built from 1.2's RVT buffers, with 1.2's slew of about
45 ps at the registers. The top is balanced to the mean insertion at the
registers, so 1.3 keeps it within 10 ps of 1.2's at SS, TT and FF (323.5,
232.2 and 181.1 ps), and the largest offset of a port register from the mean
within 16.3 ps. The macro offsets are measured on the first 1.3 layout and
become the targets of its clock check.

The port-register steps work at the tree stage on estimated wires. On the
routed layout of commit 7271d85 they had put the port registers within
14.5 ps of the mean there, and sign-off read 19.0 ps: a leaf that the steps
had made LVT to pull it in at FF came out 19 ps early at SS, since an LVT
buffer gains more at the slow corner than at the fast one. The ECO stage
therefore runs the steps once more on its extracted layout, ahead of its
repair, with both corners in view: a 10 ps band, and one step of threshold
voltage or of buffer size from the leaf up two levels. A step of threshold
voltage keeps the wires; a resized buffer is placed and routed again in the
ECO's first round, as the repair's own resized cells are.

Power at the same energy per cycle as 1.2 gives the budget. Of 1.2's
150.74 mW, the macros' fixed budgets of the specification are 53.26 mW, and
the other 97.48 mW scale with the clock, so 1.3 may use 53.26 + 1.2 x 97.48 =
170.2 mW. The table splits 1.2's figure by kind (its sign-off power run).
The clock ratio is 1/0.832 = 1.202, and leakage does not scale, so the 1.2
netlist itself would draw about 169.8 mW at 832 ps and leave 0.4 mW. Every
added cell, faster threshold voltage or clock buffer must be paid for by
recovery elsewhere.

.. list-table:: Power of 1.2 at 1 GHz and its budget at 832 ps (mW, SS)
   :header-rows: 1

   * - Part
     - 1.2
     - scaled to 832 ps
   * - macros' fixed budgets
     - 53.26
     - 53.26
   * - macros' Liberty power (dynamic, leakage)
     - 64.65, 2.58
     - 77.71, 2.58
   * - clock tree
     - 6.00
     - 7.21
   * - flops and clock gates
     - 15.77
     - 18.94
   * - other cells (dynamic, leakage)
     - 8.00, 0.49
     - 9.62, 0.49
   * - total
     - 150.74
     - 169.81

Area may grow to 1.1's: 14,996 um2 of cells and 102,896 placed cells, but
each cell costs power, so the area is held near 1.2's.

Release 1.4
-----------

Release 1.4 is the 1.2 GHz slice of 1.3 with a change at stage 2 and in the
device hold, so that both paths keep up with a port that offers every cycle.
The die, the ports, the pins, the 7-cycle latency and every ordering and
holding rule of the interface specification stay as in 1.3, and the top can
drop 1.4 in place of 1.3. The RTL is 1.1's with a patch of its own, and the
layout is the 1.3 flow on the new netlist.

Lost slots
~~~~~~~~~~

We counted every cycle of the workload window in which a path had a
first-pass header or read waiting at its stage-1 offer and stage 1 took none,
on the 1.1 RTL at 832 ps over seeds 1 to 24 (``make slot-count``). Each
path's count equals its ready-low cycles plus the change in headers or reads
waiting over the window, less the cycles in which the port was low with
nothing waiting, on every seed.

.. list-table:: Lost stage-1 slots of 1.1 by cause, 24 windows of 3,000 cycles at 832 ps
   :header-rows: 1

   * - Cause
     - Host
     - Device
   * - a replay ahead of it (recall, or a free recall entry)
     - 99
     - 153
   * - its bank's queue full (of which the bank reserved for a write)
     - 161 (6)
     - 322 (15)
   * - the device access in the same cycle to the same bank, one entry free
     - 129
     -
   * - reorder buffer full
     - 159
     -
   * - lost slots
     - 548
     - 475
   * - ready-low cycles with nothing waiting (device hold full)
     - 0
     - 182

Replays take stage 1 ahead of new requests by design and account for a fifth
of the host's losses and a third of the device's. Everything else comes from
stage 2. Stage 2 issues at most one access a path a cycle, which is exactly
the rate at which each path arrives. A cycle in which a path has accesses
queued but none can issue is therefore lost to that path for good: its
backlog grows by one and stays in the bank queues, the reorder buffer and the
device hold until one of them is full and stage 1 refuses. In the same runs
the host path had accesses queued and issued none in 423 cycles and the
device path in 519. In 243 and 265 of them every candidate sat in a bank
reserved for a write two cycles earlier, and in 119 and 164 behind the other
path's access at the head of its bank's queue. With two entries a bank,
shared by both paths, the backlog cannot grow large enough for a path to
always find another candidate.

A deeper buffer in front of stage 1 does not help. The 1.1 RTL with a 12-entry
device hold and nothing else raises the device's completions to 99.58% on
average but lowers the host's to 99.05%, because the device's longer backlog
fills the shared bank queues (record of the throughput check, Deeper device
hold).

The change
~~~~~~~~~~

1. Each bank queue holds three accesses instead of two, as a ring of three
   fixed entries from the head entry. Neither path may hold more than two of
   a bank's entries, so a stream of one path to one bank always leaves the
   other path an entry. Both paths may bring one access to the same bank in
   a cycle while two entries are free, and the host takes a single free
   entry when the device access of that cycle may not enter. The payload of
   each entry is written through a clock gate of its own, so an idle entry
   draws no clock power.
2. Stage 2 picks the oldest host access that has not yet issued whenever it
   heads its bank's queue and the bank may issue in that cycle, because the
   reorder buffer can send nothing on until it does. A 16-bit vector marks
   the reorder-buffer slots whose access has issued or was held at stage 1,
   a cycle after the event. A pointer steps over up to two marked slots a
   cycle and clears each mark as it passes, long before the reorder buffer
   gives the slot out again.
3. After the oldest, each path's pick prefers a bank that cannot wait: its
   queue is full, its write reserves it in the next cycle, or the other
   path's access waits behind its head. The preference holds only from the
   round-robin pointer to the end of its lap, and the lap ends with the
   lowest request, so no bank waits more than one lap of the pointer, even
   when other banks are preferred in every cycle.
4. The device hold has 10 entries instead of 8, so that the device path's
   backlog (5 reads between transfer and grant decision, and those queued at
   stage 2) has room. ``PARAMS[23:16]`` reads 10.

The trials on patched copies of the 1.1 RTL showed what each part gives, as
completions in the window over the same 24 seeds (run record Release 1.4
trials; the last row is ``make slot-count`` on the 1.4 sources):

.. list-table:: Trials of the change, mean and lowest window (%)
   :header-rows: 1

   * - RTL
     - host
     - device
   * - 1.1
     - 99.21, 98.97
     - 99.09, 98.27
   * - three-entry bank queues only
     - 99.42, 99.07
     - 99.05, 98.20
   * - 12-entry device hold only
     - 99.05, 98.60
     - 99.58, 99.17
   * - three-entry queues, 12-entry hold, 24-slot reorder buffer
     - 99.59, 99.37
     - 99.73, 99.57
   * - items 2 to 4 on two-entry queues
     - 99.32, 99.00
     - 99.57, 99.30
   * - items 1 to 4 with strict preferences and no per-path limit
     - 99.78, 99.67
     - 99.74, 99.53
   * - items 1 to 4 (1.4)
     - 99.73, 99.57
     - 99.64, 99.23

With items 1 to 4 the host path has accesses queued and issues none in 58
cycles over the 24 windows, and the device path in 119 (423 and 519 in 1.1).
The per-path limit and the lap cost about 0.1% of the device's completions
against the strict preferences, which could starve a bank without bound
(design review). The reorder buffer keeps its 16 slots, since the
oldest-first pick keeps the host results in order.

Cost
~~~~

The change adds 1,290 flops: 16 queue entries of 66 bits (payload 50, catch
flag and link 14, write marks 2), 16 head-pointer bits, 32 bits of device
counts for the per-path limit, the 30 of the oldest-slot marks and pointer,
2 device-hold entries of 68 bits, and 20 bits of the wider device-hold index
in the banks and recall tables. Synthesized for 832 ps it adds 6,617 cells
and 1,010 um2 of cells (81,266 to 87,883 cells, 11,899 to 12,909 um2 without
macros). In the layout each flop becomes a scan flop, which is 0.073 um2
larger, so the 1.4 layout needs about 15,370 um2 of cells if the layout adds
as much as 1.3's did (2,366 um2 over its netlist), against the goal of
14,996. The first 1.4 layout (the RTL before the review's fixes) read
15,561 um2. The area is therefore the target that 1.4 is most likely to
miss. Of the added area, 736 um2 in synthesis is the third queue entry, and
the trial of the other items on two-entry queues falls short of the rates,
so the entry stays. We know of no saving of the 370 to 560 um2 that keeps
the rates, and the attempts at it are in the 1.4 run records.

Power starts from 1.3's measured 169.59 mW, which leaves 0.61 mW under the
170.2 mW goal. The 1,600 payload flops of 1.1's queues, which 1.1 clocked in
every cycle, are clock-gated now, with the 800 new ones. About 360 new flops
are clocked in every cycle (catch flags and links, marks, counts and
pointers), about a fifth of what the gating takes off. The completions rise
by about 0.5%, and with them the macro and logic activity, about 0.5 mW of
the 87 mW that is not the macros' fixed budgets. The sign-off power run on
the layout decides.

Timing: the pick gains the oldest-slot compare (a 4-bit compare a bank with a
registered pointer), the preference terms ahead of the round robin, and the
per-path limit in the room flags, and the head select becomes 3 to 1. In
synthesis for 832 ps the worst stage-2 path (queue count through the pick to
the room flags) reads -327 ps, against -315 ps for the worst path of the 1.3
netlist, which the 1.3 layout closed. The first 1.4 layout met setup at the
ECO stage with +3.2 ps.

Clocks: the 48 new clock gates sit in the stage-2 area beside the 72 of 1.1
and are built by the tree builder like them. The 1.4 clock check holds the
mean insertion within 5 ps of 1.2's (323.5, 232.2 and 181.1 ps at SS, TT and
FF), and the latency goal of sign-off is 322.2 to 332.2 ps, so a tree that
the 1.3 check's 10 ps band would pass can fail 1.4.

Interface and integration
~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification changes in two places: ``PARAMS[23:16]`` reads 10
device hold entries, and the throughput section states the sustained rate of
the workload with its margin. The 7-cycle latency, the readies' rules and
every ordering rule stay. For the top the changes are the register value,
the rates, the scan chains (each core chain grows by about 80 flops, in a
new chain table), new timing models and a new power figure. The pins,
outline and abstract stay 1.3's, and the integration notes of 1.4 list each
change.

Layout
~~~~~~

The 1.4 layout is the 1.3 flow in variant ``rel14`` with three differences.
The threshold-voltage recovery leaves every cell of a barred size (a master
that ``DONT_USE_CELLS`` names) at its threshold voltage, since a master that
repair may not pick must not come in by a step of threshold voltage either.
The ECO stage routes again whenever a repair leaves nets without wires, which
a repair that takes back every change can do. And the tree has no root
buffer: the 1.4 tree, with 48 more clock gates and 1,290 more flops in the
middle band, has 1,460 buffers in 7 to 9 levels against 1.3's 652 in 5 to 7,
and reaches the registers 35 ps later than 1.3's at SS with 1.3's root
buffer and 11 ps later without it.

The 20 worst setup paths of 1.3 at the tree stage and after global route
(``make rel13-path-skew``) run from the recall tables to the banks and from
the DRAM-side input. After global route they carry 47 to 64 ps of skew
against the path, of which about 35 ps are the 5% derates on the 340 ps of
tree that the two ends do not share, and about 18 ps the gap between early
and late arrival at SS. The balance of the two leaves without derates is
within a few ps. The tree therefore does not clock the banks early against
the hub, and useful skew has no room there, because the hub's launch leaves
also clock bank and hold-queue registers with 3 to 28 ps of setup slack.
Moving insertion into the shared trunk would give back about 1.4 ps for
every 10 ps moved, at the price of clock power, and is not done in 1.4.

The protocol model of the pipeline (``make model``) is 1.1's and has not been
brought to the three-entry queues and the new picks. The bench and the
throughput check cover the change, and the model stays an open item.

Release 1.5
-----------

Release 1.5 is the function of 1.1 with six repairs, laid out at 1.2 GHz as a
drop-in for 1.3. The die, ports, pins, pin order, the 7-cycle latency and the
register map are 1.3's, and the RTL is 1.1's with a patch of its own. The
repairs add no feature. Each removes a hang, a starvation, a wrong slice
number or a lost bank cycle that the released function shows at its ports,
and each has a bench case that fails on the 1.1 RTL (testbench, cases marked
1.5).

.. list-table:: Repairs of release 1.5
   :header-rows: 1
   :widths: 28 18 54

   * - Fault on 1.1
     - Unit
     - Repair
   * - A line recalled again while the first recall's held headers replay
       hangs: each completed entry holds the other's replays again, and
       neither frees.
     - ``recall_check``, ``recall_table``
     - A replay passes every entry of its line whose BIRspI has come, from
       the entry's ``done`` flop, and waits only for open recalls. New
       requests still join behind a completed entry.
   * - ``rst_reg_n`` alone sets the core's slice number to 0, so a recall
       open across it is answered as stray and a queued BISnp names another
       slice's line.
     - ``reg_block``, ``core_regs``
     - A written flag in the configuration word. The core takes the slice
       number only from a word with the flag, or while it initializes.
   * - A device read in every cycle into one bank keeps the host path out of
       that bank's queue, and the in-order host path stops behind it.
     - ``bank_dispatch``
     - A single free entry that both paths want goes to them in turn (one
       turn bit).
   * - A device read in a high entry of the device hold waits as long as
       new reads keep the low entries busy.
     - ``device_port``
     - The next replay is picked round robin after the last one.
   * - A device read of an unowned line, and a release or releasing write
       to a line that another head owns, hold their bank two cycles.
     - ``bank_dispatch``, ``tracker_bank``
     - Only a taking read reserves the write cycle at issue. Other accesses
       pause the bank from stage 4 when their tag is owned, a release only
       when the requester owns it (Bank port and forwarding).
   * - A device read that transfers 4 cycles after a BIRspI is looked up
       ahead of the held host header.
     - ``recall_table``
     - The host release lasts while a host header is held on the entry, and
       the device release is off meanwhile.

The interface specification states the new rules: the slice number at
``rst_reg_n`` (Resets), the order of a device read that arrives while the
held requests replay (Recalls), and the bank's rate for requests that change
no owner. On the 1.1 bench's sustained workload the repairs also raise the
device-read figure, since the device reads of unowned lines no longer lose a
bank cycle.

The repairs do not lengthen the recall check, the one-cycle compare of every
registered request with every recall entry: the replay's term per entry comes
from a flop and replaces a compare of head and entry numbers. The new pause
is registered at the bank and, from the same compare, at stage 2, so the
macro's data reaches no issue decision in the same cycle.

Power
~~~~~

The repairs' logic and the workload's higher rates cost about 1 mW over 1.3,
and the goal is 1.2's energy a cycle. Stage 2 gives a bank that has neither a
queued access nor one at stage 1 its queue's head entry as its issue, which
does not change while the bank is empty, in place of the host path's stage-1
access. The stage 3 and stage 4 registers of the fifteen banks that a cycle's
accesses do not reach then keep their values, where before they copied every
host access, and the compares behind them stay still. The issue's valid bit
is unchanged, so the function is. On the 1.5 layouts it saved 2.6 mW at SS on
the workload window (run record of the 1.5 repairs, second round).

Layout
~~~~~~

The layout is the 1.3 flow in variant ``rel15``, with the threshold-voltage
recovery of 1.4, which leaves cells of a barred size at their threshold
voltage, and with 1.3's root buffer: on the 1.5 netlist the tree's mean
insertion at the registers comes 3.6 ps under 1.2's at SS with it and 20.3 ps
under without it (run record of the 1.5 repairs, second round). The tree of
an earlier 1.5 netlist, before the release repair and the empty banks' issue,
went the other way (16.9 ps over with the buffer, 2.2 ps under without), so
the choice is made again for each netlist by the 1.5 clock check.

The 1.4 candidate shares the cause of every repair, and its patch series
carries the same repairs on its own RTL (release notes of 1.4). The protocol
model of the pipeline (``make model``) is 1.1's and has not been brought to
the repairs.
