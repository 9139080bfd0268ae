# Ackee-DIR tracker slice

Ackee-DIR is one of the four tracker slices of a four-headed CXL 3 Type 3
memory expander. It records which lines a host holds with ownership, so that
reads from the device's own agents go straight to DRAM when no host owns the
line and wait behind a back-invalidate snoop (BISnpInv) when one does. Host
requests arrive decoded, one 96-bit header a cycle, and leave toward the DRAM
scheduler tagged with the lookup result. Sixteen tracker banks, each a
256x128 SRAM, hold four ways a set; an overflowing set recalls its victim from
the owning head through one of four snoop queues (32x46 SRAMs). The slice is
built in ASAP7 at 1.0 GHz as one flat level, with the analog team's thermal
sensor as a black box on the south edge.

![Placed slice](doc/ackee_dir_placed.png)

The picture is the placed design of the run named in the table below
(`make picture` draws it from the placed DEF).

## Status

The RTL, its testbench and protocol models, the constraints and the flow up
to global placement are in place. The design is not signed off: it has not
been routed, so no whole sign-off run has been made yet.

Figures come from the CI run of commit 6402779 (`make test` in a fresh clone
with an empty HOME), recorded in `runs/rtl-place-7-depth8.rst`, unless the
row says otherwise. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the
typical-only SRAMs and the specification's uncertainty, on the placed design
before the clock tree; every figure that involves the SRAMs is an estimate.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 1.0 GHz at SS | placed worst setup slack -50.6 ps, total -677 ps | open: two path groups named in the run record |
| Hold | met at FF | -6.7 ps into the SRAMs before hold repair | open: needs the clock tree and hold repair |
| Host acceptance, sustained workload | at least 99% | 99.1% (`bench_host_rate_pct`) | met |
| Device-read acceptance | at least 99% | 99.27% (`bench_dev_rate_pct`) | met |
| Latency, host request to DRAM side | at most 8 cycles | 7 (`bench_latency_cycles`) | met |
| Cells | about 50,000, nearest at some `RECALL_DEPTH` 8 to 24 | 81,465 synthesized at depth 8 (83,815 at 16 in the first synthesis) | depth set to 8 |
| Outline | 2:1, from 52% starting utilization | 186.401 x 372.802 um, 55.5% placed | not frozen yet |
| Edges, layers, reserved M7 tracks | as in the requirements | floorplan check: all 17 checks pass | met on the placed design |
| SLVT share | at most 35% of cells | 5.8% of the placed instances | met before the clock tree |
| Equivalence, placed netlist to RTL | proved | proved, scan held off | met |
| Early sign-off run (constraints, taps) | passes | lock, placement, exceptions, sdc, constrained pass | met |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30, control passed (CI draw of commit 8a7a048) | open, in `signoff/pending` |
| Protocol models | pass, under 5 minutes each | messages 166 s, pipeline 294 s; 18 of 18 fault switches caught | met (commit edef69b) |
| Static IR, power, DRC, LVS, routed timing | as in the requirements | not run: no routed design yet | open |
| Sign-off | SIGNOFF PASS | not run as a whole | open |

What is closed: the specification, the review table, both protocol models, the
full RTL with its testbench (all twelve runs pass), the sensor views, the
constraints of both modes, synthesis, and the flow through global placement
with scan flops, stitched chains, the power grid and the M7 reservation.

What is open: the last 50 ps of placed setup slack, the mutant bar (survivors
below), clock trees, routing, GDS and the whole sign-off run, coverage, the
RTL freeze and the frozen outline. The timing, bench, mutant and layout
figures in the table were reproduced by the CI run of commit 8a7a048, whose
RTL is that of commit 6402779.

Surviving mutants of the all-modules draw in the CI run of commit 8a7a048
(`build/signoff/function/mutants/mutants.csv`), and the reason each is not
caught yet:

| Place | Change | Why it survives |
|---|---|---|
| `rtl/hold_queue.sv:426` | constant bit in `entry == ENTRY_W'(e)` of the linked map | needs two recalls answered in one cycle with a held header younger than three of the other's; no bench case yet |
| `rtl/device_port.sv:354` | bit 6 of `link_recall_next` inverted | needs a re-owned line and a queued device read landing in device entry 6; no bench case yet |
| `rtl/tracker_bank.sv:224` | bit 4 of an offered entry stuck at 0 | at depth 8 that bit is always 0; the prover did not run, so it counts as a survivor |
| `rtl/tracker_bank.sv:294` | `wait_way[0]` stuck at 0 | changes which head a free wait names; no bench case yet |
| `rtl/hold_queue.sv:182` | `state[i] == HOLD_PIPE` constant bit | appears to change only how long a held header waits, which the specification does not bound (a reading of the RTL, not a proof) |
| `rtl/tracker_bank.sv:265` | bit 0 of `victim_head` stuck at 0 | a victim of head 1 or 3 recalled from the wrong head; no bench case yet |

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification of the design: pipeline, units, memories, clocks |
| `doc/interface.rst` | everything seen at the ports and registers |
| `doc/integration.rst` | what the neighbours must do, and the sensor views' assumptions |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `model/README.rst` | the protocol models, their sizes and findings |
| `tb/README.rst` | the testbench runs and what they check |
| `views/README.rst` | the sensor's LEF and Liberty, and the SRAM models |
| `runs/` | the table of layout runs and a record of each one that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |

## Running it

`make test` is the test command, and what CI runs (`.ci/run` installs its
packages and calls it). It runs the sign-off command's lock, design, bench
and mutant checks, synthesis and the flow through global placement, the
equivalence proof of the placed netlist against the RTL, the early sign-off
run on the placed DEF, and the floorplan check with its bad case. Other
targets: `make model` (the protocol models, outside CI, about 15 minutes),
`make unit` (the register-block unit bench), `make picture`, and
`make signoff` (the whole sign-off run, which needs a routed design).

The project needs the installed `signoff` command, which is its sign-off,
Verilator, OpenROAD with the OpenROAD flow scripts (`$FLOW_HOME`) and the
ASAP7 kit, rumur for the models, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. Build outputs go to `build/`.

The slice is one flat level, so there is no flat timing across a hierarchy to
join: sign-off times the whole layout at once.
