Eighteenth routed top (top-33): the crossings spaced by obstructions, wider strips beside lanes 0 and 1, lone registers regrouped
==================================================================================================================================

Top-33 was built by ``make`` in a scratch checkout of 21dd495 with the
working-tree changes that became commits 2e02a37, 2070f51 and 5a30c34,
on lane-13's layout and views, from top-32's synthesis. The trials
below ran on top-32's global-route database (c402c81). Figures are at the
slow corner unless a corner is named.

Why top-32's detailed routes were slow
--------------------------------------

Top-32's detailed routes took four to six times top-28's cpu time
(``top_thirteenth_route.rst``). Its global-route database was routed again
in trials of the first round alone, with nothing else changed:

.. list-table:: First round of the detailed route on top-32's global route (elapsed time)
   :header-rows: 1

   * - trial
     - threads
     - 10%
     - 20%
     - 30%
     - 40%
     - whole round
   * - the crossings' rule as stored (413 nets)
     - 7
     - 1:07
     - 6:00
     - 7:02
     - 10:52
     - stopped at 40%
   * - the rule taken off every net
     - 7, beside the trial above
     - 1:05
     - 2:06
     - 3:09
     - 4:01
     - 10:58 (1:13:43 of cpu time)
   * - a rule made afresh in the session, the same widths and spacings, the same nets
     - 6
     - 1:22
     - not reached after 7 minutes
     -
     -
     - stopped
   * - the rule taken off, every other M7 track over the lanes blocked
     - 8
     - 0:57
     - 1:53
     - 2:48
     - 3:37
     - 9:54 (1:15:28 of cpu time)

The rule itself slows the router, whether it is read from the database or
made in the session. Revision B's first round on top-28 had routed every
signal net with the same rule at about top-28's pace; unlike the flow's
route, that round kept the tree's wires, and why it was not slowed was not
traced.

Crossings: obstructions in place of the rule
--------------------------------------------

Commit 2e02a37 takes the rule out of the flow. The global route stage now
blocks every other M7 track over each lane, before its global route, with
an obstruction one track wide (``block_alternate_tracks`` in
``flow/lift_crossings.tcl``): 5,092 tracks, leaving those under the supply
straps alone. A crossing then has a free track on each side, as under the
rule. The closing and ECO rounds keep the obstructions, and add them to a
layout that has none.

The last trial above was routed to the end (twelve rounds, 25:44 on eight
threads, 3:10:06 of cpu time, no marker) and taken through the flow's
finish stage:

.. list-table:: Top-32's global route, finish stage, crossings at SS
   :header-rows: 1

   * - routing of the crossings
     - crossings over 100 ps
     - setup, SS
     - hold, FF
     - slew violations
   * - the crossings' rule (top-32)
     - 44 of 413
     - -79.2 ps
     - -29.8 ps
     - 916
   * - obstructions (trial)
     - 59 of 413
     - -79.3 ps
     - -29.8 ps
     - 932
   * - neither (top-28's own layout)
     - 118 of 410
     - -70.1 ps
     - -26.6 ps
     - 761

All 59 are driven by a BUFx6f, the worst at 262.3 ps (``net37422``); the
closing rounds repair them.

Strips beside lanes 0 and 1
---------------------------

69 of top-28's 216 nets over 100 ps ran into lane 0's and lane 1's west
pins through the 8.1 um strips between each lane and its edge-store bank.
Commit 2070f51 moves lane 1's bank 6 um west (a 14.1 um strip) and lane
0's as far as the bounds SRAMs west of it allow with 6 um between them
(a 10.5 um strip); lanes 2 and 3 keep 8.1 um. Top-33's global route:

.. list-table:: Global route overflow by layer
   :header-rows: 1

   * - layer
     - top-32
     - top-33
   * - M2
     - 22
     - 13
   * - M3 (the crossings through the lanes, lifted to M7 afterwards)
     - 70,084
     - 68,932
   * - M4
     - 91
     - 16
   * - M5
     - 4,297
     - 4,777
   * - M6
     - 96
     - 19
   * - M7
     - 30
     - 92

Lone registers in the tree
--------------------------

Top-33's first tree stage ended with a register clock pin at 65.7 ps
(top-32: 40.0) and its global route at 124.0 ps. The regrouping of leaf
clusters had given one register, 90 um from the rest, a leaf buffer of its
own, ``clkbuf_leaf_106_clk_regs``, and the leaf that was left for it stood
at the other end of the subtree; the step that moves leaf buffers toward
their registers passes over a leaf with one register. A trial that moved
such a leaf too put the 90 um on the net above, a BUFx24 input, at 115.8 ps,
and the tree's sizing by depth then sized 314 buffers up. Commit 5a30c34
gives a register that stands alone over 30 um from its leaf to the nearest
leaf at the same depth of the same tree, at under half the distance, and
removes the emptied leaf:

.. list-table:: Top-33's tree stage
   :header-rows: 1

   * - tree
     - register clock-pin slew
     - setup, SS
     - hold, FF
     - buffers sized up
   * - first
     - 65.7 ps
     - -8.7 ps
     - -20.7 ps
     - 191
   * - lone registers moved (2)
     - 40.1 ps
     - -3.6 ps
     - +9.1 ps
     - 116

Top-33's global route then estimated setup -59.8 ps (top-32: -87.4),
TNS -402.1 ps (-1,051.9) and a clock-pin slew of 44.2 ps (43.4).

Top-33 to the finish stage
--------------------------

The flow's detailed route took 18:10 on twelve threads (3:10:15 of cpu
time) and left no marker.

.. list-table:: Finish stage, extracted (slow and fast corners)
   :header-rows: 1

   * - run
     - setup, SS
     - TNS
     - hold, FF
     - slew violations
     - crossings over 100 ps, SS
     - register clock-pin slew, SS
   * - top-28
     - -70.1 ps
     -
     - -26.6 ps
     - 761
     - 118 of 410
     -
   * - top-32 (the crossings' rule)
     - -79.2 ps
     - -718.5 ps
     - -29.8 ps
     - 916
     - 44 of 413
     - 41.0 ps
   * - top-33
     - -52.6 ps
     - -371.1 ps
     - -43.8 ps
     - 613
     - 69 of 404, the worst 147.0 ps
     - 44.4 ps

The project's clock-tree check on top-33's finish-stage extraction
(``checks/clock_slew.tcl`` at SS, function mode) has four ``clk`` tree
pins over 100 ps, against two on top-32's: 153.6 ps at
``clkbuf_lane_u_lane036718/A`` and 151.3 ps at ``delaybuf_33_clk/A`` and
``clkload0/A``, and 112.9 ps at ``clkbuf_1_0_1_clk_regs/A``. Their nets
are routed with signal nets in one detailed route and go round what stood
in their way: ``net36717``, lane 0's clk trunk from a BUFx24 at
(42.9, 380.8) um to a BUFx8 at (47.3, 420.8) um, runs west of lane 0's
edge-store bank, 85 um up M5 at x = 20 um and back, 3.73 kohm and
29.5 fF for 44 um between its pins; ``clknet_2_1__leaf_clk`` and
``clknet_1_0_0_clk_regs`` go round the keep-out.

A trial routed top-33's clock nets first, alone: every signal net's guides
were set aside on top-33's global-route database, and the detailed router
routed the 1,158 clock nets to no marker in 20 minutes on three threads.
The second part, every net routed over those wires, was killed by the
kernel for want of memory in its second round (beside a closing trial and a
sign-off run), so whether the tree's detours go is not known.

Top-33's closing rounds and sign-off run
----------------------------------------

.. list-table:: Closing rounds (each round's estimate after its repairs, then its extraction)
   :header-rows: 1

   * - round
     - estimate, setup SS / hold FF
     - extracted, setup SS / TNS / hold FF
     - slew violations extracted
   * - first (full route of every signal net)
     - +10.2 / +5.0 ps
     - -62.3 / -362.9 / -2.6 ps
     - 167
   * - second (full route)
     - +10.1 / +5.1 ps
     - -25.0 / -246.5 / +1.8 ps
     - 112

The port-skew trim then swapped one tree buffer. Sign-off run (``signoff
run signoff/rfe_top.toml --record`` at 5a30c34, top-33's layout in the
project's build folder; figures in ``runs/signoff.csv``): SIGNOFF FAIL,
25 checks passed, ``levels`` failed because the lane's own sign-off run
predated 3d33fa8's change to ``rtl/rfe_bounds.sv`` (the lane's layout is
lane-13's, unchanged), and slack, electrical and goals open.

.. list-table:: Top sign-off, top-28 against top-33
   :header-rows: 1

   * - figure
     - top-28
     - top-33
   * - setup, SS
     - -5.9 ps, 3 endpoints, TNS -15.7 ps
     - -25.0 ps, 18 endpoints, TNS -229.8 ps
   * - hold, FF
     - +2.8 ps
     - +0.9 ps
   * - signal pins over 100 ps, SS / TT / FF
     - 333 / 183 / 150, up to 317.5 ps
     - 112 / 40 / 24, up to 248.7 ps (``wire37503/A``)
   * - clock-pin slew at TT
     - 55.7 ps
     - 33.1 ps
   * - port-register skew at SS
     - 29.2 ps
     - 40.4 ps
   * - static drop, VDD / VSS
     - 1.57% / 1.51%
     - 1.57% / 1.52%
   * - router markers, deck
     - 0, clean
     - 0, clean

Top-33's worst setup paths start at lane 3's ``miss_valid`` (the lane's
clock-to-output of 487.3 ps at SS) and run through five repeaters across
the die, two of them BUFx3 from placement, to the AXI4 master's
``outstanding`` and ``grant`` registers (-25.0 to -22.3 ps); then
``req_data[79]`` into the dispatcher's ready flag (-20.6 ps).

An incremental closing round, tried on top-33
---------------------------------------------

Each closing round routes every signal net again after repairing on the
wires of the round before, and its extraction then misses its estimate by
35 to 72 ps of setup (above). A third round that keeps every unchanged
net's wires and routes only the nets that it changes was tried on top-33's
second round, with ``eco/eco.tcl`` extended under ``RFE_INCREMENTAL=1`` in
a scratch copy; its repairs were the same in each try (206 cells added, 71
resized, 175 rewired, 45 start cells moved, 4,368 nets changed, setup
+10.0 ps and hold +5.1 ps at FF on its estimate).

.. list-table:: Incremental round on top-33's second closing round, six threads
   :header-rows: 1

   * - try
     - guides of the changed nets
     - detailed route
     - extracted
   * - 1
     - the pins' box, 5 um wider, on M2 to M7, M1 round each pin; no global route
     - 77,065 markers halfway through the first round; stopped
     -
   * - 1b
     - the same, and the unchanged nets' guides removed
     - 118,275 markers after the first round (shorts, end-of-line keep-out and cut spacing on every layer); stopped
     -
   * - 2
     - the global router's incremental route (``global_route -start_incremental`` before the repairs, ``-end_incremental`` after)
     - 6,494 markers after the first round, none after the fifth, 28 minutes
     - setup -213.2 ps at SS, TNS -3,074.0 ps, hold +5.2 ps at FF, 137 slew violations
   * - 3
     - as 2, the guides then lifted to M7 over the lanes and straightened through a guide file, as in a full round
     - stopped after 28 minutes with DRT-1231 on one cell's pin (``u_dispatch.disp_data[292]``); its nets' wires destroyed and routed again: 4,699 markers after the first round, 132 after the twelfth (42 metal spacing, 37 shorts, 28 cut spacing; 43 of them touch VDD or VSS)
     - setup -16.4 ps at SS, TNS -63.9 ps, hold +5.8 ps at FF, 107 slew violations

In try 2 no guide of a changed net was lifted to M7, and new repeater nets
of the fill data into lane 3 took 445 ps on 61.9 fF (``wire42647`` to
``wire42646``; -213.2 ps from ``lane_fill_data[280]`` into
``u_lane3/fill_data[24]``). In try 3 the guide file again had no guide to
lift, and 63 nets that the incremental route had led round a lane were
straightened across it.

Against the second round's extraction (setup -25.0 ps, TNS -246.5 ps,
112 slew violations), try 3 kept most of its estimate's gain in TNS, and
still lost 26 ps of setup against its estimate of +10.0 ps (its repairs
time their new nets without wires, as every round does; which paths lost
it was not read). Its 132 markers leave it short of a
routed layout, so it has no sign-off run, and no rule of the flow uses the
incremental round yet (``eco/eco.tcl``, ``RFE_INCREMENTAL``).

A last trial took try 3's layout, destroyed the wires of the 82 signal
nets that its 132 markers named, and ran the detailed router again (twelve
threads): 636 markers after the first round, none after the fourth. The
flow's corner report on that layout's extraction (``report_corners`` of
``flow/corners.tcl``) read setup -12.6 ps at SS, TNS -12.6 ps, 105 slew
violations and a clock-pin slew of 42.9 ps; it read hold -13.1 ps at FF,
where try 3's own report had +5.8 ps, and the difference between the two
reports was not traced. The layout had no port-skew trim and no sign-off
run.
