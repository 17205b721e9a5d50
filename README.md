# Daventry-RFE

Daventry-RFE is the tile-bounded reference fetch engine of an AV1 and HEVC
video decoder. It takes block requests with integer motion vectors, clamps
every reference footprint to its tile, replicates the tile's edge samples
where the footprint leaves it, and returns 24-sample rows of 10-bit samples
to the interpolation filter, one row per cycle from each of four lanes. It is
built in the ASAP7 kit for 1.1 GHz: a top level `rfe_top` with four hardened
lanes `rfe_lane`, 26 SRAMs in all.

![Final top level (top-15): four lanes at the east, edge-store banks, bounds SRAMs and the keep-out in the west column](doc/images/rfe_top_final.png)

**The design is not signed off.** The lane's sign-off run on lane-11 gives
SIGNOFF PASS; the top and both revision B levels are open, and `make
signoff` has not yet been run from a clean checkout. Every open item is
listed in `signoff/pending` with its figure, and the table below gives the
state of each target.

## Targets and measured results

Lane figures are from the sign-off run of lane-11 (RTL of commit d55f37f,
lane-10's layout with the port-skew trim of `flow/port_skew.tcl`),
recorded in `runs/signoff.csv`; top figures are from top-15 (RTL of commit 47160ee
with the fill transport stage, lane-10's views, flow of commit 7789f5a),
also recorded there, unless a row names another run.

| target | specification | measured | where |
|---|---|---|---|
| lane setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | slack at least 0 at 909 ps | +15.9 ps | lane-11 sign-off |
| lane hold, FF, 5 ps uncertainty | slack at least 0 | +5.3 ps | lane-11 sign-off |
| lane DRC, LVS, routing, equiv, rtl, gatesim | clean | all pass, 0 router markers, 0 deck markers judged | lane-11 sign-off |
| lane signal slew | 100 ps | passes at every corner | lane-11 sign-off |
| lane clock-pin slew at TT | 60 ps | 58.7 ps | lane-11 sign-off |
| lane port-register skew at SS | 5% of the period, 45.45 ps | 40.1 ps (lane-10: 47.95 ps) | lane-11 sign-off, `runs/lane_port_skew.rst` |
| lane static drop | 1.0% of the supply | 0.67% | lane-11 sign-off |
| lane power on the workload, TT | stated, no limit | 37.1 mW, 32.5 mW of it in the SRAMs | lane-11 sign-off |
| lane hold buffers | under 10% of cell area | 7.22% | `make check-hold-rfe_lane` on lane-11 |
| lane SLVT share | 35% of cells at most | 6.9% | `make check-slvt-rfe_lane` on lane-11 |
| lane scan chains | at most 1,600 flops, every flop on a chain, shift through each | 4 chains of 1,382 to 1,383, all 5,531 flops, shift passes | `make check-scan-rfe_lane` on lane-11 |
| top setup, SS, 27 ps uncertainty | slack at least 0 at 909 ps | -191.7 ps, 197 endpoints (-27.4 ps at TT on one) | top-15 sign-off |
| top hold, FF | slack at least 0 | -8.4 ps, 11 endpoints | top-15 sign-off |
| top DRC | clean | seven markers (M4.S.2, M5.S.2, V5.S.1-2-3) at the keep-out's north-east corner and lane 1's edge-store bank | top-15 sign-off |
| top routing and LVS | clean | 91 router markers, 29 shorts (16 shorted groups), at the same two places | top-15 sign-off |
| top signal slew | 100 ps | 775 pins over at SS, up to 420.1 ps | top-15 sign-off |
| top clock-pin slew at TT, port skew at SS | 60 ps, 45.45 ps | 332.8 ps (the fill stage's gated clock), 66.1 ps | top-15 sign-off |
| top static drop, from the bumps | 2.0% of the supply | VDD 1.58%, VSS 2.16% at a bounds SRAM | top-15 sign-off |
| top power on the workload, TT | stated, no limit | 196.0 mW, 185.0 mW of it in the lanes and SRAMs | top-15 sign-off |
| top hold buffers, SLVT share | under 10%, 35% at most | 9.74%, 7.9% | `make check-hold-rfe_top`, `check-slvt-rfe_top` on top-15 |
| top clock-tree slew, every corner and mode | the constraints' 100 ps | 401.3 ps at SS (`u_axi.g_queue[2].g_entry[6].u_gate.u_cell/CLK`), 108 of 7,002 `clk` pins and one `lite_clk` pin (115.6 ps) over | `make check-clock-slew-rfe_top` on top-15 |
| top scan chains | at most 1,600 flops, shift through each | 3 `clk` chains of 1,471 to 1,473 and one `lite_clk` chain of 100, with the lanes' 16; all 20 shift | `make check-scan-rfe_top` on top-15 |
| flat timing, SS and FF | slack at least 0 | setup -191.7 ps at SS (`u_axi.spare_data` into lane 3's edge-store bank; -174.6 ps across a lane boundary), hold +31.9 ps at SS and -10.0 ps at FF (the fill stage into lane 2's fill registers); SI checks left out while `scan_en` holds every SE pin at 0 | `make check-flat-timing` on top-15 and lane-10 |
| whole engine | 108,000 cells (plan) | 111,542 | top-15 sign-off |
| rows per 1,000 cycles (workload) | at least 3,257 | 753 at depth 6 (756 before the fill stage; 1,143 at depth 8 before it) | bench `test=workload`, `runs/size.rst` |
| hit latency | 12 cycles at most | 11 cycles | bench `test=latency` |
| edge-store latency | stated by the specification: 16 | 16 cycles | bench `test=latency` |
| lane size | 23,000 cells (plan) | 22,856 at depth 6 | `runs/size.rst` |
| top's own size | 16,000 cells (plan) | 20,132 | `runs/size.rst` |
| throughput model | 3,257 | 1,323 at depth 8, 1,591 at depth 16 | `doc/throughput.rst` |
| bench | 12 runs, self-checking | all 12 pass | `make bench` |
| coverage | 90% of lines and branches | 100% of both, top and lane, one exclusion with its reason | CI, `make coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; the three survivors change nothing that the specification states | CI, `make bench-mutants`, `runs/mutants.rst` |
| Murphi models | no error | both pass, every planted fault found | `doc/models.rst` |
| four-state reset run | no unknown control output | passes | `tests/xprop/run.sh` |

The throughput goal is out of reach with this cache and the P010 picture
format: the model's port bound alone is about 2,420 rows per 1,000 cycles
(`doc/throughput.rst`, design review R14). The queue depth was set to 6 by
the size plan, which costs a third of the measured row rate.

Top-15 is the third routed top (`runs/top_third_route.rst`). Its RTL adds
a fill transport stage between the AXI4 master and the lanes' fill pins,
as the architecture's floorplan provides, since top-14 missed setup by
325.6 ps at SS on those paths. Its closing stage leaves buffers under x4
out of the slew and setup repairs, and routes every signal net again from
new guides, after the detailed route that kept the unchanged nets' wires
stopped three times with `DRT-1231`. Setup is -191.7 ps at SS: lane
crossings are routed with M2 legs of up to 62 um between their repeaters
and the crossing column, which the global router chooses, and the closing
stage's repairs, timed without their new nets' wires, were again undone by
its routing. Its sign-off run, recorded in `runs/signoff.csv`, passes 20
checks; every failing item is listed in `signoff/pending` with its figure
and cause, and a second run on the same layout gave SIGNOFF OPEN with 21
checks passing.

Top-16 (`runs/top_fourth_route.rst`) took the request gate change, lane-11's
views and M2 at 0.6 in the global routes to GDS. Its own route gained 20 ps
at SS over top-15, but its closing stage left 766 router markers, 722 of
them in the strip between lane 0's north edge and the die's edge where the
request pins come down, and setup at -259.7 ps in its own extraction, so
it was not signed off and top-15 stays the best routed top. Its record
traces the hold buffers behind that congestion to gated subtrees clocked up
to 230 ps before the register tree at FF.

Revision B of the lane (10 ps of hold uncertainty, 75 ps of transition) was
run again on lane-11 and moved the same 34 start cells. Its recorded
sign-off run gives SIGNOFF OPEN with 26 checks passing, frozen and port
skew among them. It misses hold at FF by 1.3 ps on one shift path and keeps
26 clock tree pins over 75 ps that the frozen tree cannot change
(`runs/revb.rst`, `signoff/pending`). The top's revision B ECO, run on top-15 with every signal
net routed again, now reaches GDS, but its own extraction gives setup
-420.9 ps at SS, hold -56.4 ps at FF, 1,775 pins over 75 ps and 656 router
markers, and it has no sign-off run yet (`runs/revb.rst`).

## RTL freeze

The RTL was frozen at commit d55f37f. Four changes have been made since,
each with its reason in its commit message. Commit 47160ee adds the fill
transport stage to the top, after top-14's sign-off run missed setup by
325.6 ps at SS on the fill paths. Commit a1dc196 opens the dispatcher's
request gate on `req_ready` alone, after top-15's sign-off run missed
setup by 96.4 ps at SS from `req_valid` to that gate's enable; the request
register then also loads while no request is offered, and `request_valid`
still records the handshake. Commit da909ee gives each lane's slot and
beat registers in the fill transport stage a clock gate of their own,
after top-15's sign-off run measured 332.8 ps of clock slew at those
registers and top-16's routed layout 730 ps of clock latency at FF. The
next loads the AXI4 master's stage and AR registers through enables instead
of clock gates, whose enables take `axi_arready`: a tree-stage trial with
the lanes off the top's tree missed setup there by 116.8 and 103.6 ps at
SS, and by under 5 ps anywhere else. The lane's RTL is unchanged, and lane-10 and
lane-11 are built from d55f37f's lane sources; top-15 is built from
47160ee. A later RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit message.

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
