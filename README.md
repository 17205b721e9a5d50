# Daventry-RFE

Daventry-RFE is the tile-bounded reference fetch engine of an AV1 and HEVC
video decoder. It takes block requests with integer motion vectors, clamps
every reference footprint to its tile, replicates the tile's edge samples
where the footprint leaves it, and returns 24-sample rows of 10-bit samples
to the interpolation filter, one row per cycle from each of four lanes. It is
built in the ASAP7 kit for 1.1 GHz: a top level `rfe_top` with four hardened
lanes `rfe_lane`, 26 SRAMs in all.

![Final top level (top-35), cells coloured by unit: four lanes at the east with their own contents, edge-store banks, bounds SRAMs and the keep-out in the west column](doc/images/rfe_top_final.png)

**The design is not signed off, and the top of this commit has not been
built through sign-off.** The last top whose layout was finished is top-35,
built with the flow of commit 6a0f557 on lane-15 and the RTL of commit
8891247 (`runs/top_sixteenth_route.rst`). It gives SIGNOFF FAIL: setup is
missed at SS by 64.9 ps on 59 endpoints and hold at SS by 0.9 ps on one,
port-register skew by 76.8 ps, the clock-pin slew at TT by 20.5 ps on one
register, and 130 signal pins are over 100 ps at SS; its routing and LVS
are clean, and equiv, rtl, gatesim, drop and the levels check pass. The
top's rows in `signoff/pending` and its records in `runs/signoff.csv` are
top-35's, so they do not cover a build of this commit: `make signoff` from
an empty build folder at commit f214b9b, whose flow was top-35's, failed
as well on hold at TT (-6.8 ps from `axi_arready` into
`u_axi.record_valid`, in both modes) and at FF (-8.4 ps on 3 endpoints),
on the records (cell area 5,761 against 5,648 um2, setup -96.5 against
-64.9 ps), on LVS (4 shorts) and on routing (27 short markers on M6 and
15 on M7), which no pending row names. The flow has changed since then:
cells are mirrored in an OpenROAD session of their own, every closing and
revision B round is followed by a stage that routes again the nets that
its markers name and stops on a short that is left, the top's closing
rounds repair hold to 15 ps, and the last of them repairs hold again after
its setup repair. Of the two tops built with this flow, top-36 (on
lane-16) was stopped in its first closing round by a session's end
(`runs/top_seventeenth_route.rst`), and top-37 (on lane-17, from an empty
build folder) stopped at the start of its detailed route with DRT-0229 in
the router's guide processing, whose cause was not found
(`runs/clean_build.rst`): a build of this commit's top does not get past
its detailed route. The guide that stopped it was found, and the global
route stage now drops such guides (`flow/lift_crossings.tcl`); with that
mend, top-37's detailed route passed the guide processing and began
routing, but was not run to its end. Revision B of the
top was built on top-35 only; it gives SIGNOFF FAIL (setup -147.3 ps at
SS, 844 pins over its 75 ps slew limit).

The lane gives SIGNOFF PASS: lane-17, built by `make` from an empty build
folder with this commit's flow on the RTL of commit 8891247 (setup
+10.0 ps at SS, hold +5.5 ps at FF; `runs/clean_build.rst`). Revision B
of the lane on lane-17 gives SIGNOFF FAIL on one check, `frozen`: its
rounds moved 31 of revision A's 38,262 cells (0.08%), two of them beyond
the except list written from lane-15's revision B (29 cells); setup
+14.3 ps at SS and hold +8.3 ps at FF pass (`signoff/pending`).

## Targets and measured results

Lane figures are from the sign-off run of lane-17, which `make` built
from an empty build folder with this commit's flow on the RTL of commit
8891247 (`runs/clean_build.rst`); rows that name lane-15 or lane-14 are
from earlier builds of the same RTL (`runs/top_sixteenth_route.rst`,
`runs/top_fifteenth_route.rst`). Top figures are from top-35, built by
`make` on the same RTL and lane-15's layout with the flow of commit
6a0f557 (`runs/top_sixteenth_route.rst`), not with this commit's flow.
Both runs are recorded in `runs/signoff.csv`, unless a row names another
run.

| target | specification | measured | where |
|---|---|---|---|
| lane setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | slack at least 0 at 909 ps | +10.0 ps | lane-17 sign-off |
| lane hold, FF, 5 ps uncertainty | slack at least 0 | +5.5 ps | lane-17 sign-off |
| lane DRC, LVS, routing, equiv, rtl, gatesim | clean | all pass, 0 router markers against the LEF's rules, 0 deck markers judged | lane-17 sign-off |
| lane signal slew | 100 ps | passes at every corner | lane-17 sign-off |
| lane clock-pin slew at TT | 60 ps | 50.3 ps | lane-17 sign-off |
| lane clock tree at SS, every pin | 75 ps (revision B keeps revision A's tree) | 73.2 ps, none of 7,291 pins over | `make check-clock-slew-rfe_lane` on lane-15 (lane-14: 72.5 ps) |
| lane port-register skew at SS | 5% of the period, 45.45 ps | 40.3 ps | lane-17 sign-off |
| lane static drop | 1.0% of the supply | 0.67% | lane-17 sign-off |
| lane outline (goal) | die area at most 21,400 um2 | 20,344 um2 (184.68 x 110.16 um) | lane-17 sign-off |
| lane power on the workload, TT | stated, no limit | 37.0 mW | lane-17 sign-off (lane-14: 32.5 mW of it in the SRAMs) |
| lane hold buffers | under 10% of cell area | 7.26% | `make check-hold-rfe_lane` on lane-15 |
| lane timing views against the lane's own timing | every arc within 1 ps (`doc/integration.rst`) | every arc within 1 ps at each corner, both revisions | `make check-lane-abstract` on lane-15 |
| lane SLVT share | 35% of cells at most | 6.7% | `make check-slvt-rfe_lane` on lane-15 |
| lane scan chains | at most 1,600 flops, every flop on a chain, shift through each | 4 chains of 1,382 to 1,383, all 5,531 flops, shift passes | `make check-scan-rfe_lane` on lane-15 |
| top setup, SS, 27 ps uncertainty | slack at least 0 at 909 ps | -64.9 ps, 59 endpoints, TNS -0.716 ns, from `rst_n` into the lanes' row-gate reset register | top-35 sign-off (top-34: -104.6 ps) |
| top hold, FF (and SS) | slack at least 0 | FF passes; -0.9 ps at SS on one endpoint (`req_data[70]`) | top-35 sign-off (a build of commit f214b9b from an empty build folder: -8.4 ps at FF on 3 endpoints, -6.8 ps at TT) |
| top DRC | clean | clean (0 deck markers judged) | top-35 sign-off |
| top routing and LVS | clean | clean | top-35 sign-off (a build of commit f214b9b from an empty build folder: 27 short markers on M6 and 15 on M7, 4 LVS shorts) |
| top equiv, rtl, gatesim | clean, proved or passing | all pass | top-35 sign-off |
| top signal slew | 100 ps | 130 pins over at SS, up to 349.4 ps; 52 at TT, 34 at FF | top-35 sign-off (top-34: 109, up to 212.4 ps) |
| top clock-pin slew at TT, port skew at SS | 60 ps, 45.45 ps | 80.5 ps on one register; 122.2 ps, 9 of 398 port registers over | top-35 sign-off (top-34: 42.2 ps, 86.6 ps) |
| top static drop, from the bumps | 2.0% of the supply | VDD 1.57%, VSS 1.52%, both pass | top-35 sign-off |
| top power on the workload, TT | stated, no limit | 195.8 mW | top-35 sign-off |
| top hold buffers, SLVT share | under 10%, 35% at most | 7.29%, 6.9% | project checks on top-35 |
| top clock-tree slew, every corner and mode | the constraints' 100 ps | 349.4 ps at SS at `wire37636/A`, 25 of 7,599 `clk` tree pins over, on the register tree's branch up the west column and the register block's clock-gate leaves; `lite_clk` within (75.1 ps) | `make check-clock-slew-rfe_top` on top-35 (top-34: 139.7 ps on 4 pins) |
| top scan chains | at most 1,600 flops, shift through each | 3 `clk` chains of 1,598, 1,600 and 1,600 and one `lite_clk` chain of 100, with the lanes' 16; all 20 shift | `make check-scan-rfe_top` on top-35 |
| flat timing, SS and FF | slack at least 0 | setup -67.4 ps at SS from `rst_n` into the row-gate reset register (the top's own run: -64.9 ps), -30.9 ps across a lane boundary; hold -6.0 ps at SS and -11.3 ps at FF, from `row_ready[2]` into lane 2; SI checks left out while `scan_en` holds every SE pin at 0 | `make check-flat-timing` on top-35 and lane-15 (top-34: -132.2 and -9.5 ps) |
| whole engine | 108,000 cells (plan) | 113,086 (the top's 21,662 and four lanes of 22,856) | top-35 and lane-15 sign-off, size check |
| rows per 1,000 cycles (workload) | at least 3,257 | 719 at depth 6 over pictures 1 to 8; single pictures range from 646 to 801 | bench `test=workload`, seeds 1 to 8 (Throughput, Calibration against the bench) |
| hit latency | 12 cycles at most | 10 or 11 cycles, for footprints in one or two line columns | bench `test=latency` |
| edge-store latency | stated by the specification: 12 + n for n edge words | 12 + n cycles, 13 to 16 | bench `test=latency` |
| lane size | 23,000 cells (plan) | 22,856 at depth 6 | `runs/size.rst` |
| top's own size | 16,000 cells (plan) | 20,132 | `runs/size.rst` |
| throughput model | 3,257 | 1,323 at depth 8, 1,591 at depth 16; at most 2,393 at depth 16 with three attempts combined | `doc/throughput.rst`, Attempts |
| bench | 12 runs, self-checking | all 12 pass | `make bench` |
| coverage | 90% of lines and branches | 100% of both, top and lane, one exclusion with its reason | CI, `make coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 (3 set aside by the tool's rule), 18 of 20; the two control survivors (99 and 101) are analysed in `runs/mutants.rst` | CI, `make bench-mutants`, `runs/mutants.rst` |
| Murphi models | no error | both pass, every planted fault found | `doc/models.rst` |
| four-state reset run | no unknown control output | passes | `tests/xprop/run.sh` |

The throughput goal is out of reach within the fixed memories and port.
The memory's 16 outstanding reads of 100 cycles bound the design's four
reads a block to about 2,213 rows per 1,000 cycles, below the port bound of
about 2,420 with P010 pictures. Three attempts in the model (packed
samples, prefetch along the decode order, edge fills at dispatch with whole
column blocks) reach at most 2,393 together at depth 16, against 3,494 that
the bench's measured ratio to the model asks for (`doc/throughput.rst`,
Attempts). The queue depth was set to 6 by the size plan, which costs about
two fifths of the row rate that the bench measures at depth 8 (719 against
1,233 rows per 1,000 cycles over pictures 1 to 8).

The top's floorplan and flow (each top's run record is in `runs/`): every
other M7 track over the lanes is blocked, so that each net that crosses a
lane keeps a free track beside it (a non-default rule did the same on
top-32 but slowed the detailed router fourfold); the strips between lanes
0 and 1 and their edge-store banks are wider; the tree stage gives a lone
register far from its leaf buffer to a nearer leaf; `clk` enters at
mid-height; and the global route stage balances the register tree's early
branches on its own estimate. Each closing round repairs on its estimate
and then routes every signal net again, so its extraction can part from
its estimate by tens of picoseconds (top-35's rounds repaired setup to
-16.0 and -8.3 ps and extracted -45.9 and -56.2 ps). The top's detailed
routes peak at 42.8 GB in the router's first stubborn-tiles round, of the
machine's 47 GB, so the flow ends them after that round and nothing may
run beside them. Top-35's misses come from the balance: its estimate
overstated the north-west branches, so once extracted the north arrives
about 40 ps before the south and the registers that ports feed stand off
the new mean; and the branch up the west column crosses the strip beside
lane 0's edge-store bank through three wire repeaters, where the
clock-tree slew check reads 349.4 ps.

Revision B runs as a scripted ECO in three rounds on revision A's final
layout, each round after the first on the round before's extraction,
keeping the wires of every clock net that it leaves alone, and each round
is followed by the marker reroute stage. `make` stops before revision B's
GDS when revision A's cells moved or turned over all rounds exceed 3% of
a level's cells. Lane-15's and top-35's revision B ran before the marker
reroute stage existed, and lane-17's with it. On lane-15 its three rounds moved 29
of revision A's 38,262 cells (0.08%), and the lane's revision B gives
SIGNOFF PASS with 29 checks, setup +13.4 ps at SS and hold +8.1 ps at FF
with revision B's 10 ps hold uncertainty; its scan, SLVT (6.7%),
hold-buffer (8.87%) and view checks pass. On top-35 the rounds moved 822
of 52,831 cells (1.56%) and repaired setup to -20.6, -42.2 and -17.4 ps on
their estimates, but the top's rounds route every signal net again, and
each extracted 86 to 130 ps worse (-143.5, -127.9, -147.3 ps). The top's
revision B gives SIGNOFF FAIL with 25 checks passing: setup -147.3 ps at
SS on 244 endpoints, hold +5.4 ps, 844 pins over 75 ps, and revision A's
clock-pin slew and port skew on the frozen tree; routing, LVS, DRC and the
frozen check pass, and its scan, SLVT (6.7%) and hold-buffer (8.16%)
checks pass (`runs/top_sixteenth_route.rst`, recorded in
`runs/signoff.csv`).

## RTL freeze

The RTL was frozen at commit d55f37f. Fourteen changes stand since, each
answering a sign-off or closing run or a finding against the interface,
and named with its reason in its commit message and in
`runs/rtl_changes.rst`. The lane's RTL is unchanged. Top-33 is built from
commit 3d33fa8, which removes the bounds table's copy of the register
write data and gives that path two cycles in the constraints, with an
assertion, so that the top's `clk` chains hold 1,598 flops each. The
fourteenth change (commit 8891247) gates each lane's `row_valid` with a
reset register of its own, so that no row is transferred after a core
reset's first edge; its four registers bring two of the `clk` chains to
the limit of 1,600 flops. An
earlier attempt at the chains, which also moved the `clk` pin to
mid-height, was built once in a scratch checkout (top-29) and reverted.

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
| `make test` | the CI checks: model tests, the four-state reset run, the bench's runs with the RTL's assertions on (`make assertions`, since the sign-off bench builds without them), the bench with mutants and both levels' coverage through `signoff`, the lane through global placement and chain stitching with its floorplan check and early sign-off run, and the top's early sign-off run on a netlist synthesized against the placed lane's views |
| `make model` | the Murphi models and the throughput model (not in CI) |
| `make rfe_lane-place`, `make rfe_top-place` | synthesis, floorplan, placement and scan of a level |
| `make rfe_lane-signoff`, `make rfe_top-signoff` | a level to GDS (tree, routing, fill, the closing stage and its marker reroute, once at the lane and twice at the top, the port-skew trim) and its whole sign-off run |
| `make signoff` | every level to GDS, both revisions, the sign-off command and the project's own checks |
| `make project-checks` | scan shift, SLVT share and hold buffers at both levels of both revisions, clock-tree slew, flat timing, the revision B SDC check, and both lane revisions' timing views against their own timing (`check-lane-abstract`) |
| `make handoff` | GDS, SPEF, netlists, SDC and timing views of both levels and both revisions in `build/handoff`: the lanes' checked views, and the tops' written the same way from each revision's constraints |
| `make lane-pin-table`, `make lane-abstract-table` | the generated pin table and view comparison in `doc/integration.rst` |

Build results go to `build/`. Runs are recorded in `runs/`. `make signoff SIGNOFF_FLAGS=--record`
(or any sign-off target with it) also writes each run's figures to `runs/signoff.csv`.
