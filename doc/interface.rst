Ackee-DIR interface specification
==================================

The slice sits between the CXL.mem transaction layer of the four heads and the
DRAM scheduler of its channel pair. Host requests come in already decoded, one
header a cycle, and leave toward the DRAM scheduler tagged with the tracker's
lookup result. Device agents ask for permission to read a line, and the slice
grants it once no host owns the line. When a line must be taken back from a
head, the slice sends that head a BISnpInv and waits for its BIRsp. This page
gives everything that can be seen at the ports and registers, so that the slice
can be verified from it alone.

Every port is registered at the block edge. All times are in cycles of the
port's clock. A transfer on a valid/ready port happens in a cycle in which both
valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``host_req_valid``
     - in
     - 1
     - clk
     - a host header is offered
   * - ``host_req_hdr``
     - in
     - 96
     - clk
     - host header (M2S Req or RwD)
   * - ``host_req_ready``
     - out
     - 1
     - clk
     - a Req-class header transfers
   * - ``host_rwd_ready``
     - out
     - 1
     - clk
     - an RwD-class header transfers
   * - ``dram_req_valid``
     - out
     - 1
     - clk
     - a DRAM-side header is offered
   * - ``dram_req_hdr``
     - out
     - 104
     - clk
     - host header and lookup result
   * - ``dram_req_ready``
     - in
     - 1
     - clk
     - the DRAM scheduler takes the header
   * - ``dev_req_valid``
     - in
     - 1
     - clk
     - a device read is offered
   * - ``dev_req_hdr``
     - in
     - 64
     - clk
     - device read header
   * - ``dev_req_ready``
     - out
     - 1
     - clk
     - the device read transfers
   * - ``dev_gnt_valid``
     - out
     - 1
     - clk
     - a device read is granted, one cycle
   * - ``dev_gnt_tag``
     - out
     - 16
     - clk
     - tag of the granted read
   * - ``snp{h}_valid``
     - out
     - 1
     - clk
     - BISnp to head h, one cycle a message
   * - ``snp{h}_msg``
     - out
     - 72
     - clk
     - BISnp message
   * - ``snp{h}_credit``
     - in
     - 1
     - clk
     - one snoop credit returned by head h
   * - ``rsp{h}_valid``
     - in
     - 1
     - clk
     - BIRsp from head h, one cycle a message
   * - ``rsp{h}_msg``
     - in
     - 24
     - clk
     - BIRsp message
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - register access, one cycle
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - write when high
   * - ``reg_addr``
     - in
     - 16
     - clk_reg
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - access done, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, low in functional mode
   * - ``scan_in``
     - in
     - 17
     -
     - chains 0 to 15 on ``clk``, chain 16 on ``clk_reg``
   * - ``scan_out``
     - out
     - 17
     -
     - chain outputs

``h`` is the head number, 0 to 3. The snoop and response ports of head h carry
only that head's messages.

Addresses
---------

A line is 64 bytes, so the 46-bit device address gives a 40-bit line address
``L[39:0]``. The slice uses it as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - ``L[1:0]``
     - slice select, fixed for the slice and not stored (``CTRL.SLICE_ID``)
   * - ``L[5:2]``
     - bank, 0 to 15
   * - ``L[13:6]``
     - set within the bank, 0 to 255
   * - ``L[39:14]``
     - 26-bit tag

The slice does not check ``L[1:0]``. The transaction layer routes by them. In a
BISnp the slice writes its slice number there, which is ``CTRL.SLICE_ID`` as
last written (Resets says what ``rst_reg_n`` does to it). Two requests are "to the same
line" when ``L[39:2]`` is equal.

Host header
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - opcode
     - see below; bit 3 gives the class
   * - ``[5:4]``
     - head
     - the head that sent the request
   * - ``[7:6]``
     - meta_field
     - 0 is Meta0-State, 3 is No-Op
   * - ``[9:8]``
     - meta_value
     - 0 is I, 2 is A, 3 is S
   * - ``[12:10]``
     - snp_type
     - carried, not read
   * - ``[28:13]``
     - tag
     - CXL.mem tag, carried
   * - ``[68:29]``
     - line
     - line address ``L[39:0]``
   * - ``[95:69]``
     - other
     - LD-ID, traffic class and reserved bits, carried

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Class
     - Tracker action
   * - 0
     - MemRd
     - Req
     - read
   * - 1
     - MemRdData
     - Req
     - read
   * - 2
     - MemInv
     - Req
     - read
   * - 3
     - MemInvNT
     - Req
     - read
   * - 4
     - MemClnEvct
     - Req
     - release
   * - 5
     - MemSpecRd
     - Req
     - lookup only
   * - 6, 7
     - reserved
     - Req
     - lookup only, counted in ``ERR_OPCODE``
   * - 8
     - MemWr
     - RwD
     - write
   * - 9
     - MemWrPtl
     - RwD
     - write
   * - 10
     - BIConflict
     - RwD
     - lookup only
   * - 11 to 15
     - reserved
     - RwD
     - lookup only, counted in ``ERR_OPCODE``

A read takes ownership when ``meta_field`` is 0 and ``meta_value`` is 2 (A).
A write releases ownership when ``meta_field`` is 0 and ``meta_value`` is 0 (I).

The host port carries both classes on one set of wires. A header with opcode bit
3 low transfers when ``host_req_valid`` and ``host_req_ready`` are high; one
with bit 3 high transfers when ``host_req_valid`` and ``host_rwd_ready`` are
high. While a header waits, the transaction layer may replace it with another,
of either class. Req and RwD headers are not ordered against each other, as on
the CXL link.

DRAM-side header
----------------

Every host header that transfers leaves on the DRAM side exactly once, as
``dram_req_hdr[95:0]`` unchanged, with the lookup result in ``[103:96]``. A
BIConflict leaves in the same way. The DRAM scheduler returns its BIConflictAck
behind every completion for that line that it has already been given.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 96
     - hit
     - the line was owned by some head at the lookup
   * - 98:97
     - owner
     - that head (0 when ``hit`` is low)
   * - 99
     - alloc
     - a read taking ownership left the line owned by the requesting head (also
       when it owned it already); 0 for every other action
   * - 100
     - release
     - the requester's ownership was removed
   * - 101
     - victim
     - another line of the set was recalled to make room
   * - 102
     - replay
     - the header waited in the hold queue before this lookup
   * - 103
     - error
     - a parity error was found in the set, or the opcode is reserved

``dram_req_valid`` stays high, with the header unchanged, until
``dram_req_ready`` is high.

Device read and grant
---------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``dev_req_hdr[39:0]``
     - line address ``L[39:0]``
   * - ``dev_req_hdr[55:40]``
     - tag, returned on ``dev_gnt_tag``
   * - ``dev_req_hdr[63:56]``
     - reserved, not read

A device read transfers when ``dev_req_valid`` and ``dev_req_ready`` are high.
The slice answers each one with exactly one grant, ``dev_gnt_valid`` high for
one cycle with its tag. Grants need not come in request order. A device read
never changes the tracker. Device reads that wait to pass the recall check,
because the check is busy or because a completed recall released them, pass it
in turn, so that at most seven other waiting reads go ahead of one (nine in
release 1.4). Releases 1.0 to 1.3 send the waiting read of the lowest entry
first, and a read can then wait for as long as new reads keep coming.

Tracker behaviour
-----------------

The tracker holds, for each line, at most one owning head. Requests to one line
are looked up one after another in their bank, in the order in which they pass
the slice's recall check (an internal point that a request reaches a fixed
number of cycles after its transfer when nothing waits). A request can wait
before the check while the DRAM side stalls, while replays pass it first or
while its bank's queue is full. For a host request from head ``h`` to line
``X``:

.. list-table::
   :header-rows: 1

   * - Action
     - X owned by h
     - X owned by g, not h
     - X not owned
   * - read, taking ownership
     - no change
     - recall X from g, hold
     - allocate X to h
   * - read, not taking ownership
     - release
     - recall X from g, hold
     - no change
   * - release (MemClnEvct)
     - release
     - no change
     - no change
   * - write, releasing
     - release
     - no change
     - no change
   * - write, not releasing
     - no change
     - no change
     - no change
   * - lookup only
     - no change
     - no change
     - no change

"Hold" means that the header waits in the slice and is looked up again (a
replay) once the recall has completed. A held header does not leave on the DRAM
side until its replay, and its ``replay`` bit is then set.

A device read of ``X`` that finds it owned by a head recalls it and waits. When
``X`` is not owned, the read is granted, but never while a MemWr or MemWrPtl to
``X`` that transferred at the host port two or more cycles earlier is still
waiting to leave on the DRAM side. A grant comes no earlier than the cycle after
that write leaves.

Allocation
~~~~~~~~~~

Each set has four ways. An allocation takes an unowned way when there is one.
Otherwise it takes a victim among the ways whose owning head has a free recall
entry, recalls the victim line from its owner, and proceeds (the ``victim`` bit
is set). It may instead be held and replayed, with an entry reserved for it, and
take its victim then, when no qualifying head offers it an entry in the cycle of
its lookup. A head offers the host headers one free entry a cycle, never one
that it offered to either path in the cycle before, and a device read that waits
for one of its entries is served first, so it may have none to offer while it
has three free entries or fewer. It offers none to other headers while a host
header waits for one of its entries, and none while recalls from it on both
paths in the same cycles fill its BISnp staging, which drains one a cycle.
When no way qualifies, the request is held until a recall entry of any head
frees, and is then replayed. The replacement order among the ways is not
specified.

Recalls
~~~~~~~

A recall of line ``X`` from head ``g`` sends one BISnpInv for ``X`` to head
``g``, and from then on ``X`` is owned by no head. The recall is complete when
head ``g`` answers with BIRspI. Each head has ``RECALL_DEPTH`` recall entries,
and the entry's number is the BISnp's BITag.

While a recall of ``X`` is outstanding, every Req-class header to ``X`` and
every device read of ``X`` waits, whenever it arrived, including headers
already inside the slice when the recall was created. RwD headers (MemWr,
MemWrPtl, BIConflict) never wait, so a BIConflict to ``X`` overtakes the
Req-class headers held on ``X``, but it leaves behind every earlier header to
``X`` that is not held. A head must send its BIRsp only after its writeback of
the line, if any, has completed.

When the BIRspI comes, the device reads held on ``X`` are looked up again
first, then the held host headers, in the order in which they arrived. Because
the device reads go first, a device read that is held on a recall waits for at
most two recalls of its line. A new request to ``X`` that arrives while the held ones are being replayed
joins behind them. It may or may not wait in the hold queue, and its ``replay``
bit says which. A device read of ``X`` that reaches the recall check while the
held device reads are still passing it may go with them, ahead of the held host
headers (with one held device read, a read that transfers up to 2 cycles after
the BIRspI). One that arrives once the held host headers have begun to be
looked up again waits until all of them have been, and so also for the recalls
of ``X`` that they make (in releases 1.0 to 1.3 it can go ahead of them). A
request
that is looked up again waits only for recalls of ``X`` that are still
outstanding, and not for another completed recall of ``X`` whose held requests
are still being looked up again.

A device read of ``X`` that finds ``X`` owned by head ``h`` needs a recall
entry of ``h``, and waits while ``h`` has none to give it. The entries of ``h``
that free from then on go in turn to the device read and to a host header that
also waits for an entry of ``h``. At most one of them therefore goes to a host
header ahead of the read, and the read gets one of the next two. Device reads
that wait for entries of the same head are served one at a time.

At the ports the bound reads as follows. Let a device read of ``X`` transfer in
cycle ``c`` while head ``h`` owns ``X``, no recall of ``X`` is outstanding and
no other device read waits for an entry of ``h``, and let ``h`` keep ``X`` until
it is recalled. Count the BIRspIs from ``h`` that arrive in cycle ``c+16`` or
later and complete a recall on which no request is held. The BISnpInv for ``X``
to ``h`` leaves no later than 24 cycles after the second of them, provided no
BISnp to ``h`` waits for a snoop credit in that time.

Order
~~~~~

* Two Req-class headers to one line from any heads leave on the DRAM side in
  the order in which they transferred.
* Two RwD headers to one line leave in the order in which they transferred.
* Between the classes, and between different lines, the order is free, except
  that a BIConflict leaves behind every earlier header to its line that is not
  held.
* A host header and a device read to one line are ordered by when they pass the
  recall check, so a device read may be granted before or after a host header
  to its line that transferred at about the same time. The rules above bound
  only reads of lines owned before the device read transferred, and pending
  writes.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With addresses spread evenly over banks and no recalls, the slice takes one
host header and one device read in every cycle. "Addresses spread evenly"
means that every 16 consecutive requests of a port go to the 16 banks once
each, in any order. An uncontended host header leaves on the DRAM side 7 cycles
after it transferred (the requirements allow 8), and an uncontended device read
is granted 7 cycles after it transferred.

A request that changes no owner holds its bank one cycle, so such requests go
into one bank at one a cycle; a release or releasing write to a line that
another head owns is one of them. A read that takes ownership holds its bank two
cycles, and so does a request that finds its line owned and releases, recalls
or waits on it. A device agent whose reads of unowned lines all go to one bank
is therefore granted one read a cycle, each 7 cycles after its transfer. When
host headers and device reads wait for the same bank, they take its queue
entries in turn. While device reads stream into one bank, a host header to
that bank leaves within 10 cycles of its transfer, and the host headers behind
it to other banks within 13. The k-th of several host headers in a row to that
bank leaves within 9 + k cycles of its transfer, and within 13 however many
come in a row (in release 1.4, whose bank queues hold three entries, within
7 + 2k and within 15). The turn changes at every contest, so it may stand
against the host path when its first header arrives, with two device reads
queued ahead of it. A read, or a release by the head that the entry names,
whose tag matches an owned entry with bad parity holds its bank two cycles
although the entry counts as unowned.
Releases 1.0 to 1.3 hold a bank two cycles for every request but a lookup, and
let device reads that stream into one bank keep the host headers out of it,
and with them every host header behind.

The sustained workload offers a host header and a device read in every cycle,
with addresses spread evenly and the DRAM side always ready, and 60% of the
host headers are Req-class and 40% RwD (when only one class's ready is high, a
header of that class is offered). A host read goes to a line that another head
owns with probability 0.3%, and a device read to a line that some head owns
with probability 0.2%, so these reads recall their line. On this workload,
release 1.4 completes at least 99.5% of cycles on each path on average over a
3,000-cycle window, and at least 99.0% in every such window: host headers
leaving on the DRAM side and device grants, each counted per cycle of the
window. A port's ready may still fall for a few cycles while a backlog of
replays or bank conflicts drains, and no rule above depends on how often it
does. Releases 1.0 to 1.3 reach about 99.2% (host) and 99.1% (device) on
average, with windows down to 98.3%, and release 1.5 about 99.5% and 99.1%
(release notes of 1.5).

Snoops and responses
--------------------

BISnp
~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - ``[3:0]``
     - opcode
     - 2, BISnpInv (every recall uses it)
   * - ``[15:4]``
     - BITag
     - ``{5'b0, SLICE_ID[1:0], entry[4:0]}``
   * - ``[55:16]``
     - line
     - ``L[39:0]`` with ``L[1:0] = SLICE_ID``
   * - ``[71:56]``
     - reserved
     - 0

Credits
~~~~~~~

Each head starts with 4 snoop credits for this slice after ``rst_n``, on both
sides. The slice sends a BISnp to a head only while it holds a credit for it,
and each BISnp uses one. The head returns a credit with a one-cycle pulse on
``snp{h}_credit`` once it has taken the BISnp out of its buffer. A head must not
pulse a credit that no BISnp has used. A pulse that would take the count above
4 is dropped and counted in ``ERR_CREDIT``. BISnps to one head leave in the
order in which their recalls were created.

BIRsp
~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - opcode: 0 BIRspI, 1 BIRspS, 2 BIRspE, 4 to 6 the block forms
   * - ``[15:4]``
     - BITag
   * - ``[23:16]``
     - reserved, not read

Responses have no ready. A response is checked in this order, and the first
rule that matches decides:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - BITag bits 11 to 7 not zero, bits 6 to 5 not ``SLICE_ID``, entry at or
       above ``RECALL_DEPTH``, or entry free
     - dropped, ``ERR_RSP_STRAY``
   * - entry's BISnp has not left yet (a BIRsp in the cycle in which its BISnp
       is on ``snp{h}_valid`` counts as after it)
     - dropped, ``ERR_RSP_EARLY``
   * - entry has already had its BIRspI
     - dropped, ``ERR_RSP_DUP``
   * - opcode other than BIRspI
     - dropped, ``ERR_RSP_STATE``; the recall stays outstanding
   * - BIRspI
     - the recall completes

An entry frees once its BISnp has left, its BIRspI has come and every request
held on it has been looked up again. Only then can its number be used again.

When little else goes on, the entry is used again a fixed time after its
BIRspI. Let the BIRspI that completes a recall of head ``h`` arrive in cycle
``t`` while a request waits for an entry of ``h``, with no other BIRspI from any
head in the 16 cycles before. Let no header or device read transfer at the
ports, no other recall of ``h`` be created and no BISnp to ``h`` wait for a
snoop credit until the waiting request's BISnpInv leaves. With nothing held on
the recall, that BISnpInv leaves in cycle ``t+14``. With one host header held
on it, the header leaves on the DRAM side in cycle ``t+11`` and the BISnpInv in
cycle ``t+18``. For example, when a host read is held on entry 6 of head 3 and
the BIRspI arrives in cycle 1000, that read leaves in cycle 1011, and another
read that waits for an entry of head 3 has its BISnpInv, with entry 6, in cycle
1018.

Register port
-------------

An access starts with ``reg_req`` high for one ``clk_reg`` cycle, with
``reg_we``, ``reg_addr`` and ``reg_wdata`` valid in that cycle. The slice
answers with ``reg_ack`` high for one cycle, and ``reg_rdata`` valid in that
cycle for a read. The next access may start in the cycle after ``reg_ack``. A
``reg_req`` while an access is in progress is ignored. Every register is 32
bits wide.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4143_4B01``
     - identification
   * - ``0x0004``
     - ``PARAMS``
     - RO
     -
     - ``[7:0]`` RECALL_DEPTH, ``[15:8]`` hold queue entries (16), ``[23:16]``
       device hold entries (10 in release 1.4, 8 in the others), ``[31:24]`` snoop
       credits a head (4)
   * - ``0x0008``
     - ``CTRL``
     - RW
     - 0
     - ``[1:0]`` SLICE_ID, ``[4]`` PARITY_INJECT, ``[8]`` ERR_CLEAR
   * - ``0x000C``
     - ``STATUS``
     - RO, core
     -
     - ``[0]`` core ready, ``[1]`` initialization walk running
   * - ``0x0010``
     - ``ERR_PARITY``
     - RO, core
     - 0
     - tracker lookups that found a parity error
   * - ``0x0014``
     - ``ERR_RSP_STRAY``
     - RO, core
     - 0
     - stray BIRsps
   * - ``0x0018``
     - ``ERR_RSP_EARLY``
     - RO, core
     - 0
     - BIRsps before their BISnp left
   * - ``0x001C``
     - ``ERR_RSP_DUP``
     - RO, core
     - 0
     - second BIRspI to one recall
   * - ``0x0020``
     - ``ERR_RSP_STATE``
     - RO, core
     - 0
     - BIRsps other than BIRspI to an outstanding recall
   * - ``0x0024``
     - ``ERR_CREDIT``
     - RO, core
     - 0
     - snoop credits above the limit
   * - ``0x0028``
     - ``ERR_OPCODE``
     - RO, core
     - 0
     - host headers with a reserved opcode
   * - ``0x0040``
     - ``SENSOR_SEL``
     - RW
     - 0
     - ``[3:0]`` sensor channel
   * - ``0x0044``
     - ``SENSOR_CODE``
     - RO
     - 0
     - ``[11:0]`` last code, ``[16]`` a code has come since ``SENSOR_SEL`` was
       written

Every access but a read of ``STATUS`` or an error counter is acknowledged in
the next cycle, writes to read-only registers and unmapped addresses included.
Such a read takes a fresh copy from the core and is acknowledged within 16
``clk_reg`` cycles. A read during the initialization walk is answered as in
service, and ``STATUS`` then reads 2. One requested while ``rst_n`` is asserted
completes after the release and may read ``STATUS`` 0. Unmapped addresses, and
bits that the table does not name, read 0 and ignore writes. An address that is
not a multiple of 4 is unmapped.

Each error counter is 16 bits in ``[15:0]`` and stops at ``0xFFFF``. The
counters are cleared by ``rst_n`` and held at 0 by ``CTRL.ERR_CLEAR``. All
error counters count per event, and for all four heads together. A counter
counts its event within 3 ``clk`` cycles of the event at the port (the transfer
of a header with a reserved opcode, a BIRsp, a credit pulse). ``ERR_PARITY``
counts a lookup's error no later than the cycle in which its header leaves or
is held, or its read is granted.

``CTRL.SLICE_ID`` is written before traffic starts and must not change while a
recall is open.

While ``CTRL.PARITY_INJECT`` is set, every tracker row that is written stores
the wrong parity in each of its four entries. A lookup writes its row when it
releases, recalls or allocates, and when a read taking ownership hits its own
line. Other lookups leave the row. A later lookup of that set finds the error,
counts it once, treats the bad entries as unowned and sets the ``error`` bit of
its DRAM-side result. The bad entries are rewritten with good parity by the
next write of the row while the bit is clear. The initialization walk leaves
every row free and good, whatever the value of ``PARITY_INJECT``.

The configuration (``CTRL``) lives in the register block. The register block
sends the whole of it into the core again and again, one copy every 7
``clk_reg`` cycles in service, so a write reaches the core within 9 ``clk_reg``
cycles of its acknowledge and the core's copy is never older than that, except
for the slice number after ``rst_reg_n`` (see Resets). The next section gives
the exact times.

Clearing the error counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section is new in release 1.1. In release 1.0, ``CTRL[8]`` reads 0 and
ignores writes, and only ``rst_n`` clears the error counters. Because ``rst_n``
goes with the links of all four heads, a counter that had reached ``0xFFFF``
stayed there in service.

``CTRL.ERR_CLEAR`` (bit 8, RW, reset 0) reads back as written. It acts through
the core's copy of ``CTRL``, a register on ``clk`` that is loaded once in every
copy round. In each ``clk`` cycle in which the core's copy of ERR_CLEAR is 1,
every error counter is loaded with 0 at the end of the cycle, and the events of
that cycle are dropped. In a cycle in which the copy is 0, the counters count
as before. The copy changes at a ``clk`` edge, and the cycle that ends at that
edge still follows the old value. So an event in the last cycle before the copy
turns 1 is counted and cleared at the next edge, and an event in the first
cycle after the copy turns 0 is counted.

The copy rounds follow a four-phase handshake. The times below hold in
service, with ``clk`` at 1.0 GHz and ``clk_reg`` at 100 MHz. A round then
takes exactly 7 ``clk_reg`` cycles, because the core answers each phase within
one ``clk_reg`` cycle. That needs ``clk`` at least five times as fast as
``clk_reg``; at lower ratios a round takes 8 or 9 cycles and the times below do
not hold. They count ``clk_reg`` cycles from the cycle in which ``reg_ack`` of
the write of 1 is high (cycle A), or of the write of 0 (cycle B).

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - The new value enters a copy round
     - the round that starts in cycles A to A+6
   * - The core's copy turns 1
     - in cycles A+2 to A+8
   * - Every error counter reads 0
     - for a read whose ``reg_req`` is in cycle A+7 or later, until the copy of
       0 reaches the core
   * - The earliest write of 0 that leaves the 1 in the core
     - acknowledged in cycle A+7
   * - The core's copy turns 0, and counting resumes
     - in cycles B+2 to B+8

Firmware sets ERR_CLEAR, waits at least 7 ``clk_reg`` cycles after the
acknowledge, and writes it back to 0. The core's copy is then 1 for at least
one whole round (7 cycles, about 70 ``clk`` cycles), and the counters are 0
when it turns back to 0. A 1 and a 0 written less than 7 cycles apart may both
fall between two rounds, so that the core never sees the 1 and the counters
keep counting.

A read of an error counter returns the counter as it stands at the ``clk``
edge on which the core takes the snapshot. A read whose ``reg_req`` comes
before cycle A+7 returns either 0 or the counter as it stands then, which has
gone on counting since the write (a saturated counter still reads ``0xFFFF``).
All seven counters are cleared at the same ``clk`` edge, and once a read has
returned 0, every later read returns 0 until the copy of 0 reaches the core.
A read while the copy of 0 is on its way returns 0 or the events counted since
the core's copy turned 0. Reads of ``STATUS`` and ``CTRL`` are not affected.

The bit and the resets:

- A write of ``CTRL`` while ``rst_n`` alone is asserted is taken, because the
  register block is not in reset, unless a read of ``STATUS`` or of a counter
  is still open (it completes only after the core leaves reset). ``rst_n``
  clears the core's copy and the counters. The first copy after the release
  may still carry the value from before the write, and every later one carries
  the bit. The second arrives within 11 ``clk_reg`` cycles of the release, well
  before the readies rise (about 260 ``clk`` cycles after it), and no error
  event can come before the readies rise. So the counters count nothing until
  ERR_CLEAR is written 0.
- While ``rst_reg_n`` is asserted, writes are ignored and ``CTRL`` returns to
  0. The core keeps its last copy, so a copy of 1 goes on holding the counters
  at 0 during the reset, and counting resumes once the first copy after the
  release (ERR_CLEAR at 0) has reached the core, within 7 ``clk_reg`` cycles of
  the release.
- An access that is in progress when ``rst_reg_n`` falls may still be
  acknowledged (see Resets, which defines cycle S). A write of 1 acknowledged
  in cycle S may still reach the core's copy, and then holds the counters at 0
  until the first copy after the release, although ``CTRL`` reads 0 after the
  reset. A write acknowledged in cycle S+1 or later is lost with the rest of
  ``CTRL``. A write of ``CTRL`` acknowledged in cycle S may likewise still set
  the core's slice number, which it then keeps.

Thermal sensor
--------------

The sensor converts the channel in ``SENSOR_SEL`` and delivers a 12-bit code
with a one-cycle ``valid`` on ``clk_reg``. The slice keeps the last code in
``SENSOR_CODE`` and sets bit 16 when one comes. A write to ``SENSOR_SEL`` clears
bit 16. A code that comes in the cycle right after such a write still belongs
to the old channel and is dropped.

Resets
------

Both resets are asynchronous at the ports. The slice synchronizes both their
assertion and their release with two flip-flops, so every register sees the
reset at a clock edge. The clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - everything on ``clk``: pipeline, hold queues, recall tables, snoop
       queues and credits, error counters, the core's copy of the
       configuration, and then the tracker by the initialization walk
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - the register block and sensor interface; ``CTRL`` and ``SENSOR_SEL``
       return to 0

While ``rst_n`` or the initialization walk holds the core,
``host_req_ready``, ``host_rwd_ready`` and ``dev_req_ready`` are low, no snoop,
DRAM-side header or grant is sent, and BIRsps and credit pulses are ignored. In
the cycle in which ``rst_n`` falls and the two after it, the ports may still
transfer and send, until the synchronized reset reaches them. What they take is
cleared with the pipeline. After ``rst_n`` ends, the banks clear their 256 rows,
and the core waits for a full copy of the configuration. The readies rise after
both, about 260 ``clk`` cycles after ``rst_n`` rises when ``clk_reg`` is
running and not in reset.
While ``rst_reg_n`` alone is asserted, the core keeps working with its last
copy of the configuration. Once the register block is out of reset, the core
takes ``PARITY_INJECT`` and ``ERR_CLEAR`` at 0 from the first copy but keeps
its slice number, because recalls that are open or queued carry it. ``CTRL``
reads 0, and the core takes a ``SLICE_ID`` again only from a write of ``CTRL``
made after the release. That write must therefore carry the slice number in
service, also when it is made only to set another field. After ``rst_n`` the
core's slice number is 0 until it takes a ``SLICE_ID`` that was written since
the register block's last reset.
Releases 1.0 to 1.3 take the slice number 0 at the first copy after
``rst_reg_n``, so that a recall open across it, or a BISnp queued across it,
is lost or names another slice's line when ``SLICE_ID`` is not 0.

``rst_n`` clears state that the heads share, so it must be asserted together
with the CXL.mem transaction layer and the links of all four heads: recall
numbers, BITags and credits restart. BIRsps and credit pulses that arrive after
``rst_n`` for messages from before it are counted as errors and dropped.

While ``rst_reg_n`` is asserted, requests are ignored, and so are those in the
first two ``clk_reg`` cycles after it rises: the third rising edge after the
release is the first to take one. An access that is in progress when
``rst_reg_n`` is asserted may still be acknowledged in cycles S to S+2, where S
is the ``clk_reg`` cycle in which ``rst_reg_n`` falls, because the reset
reaches the register block through its synchronizer. A read of ``STATUS`` or an
error counter that is in progress when ``rst_n`` is asserted returns the values
from before the reset if the core had already taken its copy, and otherwise
completes after the core leaves reset with the values from after it.

Test
----

Scan uses muxed-D flip-flops, with separate chains for ``clk`` (chains 0 to 15)
and ``clk_reg`` (chain 16). ``scan_en`` selects shift and enables every clock
gate. ``test_mode`` bypasses the reset synchronizers, so that the reset ports
drive the resets directly during test. In functional mode both are low. In the
RTL the scan outputs are tied low and the chains are added in layout.
