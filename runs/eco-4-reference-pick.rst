ECO 4: the port budgets' reference pin in the ECO stage
=======================================================

Every port budget of the functional and shift constraints counts from the
register clock pin nearest the mean clock arrival (``at_mean_arrival``),
chosen again each time an SDC is read. On the 1.2 layout sign-off read FF
hold at +2.4 ps on ``dev_req_hdr[24]`` to ``u_device_port.edge_line[22]``
and counted that budget from ``u_hold_queue.g_entry[11].hdr_q[14]$_DFF_P_/CLK``
(``timing/func/FF/effective.sdc`` of the release 1.2 sign-off run on the
layout of commit d504fd2). The ECO
stage read the same layout at +5.2 ps or better. We looked for what makes
the two differ at that endpoint, on copies of the routed databases of the
1.2 layout (commit d504fd2) and with ``flow/eco.tcl`` of commit e4c10e2.

Cause
-----

The ECO stage does not use the pin that the tree stage chose
(``u_hold_queue.link_entry[38]$_DFFE_PP_/CLK``, which ``5_4_eco.sdc`` names).
It reads both modes' SDC itself, before extraction, and there
``at_mean_arrival`` picks ``g_bank[10].u_bank.barrier[33]$_DFF_P_/CLK``
(the worst over the slow and fast scenes, on wires without parasitics). Once
the wires are extracted, that pin's early arrival at FF lies only 1.05 ps
after that of sign-off's pin, not the 3.0 ps that we had suspected. The
tree stage's pin lies 4.6 ps after it, but the ECO stage never times
against it. Early arrivals of the rising edge at FF, in ps, in the stage's
session on its own extraction and on sign-off's SPEF:

==================================================  ============  ===========  ==========
Pin                                                 Picked by     Stage wires  Sign-off's
==================================================  ============  ===========  ==========
``u_hold_queue.g_entry[11].hdr_q[14]$_DFF_P_/CLK``  sign-off, FF  165.73       168.57
``u_hold_queue.link_entry[38]$_DFFE_PP_/CLK``       tree stage    170.35       172.98
``g_bank[10].u_bank.barrier[33]$_DFF_P_/CLK``       ECO, before   166.77       168.66
``u_device_port.dev_lines[11]$_DFF_P_/CLK``         ECO, after    166.19       167.99
==================================================  ============  ===========  ==========

"ECO, before" is the ECO stage's pick on wires without parasitics, "ECO,
after" its pick on the extracted wires (the fix below).

Timed with sign-off's own pin, the stage still reads +5.46 ps, so 3.06 ps of
the 4.1 ps gap come from the parasitics. In a session with the fast corner
alone the arrivals and the slack are the same as with both corners, so
corner mixing plays no part, and the SPEF that is read for each scene serves
both corners. With sign-off's ``parasitics/FF.spef`` read in place of the
stage's extraction the stage reads +2.39 ps, which is sign-off's figure. The
tool's timing therefore agrees with sign-off's, and the gap lies in the
extraction. The layout tool's extraction reads the tree's trunk nets 3 to
10% lighter than sign-off's and the leaf nets 13 to 21% heavier:

==========================  ========  ===========
Net                         Stage fF  Sign-off fF
==========================  ========  ===========
``clknet_0_clk``            11.17     12.04
``clknet_1_0_0_clk``        14.87     15.90
``clknet_2_2_0_clk``        14.15     15.78
``clknet_3_5_0_clk``        16.99     17.46
``clknet_leaf_381_clk``     5.65      4.98
``clknet_leaf_4__020318_``  7.98      6.59
``dev_req_hdr[24]``         8.26      8.08
``net15`` (input15/Y)       3.45      2.97
==========================  ========  ===========

Each of the trunk buffers ``clkbuf_1_0_0_clk``, ``clkbuf_2_2_0_clk`` and
``clkbuf_3_5_0_clk`` is 1.5 to 1.8 ps faster in the stage, so the capture
clock at ``edge_line[22]`` arrives 4.7 ps earlier there. The reference pin
arrives 2.8 ps earlier, and the port's path is 1.1 ps slower:

==============================  =======  ========
In ps, at FF                    Stage    Sign-off
==============================  =======  ========
Reference pin, early arrival    165.73   168.50
Port to D                       52.41    51.30
Capture clock, late arrival     197.02   201.74
Hold slack                      +5.46    +2.40
==============================  =======  ========

The extraction options ``-cc_model 10``, ``-context_depth 5`` and ``-exact``
gave byte-identical SPEF files, so no setting of the stage's extraction
closes this.

Fix
---

With ``ECO_REFERENCE_AFTER_EXTRACTION=1`` the ECO stage reads each mode's
SDC again after every extraction, so that the pin is picked on extracted
wires as sign-off picks it, and prints each pick (``eco: reference pin for
clk (mode func): NAME``, one line for each clock and mode at each read). The
pick is still one for each mode, the worst over its corners, whereas
sign-off picks one for each corner (at SS
``g_bank[14].u_bank.write_row[80]$_DFF_P_/CLK``). We kept that, because on the stage's
wires the fast corner's own pick (``g_head[0].u_recall_table.resv_entry[7]``)
moves this endpoint to +7.35 ps, away from sign-off. Unset, the stage runs as
before.

Results
-------

Sign-off's ten worst FF hold endpoints in mode func, read by the stage on
the signed-off layout (rel12's ``5_4_eco.odb`` as the stage's input, with
``ECO_MAX_ROUNDS=0`` so that nothing is repaired). Before is the stage
with the variable unset, After with it set, in ps:

=========================================================  ========  ======  ======
Endpoint                                                   Sign-off  Before  After
=========================================================  ========  ======  ======
``u_device_port.edge_line[22]$_DFF_P_/D``                  +2.4      +6.50   +5.92
``u_device_port.edge_line[31]$_DFF_P_/D``                  +3.1      +5.17   +4.58
``u_device_port.edge_line[17]$_DFF_P_/D``                  +3.1      +7.41   +6.82
``u_device_port.edge_line[2]$_DFF_P_/D``                   +4.5      +6.44   +5.85
``u_device_port.edge_line[6]$_DFF_P_/D``                   +5.5      +6.59   +6.00
``u_reg_block.u_sensor_if.sel_written$_SDFF_PP0_/D``       +13.1     +14.38  +13.33
``u_reg_block.u_sensor_if.sensor_sel[2]$_DFFE_PP_/D``      +19.4     +19.49  +18.44
``u_reg_block.reg_rdata[1]$_DFF_P_/SI``                    +20.3     +20.53  +20.53
``u_reg_block.reg_rdata[17]$_SDFF_PP0_/SI``                +20.4     +20.52  +20.52
``u_reg_block.cfg_data[3]$_DFFE_PP_/SI``                   +21.4     +21.42  +21.42
=========================================================  ========  ======  ======

The pick after extraction is ``u_device_port.dev_lines[11]$_DFF_P_/CLK`` for
``clk`` and ``u_reg_block.reg_rdata[2]$_DFF_P_/CLK`` for ``clk_reg``, in both
modes. At the worst endpoint the gap to sign-off falls from 4.1 to 3.5 ps,
so the goal of 1 ps is not met. The rest is the extraction described above.

The ECO stage with the variable set on a copy of rel12's ``5_3_fillcell.odb``
(``make -f flow/flow.mk eco FLOW_VARIANT=ecoref_make
FLOW_CONFIG=flow/rel12/config.mk FLOW_HOLD_REPAIR_ARGS=-hold_missed_only
FLOW_THREADS=4``, and the same stage by ``run RUN_SCRIPT`` with the endpoint
reports, which wrote identical files) read hold 0.2 to 0.6 ps worse before
its repair, and added 4 hold buffers where release 1.2 added 3:

=======================  ===========  ============
Stage report, fast hold  Release 1.2  Variable set
=======================  ===========  ============
func, before             4.60         4.39
func, after              5.17         5.85
shift, before            1.93         1.34
shift, after             6.95         6.95
cells added              3            4
run time                 16 s         67 s
=======================  ===========  ============

On that layout the stage reads ``edge_line[22]`` at +5.94 ps and
``edge_line[31]`` at +16.35 ps. The reads and picks add about 40 s to the
stage (25 s with the variable unset in our run at 4 threads).

With the variable unset, the stage on rel12's, eco1's and base's
``5_3_fillcell.odb`` at 4 threads wrote ``5_4_eco.odb``, ``.sdc`` and
``.spef`` byte for byte equal to those of the 1.2, 1.1 and 1.0 builds, and reports
that differ only in the run time.

Not run
-------

No sign-off was run on the layout with 4 hold buffers, so sign-off's hold
there is not known. The stage's output SDC is still the tree stage's copy,
so the final report times the ports from ``link_entry[38]``. We compared
only FF hold of mode func against sign-off, and did not look at SS, TT or
the shift mode's picks. The sessions of the cause section were our own,
set up as the stage's (same libraries, modes, scenes, cut resistances and
extraction) but without repair, and are not part of the flow.
