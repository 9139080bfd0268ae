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
sensor as a black box on the south edge. Release 1.1 adds a clear of the
error counters from the register port (`CTRL.ERR_CLEAR`), made as an ECO on
the routed layout of release 1.0. Release 1.2 is a new layout of the 1.1
function that drops in for 1.1 and gives back most of the cells and area that
hold repair took in the first closure.

![Routed slice](doc/ackee_dir.png)

The routed design of release 1.2 (commit d504fd2), drawn by `make
rel12-picture` without the power grid or the wires. Registers are coloured by the unit in their names, and the
other cells by the unit of the nearest register in the netlist. Black marks
are clock buffers. The ticks along the edges are the pins, grouped by
interface, and the dashed box is the sensor's 5 um halo.

## Targets

Figures are those of release 1.2. They come from the whole sign-off run of
`signoff/ackee_dir-rel12.toml` in `make rel12-signoff` at commit d504fd2 and
from the own checks in the same run; the `--record` and `--release` runs
that followed on the same layout are in Status. Excerpts are in `runs/signoff/`, and the figures in
`runs/signoff.csv`. Timing is at SS (0.63 V, 100 C) for setup and at SS, TT
and FF for hold, with extracted parasitics, 5% OCV, 10% on the typical-only
SRAMs and the specification's uncertainty. Every figure that involves the
SRAMs or their power is an estimate.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 1.0 GHz at SS | worst setup slack +26.1 ps (func, SS; 1.1: +23.3 ps, goal at least that) | met |
| Hold | met at every corner | worst +2.4 ps (func, FF, input `dev_req_hdr[24]`; 1.1: +8.7 ps) | met, thin (Status) |
| Host acceptance, sustained workload | at least 99% | 99.4% (`bench_host_rate_pct`) | met |
| Device-read acceptance | at least 99% | 99.2% (`bench_dev_rate_pct`) | met |
| Latency, host request to DRAM side | at most 8 cycles | 7 (`bench_latency_cycles`) | met |
| Cells | about 50,000, nearest at some `RECALL_DEPTH` 8 to 24 | 82,665 synthesized at depth 8 (RTL of 1.1); 93,918 placed in 1.2 (goal at most 98,500; 1.1: 102,896) | depth set to 8 |
| Hold repair cells, every stage | at most 4,000 (1.2 goal) | 1,292 (1,207 at the tree stage, 82 at global route, 3 in the ECO stage; 1.0: 9,451), 87.3 um2 | met |
| Cell area | at most 14,600 um2 (1.2 goal) | 14,171 um2 (1.1: 14,996) | met |
| Outline | 2:1, from 52% starting utilization, frozen with the RTL | die 186.401 x 372.802 um (69,490.7 um2), and 1.1's ports, pins, pin order and outline kept (frozen check) | met |
| Static IR drop | at most 3% a rail | 1.74% (11.0 mV) on VDD, 2.04% (12.9 mV) on VSS | met |
| IR drop at the sensor's pins | at most 1% (6.3 mV at SS) | 0.87 mV on VDD, 0.71 mV on VSS at the worst of the 12 M5 pin shapes (own check and `runs/sensor-ir-rel12.txt`) | met |
| Sensor interface timing | met | read path +5,417 ps setup at SS; `sel` hold +36.6 ps at FF (1.1: +72.2 ps); every pin at SS, TT and FF in `runs/sensor-timing-rel12.txt` | met |
| Clock trees | skew bounded; mean insertion within 10 ps of 1.1 | `clk` skew 48.5 ps over the registers (own check, bar 80); mean insertion 323.5, 232.2 and 181.1 ps at SS, TT and FF (1.1: 327.9, 236.2, 184.0); sign-off's clock latency 327.2 ps (goal 317.9 to 337.9) and skew 37.0 ps | met |
| Macro clock offset | 1.2 clock check | SRAM and register-file clocks 65.5, 43.8 and 31.4 ps before the registers' mean at SS, TT and FF, within the 1.2 clock check's targets | met |
| Port register offset from the mean | at most 16.3 ps (1.2 goal, 1.1's figure) | 9.5 ps (func, SS); 7.5 at TT, 8.8 at FF, at most 8.4 in shift mode | met |
| SLVT share | at most 35% of cells | 4.1% by count, 2.5% by area | met |
| Reserved M7 tracks | one in three, no shape | 971 tracks, 0 shapes on them in the routed DEF and in the abstract | met |
| Power at SS, workload window | at most 151.872 mW (1.2 goal) | 150.74 mW, of which 120.5 mW macro budgets and Liberty power | met |
| Routing, DRC, LVS | clean | 0 router violations; 0 judged DRC markers (73,410 markers in 15 rules that stock blocks also break are not judged; the deck ran on 145 of 722 windows); LVS by tracing the GDS's metal to the cells' pins, since the kit has no LVS deck | met |
| Antenna | clean | sign-off's check is not applicable, since the kit has no antenna rules | not judged by sign-off |
| Equivalence (layout to synthesis and to RTL) | proved | the 1.2 layout proved against its synthesis; the placed 1.2 netlist proved against the 1.1 RTL in CI, scan held off | met |
| Hand-off views | equal to a fresh build; models not optimistic | the 1.2 abstract (1.1's, byte for byte) and SS, TT and FF models equal the rebuilt ones; the models read 4.6 to 19.6 ps pessimistic against flat timing (`make rel12-model-check`) | met |
| Scan | every chain shifts; 17 chains, balanced | 17 chains (16 of 1,123 to 1,124 flops on `clk`, 73 on `clk_reg`) pass the shift run on the 1.2 netlist and equal the committed chain table | met |
| Reset | no control output unknown after reset | 10 control outputs known for 600 cycles from an all-X start, RTL of 1.1 | met |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.85% and 99.34%; 30 of 30 and 20 of 20 (RTL of 1.1) | met |
| Sign-off | SIGNOFF PASS | 1.0 and 1.1: SIGNOFF PASS with their records; 1.2: SIGNOFF PASS with `--record`, then with `--release` (31 passed, record 21 of 21, goals 12 of 12) | met |

## Status

This is **release 1.2** (`doc/release-1.2.rst`). Releases 1.0 and 1.1 stay
signed off, and `make signoff` still rebuilds both with their records. 1.2 is
a new layout of the 1.1 RTL in the flow variant `rel12` (`flow/rel12/`): the
SRAM and register-file clocks come from earlier taps of the tree, the buffers
above the port registers' leaves are stepped until those registers sit near
the mean arrival, the scan chains are ordered on the clock leaves once the
tree exists and begin and end on flops at the mean, and hold repair uses the
kit's delay cells and pads only the ends under its margin, with margins from
the trials (plan document, Layout of release 1.2; the hold recovery run
record). Hold repair cells fell from 9,451 to 1,292, the cell area from
14,996 to 14,171 um2, setup slack rose from +23.3 to +26.1 ps, and the port
registers lie within 9.5 ps of the mean (1.1: 16.3 ps).

* `make rel12-signoff` at commit d504fd2 (32 minutes) rebuilt the 1.2 layout
  and its views and ran the whole sign-off run and every own check with its
  bad case (the 1.2 clock check, chain table, hold-cell count, model check,
  scan shift, reset run, floorplan, SLVT, sensor drop, M7 tracks,
  utilization, shared clock check): all own checks passed, and sign-off
  passed 29 checks and every goal, and failed only where it had to: the
  committed timing models were still trial 5's (`rebuilt`), and the pending
  row of the port skew had nothing under it (`goals`). Commit 5d43e50 takes
  the new views and empties `signoff/pending`. Excerpts are in
  `runs/signoff/release-1.2_d504fd2.txt`.
* `signoff run signoff/ackee_dir-rel12.toml --record` on that layout with the
  views of 5d43e50 gave **SIGNOFF PASS** (30 passed; 19 figures written to
  `runs/signoff.csv`, commit 3450b79), and then `signoff run
  signoff/ackee_dir-rel12.toml --release` gave **SIGNOFF PASS** (31 passed,
  record 21 of 21, goals 12 of 12; 25 minutes). Both are in the same excerpt
  file.
* CI (`make test`) passed on fresh clones of commit 3450b79 and of commit
  96a3a1d (the make fix) with an empty HOME, in 13 and 10 minutes.
* `make rel12-signoff` alone from a fresh clone of commit 470595b with an
  empty HOME (33 minutes) rebuilt the 1.2 layout with views equal to the
  committed ones (`rebuilt` passed), record 21 of 21, goals 12 of 12 and 30
  checks passed, and every own check passed on the 1.2 layout. The `frozen`
  check could not run, since 1.1's final DEF had not been built, and the bad
  cases of four own checks lacked 1.0's placement and 1.1's parasitics:
  `make signoff` builds those first, `make rel12-signoff` alone did not. It
  now builds them (`make rel12-references`, commits c8dd940 and 96a3a1d). In
  the same clone, after `make rel12-references`, the four bad cases were
  rejected as they must be and `signoff run ... --only frozen` passed (4 of
  4). The whole target was not run again from a fresh clone.
* `make signoff` from a fresh clone was last run on commit 1bebe0c (86
  minutes; 1.0 and 1.1 SIGNOFF PASS with records 21 of 21). The commits since
  change only the 1.2 variant (`flow/rel12/`), the 1.2 views, records and
  documents, so 1.0's and 1.1's builds are as they were; it was not run again
  from a fresh clone this time.

What is closed: the recovery plan and its review (DR-29 to DR-35, three of
them serious, fixed in the plan and the variant), DR-36 (the port registers,
found by sign-off's goals), the 1.2 flow variant and its trials, the 1.2
configuration and every goal, the 1.2 clock check, chain table, hold-cell
count and model check with their bad cases, the views and integration notes
of 1.2, and everything that 1.0 and 1.1 closed.

What is open or not judged:

* Hold inside the block at FF is +2.4 ps (1.1: +8.7 ps), on an input path
  from `dev_req_hdr[24]`. The layout flow read it at +5.2 ps or better; the
  likely cause is that the flow's reference register for the port budgets
  arrives 3.0 ps after sign-off's at FF (run record, Port skew). Choosing it
  on the extracted layout in the ECO stage is not done.
* The timing models read 4.6 to 19.6 ps pessimistic against flat timing,
  and through the FF model the `dev` and `rsp` inputs read -1.8 and -0.7 ps
  of hold where flat timing reads +6.0 and +8.2 ps. They carry one pair of
  clock tree arcs at the registers' mean and no scan input hold, and the
  model check compares the worst figure of each port group only. The 1.1
  views' latest output arrival of seven `snp*_msg` bits, which share a
  buffer with a `scan_out` port, reads about 300 ps late (pessimistic; found
  by the model check, not mended, since 1.1's views are released).
* The SRAMs are the kit's stand-ins with a typical view only, and their power
  and the sensor's are budgets, so timing through them, power and IR drop are
  estimates.
* Sign-off's antenna check has nothing to judge in this kit.
* The scan shift and reset runs are zero-delay, and the scan netlist is
  simulated with RVT models for every flavour.
* Items of 1.1 that stand: the rerouted-nets allowance of the ECO, the bench's
  view of `ERR_CLEAR` through the counters, and the times of that section at
  the clock ratio of service.
* No locked file was found to misstate the requirements.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification of the design: pipeline, units, memories, clocks |
| `doc/interface.rst` | everything seen at the ports and registers |
| `doc/integration.rst` | for the top level: pins and budgets, clocks, resets, scan chains, supply, reserved M7 tracks, the sensor, the estimates and the hand-off views |
| `doc/release-1.0.rst` | what release 1.0 contains, its figures and its known limits |
| `doc/release-1.1.rst` | what release 1.1 changed, the ECO and its figures |
| `doc/release-1.2.rst` | what release 1.2 changed, before and after, and what is open |
| `flow/rel12/` | the flow variant of release 1.2, its make targets and own checks |
| `eco/` | the RTL and bench patches of release 1.1, the ECO script and its make targets |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `model/README.rst` | the protocol models, their sizes and findings |
| `tb/README.rst` | the testbench runs and what they check |
| `views/README.rst` | the sensor's LEF and Liberty, the SRAM models, and the slice's own abstract and timing models |
| `runs/` | the table of layout runs and a record of each one that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |

## Running it

`make test` is the test command, and what CI runs (`.ci/run` installs its
packages and calls it; 10 minutes from a fresh clone of commit 96a3a1d with an empty HOME, with the 1.2 placed design at -40.1 ps worst setup slack before the tree). It runs the sign-off command's lock, design,
bench, coverage and mutant checks for release 1.0 and again for the patched
copy of 1.1 (`make eco-function`), the four-state reset run and its bad case,
the 1.2 flow from the synthesis of the 1.1 RTL through global placement
(`make rel12-ci`) with the equivalence proof of the placed netlist against
that RTL, the early sign-off run of the 1.2 configuration and the floorplan
check, 1.0's placement for the chain table's bad case, and every own check
on its bad case.

`make handoff` writes the views for the top level from the routed layout of
1.0 to `build/handoff` and from the ECO's layout to `build/handoff-eco1`: GDS, abstract, timing models at SS, TT and FF, netlists,
parasitics, constraints with numbers and a manifest (about a minute on 4
threads after the flow, Integration notes, Hand-off views). The abstract and
the timing models are also committed in `views/ackee_dir/` and
`views/ackee_dir-eco1/`, and `make handoff-update` and `make
eco-handoff-update` copy new ones there. `make rel12-handoff-views` writes
those of 1.2 to `build/handoff-rel12`, with its timing models' clock tree arcs
at the registers' mean (`views/ackee_dir-rel12/`, `make rel12-handoff-update`).

`make model-check` (and `make eco-model-check` for the ECO) times the layout
at every port group flat and through the timing model of each corner, which
sits in a wrapper netlist with ideal clocks at the clock arrival that the
budgets count from. It compares input setup slack and the latest output
arrival at SS, and input hold slack and the earliest output arrival at TT and
FF, and fails where a model reads more than 10 ps better than flat timing.
The scan ports are timed in shift mode, except their hold at the inputs,
which the functional views don't carry. The table is written to
`build/model_check/model_check.txt` (37 s on 4 threads for the ECO's views).
`make model-check-selftest` must fail the SS model given as the FF one.

`make signoff` builds the layout of 1.0 from the RTL to GDS (about 2 minutes
on 8 threads, the post-route ECO stage included) and the hand-off views, runs
the whole sign-off, which compares the committed views with the built ones,
then the project's own checks, the timing excerpt and the two sensor reports.
It then does the same for the ECO of 1.1 (`make eco-signoff`) and for the new
layout of 1.2 (`make rel12-signoff`: `make rel12-layout`, the views, the
whole run of `signoff/ackee_dir-rel12.toml` and `make rel12-own-checks`), and
fails if any part failed. `signoff run signoff/NAME.toml --release` applies the
release bars. The own checks of 1.2 are those below on its layout, the 1.2
clock check (`make rel12-check-clocks`: the mean insertion at SS, TT and FF
within 10 ps of 1.1's, and the macro clock offsets within their targets), the
floorplan check held to the chain table of 1.2, the count of hold repair
cells (`make check-hold-cells`, at most 4,000, from the stage logs) and the
model check, each with its bad case.
The own checks:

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

`make hold-classes` sorts the hold-repair buffers of a final netlist by the
sequential pins that each chain of them delays (scan links, SRAM write data,
macro data and address, flop D pins and the rest) and gives their cells and
area per class and per master. It reads release 1.0's netlist in the build
folder unless `HOLD_NETLIST` names another, writes
`build/reports/hold-classes.txt` (or `HOLD_REPORT`) and states its counting
rules at the end. A netlist without hold cells stops it with exit status 2,
which `make hold-classes-selftest` shows on `tests/cases/hold_classes_none.v`.

The project needs the installed `signoff` command, which is its sign-off,
Verilator, OpenROAD with the OpenROAD flow scripts (`$FLOW_HOME`) and the
ASAP7 kit, OpenSTA (`sta`) for the sensor timing report, rumur for the
models, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Build outputs go to `build/`.

