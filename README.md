# Daventry-RFE

Daventry-RFE is the tile-bounded reference fetch engine of an AV1 and HEVC
video decoder. It takes block requests with integer motion vectors, clamps
every reference footprint to its tile, replicates the tile's edge samples
where the footprint leaves it, and returns 24-sample rows of 10-bit samples
to the interpolation filter, one row per cycle from each of four lanes. It is
built in the ASAP7 kit for 1.1 GHz: a top level `rfe_top` with four hardened
lanes `rfe_lane`, 26 SRAMs in all.

![Final top level (top-26): four lanes at the east, edge-store banks, bounds SRAMs and the keep-out in the west column](doc/images/rfe_top_final.png)

**The design is not signed off.** `make signoff` has been run from a clean
clone (`runs/top_tenth_route.rst`): it rebuilt the lane and the top from
synthesis to GDS, ran the sign-off command on every level in both
revisions and ran the project's own checks. The lane gives SIGNOFF PASS;
the top, rebuilt there as top-26, gave SIGNOFF FAIL on its first recorded
run, with hold and port skew missing by small amounts that no pending row
yet covered, and gives SIGNOFF OPEN on the second, with those rows added;
both revision B levels are open. Every open item is listed
in `signoff/pending` with its figure, and the table below gives the state
of each target.

## Targets and measured results

Lane figures are from the sign-off run of lane-11 (RTL of commit d55f37f,
lane-10's layout with the port-skew trim of `flow/port_skew.tcl`), which
the clean clone's rebuild repeats figure for figure; top figures are from
top-26, the clean clone's rebuild of commit 8d7a7f7's design with the flow
of cd4f8ac and the lane's views from the same clone (byte-identical to
lane-11's). Both runs are recorded in `runs/signoff.csv`, unless a row
names another run.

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
| top setup, SS, 27 ps uncertainty | slack at least 0 at 909 ps | -59.1 ps, 29 endpoints, TNS -0.40 ns (TT passes, +108.9 ps) | top-26 sign-off (top-25: -124.2 ps, 21 endpoints, TNS -0.66 ns) |
| top hold, FF | slack at least 0 | -0.18 ps on 1 endpoint (a scan input in lane 3's edge store) | top-26 sign-off (top-25: +0.5 ps) |
| top DRC | clean | clean (0 deck markers judged) | top-26 sign-off |
| top routing and LVS | clean | 2 router markers, both M6 shorts of one net against lane 0's obstruction on that lane's west edge, none between nets; LVS clean | top-26 sign-off (top-25: the same 2 markers on lane 1's edge) |
| top equiv, rtl, gatesim | clean, proved or passing | all pass | top-26 sign-off |
| top signal slew | 100 ps | 593 pins over at SS, up to 598.4 ps | top-26 sign-off (top-25: 543) |
| top clock-pin slew at TT, port skew at SS | 60 ps, 45.45 ps | 165.0 ps (29 pins over), 49.7 ps (4 of 395 port registers over, behind the dispatcher's request gate) | top-26 sign-off (top-25: 124.1 ps, 45.36 ps) |
| top static drop, from the bumps | 2.0% of the supply | VDD 1.57%, VSS 1.51%, both pass (top-17: VSS 2.16% at a bounds SRAM) | top-26 sign-off |
| top power on the workload, TT | stated, no limit | 195.4 mW, 184.8 mW of it in the lanes and SRAMs | top-26 sign-off |
| top hold buffers, SLVT share | under 10%, 35% at most | 5.01%, 7.5% | `make project-checks` on top-26 |
| top clock-tree slew, every corner and mode | the constraints' 100 ps | 234.7 ps at SS (`clkbuf_gate_337253/A`, the buffer beside fill pair 0's clock gate, whose input wire the router led round lane 1), 10 of 7,172 `clk` tree pins over; `lite_clk` within | `make project-checks` on top-26 (top-25: 309.8 ps, 8 pins) |
| top scan chains | at most 1,600 flops, shift through each | 3 `clk` chains of 1,595, 1,597 and 1,597 and one `lite_clk` chain of 100, with the lanes' 16; all 20 shift | `make project-checks` on top-26 |
| flat timing, SS and FF | slack at least 0 | setup -59.1 ps at SS (lane 0's edge-store `column` into the AXI4 master's `record_row`; -32.6 ps across a lane boundary), hold -7.6 ps at FF across a lane boundary (the `row_ready[0]` port into lane 0), +24.5 ps at SS; SI checks left out while `scan_en` holds every SE pin at 0 | `make project-checks` on top-26 with the clone's lane (top-25: setup -124.2 ps, hold -6.8 ps) |
| whole engine | 108,000 cells (plan) | 113,071 (the top's 21,647 and four lanes of 22,856) | top-26 sign-off |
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

Top-26 is the fourteenth routed top and the first that `make` built from
a clean clone (`runs/top_tenth_route.rst`). Its RTL, floorplan and scripts
are top-25's (`runs/top_ninth_route.rst`): each fill-data copy for a pair
of lanes stands beside lane 1's or lane 2's fill pins with its clock gate,
and the AXI4 master's per-lane pointers are packed arrays with each lane's
full flag registered (commits 9a17d39, 0921190 and 8d7a7f7). Top-25's tree
stage ran on the twelve threads that make then passed down from the
detailed route; the clone's, on the six that commit cd4f8ac keeps private
to it, mirrors 6 of 48,912 instances differently, and the layouts diverge
from there. Lanes 1 and 2's edge-store banks face west, toward their edge
stores, which the placer puts behind the banks (commit f566447); the
plan's floorplan draws every bank with its pins facing east, and this
deviation stands, taken because top-23's global route overflowed 301 times
over lane 1's bank, the only horizontal layer there being M6. Top-26's
first recorded sign-off run gave SIGNOFF FAIL with 23 checks passing: setup
misses at SS by 59.1 ps on 29 endpoints (TNS -0.40 ns; top-25: -124.2 ps,
-0.66 ns), led by lane 0's edge-store `column` into the AXI4 master's
`record_row` registers; hold misses at FF by 0.18 ps on one endpoint, and
port skew by 4.2 ps on 4 registers behind the dispatcher's request gate,
which the port-skew trim could not reach. Those two had no pending row,
and the run failed on them; with their rows added from it, the second
recorded run gives SIGNOFF OPEN with the same 23 checks passing. LVS and the
deck are clean and the router leaves 2 markers, both M6 shorts of one net
against lane 0's obstruction. The clock-tree slew check measures 234.7 ps
at the buffer beside fill pair 0's clock gate, whose input wire the router
led 243 um round lane 1's east edge for 115 um between its pins. Top-25's,
top-24's, top-23's, top-20's and top-17's sign-off runs stay recorded in
their own files under `runs/`.

Since top-26 the flow straightens the nets that the global router leads
round a lane (commit d81fc28): over a lane it has M7's tracks only, and on
top-25's routed layout 174 nets were routed 200 um long or more and over
1.5 times their pins' half-perimeter, nearly all two-pin nets between repeaters on opposite
sides of a lane, the clock-gate buffer's input among them. Trial 27a took
top-25's tree stage through the global route, detailed route and finish
stage with the change: 8 such nets are left, that buffer's input takes
46.4 ps of slew at SS instead of 379.8 ps, and setup at the finish stage
goes from -146.8 to -136.9 ps (TNS -1,764 to -1,644 ps). After its first
closing round the buffer's input stays at 46.4 ps, slew violations are 406
(top-25: 550, top-26: 564), and setup is -94.6 ps, between top-25's
-70.0 and top-26's -101.4 ps after the same round. Top-26 and its sign-off
runs were built before the change, and no layout with it has yet been
through the second closing round and a sign-off run.

Revision B of the lane (10 ps of hold uncertainty, 75 ps of transition)
was run again on lane-11 with its ECO's hold repair raised from 5 to 10 ps,
and moved the same 34 start cells. Its recorded sign-off run (on commit
a47bbf1, repeated on f566447 and on 8d7a7f7 with the same figures after
the RTL changes of 94a0453 and 9a17d39, whose top RTL the lane's bench
reads) gives SIGNOFF OPEN with 27
checks passing, hold (+4.0 ps at FF),
frozen and port skew among them; 5 pins of the frozen clock tree and 24
signal pins stay over 75 ps at SS (`runs/revb.rst`, `signoff/pending`).
The clean clone's lane ECO moved the same 34 start cells, and its
sign-off run gives the same figures (SIGNOFF OPEN, 26 checks and the
record written). The top's revision B ECO was run on top-26 in the clean
clone (`runs/top_tenth_route.rst`): 3,959 cells added, 868 resized and
675 start cells moved or turned (1.3%), with every signal net routed
again. Its own extraction gives setup -97.8 ps at SS, hold -68.4 ps at FF
and 1,299 pins over 75 ps, and the router leaves 4 markers, all M6 shorts
against a lane's obstruction (top-15's ECO: -420.9 ps, -56.4 ps, 1,775
pins and 656 markers, `runs/revb.rst`). Its first recorded sign-off run
gives SIGNOFF FAIL with 22 checks passing: the frozen check failed on 28
resized cells that legalizing had turned in place, which the ECO's own
list of moved cells left out (the ECO now counts them, commit 0ddf21f,
and `signoff/rfe_top_revb.toml` lists all 675), and its setup, hold,
clock-pin slew, port skew, signal slew, routing and goal misses had no
pending rows yet; their rows were added from it (commit d329000). Its
second recorded run gives SIGNOFF OPEN with 23 checks passing, frozen
among them. The ECO routes every net again, the frozen tree's too: the
leaf net behind revision B's worst clock pin (299.8 ps at TT, against
revision A's 165.0 ps) went from 51.6 um of wire to 200.2 um.

A clean clone of commit 237b87b rebuilt the lane with `make
rfe_lane-signoff` (eight threads, beside other runs, about 95 minutes from
synthesis to the end of its sign-off run). The run gave SIGNOFF PASS with
27 checks, and its figures equal the recorded ones (setup +15.9 ps, hold
+5.3 ps, cell area 4,823.7 um2), so its record check passed; its lock
check had no locked limits to compare in that clone. A second clean
clone, made at commit 9a17d39 and moved on to 8d7a7f7 and cd4f8ac by
fast-forward pulls, rebuilt the lane under `make -k signoff` with lane
views byte-identical to lane-11's and SIGNOFF PASS with 27 checks, and
then the top as top-26. Make went on from the last finished stage in the
next session through every target of `make signoff`: both levels to GDS,
each level's sign-off run in both revisions (recorded) and
`make project-checks` (`runs/top_tenth_route.rst`, with the order, the
commit at each step and the two runs repeated afterwards). The lane's own sign-off run
was repeated on commit 8d7a7f7 (SIGNOFF PASS, 27 checks, the same
figures, recorded), since its bench reads the top's RTL.

## RTL freeze

The RTL was frozen at commit d55f37f. Ten changes have been made since,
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
SS, and by under 5 ps anywhere else. Commit 72873cd answers top-17's sign-off
run, whose setup misses at SS were led by wires across the die: the
dispatch data and the fill stage's data get one copy for each pair of lanes
(-111.2 ps into lane 3, -142.4 ps into lane 0), each lane's `ctl_idle` is
registered before the engine's idle flag (-97.6 ps into the register
block's read-back), and the bounds table holds a register access beside
its SRAMs from the claim on (-39.4 ps into their address pins). An
assertion in the top checks that a clear reaches the lanes and edge stores
only while each is idle. Commit e20bd52 loads the dispatch copies through
enables instead of a clock gate each: on top-18's routed layout a copy
spread along the west column, and its gate's subtree clocked it up to
226 ps after the registers that feed it (hold -169.6 ps at FF before the
closing stage). Commit 1b86ddf keeps the reset pipelines through flat
synthesis, which had merged the four lanes' equal pipelines into one
register driving every lane's `rst_n`: lane 0's missed setup by 172.6 ps
at SS on top-19's routed layout, and its closing stage could not repair
it. Commit 6f431c7 registers each edge store's beat flag on its own in
the AXI4 master, decoded from the read channel a cycle ahead, with the
same value in the same cycle: decoded from `beat_valid` and `beat_id`, it
selected the write data of all four edge-store banks across the die
(-190.3 ps at SS on top-20's sign-off run, -168.1 ps before its closing
stage). A new assertion compares the register with that decode; it fires
in the top smoke test when the decode is shifted by one store. Commit
94a0453 keeps each ID's last-beat flag beside the AXI4 master's
outstanding count and takes a granted lane's miss plane from a copy
registered while the lane waited, after top-23's sign-off run missed setup
at SS from `beat_id` into the outstanding count (-87.6 ps) and from lane
0's `miss_plane` into `record_stride` (-62.6 ps); three assertions compare
each new register with the value it replaces, and each fires in the top
smoke test on a mutant. Commit 9a17d39 makes the AXI4 master's per-lane
slot pointers, beat counts and miss-plane copies packed arrays, so that
synthesis names their registers bit by bit and the sign-off `rtl` check
pairs them again (on top-24 it left 34 unpaired), and loads each lane's
full flag into a register from the pointers' next values, after top-24's
first closing round missed setup at SS by 88.6 ps from lane 0's
`slot_read` through the full compare into the outstanding count; a new
assertion compares the register with that compare, and fires in the top
smoke test on a mutant that loads it from the write pointer's present
value. The same commit gave each lane a fill-data copy of its own, which
put 5,109 registers on `clk` at the top, over what its three `clk` scan
chains of at most 1,600 hold; commit 0921190 returns to one copy for each
pair of lanes, which the floorplan now places beside their pins (commit
8d7a7f7 changes a comment only). After each of the five changes before
9a17d39 the bench passed 16 of 16 at the same row rate and latencies,
mutants 30 of 30 and 18 of 20, coverage 100%, and the four-state run and
the top smoke test passed. On 9a17d39 and 0921190 the bench (16 of 16,
same row rate and latencies) and the top smoke test passed, and the
four-state run on 9a17d39; on 8d7a7f7 the top's sign-off run gave bench
16 of 16, mutants 30 of 30 and 18 of 20 and coverage 100%. The lane's RTL is unchanged, and lane-10 and
lane-11 are built from d55f37f's lane sources; top-15 is built from
47160ee, top-17 from a316573, top-18 from 72873cd, top-19 from e20bd52,
top-20 from 1b86ddf, top-21 to top-23 from 6f431c7, top-24 from
94a0453, and top-25 and top-26 from 8d7a7f7. A later RTL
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

Build results go to `build/`. Runs are recorded in `runs/`. `make signoff SIGNOFF_FLAGS=--record`
(or any sign-off target with it) also writes each run's figures to `runs/signoff.csv`.
