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
releases 1.3 and 1.5. Release 1.5 is the 1.1 function with six repairs, laid
out again as a drop-in for 1.3.

![Routed slice](doc/ackee_dir.png)

The routed layout of release 1.5 (commit fe7806a, `make rel15-picture`), with
cells coloured by unit, clock buffers in black, the pins as ticks along the
edges and the sensor's 5 um halo dashed.

## Releases

| Release | Content | Sign-off | Notes |
|---|---|---|---|
| 1.0 | the slice from RTL to GDS | SIGNOFF PASS, whole run of commit 0b1649c | `doc/release-1.0.rst` |
| 1.1 | a clear of the error counters from the register port (`CTRL.ERR_CLEAR`), made as an ECO on the routed layout of 1.0 | SIGNOFF PASS, whole run of commit 956f860 | `doc/release-1.1.rst` |
| 1.2 | a new layout of the 1.1 function that drops in for 1.1 and gives back most of the cells and area that hold repair took in 1.0 | SIGNOFF PASS on the layout of commit d504fd2, with `--record` and `--release` | `doc/release-1.2.rst` |
| 1.3 | the 1.2 GHz speed grade of 1.2: the 1.1 RTL closed at 832 ps, a drop-in for 1.2 | SIGNOFF OPEN on the layout of commit 5d3311c (record in 5f6ea4b): every check and goal passed but one, the bench's device-read rate (98.83%, goal 99%), which stays open | `doc/release-1.3.rst` |
| 1.4 (candidate) | the successor of 1.3: a change at stage 2 and a 10-entry device hold, so both paths complete at least 99.5% of cycles on average and 99.0% in every window at 1.2 GHz; its sources now carry the 1.5 repairs | not released: the throughput check and bench pass with the repairs; its layout, of the candidate before them, meets the clock but misses its area, power and clock-insertion goals, which stand in `signoff/pending` | `doc/release-1.4.rst` |
| 1.5 | the 1.1 function with six repairs (a recall hang, the slice number across a register-block reset, two starvations, a bank rate and a replay order), laid out at 1.2 GHz as a drop-in for 1.3 | SIGNOFF PASS on the layout of commit fe7806a, with `--record` (rows in 36d5361) and `--release` | `doc/release-1.5.rst` |

## Targets of release 1.5

From the whole sign-off run of `signoff/ackee_dir-rel15.toml` with `--record`
on the layout of commit fe7806a (views of the same commit, rows in commit
36d5361), the run with `--release` after it, and the 1.5 own checks on the
layout. Excerpts are in
`runs/signoff/release-1.5_fe7806a.txt`. Setup is timed at SS (0.63 V, 100 C)
and hold at SS, TT and FF, with extracted parasitics, 5% OCV, 10% on the
typical-only SRAMs and the specification's uncertainty. Every figure that
involves the SRAMs or their power is an estimate. The figures of 1.0 to 1.3
are in their release notes.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 1.2 GHz (832 ps) at SS | worst setup slack +20.0 ps (func, SS) | met |
| Hold | met at every corner | worst +5.9 ps (FF) | met |
| Host and device-read acceptance (sustained workload), latency | at least 99% each; at most 8 cycles | 99.50% host, 99.13% device reads; 7 cycles | met |
| Repair cases | fail on 1.1, pass on 1.5 | the six faults' cases, `release_rate` and `reset_reg` fail on 1.1 and pass on 1.5 (bench 16 of 16) | met |
| Cells | about 50,000 | 83,738 synthesized; 98,171 placed (goal at most 102,896) | met |
| Cell area | at most 14,996 um2 (1.3 goal) | 14,627 um2 | met |
| Outline | 2:1, frozen with the RTL | 186.401 x 372.802 um, and 1.3's ports, pins, pin order and outline kept (frozen check) | met |
| Static IR drop, and at the sensor's pins | at most 3% a rail; at most 1% at the sensor | 2.76% (17.4 mV); at the sensor 0.87 mV on VDD, 0.71 mV on VSS (own check) | met |
| SLVT share, reserved M7 tracks | at most 35% of cells; one in three, no shape | 14.2% by count; 971 tracks, 0 shapes on them | met |
| Scan | 17 chains shift, balanced | 17 chains (1,129 to 1,130 flops on `clk`, 75 on `clk_reg`) shift and equal the chain table | met |
| Hold repair cells, every stage | at most 4,000 | 1,810 | met |
| Clock latency | 322.2 to 332.2 ps (within 5 ps of 1.2's) | 327.8 ps; mean insertion +0.9, -0.8 and -2.2 ps from 1.2's at SS, TT and FF | met |
| Macro clock band | 1.2 clock check | 23, 23 and 19 of 24 SRAM and register-file clock pins in the band at SS, TT and FF; bank 5 is 1.9 ps early of it at SS | **open** |
| Port register offset from the mean | at most 16.3 ps | 9.1 ps | met |
| Power at SS, workload window | at most 170.2 mW (1.2's energy a cycle) | 168.51 mW | met |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS passed (sign-off) | met |
| Hand-off views | equal to a fresh build; no model reads a violation that flat timing meets | abstract equal to 1.3's; the timing models pass the model check at SS, TT and FF | met |
| Equivalence, crossings | proved, clean | layout to synthesis and to the 1.5 RTL; the new configuration bit is covered by the qualified crossing | met |
| Reset, coverage, mutants | as 1.1 | four-state reset run passed; coverage passed; mutant check passed, with mutants 7 and 30 surviving without a test | met, with open survivors |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, whole run with `--record` and again with `--release` | met |

## Closed and open

Release 1.5 (release notes of 1.5; commits 92367fb to 6b58f46, with the notes
that follow): closed are the six repairs with their bench cases, each seen to
fail on the 1.1 RTL and to pass on 1.5, among them the release by another
head that held its bank two cycles (`release_rate`), the specification's rules
for them and its bounds while device reads stream into one bank and for an
allocation held for want of an offered entry, the plan section and its review
(DR-59 to DR-67), the hold of an empty bank's issue that brings the power
under its goal, the flow variant `rel15`, the layout and its views, and the
whole sign-off runs with `--record` and `--release`, both SIGNOFF PASS. The
bench's device-read rate, open on 1.3 at 98.83%, reads 99.13% on 1.5, a draw
of the bench's seed (24 seeds average 99.06%, release notes of 1.5). Open are
the macro band of the 1.5 clock check (an own check, with its row in
`signoff/pending`), the bound of the host release that the review asked for
(DR-63, a probe did not reproduce a starvation), two surviving mutants without
a test, and the pipeline model, which is not brought to the repairs. `make
signoff` of all releases was not run as one target; the 1.5 whole runs and own
checks ran as `make rel15-signoff`'s parts, with 1.3's layout, built earlier
by the same committed flow, as the frozen reference.

The 1.4 candidate's sources carry the same repairs, and its bench (16 of 16)
and throughput check pass with them; its layout is of the candidate before
the repairs, and its area, power and clock-insertion goals stay open.

Release 1.3 remains SIGNOFF OPEN on the device-read draw (release notes of
1.3). What 1.0 to 1.3 closed stays closed, and their open items are in their
release notes.

## Building

`make test` is the test command and what CI runs, and `doc/flow.rst` describes
every build and check target and what the build needs. The project needs the
installed `signoff` command, which is its sign-off. The synthesis, layout,
simulation and equivalence tools are named in `tools/README.rst`, with their
versions and the steps they run. The slice plan, the interface specification,
the integration notes and the review findings are in `doc/`, and the layout
runs in `runs/`.
