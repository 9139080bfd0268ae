# Ackee-DIR tracker slice

Ackee-DIR is one of the four tracker slices of a four-headed CXL 3 Type 3
memory expander. It records which lines a host holds with ownership, so that
reads from the device's own agents go straight to DRAM when no host owns the
line and wait behind a back-invalidate snoop (BISnpInv) when one does. Host
requests arrive decoded, one 96-bit header a cycle, and leave toward the DRAM
scheduler tagged with the lookup result. Sixteen tracker banks, each a 256x128
SRAM, hold four ways a set, and an overflowing set recalls its victim from the
owning head through one of four snoop queues (32x46 SRAMs). The slice is built
in ASAP7 as one flat level, with the analog team's thermal sensor as a black
box on the south edge: at 1.0 GHz in releases 1.0 to 1.2, and at 1.2 GHz in
release 1.3.

![Routed slice](doc/ackee_dir.png)

The routed layout of release 1.3 (commit 5d3311c, `make rel13-picture`), with
cells coloured by unit, clock buffers in black, the pins as ticks along the
edges and the sensor's 5 um halo dashed.

## Releases

| Release | Content | Sign-off | Notes |
|---|---|---|---|
| 1.0 | the slice from RTL to GDS | SIGNOFF PASS, whole run of commit 0b1649c | `doc/release-1.0.rst` |
| 1.1 | a clear of the error counters from the register port (`CTRL.ERR_CLEAR`), made as an ECO on the routed layout of 1.0 | SIGNOFF PASS, whole run of commit 956f860 | `doc/release-1.1.rst` |
| 1.2 | a new layout of the 1.1 function that drops in for 1.1 and gives back most of the cells and area that hold repair took in 1.0 | SIGNOFF PASS on the layout of commit d504fd2, with `--record` and `--release` | `doc/release-1.2.rst` |
| 1.3 | the 1.2 GHz speed grade of 1.2: the 1.1 RTL closed at 832 ps, a drop-in for 1.2 | SIGNOFF OPEN on the layout of commit 5d3311c (record in 5f6ea4b): every check and goal passed but one, the bench's device-read rate (98.83%, goal 99%), which stays open | `doc/release-1.3.rst` |
| 1.4 (candidate) | the successor of 1.3: a change at stage 2 and a 10-entry device hold, so both paths complete at least 99.5% of cycles on average and 99.0% in every window at 1.2 GHz | not released: the throughput check, bench and coverage pass, and the mutant check passes its score with two survivors that still need tests, the layout meets the clock but misses its area, power and clock-insertion goals, which stand in `signoff/pending` | `doc/release-1.4.rst` |

## Targets of release 1.3

From the whole sign-off run of `signoff/ackee_dir-rel13.toml` with `--record`
on the layout of commit 5d3311c (views in 8a59309, rows in commit
5f6ea4b) and the 1.3 own checks on it. Excerpts are in
`runs/signoff/release-1.3_5d3311c.txt` and
`runs/signoff/timing_rel13_5d3311c.txt`. Setup is timed at SS (0.63 V, 100 C) and hold at SS, TT and
FF, with extracted parasitics, 5% OCV, 10% on the typical-only SRAMs and the
specification's uncertainty. Every figure that involves the SRAMs or their
power is an estimate. The figures of 1.0 to 1.2 are in their release notes.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 1.2 GHz (832 ps) at SS | worst setup slack +2.2 ps (func, SS) | met |
| Hold | met at every corner | worst +5.1 ps (FF); the flow's ECO stage reads it within 0.1 ps (own check) | met |
| Host and device-read acceptance (sustained workload), latency | at least 99% each; at most 8 cycles | 99.23% host, **98.83% device reads**; 7 cycles | device rate open (below) |
| Cells | about 50,000 | 81,245 synthesized (RTL of 1.1, depth 8); 93,438 placed (goal at most 102,896) | met |
| Hold repair cells, every stage | at most 4,000 | 1,316 (1,169 tree, 140 global route, 7 ECO) | met |
| Cell area | at most 14,996 um2 (1.3 goal) | 14,265 um2 | met |
| Outline | 2:1, frozen with the RTL | 186.401 x 372.802 um, and 1.2's ports, pins, pin order and outline kept (frozen check) | met |
| Static IR drop, and at the sensor's pins | at most 3% a rail; at most 1% at the sensor | 1.99% (12.5 mV) on VDD, 1.82% (11.5 mV) on VSS; at the sensor 0.87 mV on VDD, 0.71 mV on VSS (own check, `runs/sensor-ir-rel13.txt`); sensor read setup +5,298 ps at SS, `sel` hold +23.0 ps at FF (`runs/sensor-timing-rel13.txt`) | met |
| Clock trees | mean insertion within 10 ps of 1.2; latency 317.2 to 337.2 ps | mean 320.5, 227.7 and 176.1 ps at SS, TT and FF (1.2: 323.5, 232.2, 181.1); sign-off latency 324.5 ps, skew 49.1 ps, slew 38.8 ps at TT | met |
| Macro clock offset | 1.3 clock check | SRAM and register-file clocks 62.3, 39.0 and 26.0 ps before the registers' mean at SS, TT and FF (targets 60.5, 37.9 and 25.2) | met |
| Port register offset from the mean | at most 16.3 ps | 13.4 ps (func, FF; 10.5 at SS, 7.4 at TT) | met |
| SLVT share | at most 35% of cells | 6.0% by count, 4.3% by area | met |
| Reserved M7 tracks | one in three, no shape | 971 tracks, 0 shapes on them in the routed DEF and in the abstract | met |
| Power at SS, workload window | at most 170.2 mW (1.3 goal: 1.2's energy a cycle) | 169.59 mW | met |
| Routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS passed (sign-off) | met |
| Equivalence | proved | layout to synthesis and to the 1.1 RTL in sign-off; the placed 1.3 netlist against the 1.1 RTL in CI | met |
| Hand-off views | equal to a fresh build; no model reads a violation that flat timing meets | abstract equal to 1.2's; models 4.3 ps pessimistic to 2.4 ps optimistic against flat timing | met |
| Scan | 17 chains shift, balanced | 17 chains (1,123 to 1,124 flops on `clk`, 73 on `clk_reg`) shift and equal the chain table | met |
| Reset, coverage, mutants | as 1.1 | reset run passed; coverage and mutants passed (mutant 26 survives at 1.2 GHz) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: every check passed but the device-read goal above, which stands in `signoff/pending` | open |

## Closed and open

Release 1.3 remains SIGNOFF OPEN on the device-read draw, and 1.4 is its
successor. For 1.4 (release notes of 1.4, commits f9cc262 to 1cf424f):
closed are the count of lost stage-1 slots by cause (`make slot-count`), the
plan and its review (DR-45 to DR-58), the RTL and bench patches, the
throughput check in CI (24 seeds at 832 ps: host completions 99.73% on
average and 99.57% in the lowest window, device 99.64% and 99.23%; 1.1
fails it), the flow variant `rel14` with the fixed threshold-voltage
recovery and the ECO stage's reroute, and layouts that meet 832 ps at
sign-off's slack group. Open are the 1.4 cell area (15,599 um2 against
14,996), power (about 172 mW against 170.2) and mean clock insertion (10.9
ps over 1.2's at SS against 5), after three attempts each, so there is no
1.4 release; no whole sign-off run and no `make signoff` of five releases
were made, and the pipeline model is not brought to 1.4.


Closed: the 1.3 plan and its review (DR-37 to DR-44, three serious, fixed in
the plan and the flow), the 1.3 flow variant (synthesis for 832 ps, the RVT
tree at a 55 ps slew with a root buffer, threshold-voltage recovery, the ECO
stage extracting as sign-off does and moving the port registers' clock leaves
on the extracted layout), its configuration, goals, views, chain table,
integration notes and release notes, and the 1.3 own checks with their bad
cases (layout of commit 5d3311c, views in 8a59309). The port skew of 1.3,
open at 19.0 ps on the layout of commit 7271d85, is 13.4 ps now (cause and
fix in the speed-grade run record, Port skew). The hold gap between the flow
and sign-off of 1.2 (cause: the layout tool's extraction) and the models'
pessimism of 1.2 (cause: arcs without derates) are found and fixed for 1.3;
1.2's views stay as released. Make redoes a step when its sources' content
changes, not their dates (commit 3582a21). What 1.0 to 1.2 closed stays
closed.

Open (release notes of 1.3, Open):

* The bench's device-read rate at 1.2 GHz is 98.83% against 99%, a draw of
  the frozen bench's random traffic (the same RTL reads 98.27% to 99.40% over
  five seeds at 1.0 GHz). So release 1.3 is not signed off (SIGNOFF OPEN),
  and `--release` was not run.
* `make signoff` for the four releases was not run as one target at this
  state; it ran in parts from fresh clones with an empty HOME. Clone of
  821b569: 1.0 and 1.2 SIGNOFF PASS with every own check; 1.1's whole run
  there was ended by the machine running out of memory (other runs beside
  it), and `make eco-signoff` in the same clone then gave SIGNOFF PASS with
  every own check. Clone of 7b3b692: `make rel13-signoff` passed its views
  and own checks, and the whole run gave SIGNOFF OPEN (30 passed, record 21
  of 21, only the device-read goal open) in 77 minutes; its 1.0, 1.1 and 1.2
  DEFs equal those of the 821b569 clone byte for byte.
* Timing through the SRAMs, power and IR drop are estimates, the kit has no
  antenna rules, the scan shift and reset runs are zero-delay, and the known
  limits of 1.0 to 1.2 stand.

## Building

`make test` is the test command and what CI runs, and `doc/flow.rst` describes
every build and check target and what the build needs. The project needs the
installed `signoff` command, which is its sign-off. The synthesis, layout,
simulation and equivalence tools are named in `tools/README.rst`, with their
versions and the steps they run. The slice plan, the interface specification,
the integration notes and the review findings are in `doc/`, and the layout
runs in `runs/`.
