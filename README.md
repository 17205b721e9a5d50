# Daventry-RFE

Daventry-RFE is the tile-bounded reference fetch engine of an AV1 and HEVC
video decoder. It takes block requests with integer motion vectors, clamps
every reference footprint to its tile, replicates the tile's edge samples
where the footprint leaves it, and returns 24-sample rows of 10-bit samples
to the interpolation filter, one row per cycle from each of four lanes. It is
built in the ASAP7 kit for 1.1 GHz: a top level `rfe_top` with four hardened
lanes `rfe_lane`, 26 SRAMs in all.

![Final top level (top-27), cells coloured by unit: four lanes at the east with their own contents, edge-store banks, bounds SRAMs and the keep-out in the west column](doc/images/rfe_top_final.png)

**The design is not signed off.** The lane gives SIGNOFF PASS. The top,
rebuilt as top-27 (`runs/top_eleventh_route.rst`), misses setup at SS by
55.2 ps on 14 endpoints, and clock-pin slew at TT, port-register skew and
signal slew on 313 pins are open; hold, routing, DRC, LVS and drop pass.
Both revision B levels are open. Every open item is listed in
`signoff/pending` with its figure, and the table below gives the state of
each target.

## Targets and measured results

Lane figures are from the sign-off run of lane-11 (RTL of commit d55f37f,
lane-10's layout with the port-skew trim of `flow/port_skew.tcl`), repeated
on commit 74ba988 with the specification's outline goal (SIGNOFF PASS, 28
checks). Top figures are from top-27, built by `make rfe_top-gds` at commit
b0ce78b on 8d7a7f7's design and lane-11's layout with views written again.
Both runs are recorded in `runs/signoff.csv`, unless a row names another
run.

| target | specification | measured | where |
|---|---|---|---|
| lane setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | slack at least 0 at 909 ps | +15.9 ps | lane-11 sign-off |
| lane hold, FF, 5 ps uncertainty | slack at least 0 | +5.3 ps | lane-11 sign-off |
| lane DRC, LVS, routing, equiv, rtl, gatesim | clean | all pass, 0 router markers, 0 deck markers judged | lane-11 sign-off |
| lane signal slew | 100 ps | passes at every corner | lane-11 sign-off |
| lane clock-pin slew at TT | 60 ps | 58.7 ps | lane-11 sign-off |
| lane port-register skew at SS | 5% of the period, 45.45 ps | 40.1 ps (lane-10: 47.95 ps) | lane-11 sign-off, `runs/lane_port_skew.rst` |
| lane static drop | 1.0% of the supply | 0.67% | lane-11 sign-off |
| lane outline (goal) | die area at most 21,400 um2 | 20,344 um2 (184.68 x 110.16 um) | lane-11 sign-off on 74ba988 |
| lane power on the workload, TT | stated, no limit | 37.1 mW, 32.5 mW of it in the SRAMs | lane-11 sign-off |
| lane hold buffers | under 10% of cell area | 7.22% | `make check-hold-rfe_lane` on lane-11 |
| lane timing views against the lane's own timing | every arc within 1 ps (`doc/integration.rst`) | all 2,308 arcs within 0.001 ps at each corner (lane-11's first views: clock-to-output up to 14.5 ps late) | `make check-lane-abstract` on lane-11 |
| lane SLVT share | 35% of cells at most | 6.9% | `make check-slvt-rfe_lane` on lane-11 |
| lane scan chains | at most 1,600 flops, every flop on a chain, shift through each | 4 chains of 1,382 to 1,383, all 5,531 flops, shift passes | `make check-scan-rfe_lane` on lane-11 |
| top setup, SS, 27 ps uncertainty | slack at least 0 at 909 ps | -55.2 ps, 14 endpoints, TNS -0.17 ns (TT passes, +121.6 ps) | top-27 sign-off (top-26: -59.1 ps, 29 endpoints, TNS -0.40 ns) |
| top hold, FF | slack at least 0 | +4.1 ps | top-27 sign-off (top-26: -0.18 ps) |
| top DRC | clean | clean (0 deck markers judged) | top-27 sign-off |
| top routing and LVS | clean | 0 router markers, LVS clean | top-27 sign-off (top-26: 2 M6 shorts against lane 0's obstruction) |
| top equiv, rtl, gatesim | clean, proved or passing | all pass | top-27 sign-off |
| top signal slew | 100 ps | 313 pins over at SS, up to 284.7 ps | top-27 sign-off (top-26: 593, up to 598.4 ps) |
| top clock-pin slew at TT, port skew at SS | 60 ps, 45.45 ps | 71.6 ps (1 pin over), 68.1 ps (5 of 395 port registers over, behind the dispatcher's request gate) | top-27 sign-off (top-26: 165.0 ps on 29 pins, 49.7 ps) |
| top static drop, from the bumps | 2.0% of the supply | VDD 1.57%, VSS 1.51%, both pass | top-27 sign-off |
| top power on the workload, TT | stated, no limit | 194.3 mW, 184.8 mW of it in the lanes and SRAMs | top-27 sign-off |
| top hold buffers, SLVT share | under 10%, 35% at most | 4.30%, 7.4% | `make project-checks` on top-27 |
| top clock-tree slew, every corner and mode | the constraints' 100 ps | 180.9 ps at SS (the root buffer of the dispatcher's request subtree, moved away from its clock gate), 10 of 7,440 `clk` tree pins over; `lite_clk` within | `make project-checks` on top-27 (top-26: 234.7 ps) |
| top scan chains | at most 1,600 flops, shift through each | 3 `clk` chains of 1,595, 1,597 and 1,597 and one `lite_clk` chain of 100, with the lanes' 16; all 20 shift | `make project-checks` on top-27 |
| flat timing, SS and FF | slack at least 0 | setup -55.2 ps at SS (-24.0 ps across a lane boundary), hold -8.9 ps at FF on the top's own `axi_rid[1]` port path, -0.9 ps across a lane boundary; SI checks left out while `scan_en` holds every SE pin at 0 | `make project-checks` on top-27 (top-26: setup -59.1 ps, hold -7.6 ps across a lane boundary) |
| whole engine | 108,000 cells (plan) | 113,071 (the top's 21,647 and four lanes of 22,856) | top-27 sign-off |
| rows per 1,000 cycles (workload) | at least 3,257 | 753 at depth 6 (756 before the fill stage; 1,143 at depth 8 before it) | bench `test=workload`, `runs/size.rst` |
| hit latency | 12 cycles at most | 11 cycles | bench `test=latency` |
| edge-store latency | stated by the specification: 16 | 16 cycles | bench `test=latency` |
| lane size | 23,000 cells (plan) | 22,856 at depth 6 | `runs/size.rst` |
| top's own size | 16,000 cells (plan) | 20,132 | `runs/size.rst` |
| throughput model | 3,257 | 1,323 at depth 8, 1,591 at depth 16; at most 2,393 at depth 16 with three attempts combined | `doc/throughput.rst`, Attempts |
| bench | 12 runs, self-checking | all 12 pass | `make bench` |
| coverage | 90% of lines and branches | 100% of both, top and lane, one exclusion with its reason | CI, `make coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; the three survivors change nothing that the specification states | CI, `make bench-mutants`, `runs/mutants.rst` |
| Murphi models | no error | both pass, every planted fault found | `doc/models.rst` |
| four-state reset run | no unknown control output | passes | `tests/xprop/run.sh` |

The throughput goal is out of reach within the fixed memories and port.
The memory's 16 outstanding reads of 100 cycles bound the design's four
reads a block to about 2,213 rows per 1,000 cycles, below the port bound of
about 2,420 with P010 pictures. Three attempts in the model (packed
samples, prefetch along the decode order, edge fills at dispatch with whole
column blocks) reach at most 2,393 together at depth 16, against 3,494 that
the bench's measured ratio to the model asks for (`doc/throughput.rst`,
Attempts). The queue depth was set to 6 by the size plan, which costs a
third of the measured row rate.

Top-27 is the fifteenth routed top (`runs/top_eleventh_route.rst`). Against
top-26 it has the lane's views written before the lane is timed (they had
counted the outputs' 4 fF load twice), the tree's leaf clusters regrouped
by place and its early clock gates delayed to the mean register latency,
an M6 clearance round each lane, and closing rounds that keep the clock
tree's wires. Its setup misses are now led by lane 0's edge-store busy
flag into the register block's read-back, the clock-pin slew is down to
one pin, and the router leaves no marker; the port-register skew got
worse (68.1 ps), because the tree stage moved the root buffer of the
dispatcher's request subtree 44 um away from its clock gate, which the
flow no longer does (commit 56bb78f). The history of the routed tops is
in `runs/`.

A lane trial of the same flow (lane-12, `runs/top_eleventh_route.rst`)
brought every tree buffer's input under 75 ps at SS, as revision B asks
(lane-11: 96.9 ps), but moved a gated subtree's root away from its clock
gate, whose output then took 110.6 ps; the flow no longer moves such
buffers (commit 56bb78f), and the lane has not yet been built again with
it.

The recorded lane (lane-11) was built before the tree-stage and
global-route changes of this flow, so `make` from a clean clone now builds
a different lane, and the top on it; neither has been built so. Revision B
is recorded on lane-11 (SIGNOFF OPEN, 29 pins over 75 ps) and on top-26
(SIGNOFF OPEN, 23 checks, `runs/revb.rst`). Its ECO now runs two rounds,
the second on the first round's extraction, and keeps the wires of every
clock net that it leaves alone (commit 56409b2); no revision B layout has
been built with that change.

## RTL freeze

The RTL was frozen at commit d55f37f. Ten changes have been made since,
each answering a sign-off or closing run and named with its reason in its
commit message and in `runs/rtl_changes.rst`. The lane's RTL is unchanged,
and the top is built from commit 8d7a7f7.

## Using the repository

The specification is in `doc/`: start with `doc/specification.rst` and
`doc/interface.rst`. You need the tools of the chip design machine:
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and rumur, and
the sign-off command `signoff`, which judges every level and which the
project requires. The project writes no check of its own that `signoff`
makes.

| command | what it does |
|---|---|
| `make test` | the CI checks: model tests, the four-state reset run, the bench with mutants and both levels' coverage through `signoff`, the lane through global placement and chain stitching with its floorplan check and early sign-off run, and the top's early sign-off run on a netlist synthesized against the placed lane's views |
| `make model` | the Murphi models and the throughput model (not in CI) |
| `make rfe_lane-place`, `make rfe_top-place` | synthesis, floorplan, placement and scan of a level |
| `make rfe_lane-signoff`, `make rfe_top-signoff` | a level to GDS (tree, routing, fill, the closing stage) and its whole sign-off run |
| `make signoff` | every level to GDS, both revisions, the sign-off command and the project's own checks |
| `make project-checks` | scan shift, SLVT share, hold buffers, clock-tree slew, flat timing, the revision B SDC check and the lane's timing views against its own timing (`check-lane-abstract`) |
| `make lane-pin-table`, `make lane-abstract-table` | the generated pin table and view comparison in `doc/integration.rst` |

Build results go to `build/`. Runs are recorded in `runs/`. `make signoff SIGNOFF_FLAGS=--record`
(or any sign-off target with it) also writes each run's figures to `runs/signoff.csv`.
