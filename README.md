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

![Routed slice](doc/ackee_dir.png)

The routed design of commit f729f48, drawn by `make picture` without the power
grid or the wires. Registers are coloured by the unit in their names, and the
other cells by the unit of the nearest register in the netlist. Black marks
are clock buffers. The ticks along the edges are the pins, grouped by
interface, and the dashed box is the sensor's 5 um halo.

## Status

The design is **signed off**. `make signoff` from a fresh clone of commit
eab66c2 with an empty HOME rebuilt the layout from the RTL to GDS, and the
whole sign-off run gave SIGNOFF PASS (28 checks passed; lock is N/A outside
the project's own checkout). Every own check then passed, and the run's
figures equalled those recorded from the run of commit f729f48 (the record
check, 21 of 21). The RTL is frozen at commit 8bbd98c and the outline with it
(Plan, RTL freeze and outline).

Figures come from the whole sign-off run of commit f729f48
(`signoff run signoff/ackee_dir.toml -j 8 --record`, which gave **SIGNOFF
PASS**: 28 checks passed, 6 not applicable) and from `make own-checks` on
the same layout; excerpts of both are in `runs/signoff/ackee_dir_f729f48.txt`
and the run's figures in `runs/signoff.csv`. Placed figures come from the CI
run of commit a6b2f7c. Timing is at SS (0.63 V, 100 C) for setup and at SS,
TT and FF for hold, with extracted parasitics, 5% OCV, 10% on the
typical-only SRAMs and the specification's uncertainty; every figure that
involves the SRAMs or their power is an estimate.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 1.0 GHz at SS | worst setup slack +27.7 ps (func, SS); shift +687 ps | met |
| Hold | met at every corner | worst +7.1 ps (func, FF); shift +7.7 ps (FF) | met |
| Host acceptance, sustained workload | at least 99% | 99.1% (`bench_host_rate_pct`) | met |
| Device-read acceptance | at least 99% | 99.27% (`bench_dev_rate_pct`) | met |
| Latency, host request to DRAM side | at most 8 cycles | 7 (`bench_latency_cycles`) | met |
| Cells | about 50,000, nearest at some `RECALL_DEPTH` 8 to 24 | 81,465 synthesized at depth 8 (83,815 at 16 in the first synthesis); 101,811 placed standard cells after repair | depth set to 8 |
| Outline | 2:1, from 52% starting utilization, frozen with the RTL | die 186.401 x 372.802 um (69,490.7 um2), core 184.194 x 368.28 um | frozen |
| Utilization | as placed | 57.2% of the core with macros; 38.1% of the free core (own check) | recorded |
| Static IR drop | at most 3% a rail | 1.70% (10.7 mV) on VDD, 1.62% on VSS | met |
| IR drop at the sensor's pins | at most 1% (6.3 mV at SS) | 0.87 mV on VDD, 0.71 mV on VSS at each of the 12 M5 pin shapes (own check and `runs/sensor-ir.txt`, from the sign-off voltage maps) | met |
| Sensor interface timing | met | read path +5,417 ps setup at SS; `sel` hold +70.4 ps at FF; every pin at SS, TT and FF in `runs/sensor-timing.txt` | met |
| Clock trees | skew bounded | `clk` skew 28.0 ps, insertion 319 to 347 ps, SRAMs 325 to 337 ps; `clk_reg` 238 to 247 ps (own check) | met |
| SLVT share | at most 35% of cells | 2.9% by count, 1.9% by area | met |
| Reserved M7 tracks | one in three, no shape | 971 tracks, 0 shapes on them in the routed DEF | met |
| Power at SS, workload window | recorded | 150.6 mW, of which 120.5 mW macro budgets and Liberty power | recorded |
| Routing, DRC, LVS | clean | 0 router violations; 0 judged DRC markers (73,379 markers in 15 rules that stock blocks also break are not judged); LVS by tracing the GDS's metal to the cells' pins, since the kit has no LVS deck | met |
| Antenna | clean | the flow's check finds 0 violations; sign-off's check is not applicable, since the kit has no antenna rules | not judged by sign-off |
| Equivalence (layout to synthesis and to RTL) | proved | proved, scan held off | met |
| Scan | every chain shifts | 17 chains (16 of 1,087 to 1,088 flops on `clk`, 71 on `clk_reg`) all pass the shift run | met |
| Reset | no control output unknown after reset | 10 control outputs known for 600 cycles from an all-X start | met |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.34% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | met |
| Protocol models | pass, under 5 minutes each | messages 166 s, pipeline 294 s; 18 of 18 fault switches caught | met (commit edef69b) |
| Placed setup slack before the tree | within about 50 ps | -82.7 ps (CI run of commit a6b2f7c); met after the tree's repair | see below |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (commit f729f48) | met |

The slice is one flat level, so there is no flat timing across a hierarchy to
join: sign-off times the whole layout at once, and no own script for it is
needed.

What is closed: the specification, the review table, both protocol models,
the full RTL (frozen) with its testbench, the sensor views, the constraints of
both modes, synthesis, the flow from synthesis to GDS (scan flops and chains
by location, clock trees with SRAMs on the register tree, routing on M2 to M7
with the reserved M7 tracks kept free, fill, GDS), the own checks and their
self-tests, coverage in CI, and every sign-off check but those listed open.

What is open: the fairness gap DR-25 in the review table (a device read behind host
recalls that keep a head at one free entry), and the placed setup slack before
the clock tree, which misses by 82.7 ps on two path groups that the tree's
repair closes: the bank's barrier compare into `dev_result` and
`host_result`, and the device stage-1 line into `recall_check.dev_q`. The
frozen RTL keeps them, since the routed design meets timing at every corner.

Mutants that survive the all-modules draw of the whole run (29 of 30 caught,
19 of 20 in control logic), with the reasons in `tb/README.rst`: the
comparison of entry 7 as entry 6 in the hold queue's linked map
(`rtl/hold_queue.sv:426`) and the inverted `want_again` of head 3
(`rtl/recall_table.sv:317`), both of which only move a replay by a cycle or
two, which the ports do not show.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification of the design: pipeline, units, memories, clocks |
| `doc/interface.rst` | everything seen at the ports and registers |
| `doc/integration.rst` | for the top level: pins and budgets, clocks, resets, scan chains, supply, reserved M7 tracks, the sensor, the estimates and the hand-off views |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `model/README.rst` | the protocol models, their sizes and findings |
| `tb/README.rst` | the testbench runs and what they check |
| `views/README.rst` | the sensor's LEF and Liberty, the SRAM models, and the slice's own abstract and timing models |
| `runs/` | the table of layout runs and a record of each one that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |

## Running it

`make test` is the test command, and what CI runs (`.ci/run` installs its
packages and calls it, about 7 minutes). It runs the sign-off command's lock,
design, bench, coverage and mutant checks, the four-state reset run and its
bad case, synthesis and the flow through global placement, the equivalence
proof of the placed netlist against the RTL, the early sign-off run on the
placed DEF, the floorplan check, and every own check on its bad case.

`make handoff` writes the views for the top level from the routed layout to
`build/handoff`: GDS, abstract, timing models at SS, TT and FF, netlists,
parasitics, constraints with numbers and a manifest (about a minute on 4
threads after the flow, Integration notes, Hand-off views). The abstract and
the timing models are also committed in `views/ackee_dir/`, and `make
handoff-update` copies new ones there.

`make signoff` builds the layout from the RTL to GDS (about 2 minutes on 8
threads) and the hand-off views, runs the whole sign-off (about 25 minutes, up
to 36 GB), which compares the committed views with the built ones, and then
the project's own checks, and fails if any part failed:

| Own check | Target | Bar |
|---|---|---|
| scan shift through every chain of the routed netlist | `make scan-shift` | every chain shifts its length with its polarity |
| four-state run: control outputs known after the minimum resets | `make reset-x` | 10 outputs never X or Z for 600 cycles |
| SLVT share | `make check-slvt` | at most 35% of the cells |
| static drop at the sensor's supply pins, from the sign-off voltage maps | `make check-sensor-ir` | at most 6.3 mV (1%) |
| no shape on a reserved M7 track in the routed DEF or the committed abstract, whose M7 obstruction covers the rest | `make check-m7-tracks` | none, and nothing left open |
| utilization of the free core | `make check-utilization` | at most 80% |
| clock skew and insertion delay | `make check-clocks` | skew at most 80 ps on `clk`, insertion at most 400 ps |
| floorplan, pins, layers and chains | `make check-floorplan` | 17 checks |

Each has a `-selftest` target that passes only when the check rejects its bad
case in `tests/cases/`. Other targets: `make model` (the protocol models,
outside CI, about 15 minutes), `make unit` (the register-block unit bench) and
`make picture`.

Two reports read a finished sign-off run (`build/signoff/ackee_dir`, or
`REPORT_RUN_DIR`) and write `build/reports/`: `make sensor-timing` times every
sensor pin at SS, TT and FF with OpenSTA (about 4 minutes on 2 threads), and
`make sensor-ir` lists the drop at each of the sensor's supply pin shapes.
`make record-sensor-reports RUN="..."` copies both into `runs/`. The
assumptions and findings are in `runs/sensor-timing.rst` and
`runs/sensor-ir.rst`.

The project needs the installed `signoff` command, which is its sign-off,
Verilator, OpenROAD with the OpenROAD flow scripts (`$FLOW_HOME`) and the
ASAP7 kit, OpenSTA (`sta`) for the sensor timing report, rumur for the
models, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Build outputs go to `build/`.

