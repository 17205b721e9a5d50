# Daventry-RFE

Daventry-RFE is the tile-bounded reference fetch engine of an AV1 and HEVC
video decoder. It takes block requests with integer motion vectors, clamps
every reference footprint to its tile, replicates the tile's edge samples
where the footprint leaves it, and returns 24-sample rows of 10-bit samples
to the interpolation filter, one row per cycle from each of four lanes. It is
built in the ASAP7 kit for 1.1 GHz: a top level `rfe_top` with four hardened
lanes `rfe_lane`, 26 SRAMs in all.

![Placed top level: four lanes at the east, edge-store banks and the keep-out in the west column](doc/images/rfe_top_placed.png)

**The design is not signed off.** No level has a SIGNOFF PASS yet. Every
open item is listed in `signoff/pending` with its figure,
and the table below gives the state of each target.

## Targets and measured results

| target | specification | measured | where |
|---|---|---|---|
| lane setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | slack at least 0 at 909 ps | +9.8 ps, routed and extracted | sign-off of run lane-8 (`runs/lane_signoff.rst`) |
| lane hold, FF, 5 ps uncertainty | slack at least 0 | +5.1 ps | sign-off of run lane-8 |
| lane DRC, LVS, routing | clean | all pass, 0 markers | sign-off of run lane-8 |
| lane clock-pin slew at TT | 60 ps | 56.6 ps | sign-off of run lane-8 |
| lane signal slew | 100 ps | 25 pins over, up to 114 ps | sign-off of run lane-8 |
| lane static drop | 1.0% of the supply | 1.67% (VDD and VSS), at the tag SRAM | sign-off of run lane-8 |
| lane hold buffers | under 10% of cell area | 7.05% | run lane-8 |
| lane SLVT share | 35% of cells at most | 6.7% | run lane-8 |
| top setup | slack at least 0 at 909 ps | -36.4 ps after the tree; not routed | `runs/README.rst` |
| rows per 1,000 cycles (workload) | at least 3,257 | 756 at depth 6; 1,143 at depth 8 | bench `test=workload`, `runs/size.rst` |
| hit latency | 12 cycles at most | 11 cycles | bench `test=latency` |
| edge-store latency | stated by the specification: 16 | 16 cycles | bench `test=latency` |
| lane size | 23,000 cells (plan) | 22,856 at depth 6 | `runs/size.rst` |
| top's own size | 16,000 cells (plan) | 20,132 | `runs/size.rst` |
| scan chains | at most 1,600 flops each | lane 4 chains of about 1,380; top 4,221 clk flops in 3 chains | `runs/size.rst`, `runs/checks.rst` |
| throughput model | 3,257 | 1,323 at depth 8, 1,591 at depth 16 | `doc/throughput.rst` |
| bench | 12 runs, self-checking | all 12 pass in about 30 s | `signoff run signoff/rfe_top.toml --only lock,design,bench` |
| coverage | 90% of lines and branches | 100% of both, top and lane, one exclusion with its reason | `signoff ... --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | CI, `make bench-mutants` |
| Murphi models | no error | both pass, every planted fault found | `doc/models.rst` |
| four-state reset run | no unknown control output | passes | `tests/xprop/run.sh` |

The throughput goal is out of reach with this cache and the P010 picture
format: the model's port bound alone is about 2,420 rows per 1,000 cycles
(`doc/throughput.rst`, design review R14). The queue depth was set to 6 by
the size plan, which costs a third of the measured row rate.

The lane's sign-off run (lane-8, RTL at queue depth 6) fails on the items
listed in `signoff/pending`: two structure items, signal slew and the
static drop. The top has a clock tree (-36.4 ps of setup after repair) but
no routing, GDS or sign-off run yet, and revision B has not reached GDS. The
RTL is not frozen.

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
| `make test` | the CI checks: model tests, the four-state reset run, the bench with mutants through `signoff`, the lane through global placement and chain stitching with its floorplan check and early sign-off run, and the top's early sign-off run |
| `make model` | the Murphi models and the throughput model (not in CI) |
| `make rfe_lane-place`, `make rfe_top-place` | synthesis, floorplan, placement and scan of a level |
| `make signoff` | every level to GDS, both revisions, the sign-off command and the project's own checks |
| `make project-checks` | scan shift, SLVT share, hold buffers, clock-tree slew, flat timing and the revision B SDC check |

Build results go to `build/`. Runs are recorded in `runs/`.
