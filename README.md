# Ackee-DIR tracker slice

Ackee-DIR is one of the four tracker slices of a four-headed CXL 3 Type 3
memory expander. It records which lines a host holds with ownership, so that
reads from the device's own agents go straight to DRAM when no host owns the
line and wait behind a back-invalidate snoop (BISnpInv) when one does. Host
requests arrive decoded, one 96-bit header a cycle, and leave toward the DRAM
scheduler tagged with the lookup result. Sixteen tracker banks, each a 256x128
SRAM, hold four ways a set, and an overflowing set recalls its victim from the
owning head through one of four snoop queues (32x46 SRAMs). The slice is built
in ASAP7 at 1.0 GHz as one flat level, with the analog team's thermal sensor
as a black box on the south edge.

![Routed slice](doc/ackee_dir.png)

The routed layout of release 1.2 (commit d504fd2, `make rel12-picture`), with
cells coloured by unit, clock buffers in black, the pins as ticks along the
edges and the sensor's 5 um halo dashed.

## Releases

| Release | Content | Sign-off | Notes |
|---|---|---|---|
| 1.0 | the slice from RTL to GDS | SIGNOFF PASS, whole run of commit 0b1649c | `doc/release-1.0.rst` |
| 1.1 | a clear of the error counters from the register port (`CTRL.ERR_CLEAR`), made as an ECO on the routed layout of 1.0 | SIGNOFF PASS, whole run of commit 956f860 | `doc/release-1.1.rst` |
| 1.2 | a new layout of the 1.1 function that drops in for 1.1 and gives back most of the cells and area that hold repair took in 1.0 | SIGNOFF PASS on the layout of commit d504fd2, with `--record` (commit 3450b79) and then `--release` | `doc/release-1.2.rst` |

## Targets

The figures are those of release 1.2, from `make rel12-signoff` at commit
d504fd2 (the whole sign-off run of `signoff/ackee_dir-rel12.toml` and the own
checks) unless a row names another run. Excerpts are in `runs/signoff/` and the
figures in `runs/signoff.csv`. Setup is timed at SS (0.63 V, 100 C) and hold at
SS, TT and FF, with extracted parasitics, 5% OCV, 10% on the typical-only SRAMs
and the specification's uncertainty. Every figure that involves the SRAMs or
their power is an estimate.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 1.0 GHz at SS | worst setup slack +26.1 ps (func, SS; 1.1: +23.3 ps, goal at least that) | met |
| Hold | met at every corner | worst +2.4 ps (func, FF, input `dev_req_hdr[24]`; 1.1: +8.7 ps) | met, thin (open below) |
| Host and device-read acceptance (sustained workload), latency from host request to DRAM side | at least 99% each; at most 8 cycles | 99.4% (`bench_host_rate_pct`) and 99.2% (`bench_dev_rate_pct`); 7 cycles (`bench_latency_cycles`) | met |
| Cells | about 50,000, nearest at some `RECALL_DEPTH` 8 to 24 | 82,665 synthesized at depth 8 (RTL of 1.1); 93,918 placed in 1.2 (goal at most 98,500; 1.1: 102,896) | depth set to 8 |
| Hold repair cells, every stage | at most 4,000 (1.2 goal) | 1,292 (1,207 at the tree stage, 82 at global route, 3 in the ECO stage; 1.0: 9,451), 87.3 um2 | met |
| Cell area | at most 14,600 um2 (1.2 goal) | 14,171 um2 (1.1: 14,996) | met |
| Outline | 2:1, from 52% starting utilization, frozen with the RTL | die 186.401 x 372.802 um (69,490.7 um2), and 1.1's ports, pins, pin order and outline kept (frozen check) | met |
| Static IR drop, and at the sensor's pins | at most 3% a rail; at most 1% (6.3 mV at SS) at the sensor | 1.74% (11.0 mV) on VDD, 2.04% (12.9 mV) on VSS; at the sensor 0.87 mV on VDD, 0.71 mV on VSS at the worst of the 12 M5 pin shapes (own check and `runs/sensor-ir-rel12.txt`) | met |
| Sensor interface timing | met | read path +5,417 ps setup at SS; `sel` hold +36.6 ps at FF (1.1: +72.2 ps); every pin at SS, TT and FF in `runs/sensor-timing-rel12.txt` | met |
| Clock trees | skew bounded; mean insertion within 10 ps of 1.1 | `clk` skew 48.5 ps over the registers (own check, bar 80); mean insertion 323.5, 232.2 and 181.1 ps at SS, TT and FF (1.1: 327.9, 236.2, 184.0); sign-off's clock latency 327.2 ps (goal 317.9 to 337.9) and skew 37.0 ps | met |
| Macro clock offset | 1.2 clock check | SRAM and register-file clocks 65.5, 43.8 and 31.4 ps before the registers' mean at SS, TT and FF, within the 1.2 clock check's targets | met |
| Port register offset from the mean | at most 16.3 ps (1.2 goal, 1.1's figure) | 9.5 ps (func, SS); 7.5 at TT, 8.8 at FF, at most 8.4 in shift mode | met |
| SLVT share | at most 35% of cells | 4.1% by count, 2.5% by area | met |
| Reserved M7 tracks | one in three, no shape | 971 tracks, 0 shapes on them in the routed DEF and in the abstract | met |
| Power at SS, workload window | at most 151.872 mW (1.2 goal) | 150.74 mW, of which 120.5 mW macro budgets and Liberty power | met |
| Routing, DRC, LVS | clean | 0 router violations; 0 judged DRC markers (73,410 markers in 15 rules that stock blocks also break are not judged; the deck ran on 145 of 722 windows); LVS by tracing the GDS's metal to the cells' pins, since the kit has no LVS deck | met |
| Antenna | clean | sign-off's check is not applicable, since the kit has no antenna rules | not judged by sign-off |
| Equivalence (layout to synthesis and to RTL) | proved | the 1.2 layout proved against its synthesis; the placed 1.2 netlist proved against the 1.1 RTL in CI (commits 3450b79 and 96a3a1d), scan held off | met |
| Hand-off views | equal to a fresh build; models not optimistic | the 1.2 abstract (1.1's, byte for byte) and SS, TT and FF models equal the rebuilt ones; the models read 4.6 to 19.6 ps pessimistic against flat timing (`make rel12-model-check`) | met |
| Scan | every chain shifts; 17 chains, balanced | 17 chains (16 of 1,123 to 1,124 flops on `clk`, 73 on `clk_reg`) pass the shift run on the 1.2 netlist and equal the committed chain table | met |
| Reset | no control output unknown after reset | 10 control outputs known for 600 cycles from an all-X start, RTL of 1.1 | met |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.85% and 99.34%; 30 of 30 and 20 of 20 (RTL of 1.1) | met |
| Sign-off | SIGNOFF PASS | 1.2: SIGNOFF PASS with `--record` (commit 3450b79), then with `--release` (31 passed, record 21 of 21, goals 12 of 12); 1.0 and 1.1: SIGNOFF PASS with their records (fresh clone of commit 1bebe0c) | met |

## Closed and open

Closed with the layout of commit d504fd2 and its record (commit 3450b79): the
recovery plan and its review (DR-29 to DR-35, three of them serious, fixed in
the plan and the variant), DR-36 (the port registers, found by sign-off's
goals), the 1.2 flow variant, configuration, goals, views and integration
notes, and the 1.2 clock check, chain table, hold-cell count and model check
with their bad cases. What 1.0 and 1.1 closed stays closed.

Open or not judged (release notes of 1.2, Open):

* Hold at FF is +2.4 ps on the input path from `dev_req_hdr[24]` (1.1: +8.7
  ps). The likely cause, the flow's reference register for the port budgets,
  is not mended.
* Through the FF timing model the `dev` and `rsp` inputs read -1.8 and -0.7 ps
  of hold, where flat timing reads +6.0 and +8.2 ps.
* Timing through the SRAMs, power and IR drop are estimates, the kit has no
  antenna rules, the scan shift and reset runs are zero-delay, and the known
  limits of 1.0 and 1.1 stand.

## Building

`make test` is the test command and what CI runs, and `doc/flow.rst` describes
every build and check target and what the build needs. The project needs the
installed `signoff` command, which is its sign-off. The synthesis, layout, simulation and
equivalence tools are named in `tools/README.rst`, with their versions and the
steps they run. The slice plan, the interface specification, the integration
notes and the review findings are in `doc/`, and the layout runs in `runs/`.
