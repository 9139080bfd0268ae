ECO 5: the ECO stage's extraction
=================================

Sign-off reads FF hold of mode func at +2.4 ps on ``dev_req_hdr[24]`` to
``u_device_port.edge_line[22]`` on the 1.2 layout (commit d504fd2), and the
ECO stage read the same layout at +6.50 ps. Run record ECO 4 showed that
with sign-off's SPEF the stage's timing gives sign-off's figure, so the gap
lies in the parasitics. Sign-off extracts the final DEF with OpenROAD, once,
and reads that SPEF at SS, TT and FF. The stage extracts its own database
inside the layout tool's session. We looked for which of the two, the
extractor or the database, makes the difference, and changed the stage to
extract as sign-off does.

Cause
-----

We wrote rel12's ``5_4_eco.odb`` as DEF from the layout tool and extracted
that DEF twice, each time from the LEF files, with sign-off's cut
resistances and the platform's ``rcx_patterns.rules``: once in OpenROAD,
once in the layout tool. OpenROAD's SPEF is identical to sign-off's
``parasitics/FF.spef`` but for the date in its header. The layout tool's SPEF
is identical to the stage's own, and the layout tool gives the same file
from sign-off's ``layout/final.def``. The database plays no part, and the
difference is the extractor's. In fF:

==========================  ===========  =====================  =================
Net                         Stage's own  Layout tool, from DEF  OpenROAD, from DEF
==========================  ===========  =====================  =================
``clknet_0_clk``            11.17        11.17                  12.04
``clknet_1_0_0_clk``        14.87        14.87                  15.90
``clknet_2_2_0_clk``        14.15        14.15                  15.78
``clknet_3_5_0_clk``        16.99        16.99                  17.46
``clknet_leaf_381_clk``     5.65         5.65                   4.98
``clknet_leaf_4__020318_``  7.98         7.98                   6.59
``dev_req_hdr[24]``         8.26         8.26                   8.08
``net15``                   3.45         3.45                   2.97
==========================  ===========  =====================  =================

The layout tool also writes 96562 nets where OpenROAD writes 96833. OpenROAD
takes 38 s for the extraction on one thread. At four threads it took as long.

Fix
---

With ``ECO_EXTRACTION=openroad`` the stage writes its database as
``5_4_eco.def`` at each extraction and runs ``openroad`` on one thread with
``flow/eco_extract.tcl``. That script reads the flow's LEF files and the DEF,
sets ``ECO_CUT_RESISTANCE`` and extracts with ``RCX_RULES`` into
``5_4_eco.spef``, which the stage then reads for every scene as before. Its
log is ``5_4_eco_extract.log``. If OpenROAD fails or writes no SPEF, the
stage stops. We saw this happen once, with an ``openroad`` on the path that
exits with 1. ``ECO_REFERENCE_AFTER_EXTRACTION`` works with it unchanged.
Unset, the stage extracts in its own session as before.

Results
-------

We ran the stage of commit 73e9ac8 with ``ECO_MAX_ROUNDS=0`` on a copy of
rel12's ``5_4_eco.odb`` (the signed-off layout) and read it at sign-off's
five worst FF hold endpoints and its two worst SS setup endpoints of mode
func (``timing/func/FF/hold.rpt`` and ``timing/func/SS/setup.rpt`` of the
release 1.2 sign-off run). The stage's SPEF there is sign-off's, byte for
byte after the header. In ps:

===============================================  =========  ========  ======  ========  ======
Endpoint                                         Check      Sign-off  Before  OpenROAD  Both
===============================================  =========  ========  ======  ========  ======
``u_device_port.edge_line[22]$_DFF_P_/D``        hold, FF   +2.4      +6.50   +2.48     +2.77
``u_device_port.edge_line[31]$_DFF_P_/D``        hold, FF   +3.1      +5.17   +3.10     +3.40
``u_device_port.edge_line[17]$_DFF_P_/D``        hold, FF   +3.1      +7.41   +3.14     +3.44
``u_device_port.edge_line[2]$_DFF_P_/D``         hold, FF   +4.5      +6.44   +4.58     +4.88
``u_device_port.edge_line[6]$_DFF_P_/D``         hold, FF   +5.5      +6.59   +5.52     +5.82
``g_bank[15].u_bank.write_row[30]$_DFF_P_/D``    setup, SS  +26.1     +19.56  +25.95    +25.95
``g_bank[15].u_bank.host_result[10]$_DFF_P_/D``  setup, SS  +27.5     +17.66  +24.62    +24.62
===============================================  =========  ========  ======  ========  ======

Before is the stage with both variables unset, OpenROAD with
``ECO_EXTRACTION=openroad``, and Both with ``ECO_REFERENCE_AFTER_EXTRACTION=1``
as well. With OpenROAD's extraction alone every hold endpoint is within
0.1 ps of sign-off, and the worst SS setup endpoint is within 0.2 ps. Picking
the reference pin again on these wires (``u_device_port.dev_lines[122]$_DFF_P_/CLK``)
moves hold 0.3 ps away from sign-off, because sign-off picks for each
corner and the stage for each mode. The release therefore needs only
``ECO_EXTRACTION=openroad``.

The stage's own worst SS setup endpoint, ``host_result[10]``, still reads
2.9 ps worse than sign-off. The path starts at the SRAM
``g_bank[15].u_bank.u_ram.u_macro``, and the whole difference lies in
``_102701_`` (AO32x1, L), the first cell after ``rd_out[88]``: 73.3 ps in
the stage, 70.8 ps in sign-off, with the same load and output slew. The
stage errs on the safe side there, and we did not look further.

The full stage with ``ECO_EXTRACTION=openroad`` on a copy of rel12's
``5_3_fillcell.odb`` (``make -f flow/flow.mk eco FLOW_CONFIG=flow/rel12/config.mk
FLOW_HOLD_REPAIR_ARGS=-hold_missed_only FLOW_THREADS=4``) now sees FF hold of
func at +2.47 ps and of shift at +0.84 ps before its repair, and adds 7 hold
buffers where release 1.2 added 3:

=======================  ===========  ========
Stage report, fast hold  Release 1.2  OpenROAD
=======================  ===========  ========
func, before             4.60         2.47
func, after              5.17         5.53
shift, before            1.93         0.84
shift, after             6.95         5.43
cells added              3            7
run time, 4 threads      29 s         98 s
=======================  ===========  ========

The 29 s is our run of the unchanged stage on the same machine (the 1.2 build
logged 16 s). The two extractions add about 70 s, and a run without repair
takes 51 s instead of 13 s. Read again by the stage, the repaired layout has
``edge_line[22]``, ``[31]``, ``[17]`` and ``[2]`` at +13.7 to +15.5 ps and
``edge_line[6]`` at +5.53 ps. Its worst FF hold endpoint is
``edge_line[35]`` at +5.53 ps.

With both variables unset, the stage on copies of base's, eco1's and rel12's
``5_3_fillcell.odb`` wrote ``5_4_eco.odb``, ``.sdc``, ``.spef`` and
``5_route.odb`` and ``.sdc`` byte for byte equal to those of the 1.0, 1.1 and
1.2 builds, and reports that differ only in the run time.

Not run
-------

Sign-off was not run on the layout with 7 hold buffers, so the match is
shown on the signed-off layout only. We compared FF hold and SS setup of
mode func, and did not compare TT or the shift mode. The extraction
experiments of the cause section were our own sessions, not part of the
flow.
