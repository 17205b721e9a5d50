# Daventry-RFE

Daventry-RFE is the tile-bounded reference fetch engine of an AV1 and HEVC
video decoder. It takes block requests with integer motion vectors, clamps
every reference footprint to its tile, replicates the tile's edge samples
where the footprint leaves it, and returns 24-sample rows of 10-bit samples
to the interpolation filter, one row per cycle from each of four lanes. It is
built in the ASAP7 kit for 1.1 GHz: a top level `rfe_top` with four hardened
lanes `rfe_lane`, 26 SRAMs in all.

![Final top level (top-28), cells coloured by unit: four lanes at the east with their own contents, edge-store banks, bounds SRAMs and the keep-out in the west column](doc/images/rfe_top_final.png)

**The design is not signed off.** The lane gives SIGNOFF PASS (lane-13).
The top's recorded sign-off run is still top-28's (`runs/top_twelfth_route.rst`):
SIGNOFF OPEN with 26 checks passing, setup missed at SS by 5.9 ps on 3
endpoints and signal slew over on 333 pins; hold, clock-pin slew,
port-register skew, routing, DRC, LVS and drop pass. `make` at this
commit builds top-32 instead, whose RTL brings the three `clk` scan chains
to 1,598 flops and whose flow spaces the wires that cross the lanes and
splits a far lite_clk leaf net; top-32 was stopped in its first closing
round and has no sign-off run (`runs/top_thirteenth_route.rst`). The
project's clock-tree slew and flat timing checks fail on top-28, and `clk`
stands off mid-height. Revision B of the lane gives SIGNOFF PASS (29
checks); revision B of the top is recorded on top-26 only. Every open
item is listed in `signoff/pending` with its figure, and the table below
gives the state of each target.

## Targets and measured results

Lane figures are from the sign-off run of lane-13, which `make` rebuilt
from its tree stage at commit 80f60d4 on lane-11's placement (RTL of
commit d55f37f). Top figures are from top-28, built by `make` at commit
1429250 on the RTL of commit ea95839 and lane-13's layout. Both runs are
recorded in `runs/signoff.csv`, unless a row names another run.

| target | specification | measured | where |
|---|---|---|---|
| lane setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | slack at least 0 at 909 ps | +10.7 ps | lane-13 sign-off |
| lane hold, FF, 5 ps uncertainty | slack at least 0 | +5.6 ps | lane-13 sign-off |
| lane DRC, LVS, routing, equiv, rtl, gatesim | clean | all pass, 0 router markers against the LEF's rules, 0 deck markers judged | lane-13 sign-off |
| lane signal slew | 100 ps | passes at every corner | lane-13 sign-off |
| lane clock-pin slew at TT | 60 ps | 50.3 ps | lane-13 sign-off |
| lane clock tree at SS, every pin | 75 ps (revision B keeps revision A's tree) | 73.2 ps, none of 7,291 pins over | `make check-clock-slew-rfe_lane` on lane-13 (lane-11: 96.9 ps) |
| lane port-register skew at SS | 5% of the period, 45.45 ps | 39.9 ps | lane-13 sign-off |
| lane static drop | 1.0% of the supply | 0.67% | lane-13 sign-off |
| lane outline (goal) | die area at most 21,400 um2 | 20,344 um2 (184.68 x 110.16 um) | lane-13 sign-off |
| lane power on the workload, TT | stated, no limit | 37.0 mW, 32.5 mW of it in the SRAMs | lane-13 sign-off |
| lane hold buffers | under 10% of cell area | 7.26% | `make check-hold-rfe_lane` on lane-13 |
| lane timing views against the lane's own timing | every arc within 1 ps (`doc/integration.rst`) | all 2,308 arcs within 1 ps at each corner | `make check-lane-abstract` on lane-13 |
| lane SLVT share | 35% of cells at most | 6.7% | `make check-slvt-rfe_lane` on lane-13 |
| lane scan chains | at most 1,600 flops, every flop on a chain, shift through each | 4 chains of 1,382 to 1,383, all 5,531 flops, shift passes | `make check-scan-rfe_lane` on lane-13 |
| top setup, SS, 27 ps uncertainty | slack at least 0 at 909 ps | -5.9 ps, 3 endpoints, TNS -15.7 ps (TT passes, +116.2 ps) | top-28 sign-off (top-27: -55.2 ps, 14 endpoints) |
| top hold, FF | slack at least 0 | +2.8 ps | top-28 sign-off |
| top DRC | clean | clean (0 deck markers judged) | top-28 sign-off |
| top routing and LVS | clean | 0 router markers, LVS clean | top-28 sign-off |
| top equiv, rtl, gatesim | clean, proved or passing | all pass | top-28 sign-off |
| top signal slew | 100 ps | 333 pins over at SS, up to 317.5 ps | top-28 sign-off (top-27: 313, up to 284.7 ps) |
| top clock-pin slew at TT, port skew at SS | 60 ps, 45.45 ps | 55.7 ps, 29.2 ps, both pass | top-28 sign-off (top-27: 71.6 ps on 1 pin, 68.1 ps) |
| top static drop, from the bumps | 2.0% of the supply | VDD 1.57%, VSS 1.51%, both pass | top-28 sign-off |
| top power on the workload, TT | stated, no limit | 195.4 mW, 184.7 mW of it in the lanes and SRAMs | top-28 sign-off |
| top hold buffers, SLVT share | under 10%, 35% at most | 3.71%, 3.6% | `make project-checks` on top-28 |
| top clock-tree slew, every corner and mode | the constraints' 100 ps | 139.4 ps at SS at a leaf buffer's input on a fourth-level net of the register tree, 14 of 7,291 `clk` tree pins over; `lite_clk` within (80.8 ps) | `make project-checks` on top-28 (top-27: 180.9 ps) |
| top scan chains | at most 1,600 flops, shift through each | top-28: 3 `clk` chains of 1,606, 1,608 and 1,608, over the 1,600, and one `lite_clk` chain of 100, with the lanes' 16; all 20 shift. Top-32: 3 `clk` chains of 1,598 and one of 100, within the limit (`make rfe_top-check` then fails only on the `clk` pin's place) | `make project-checks` on top-28; `make rfe_top-check` on top-32's placement |
| flat timing, SS and FF | slack at least 0 | setup -37.3 ps at SS across lane 3's boundary (the top's own run: -5.9 ps on the same pin), hold -5.2 ps at FF from `row_ready[0]` into lane 0; SI checks left out while `scan_en` holds every SE pin at 0 | `make project-checks` on top-28 |
| whole engine | 108,000 cells (plan) | 113,134 (the top's 21,710 and four lanes of 22,856) | top-28 sign-off |
| rows per 1,000 cycles (workload) | at least 3,257 | 753 at depth 6 (756 before the fill stage; 1,143 at depth 8 before it) | bench `test=workload`, `runs/size.rst` |
| hit latency | 12 cycles at most | 11 cycles | bench `test=latency` |
| edge-store latency | stated by the specification: 16 | 16 cycles | bench `test=latency` |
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
Attempts). The queue depth was set to 6 by the size plan, which costs a
third of the measured row rate.

Top-28 is the sixteenth routed top (`runs/top_twelfth_route.rst`). Against
top-27 it registers two status and table read-backs beside their sources
(the two worst setup groups, -55.2 and -28.1 ps), keeps each clock gate's
subtree root beside the gate, and splits the tree's wire to a register
that the tree builder hung on a trunk net far from its driver. Its setup
miss went from -55.2 ps on 14 endpoints to -5.9 ps on 3, and clock-pin
slew and port skew now pass. Signal slew is the open class: its worst nets
are long detours on M3 between repeaters, which a larger driver does not
cure. The lane was rebuilt as lane-13 from its tree stage: every pin of
its tree is within revision B's 75 ps at SS (lane-11: 96.9 ps), after a
fault in the tree stage's net splitting that had added 82 ps to one branch
of the lane trial was found and fixed. The history of the routed tops is in
`runs/`.

Top-32 (`runs/top_thirteenth_route.rst`) answers top-28's signal slew by
kind of net. 142 of the 216 nets over the limit crossed a lane on M7, where
the detailed router had packed the crossings on neighbouring tracks and
each took most of its capacitance from its two neighbours; every crossing
now keeps a free M7 track on each side, and after top-32's first detailed
route 44 of its 413 crossings were over 100 ps at SS, against 118 of 410 at
the same stage of top-28. The other 69 nets run into lane 0's and lane
1's west pins through the 8.1 um strip between each lane and its
edge-store bank, where the global router leads them two to three times
their length; that needs a floorplan change and is open. Top-32's
detailed routes took four to six times top-28's CPU time, for a cause not
yet traced, and it was stopped in its first closing round without a
sign-off run.

Revision B runs as a scripted ECO in three rounds on revision A's final
layout, each round after the first on the round before's extraction,
keeping the wires of every clock net that it leaves alone. On lane-13 it
moved 29 start cells (0.07%); after two rounds 3 signal pins stood 0.17 to
0.38 ps over 75 ps, and after the third the lane's revision B gives SIGNOFF
PASS with 29 checks, setup +13.4 ps at SS and hold +8.1 ps at FF with
revision B's 10 ps hold uncertainty (`runs/top_twelfth_route.rst`, recorded in
`runs/signoff.csv`). Revision B of the top is recorded on top-26. Its
first round on top-28, run with the crossings' spacing rule, extracted
setup -136.4 ps at SS and 1,073 slew violations over 75 ps, and stopped
there; it has not been run on top-32.

## RTL freeze

The RTL was frozen at commit d55f37f. Twelve changes stand since, each
answering a sign-off or closing run and named with its reason in its
commit message and in `runs/rtl_changes.rst`. The lane's RTL is unchanged.
Top-28 is built from commit ea95839; `make` at this commit builds the top
from commit 3d33fa8, which removes the bounds table's copy of the register
write data and gives that path two cycles in the constraints, with an
assertion, so that the top's `clk` chains hold 1,598 flops each. An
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
| `make test` | the CI checks: model tests, the four-state reset run, the bench with mutants and both levels' coverage through `signoff`, the lane through global placement and chain stitching with its floorplan check and early sign-off run, and the top's early sign-off run on a netlist synthesized against the placed lane's views |
| `make model` | the Murphi models and the throughput model (not in CI) |
| `make rfe_lane-place`, `make rfe_top-place` | synthesis, floorplan, placement and scan of a level |
| `make rfe_lane-signoff`, `make rfe_top-signoff` | a level to GDS (tree, routing, fill, the closing stage) and its whole sign-off run |
| `make signoff` | every level to GDS, both revisions, the sign-off command and the project's own checks |
| `make project-checks` | scan shift, SLVT share, hold buffers, clock-tree slew, flat timing, the revision B SDC check and the lane's timing views against its own timing (`check-lane-abstract`) |
| `make lane-pin-table`, `make lane-abstract-table` | the generated pin table and view comparison in `doc/integration.rst` |

Build results go to `build/`. Runs are recorded in `runs/`. `make signoff SIGNOFF_FLAGS=--record`
(or any sign-off target with it) also writes each run's figures to `runs/signoff.csv`.
