Fourteenth routed top (top-26): ``make signoff`` from a clean clone
====================================================================

Top-26 is the top that ``make`` built from the committed files before the
flow change of trial 27a below: a clean clone of the repository rebuilt
both levels from synthesis under ``make signoff``, with the flow's thread
counts private to their stages (commit cd4f8ac). Top-25 (``top_ninth_route.rst``) has the same RTL, floorplan and
scripts, but its tree stage ran on twelve threads, which make passed down
from the detailed route before that commit; the clone's tree stage, on six,
mirrors 6 of 48,912 instances differently, and every later stage diverges
from there.

The run
-------

The clone was made at commit 9a17d39, whose lane RTL, lane floorplan and
scripts equal 8d7a7f7's, and moved on by fast-forward pulls only: to
8d7a7f7 before its top was synthesized, and to cd4f8ac, after which its
top's tree stage and every later stage were built again. Its later pulls,
up to d7a45e3, change only documents, the pending list, the top's revision B frozen list
and the Makefile's ``SIGNOFF_FLAGS``, none of them an input of a build
stage. In the first session, ``make -k signoff`` built the lane from
synthesis and ran its sign-off run, then built the top up to its detailed
route with the tree stage on twelve threads; after cd4f8ac, ``make
rfe_top-gds`` rebuilt the top from its tree stage on six and was in its
first closing round when the session ended. In the second session make
went on from the last finished stage, with each of ``make signoff``'s
targets run by make in the clone, in this order, the lane's and the top's
parts side by side:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - make target
     - result
   * - ``rfe_lane-signoff`` (first session)
     - lane from synthesis to GDS; SIGNOFF PASS, 27 checks; lane views
       byte-identical to lane-11's
   * - ``rfe_top-gds``
     - both closing rounds, port-skew trim and GDS (see below)
   * - ``rfe_lane-signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, 26 checks, record written; the same figures as
       lane-11's recorded run
   * - ``rfe_lane-revb``, ``rfe_lane-revb-signoff SIGNOFF_FLAGS=--record``
     - the lane's ECO moved the same 34 start cells as on lane-11 and its
       extraction gives the same figures (setup +8.4 ps at SS, hold
       +4.0 ps at FF, 29 slew violations); SIGNOFF OPEN, 26 checks, 29
       pins over 75 ps at SS as in the pending list
   * - ``rfe_top-signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF FAIL, 23 checks; see below
   * - ``project-checks``
     - clock-tree slew and flat timing fail, every other check passes;
       see below
   * - ``rfe_top-revb``
     - the top's ECO on top-26: 3,959 cells added, 868 resized, 647 start
       cells moved in its own count, every signal net routed again, 4
       router markers; extracted setup -97.8 ps at SS (TNS -3,031 ps),
       hold -68.4 ps at FF on 12 endpoints, 1,299 slew violations against
       75 ps
   * - ``rfe_top-revb-signoff SIGNOFF_FLAGS=--record``, with ``-o
       rfe_lane-revb-signoff`` since the lane's run had just been made
     - SIGNOFF FAIL, 22 checks: ``frozen`` failed on 28 resized cells
       that legalizing had turned in place (R180 to MX, MY to R0), which
       the ECO's list of moved cells left out; setup, hold, clock-pin
       slew, port skew, signal slew, routing and the goal had no pending
       row for this level

The top's revision B sign-off run compares the ECO's layout with top-26's
and lets only the start cells that the ``[frozen]`` table lists move.
That list is written from the ECO stage's own record by
``eco/frozen_except.py``; it named top-15's cells until this run, so it
was written again from this ECO (647 cells) before the top's revision B
sign-off run, which then failed on 28 more. The ECO stage now counts a
start cell that turned in place as changed (commit 0ddf21f), and
``eco/moved_cells.tcl`` wrote this run's list again from its two layouts
(675 cells, the 647 and the 28; on a bad input, a result layout that
lacks a start cell, it stops with an error). Whether ``make`` repeats
top-26 exactly at the same thread counts on another clean clone has not
been run.

The two top runs repeated
-------------------------

The pending list was then renewed from the two failing runs (commits
d7a45e3 and d329000), and the clone moved on to d329000. That commit
carries the ECO's count of turned cells (0ddf21f) and the straightened
crossings (d81fc28), inputs of the closing and global route stages, so
make would have built the top again from its global route; the two runs
were therefore started with the command of make's recipe itself, on the
layouts already built, each with ``--record``:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - command
     - result
   * - ``signoff run signoff/rfe_top.toml --out build/signoff/rfe_top -j 4
       --record``
     - SIGNOFF OPEN, 23 checks passing; open: routing, slack, clocks,
       electrical, goals; the same figures as the first run
   * - ``signoff run signoff/rfe_top_revb.toml --out
       build/signoff/rfe_top_revb -j 4 --record``
     - SIGNOFF OPEN, 23 checks passing, ``frozen`` among them; open:
       routing, slack, clocks, electrical, levels (the lane's revision B
       is open), goals; the same figures as the first run

``runs/signoff.csv`` holds the figures that the clone's recorded runs
wrote: the lane's, revision B's of both levels and top-26's.

Top-26
------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - stage
     - top-26
     - top-25
   * - scan, placement
     - identical to top-25's (byte-identical placed database)
     - chains of 1,595, 1,597 and 1,597 on ``clk``, 100 on ``lite_clk``
   * - tree
     - setup -3.4 ps at SS, hold +9.2 ps at FF, clock pin slew 114.5 ps,
       the same figures as top-25's
     - the same
   * - global route
     - overflow 38 on M2, 108 on M4, 126 on M6; 385 crossing guides lifted
       to M7
     - 25, 136, 121; 385
   * - detailed route, finish
     - 2 markers; setup -159.5 ps at SS, TNS -2,915.2 ps, hold -51.5 ps at
       FF, clock pins 118.9 ps
     - 2; -146.8 ps, -1,764.4 ps, -60.5 ps, 138.4 ps
   * - first closing round
     - 0 markers; extracted setup -101.4 ps, TNS -1,623.3 ps, hold
       -68.8 ps at FF on 20 endpoints
     - 2; -70.0 ps, -844.3 ps, -57.4 ps on 13
   * - second closing round
     - 2 markers; extracted setup -59.2 ps, TNS -472.2 ps, hold -0.2 ps at
       FF on one endpoint, 594 slew violations
     - 2; -130.1 ps, -753.2 ps, -1.0 ps on one, 543
   * - port-skew trim
     - 12 port registers over before (181.0% of the bar at SS), 4 after
       (109.3%); no tree buffer left to swap above
       ``u_dispatch.request[70]``
     - 6 over before (129.7%), none after (99.8%)

Top-26's second closing round took the AXI4 master's
``edge_beat_valid[0]`` into lane 0's edge-store bank, top-25's leading
group, to -28.6 ps; its own leading group is lane 0's edge-store
``column`` into the master's ``record_row`` registers (-59.1 ps, 4
endpoints).

Sign-off
--------

The top's recorded sign-off run gives SIGNOFF FAIL with 23 checks
passing: ``slack`` and ``clocks`` fail on items that no pending row
covered, hold at FF (-0.18 ps on one endpoint) and port skew (49.7 ps
against 45.45 ps), and ``routing``, ``electrical`` and ``goals`` are open.
The pending list was then renewed from this run (commit d7a45e3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-25
     - top-26
   * - setup at SS, TT
     - -124.2 ps (21 endpoints, TNS -0.66 ns), +70.5 ps
     - -59.1 ps (29 endpoints, TNS -0.40 ns), +108.9 ps
   * - hold at FF
     - +0.5 ps
     - -0.18 ps (1 endpoint, a scan input in lane 3's edge store)
   * - signal slew at SS
     - 543 pins, up to 574.6 ps
     - 593 pins, up to 598.4 ps
   * - clock pin slew at TT, port skew at SS
     - 124.1 ps (21 pins), 45.36 ps
     - 165.0 ps (29 pins), 49.7 ps (4 registers)
   * - router markers, deck markers, LVS
     - 2 (M6 against lane 1's obstruction), 0, clean
     - 2 (M6 of lane 0's ``sram_rdata[42]`` against lane 0's obstruction),
       0, clean
   * - drop, power, cells
     - 1.57% / 1.51%, 195.4 mW, 113,071
     - 1.57% / 1.51%, 195.4 mW, 113,071
   * - hold buffers, SLVT share
     - 5.25%, 7.4%
     - 5.01%, 7.5%
   * - clock-tree slew at SS (project check)
     - 309.8 ps, 8 pins
     - 234.7 ps, 10 pins, at the same buffer
   * - flat timing, setup at SS and hold at FF
     - -124.2 ps, -6.8 ps
     - -59.1 ps, -7.6 ps (the ``row_ready[0]`` port into lane 0)
   * - scan shift
     - 20 chains
     - 20 chains, the same lengths

Trial 27a: crossings straightened over the lanes
------------------------------------------------

On top-25's routed layout, 728 nets are routed over 1.5 times their pins'
half-perimeter and over 60 um long; 174 of them are 200 um long or
more, nearly all
two-pin nets between repeaters on opposite sides of a lane, led 200 to
280 um round the lane's east or west edge where the straight way across
is about 115 um. Among them is ``net37246``, the input wire of the
buffer beside fill pair 0's clock gate (243.8 um of M4 and M5), which
gives the clock-tree slew check's worst pin on top-25 and top-26. Over a
lane the global router has M7's tracks only, and it leads such nets round
rather than overflow them; ``flow/lift_crossings.tcl`` lifts only the
guides that do cross.

``straighten_crossings`` in ``flow/lift_crossings.tcl`` (called by the
global route stage and the closing rounds after the lift) rewrites the
guides of a net when a lane lies between its pins with the pins' median x
over it, its guides are over 1.3 times as long as the straight way, and
every pin's row reaches that x without crossing a lane: the pins' own
cells keep their guides, each pin gets a stack up to M6 and legs on M4
and M6 along its row to a column at the median x, and one M7 guide runs
up that column, moved to the nearest free column off the M7 straps and
away from columns that already hold four M7 guides.

Trial 27a ran top-25's tree-stage database through the global route with
this change (six threads), then the detailed route (twelve), the finish
stage and the first closing round, in a folder of its own. The closing
round, first started on eight threads beside two sign-off runs, was
killed by the kernel's out-of-memory killer in its detailed route's second
round (21.8 GB), and ran again alone on twelve. Its global route
straightened 199 nets, and the closing round's own global route 62 more.
No second closing round, port-skew trim or sign-off run has been made on
it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-25
     - trial 27a
   * - global route
     - 385 guides lifted
     - the same 385 lifted and the same estimate (-132.2 ps); 199 nets
       straightened, 15 left because a pin's row crosses a lane
   * - detailed route
     - 8,963 markers after the first round, 2 after the last
     - 13,900 after the first, 2 after the last
   * - nets routed over 1.5 times their half-perimeter and 200 um long or
       more
     - 174
     - 8
   * - ``net37246`` (fill pair 0's clock gate buffer's input)
     - 243.8 um, M4 and M5 round lane 1
     - 115.8 um, 114.8 um of it on M7
   * - its slew at SS, and the gate's clock arrival, in the finish
       stage's extraction
     - 379.8 ps, 562.6 ps
     - 46.4 ps, 426.7 ps
   * - finish stage at SS
     - setup -146.8 ps, TNS -1,764.4 ps, 999 slew violations, clock pins
       138.4 ps
     - setup -136.9 ps, TNS -1,644.4 ps, 923 slew violations, clock pins
       139.8 ps
   * - hold at FF before the closing rounds
     - -60.5 ps
     - -61.3 ps
   * - first closing round, extracted (top-26's in brackets)
     - setup -70.0 ps (-101.4), TNS -844.3 ps (-1,623.3), hold -57.4 ps
       at FF on 13 endpoints (-68.8 on 20), 550 slew violations (564),
       2 router markers (0)
     - setup -94.6 ps, TNS -1,111.5 ps, hold -50.6 ps at FF on 17
       endpoints, 406 slew violations, 2 router markers; the gate
       buffer's input at 46.4 ps

Twelve clock nets are still routed over 1.5 times their half-perimeter,
among them ``clknet_2_1_0_clk_regs`` (170.1 um for 99.8 um), on the branch
that clocks the AXI4 master's ``edge_beat_valid[0]`` 79 ps after lane 0's
edge-store bank on top-25's worst path; the rule did not take them, and
which of its conditions each fails was not traced. The change was
committed after this trial (d81fc28); top-26 and its sign-off runs were
built before it.
