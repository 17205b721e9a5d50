Two builds of one commit: where they part, and the top's closing routes
=======================================================================

Lane-14 and lane-15 were built by ``make`` from empty build folders on the
same lane RTL and the same flow for the lane, and came out slightly apart
(setup +11.3 and +10.7 ps at SS, area 4,823.44 and 4,823.52 um2), so a
build of a commit need not give the figures recorded for it. The top
amplifies such a difference through its closing rounds, each of which
repairs on an estimate and then routes every signal net again. This record
finds where two runs of one stage part, and what the flow now does about
it and about the shorts that the top's closing routes can leave.

Each stage repeated on the same input
-------------------------------------

The lane was built again by ``make`` from an empty build folder, and each
stage was run a second time beside it by the same OpenROAD command on the
same input database and thread count, with only its output and report
folders moved. Databases were compared as DEF written from each, since
two ``.odb`` files of the same layout can differ in their bytes, and
global-route guides through ``write_guides``.

.. list-table:: Lane stages run twice on one input
   :header-rows: 1

   * - stage
     - runs compared
     - result
   * - synthesis (ORFS, eight cores)
     - two
     - ``1_2_yosys.v`` the same byte for byte
   * - global placement
     - two
     - the same ``.odb`` byte for byte
   * - placement (repair, legalization, mirroring)
     - three, two of them with address-space randomization off
       (``setarch -R``)
     - the same DEF
   * - clock tree (``flow/cts.tcl``)
     - four, two of them with randomization off
     - the same cells in the same places, but ``hold18749``,
       ``hold18809``, ``hold18903`` and ``hold18985``, chained hold
       buffers, mirrored in some runs and not in others; no two of the
       four runs alike; randomization off changed nothing
   * - clock tree, with a DEF written before and after each of the last
       steps
     - two
     - the same DEF after the last repair and after ``detailed_placement``,
       two cells apart after ``optimize_mirroring``
   * - global route
     - two
     - the same DEF and the same guides

``optimize_mirroring`` on its own, in a new session that read the tree
stage's database with every hold buffer turned back and did nothing else,
mirrored the same cells in each of six runs, three on one thread and
three on eight. The tree stage therefore now writes its database, has
such a session mirror it on one thread, and turns and places the cells
as that session did (``flow/mirror.tcl``); the placement stage does the
same. With this, two runs of the lane's placement gave the same DEF as
each other and as the placement before the change, and two runs of the
lane's tree stage gave the same DEF, with 9,916 cells mirrored in each.

Two turned hold buffers change the lane's wires, and every later stage
inherits the difference. At the top, whose two closing rounds each repair
on an estimate and then route every signal net again, such a difference
grows into tens of picoseconds of setup and hold.

Detailed route
--------------

Two runs of the lane's detailed route (``flow/detail_route.tcl``, eight
threads each) on the lane's global route above reported the same marker
count after each of the router's seven rounds (8,785, 1,024, 668, 13, 4,
4 and 0), the same wire length (206,043 um) and the same via count
(325,141). The second run then stopped before writing its database,
since the report folder that it was given had not been made, so the two
routed layouts were not compared as DEF. Each took about an hour beside
the other.

Closing routes and their markers
--------------------------------

The top's closing rounds end their detailed routes after the router's
seventh round, since the later stubborn-tiles rounds took it to 42.8 GB of
the machine's 47 GB on top-34, and the markers that such a route left went
straight to the sign-off run. Top-35's first round left 24, all on one
net routed on M6 across lane 0's straps and obstruction, and its second
round, which routes every signal net again, happened to leave none, so
whether a build's routing and LVS checks passed rested on the second
round.

The lane's closing route runs all twelve rounds. In the lane build above
(lane-16, the flow of commit 977aeb3) it first stopped with DRT-1231 on
``u_output.g_entry[2].stored_data[44]``, whose nets the stage destroyed and
routed again, and it ended after 88 minutes with 227 markers: 213 metal
spacing and 12 cut spacing markers, most of them between clock nets routed
with the tree's double-spacing rule and the supplies, which the sign-off
run's router check, held to the LEF's rules, did not count on lane-15; one
recheck marker; and one short, between the signal nets ``net13651`` and
``net20913`` on M2 at (14.76, 36.13) um.

Every closing round and every revision B round, at both levels, is now
followed by ``flow/reroute_markers.tcl``, which destroys the wires of the
nets that the round's markers name and routes them again from their
guides, at most three times, each try on the markers that the one before
left. It takes a clock net only for a short that names no signal net, so
the spacing markers between clock nets and the supplies stay as they are.
It stops, without writing the layout, if a short is left after the third
try, and its layout carries its own extraction for the next stage. On
top-33's incremental trial the same method took 132 markers on 82 nets to
none in four router rounds (``top_fourteenth_route.rst``).

The top's closing rounds also repair hold to 15 ps where they repaired to
5 ps (``RFE_HOLD_MARGIN_ECO``), since each round's extraction moved hold
from its repair's estimate: top-35's first round by -26.4 ps at FF and its
second by -1.8 ps, and its sign-off run read -0.9 ps at SS.

Lane-16's reroute and sign-off
------------------------------

The reroute stage read lane-16's 227 closing markers, named 19 signal
nets and routed them in one try, on eight threads beside the top's
placement: after 4 minutes of pin access, the router walked the whole die
in its first two rounds (15.3 and 15.0 minutes, 238 and 121 markers) and
reached 0 markers in its fourth round, the short and the spacing markers
gone, in 39.2 minutes (40.8 in all, 15.6 GB peak). Its own extraction read
setup +10.0 ps at SS and hold +5.5 ps at FF. The port-skew trim then
swapped one tree buffer (``delaybuf_5_clk`` to SLVT), and the abstract
written from the final layout was byte for byte the one written from the
finish stage, which the top's placement had read.

A probe of the router's single-step mode on the same 19 nets
(``detailed_route -single_step_dr``, then a first step with rip-up mode 3,
six threads) had covered 30% of the die after 5.8 minutes, about the pace
of the stock first round, and was stopped there; the stage keeps the stock
rounds.

``make rfe_lane-signoff`` on lane-16 gives SIGNOFF PASS with 29 checks,
and its record check passes against lane-15's record: setup +10.0 ps at
SS (lane-15: +10.7), hold +5.5 ps at FF (+5.6), port-register skew
40.3 ps, clock-pin slew 50.3 ps at TT, drop 0.67%, cell area 4,823.5 um2,
routing clean (0 opens, shorts or rule violations) and the deck's judged
rules clean on 46 of the die's 228 windows. The lane's project checks on
lane-16's final layout pass: scan shift through all four chains (5,531
flops), SLVT share 6.7%, hold buffers 7.26% of cell area, and the clock
tree's worst pin slew at SS 70.6 ps (``make check-clock-slew-rfe_lane``).

State
-----

No top has been built with these changes:
top-35's figures, from the flow before them, stay the top's last sign-off
run, and a build of the present flow will not reproduce them.
