Second routed top (top-14)
==========================

Top-14 is the top's netlist of top-13 (RTL of commit d55f37f, lane-10's
views) taken again from its floorplan, with the grid, the crossing guides
and the closing stage changed after top-13's sign-off run. The top's
synthesis was run again by ``make`` and gave the same netlist.

What changed, and why
---------------------

Supply grid (``flow/rfe_top/floorplan.tcl``). Top-13 dropped 5.15% (VDD)
and 7.84% (VSS) against the specification's 2.0%. Its drop analysis
(``build/signoff/rfe_top/ir``) showed three causes: each bounds SRAM's
M4 rails met one M6 strap and one M7 strap at the die's west edge; the
lanes draw their current through the top's M7 straps, which stood 21.6 um
apart; and the current spreading out from each bump's feed points through
1.6 um M8 and M9 straps 20 and 25 um apart. Trials of signoff's own drop
script on top-13's placed database, with its power figures and the grid
rebuilt, gave:

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - grid
     - cells
     - lanes
     - bounds SRAMs
   * - top-13's (VDD)
     - 1.70%
     - 3.38%
     - 4.29%
   * - M8 and M9 straps 6.0 and 6.25 um apart (VDD)
     - 0.73%
     - 2.84%
     - 3.62%
   * - and an own grid over the bounds SRAMs (VDD)
     - 0.28%
     - 2.84%
     - 0.56%
   * - and M7 straps 10.8 um apart (VDD / VSS)
     - 0.16% / 0.21%
     - 0.97% / 0.72%
     - 0.55% / 0.56%

Top-14 has the last grid: M7 straps every 10.8 um, M8 and M9 straps of
1.6 um every 6.0 and 6.25 um, 1.0 um apart as the spacing table asks at
that width, and a grid over each bounds SRAM with M5 stripes every
1.08 um and M6 and M7 straps at a quarter of the core's pitches. The feed
points in ``signoff/rfe_top.toml`` were generated again by
``flow/bump_sources.py`` from the new floorplan.

Crossing guides (``flow/lift_crossings.tcl``). Top-13's 26 M6 shorts and
11 M7 markers were all on net36231, whose lifted M7 guide across lane 1 lay
on the column of an M7 strap pair. A lifted guide now moves sideways to the
nearest column that no strap takes, joined to its end stacks by M6 guides:
351 guides were lifted on top-14, 64 of them moved.

Closing stage (``eco/eco.tcl``). Top-13's closing stage sat for an hour in
its incremental global route. On top-14 the same step, with ten iterations
and congestion allowed, sat for ten minutes in the global router's maze
routing (``grt::FastRouteCore::mazeRouteMSMD`` under ``updateDirtyRoutes``,
read from the running process) and was stopped. The closing stage now
routes every net globally at a level with lanes, with ten iterations, and
lifts the crossings as the global route stage does.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - tree
     - -63.1 ps of setup at SS, hold +8.9 ps at FF, clock pins 175.8 ps in
       the placement estimate; lanes' ``clk`` delayed to 376 to 384 ps
       against a target of 379 ps
   * - global route
     - 351 crossing guides lifted to M7, 64 of them off a strap column
   * - detailed route (12 threads)
     - 0 markers after 12 rounds, peak memory 23.3 GB
   * - finish (fill, extraction)
     - setup -253.8 ps at SS, hold -66.2 ps at FF, 1,312 slew violations,
       clock pins 183.9 ps
   * - closing stage, repairs
     - its own estimate: setup -75.9 ps at SS, hold -13.9 ps at FF on two
       endpoints, 203 slew violations; 1,760 cells added, 434 resized,
       221 start cells moved (0.46%)
   * - closing stage, routing
     - a full global route (ten iterations, crossings lifted) gave every
       net new guides; the detailed router's first round left 24,541
       markers (the first round of top-14's own detailed route left
       10,417), and its twelfth 12. Extracted: setup -325.6 ps at SS, hold
       -9.8 ps at FF on 18 endpoints, 1,219 slew violations.

The closing stage's repairs were thus undone by its routing: they were
estimated on the start layout's wires and on placement for the changed
nets, and after routing the worst slews stand at repeater inputs
(``place26894/A``, ``wire36037/A``), on the nets between repeaters; their
lengths before and after were not compared. Two other
ways were tried on the same start layout and stopped in the detailed
router's first round; neither script was kept:

- Guides for the changed nets only, each a box over its pins' bounding box
  on M1 to M7, every other net keeping its guides: 184,324 markers at 70%
  of the first round.
- The full global route's guides for the changed nets only, every other net
  keeping the guides its wires were routed in: the first round's counts
  were those of the run above to the marker (6,492 at 20%, 11,834 at 50%),
  so the other nets' guides were not what made the detailed router's work.

Sign-off run
------------

``signoff run signoff/rfe_top.toml --record`` on top-14's final layout
(``build/rfe_top/final``), recorded in ``runs/signoff.csv``: SIGNOFF FAIL,
20 checks pass.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - lock, placement, size, structure, design, grid, equiv, crossings,
       parasitics, corners, bench, power, exceptions, constrained, sdc,
       macros, gatesim, rtl, coverage, mutants
     - pass
   * - slack
     - setup -325.6 ps at SS (433 of 10,818 endpoints, TNS -36.6 ns,
       ``u_axi.fill_data`` to lane 0's fill pins), -13.0 ps at TT; hold
       -9.0 ps at FF on 18 endpoints (``axi_arready`` to
       ``u_axi.stage_valid``), -3.3 ps at SS on one (``rst_n``)
   * - electrical
     - 1,219 pins over 100 ps at SS, up to 447.8 ps at the inputs of
       repeaters (``place26894/A``); 691 at TT, 469 at FF
   * - clocks
     - port skew 74.2 ps at SS (80 of 322 port registers) and 52.1 ps at
       TT against 45.45 ps; clock pin slew 129.6 ps at TT against 60 ps (83
       of 4,317 pins)
   * - ir
     - VDD passes; VSS 2.16% against 2.0%, at the bounds SRAM
       ``u_bounds.u_x_table.u_ram`` (top-13: 5.15% and 7.84%)
   * - routing, lvs
     - 12 router markers: shorts and spacing on M4 and M6 at lane 1's
       edge-store bank (x about 42 um, y about 270 um) and where lane 2's
       edge-store read data meets ``u_lane2`` on M6 (x 50.1 um); one short,
       net28670 to net41113 on M6
   * - drc
     - two M6.S.2 markers at (42.08, 269.14) um, the place of the router
       markers above; failed rather than open, since no pending row named
       the rule yet
   * - levels
     - open, since the lane's run is OPEN
   * - goals
     - 756 rows per 1,000 cycles against 3,257
   * - record
     - failed on the pending row that said no run was recorded; the run
       wrote its figures, and the row is removed

Power was 195.4 mW on the workload, 185.0 mW of it in the lanes and SRAMs. Every failing item is in
``signoff/pending`` with this run's figure. A second whole run on the same
layout, with the pending rows renewed and without ``--record``, gave
SIGNOFF OPEN with 21 checks passing, record among them (its figures within
2% of the recorded ones).
