# Daventry-RFE

Daventry-RFE is the tile-bounded reference fetch engine of an AV1 and HEVC
video decoder. It takes block requests with integer motion vectors, clamps
every reference footprint to its tile, replicates the tile's edge samples
where the footprint leaves it, and returns 24-sample rows of 10-bit samples
to the interpolation filter, one row per cycle from each of four lanes. It is
built in the ASAP7 kit for 1.1 GHz: a top level `rfe_top` with four hardened
lanes `rfe_lane`, 26 SRAMs in all.

![Final top level (top-14): four lanes at the east, edge-store banks, bounds SRAMs and the keep-out in the west column](doc/images/rfe_top_final.png)

**The design is not signed off.** No level has a SIGNOFF PASS yet. Every
open item is listed in `signoff/pending` with its figure,
and the table below gives the state of each target.

## Targets and measured results

Lane figures are from the sign-off run of lane-10 (RTL of commit d55f37f,
flow of commit a9883fa and its closing stage), recorded in
`runs/signoff.csv`; top figures are from top-14 (the same RTL, lane-10's
views, flow of commit 0bdf758), also recorded there, unless a row names
another run.

| target | specification | measured | where |
|---|---|---|---|
| lane setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | slack at least 0 at 909 ps | +15.9 ps | lane-10 sign-off |
| lane hold, FF, 5 ps uncertainty | slack at least 0 | +5.1 ps | lane-10 sign-off |
| lane DRC, LVS, routing, equiv, rtl, gatesim | clean | all pass, 0 router markers, 0 deck markers judged | lane-10 sign-off |
| lane signal slew | 100 ps | passes at every corner | lane-10 sign-off |
| lane clock-pin slew at TT | 60 ps | 58.7 ps | lane-10 sign-off |
| lane port-register skew at SS | 5% of the period, 45.45 ps | 47.95 ps, 46 of 1,782 registers over (open) | lane-10 sign-off, `signoff/pending` |
| lane static drop | 1.0% of the supply | 0.67% | lane-10 sign-off |
| lane power on the workload, TT | stated, no limit | 37.1 mW, 32.5 mW of it in the SRAMs | lane-10 sign-off |
| lane hold buffers | under 10% of cell area | 7.22% | `make check-hold-rfe_lane` on lane-10 |
| lane SLVT share | 35% of cells at most | 6.9% | `make check-slvt-rfe_lane` on lane-10 |
| lane scan chains | at most 1,600 flops, every flop on a chain, shift through each | 4 chains of 1,382 to 1,383, all 5,531 flops, shift passes | `make check-scan-rfe_lane` on lane-10 |
| top setup, SS, 27 ps uncertainty | slack at least 0 at 909 ps | -325.6 ps, 433 endpoints | top-14 sign-off |
| top hold, FF | slack at least 0 | -9.0 ps, 18 endpoints (-3.3 ps at SS on one) | top-14 sign-off |
| top DRC | clean | two M6.S.2 markers at lane 1's edge-store bank | top-14 sign-off |
| top routing and LVS | clean | 12 router markers and one short, at lane 1's edge-store bank and lane 2's pins | top-14 sign-off |
| top signal slew | 100 ps | 1,219 pins over at SS, up to 447.8 ps | top-14 sign-off |
| top clock-pin slew at TT, port skew at SS | 60 ps, 45.45 ps | 129.6 ps, 74.2 ps | top-14 sign-off |
| top static drop, from the bumps | 2.0% of the supply | VDD within, VSS 2.16% at a bounds SRAM (top-13: 5.15% and 7.84%) | top-14 sign-off |
| top power on the workload, TT | stated, no limit | 195.4 mW, 185.0 mW of it in the lanes and SRAMs | top-14 sign-off |
| top hold buffers, SLVT share | under 10%, 35% at most | 7.49%, 9.0% | `make check-hold-rfe_top`, `check-slvt-rfe_top` on top-14 |
| top clock-tree slew, every corner and mode | the constraints' 100 ps | 307.2 ps at SS (`clkbuf_leaf_49_clk_regs/A`), 90 of 6,606 `clk` pins over | `make check-clock-slew-rfe_top` on top-14 |
| top scan chains | at most 1,600 flops, shift through each | 3 `clk` chains of 1,405 to 1,406 and one `lite_clk` chain of 100, with the lanes' 16; all 20 shift | `make check-scan-rfe_top` on top-14 |
| flat timing, SS and FF | slack at least 0 | setup -335.9 ps at SS (the fill registers into lane 0), hold +3.3 ps at SS and -6.4 ps at FF (lane 0's edge request outputs into the top's edge store); SI checks left out while `scan_en` holds every SE pin at 0 | `make check-flat-timing` on top-14 and lane-10 |
| whole engine | 108,000 cells (plan) | 111,191 | top-14 sign-off |
| rows per 1,000 cycles (workload) | at least 3,257 | 756 at depth 6; 1,143 at depth 8 | bench `test=workload`, `runs/size.rst` |
| hit latency | 12 cycles at most | 11 cycles | bench `test=latency` |
| edge-store latency | stated by the specification: 16 | 16 cycles | bench `test=latency` |
| lane size | 23,000 cells (plan) | 22,856 at depth 6 | `runs/size.rst` |
| top's own size | 16,000 cells (plan) | 20,132 | `runs/size.rst` |
| throughput model | 3,257 | 1,323 at depth 8, 1,591 at depth 16 | `doc/throughput.rst` |
| bench | 12 runs, self-checking | all 12 pass | `make bench` |
| coverage | 90% of lines and branches | 100% of both, top and lane, one exclusion with its reason | CI, `make coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | CI, `make bench-mutants` |
| Murphi models | no error | both pass, every planted fault found | `doc/models.rst` |
| four-state reset run | no unknown control output | passes | `tests/xprop/run.sh` |

The throughput goal is out of reach with this cache and the P010 picture
format: the model's port bound alone is about 2,420 rows per 1,000 cycles
(`doc/throughput.rst`, design review R14). The queue depth was set to 6 by
the size plan, which costs a third of the measured row rate.

Top-14 is the second routed top (`runs/top_second_route.rst`): a new
supply grid (denser M7, M8 and M9 straps and an own grid over the bounds
SRAMs) took the drop from 5.15% and 7.84% to VDD within the limit and VSS
at 2.16%, and lifted crossing guides kept off the supply strap columns
removed top-13's shorts. Its closing stage routes every net again at a
level with lanes, since the incremental global route did not finish, and
its detailed route undid most of its repairs' gain: setup -325.6 ps
at SS against -75.9 ps in its own estimate, 1,219 slew violations, and
12 router markers at lane 1's edge-store bank. Its sign-off run, recorded
in `runs/signoff.csv`, passes 20 checks; every failing item is listed in
`signoff/pending` with its figure and cause, and a second run on the same
layout gave SIGNOFF OPEN with 21 checks passing.

Revision B of the lane (10 ps of hold uncertainty, 75 ps of transition) is
routed, and its sign-off run passes 25 checks, frozen among them. It
misses hold at FF by 1.3 ps on one shift path, keeps 26 clock
tree pins over 75 ps that the frozen tree cannot change, and has revision
A's port skew (`runs/revb.rst`, `signoff/pending`). The top's revision B
ECO ran on top-14 and stopped in its detailed route with `DRT-1231`, a pin
without an access point, so the top has no revision B layout yet
(`runs/revb.rst`).

## RTL freeze

The RTL is frozen at commit d55f37f, the last commit that changed `rtl/`,
`designs/` or `design.json`. Both levels' layouts in this state are built
from it. A later RTL change needs a reason from a report, a review finding
or a failing test, named in its commit message.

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
| `make project-checks` | scan shift, SLVT share, hold buffers, clock-tree slew, flat timing and the revision B SDC check |

Build results go to `build/`. Runs are recorded in `runs/`.
