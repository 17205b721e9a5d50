Revision B
==========

Revision B takes 10 ps of hold uncertainty and a 75 ps transition limit.
It is made by ``eco/eco.tcl`` on revision A's final layout of each level,
with the constraints in ``eco/constraints/``, which read revision A's and
change those two values. You run it with ``make rfe_lane-revb`` and
``make rfe_top-revb``, and sign it off with ``make revb-signoff``. The
top's revision B reads the lane's revision B views.

The ECO session reads both corners, revision A's layout and its
parasitics, and the functional SDC. It removes the decap and fill, repairs
slew and capacitance to the new limit, repairs hold at both corners with
``scan_en`` free and a 5 ps margin, and recovers setup to 10 ps where the
repairs took it lower. No start cell is removed. Detailed placement then
runs with every unchanged start cell locked, so only new and resized cells
move, and the session stops if more than 3% of the start cells moved.
The wires of every net whose pins changed or moved are destroyed and
routed again. Revision A's decap and fill cells are put back where no
changed cell took their place, and plain fill closes the gaps beside the
changed cells.

Lane
----

The lane's two routed runs started from revision A's final layout of
commit 628ce59 at queue depth 8 (setup +11.9 ps and hold +2.9 ps with 5 ps
of uncertainty, in revision A's own extraction). The fill test below ran
on the lane rebuilt at depth 6 (lane-8). Timing is read in the ECO session
with revision B's constraints, on revision A's extracted wires and the
placement estimate for new wires.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - depth 8, A layout
     - depth 8, repaired
     - depth 6, A layout
     - depth 6, repaired
   * - setup WNS, slow (ps)
     - +11.9
     - +10.6
     - +9.4
     - +16.5
   * - hold WNS, fast (ps)
     - -1.2 (4 endpoints)
     - +5.0
     - +0.1
     - +5.0
   * - hold WNS, slow (ps)
     - +9.5
     - +18.8
     - +7.1
     - +11.0
   * - slew violations at 75 ps
     - 1,459
     - 64
     - 1,408
     - 72
   * - cells added, resized
     - 
     - 1,406, 92
     - 
     - 1,347, 118
   * - start cells moved
     - 
     - 38 of 38,428 (0.10%)
     - 
     - 61 of 37,595 (0.16%)

``repair_design`` alone took setup to -10.4 ps, and the setup recovery
brought it back. The 64 slew violations left include the 27 pins of
revision A's clock tree that are over 75 ps at the slow corner, from
75.3 ps to 98.2 ps at the inputs of the ``clk_regs`` leaf buffers::

    clkbuf_leaf_2_clk_regs/A               75.00   98.22  -23.22 (VIOLATED)
    clkbuf_leaf_3_clk_regs/A               75.00   98.10  -23.10 (VIOLATED)

The tree is frozen, and the sign-off's frozen check counts a resized clock
buffer as a change of the tree (seen on a scratch layout), so revision B
cannot mend them. The SDC's design limit binds clock pins too, and a
``-clock_path`` limit of 100 ps does not loosen it in OpenSTA. Either
revision A's tree is built to 75 ps at the slow corner, or revision B
holds only the data paths to 75 ps, which ``check-revb-sdc`` would then
have to accept.

No run has yet produced a revision B layout, so there is no extracted
figure and no sign-off result.

Router patches
--------------

The first run extracted revision A's parasitics in the ECO session. The
detailed router then met 222,236 violations by 30% of its first pass,
small M2 and M3 markers all over the lane::

    Completing 20% with 0 violations.
    Completing 30% with 222236 violations.

Extraction drops the router's patches from the database in memory, so the
kept wires lost them. The session now reads the sign-off run's SPEF, or
else the SPEF that revision A's final stage wrote, and extracts only after
the new layout is written. The next run had 2,749 violations at the same
point, ended its first pass with 8,987 and reached 4 after three passes,
where it stayed until the 64th, as revision A's route did.

Fill
----

That run then stopped at the placement check after routing, after 70
minutes, because ``filler_placement`` had put new fill over the restored
decap of revision A::

    ECO_FILL_9_999 (FILLERxp5_ASAP7_75t_R) overlaps DECAP_9_992 (DECAPx10_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

The command fills every site that no other cell holds, and takes fill
cells for empty space. The session now finds the gaps in the rows of the
changed cells itself, fills them with revision A's plain fill masters,
widest first, and checks the placement before it routes. On the depth 6
lane that step restored 59,239 of revision A's decap and fill cells, left
out 2,044 under changed cells, added 12,145 fill cells, and passed the
placement check. That test stopped before routing.

Not yet run or checked
----------------------

- A complete lane run, its extracted timing and its GDS.
- The frozen table's list of moved cells. The sign-off's placement check
  fails on every moved start cell that ``except`` does not name, and the
  names change with each layout of revision A, so the list is taken from
  ``build/rfe_lane_revb/moved.txt`` once a run has passed.
- The top's revision B layout, whose ECO stopped in detailed routing
  (below), and its sign-off run.
- Both sign-off runs.

Lane-10, revision B
-------------------

The ECO ran on lane-10's final layout (after its closing stage) with the
sign-off run's SS and FF parasitics, on four threads, with the flow of
commit b9dcea0. It is the first revision B layout of either level.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - step
     - setup SS (ps)
     - hold FF (ps)
     - hold endpoints
     - slew violations
   * - start, revision B constraints
     - +15.9
     - +0.4
     - 0
     - 408
   * - after ``repair_design``
     - -8.0
     - -8.7
     - 7
     - 5
   * - after hold repair
     - -8.0
     - +5.0
     - 0
     - 5
   * - after setup recovery
     - +13.9
     - +5.0
     - 0
     - 5
   * - routed and extracted
     - +6.2
     - -1.3
     - 1
     - 26

It added 780 cells, resized 69 and rewired 1,868, removed none, moved 34
of 38,263 start cells (0.09%, listed under ``[frozen]`` except in
``signoff/rfe_lane_revb.toml``), and routed 6,161 nets again with no marker
left. The 26 slew violations after extraction are pins of revision A's
clock tree over 75 ps at the slow corner, up to 93.6 ps at
``clkbuf_leaf_0_clk_regs/A``; the frozen tree keeps them.

Lane-11, revision B
-------------------

The same ECO on lane-11 (lane-10 with two split buffers at SLVT) gave
setup +1.6 ps and hold -8.7 ps after ``repair_design``, +11.2 ps and +5.0
ps after setup recovery, and the same figures as lane-10's once routed and
extracted: +6.2 ps and -1.3 ps on one shift path (``u_merge.second_rotated[221]`` into
an SI pin of ``u_output``), with 26 slew violations on revision A's tree.
It moved the same 34 start cells and routed with no marker left. Its
recorded sign-off run gives SIGNOFF OPEN with 26 checks passing; the port
skew that revision A's tree gave it (47.44 ps) is now 40.1 ps and passes,
so its pending row is gone.

Lane-11, revision B, hold repaired to 10 ps
-------------------------------------------

The ECO now repairs hold to 10 ps in revision B (commit fcad987), since
routing took lane-11's repair from +5.0 ps to -1.3 ps. Run again on
lane-11 with the flow of commit 7abec6d, on four threads (50 minutes):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - step
     - setup SS (ps)
     - hold FF (ps)
     - hold endpoints
     - slew violations
   * - start, revision B constraints
     - +15.9
     - +0.4
     - 0
     - 408
   * - after ``repair_design``
     - +1.6
     - -8.7
     - 7
     - 5
   * - after hold repair
     - +1.6
     - +10.0
     - 0
     - 5
   * - after setup recovery
     - +11.2
     - +10.0
     - 0
     - 5
   * - routed and extracted
     - +8.4
     - +4.0
     - 0
     - 29

It added 1,867 cells (780 with the 5 ps repair), resized 67, rewired
2,952, moved the same 34 start cells, and routed with no marker left.
Hold buffers are 8.75% of the cell area (``checks/hold_buffers.py`` on the
revision B layout; revision A: 7.22%). The first recorded sign-off run
gave SIGNOFF FAIL with 26 checks passing, only because the hold row in
``signoff/pending`` no longer matched a failure. With the row removed, the
second recorded run gives SIGNOFF OPEN with 27 checks passing; electrical
is open at 75 ps on 29 pins at SS: 5 of revision A's clock tree, up to
94.1 ps at ``clkbuf_leaf_0_clk_regs/A``, and 24 signal pins from 75.9 to
82.0 ps, which the repair had taken to 67.5 ps in its own estimate before
routing them; at TT and FF the same 5 tree pins only. The earlier runs'
26 violations were read above as pins of revision A's tree; their reports
were not kept, so how many of them were signal pins is not known.

Top-14, revision B
------------------

The ECO ran on top-14's final layout with its sign-off run's SS and FF
parasitics and the lane's revision B views (built by ``make`` from the
lane's revision B layout, one session a corner), on eight threads, with the
flow of commit 0bdf758. It did not finish.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - step
     - setup SS (ps)
     - hold FF (ps)
     - hold endpoints
     - slew violations
   * - start
     - -325.1
     - -15.3
     - 98
     - 3,832
   * - after ``repair_design``
     - -196.3
     - -17.7
     - 132
     - 301
   * - after hold repair
     - -196.3
     - -3.3
     - 2
     - 301
   * - after setup recovery
     - -96.7
     - -10.3
     - 24
     - 298

It added 3,553 cells, resized 1,502 and rewired 4,648, moved 837 of
50,200 start cells (1.67%) and destroyed 14,804 routed wires. The global
route lifted 254 crossing guides to M7, 61 of them off a strap column. The
detailed route stopped in its third round with ``DRT-1231``: the pin
``SE`` of ``u_axi.g_queue[2].g_entry[4].entry_slot[3]`` has no access
point (1,709 markers at 60% of that round, 2,144 after the second). The
sign-off command's closing notes (``signoff help closing``, ASAP7) describe
the same stop on an ECO and its cure, destroying the wires of the nets at such pins and routing again; the
ECO script does not do that yet, so the top has no revision B layout and
no revision B sign-off run.

Top-15, revision B
------------------

The ECO ran again on top-15's final layout, with its recorded sign-off
run's SS and FF parasitics and the lane's revision B views, on twelve
threads, with the flow of commit 7789f5a: every signal net is routed again
from new guides at a level with lanes, as in the closing stage
(``runs/top_third_route.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - step
     - setup SS (ps)
     - hold FF (ps)
     - hold endpoints
     - slew violations
   * - start
     - -191.7
     - -15.0
     - 52
     - 3,648
   * - after ``repair_design``
     - -218.0
     - -26.5
     - 82
     - 358
   * - after hold repair
     - -218.0
     - -15.0
     - 2
     - 358
   * - after setup recovery
     - -94.6
     - -15.0
     - 2
     - 358
   * - routed and extracted
     - -420.9
     - -56.4
     - 48
     - 1,775

It added 3,645 cells, resized 1,074 and rewired 4,403, removed none, moved
835 of 52,941 start cells (1.58%, listed under ``[frozen]`` except in
``signoff/rfe_top_revb.toml`` by ``eco/frozen_except.py``), lifted 339
crossing guides to M7 (66 off a strap column) and routed all 44,642
signal nets again from the new guides: 10,182 markers after the first
round and 656 after the thirteenth, in 89 minutes. The detailed route
passed the round in which top-14's revision B run stopped, so the top now
has a revision B layout and GDS (``build/rfe_top_revb/final``). It is far
from clean: setup -420.9 ps at SS and hold -56.4 ps at FF on 48 endpoints
in the ECO's own extraction, 1,775 pins over the 75 ps transition limit,
and 656 router markers. No sign-off run of it was made.


The top's ECO on top-26
-----------------------

The clean clone's ``make signoff`` ran the top's ECO on top-26
(``top_tenth_route.rst``): from setup -59.1 ps at SS and 3,098 pins over
75 ps in the start layout's sign-off extraction, it repaired to +0.2 ps
setup and +10.0 ps hold at FF in its own estimate, added 3,959 cells,
resized 868, rewired 4,611, moved 647 start cells by its own count and
routed every signal net again from the new guides (4 router markers after
the last round, in 37 minutes). Its extraction gives setup -97.8 ps at SS
(TNS -3,031 ps), hold -68.4 ps at FF on 12 endpoints and 1,299 pins over
75 ps. Its first sign-off run failed the frozen check on 28 resized cells
that legalizing had turned in place, which the stage's count left out;
the stage now counts them, and the frozen list holds the 675 cells that
``eco/moved_cells.tcl`` finds between the two layouts.

Its clock pins reach 299.8 ps of slew at TT (revision A: 165.0 ps), at
``u_dispatch.disp_data[58]``: the ECO destroys the wires of every net and
routes them again, the frozen tree's nets too, and that register's leaf
net (``clknet_leaf_72_clk_regs``, 17 pins) went from 51.6 um of wire in
top-26 to 200.2 um.
