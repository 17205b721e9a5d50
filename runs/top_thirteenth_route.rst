Seventeenth routed top (top-32): the chains under 1,600, the crossings spaced, the lite_clk leaf split
======================================================================================================

Top-30 to top-32 were built by ``make`` in scratch checkouts of the
commits named below, on lane-13's layout and views; none reached a
sign-off run. The figures of this record are at the slow corner unless a
corner is named.

Top-28's signal slew, by kind of net
------------------------------------

Top-28's sign-off run left 333 pins over 100 ps at SS on 216 nets. Each
net was read from the final layout (its driver, its loads, the routed
length on each layer) with the routing guides of its last closing round,
and the crossings over the lanes were timed on their own with the sign-off
run's SS extraction:

.. list-table:: Top-28, nets with a pin over 100 ps at SS
   :header-rows: 1

   * - kind
     - nets
     - worst
     - routed length over half-perimeter, all its nets
   * - crossing a lane on M7, driver and load in the channels or strips
     - 142 (of 410 crossings)
     - 235.3 ps (``wire38408/A``)
     - 1.20
   * - in the west column, into lane 0's or lane 1's west pins
     - 32
     - 317.5 ps (``u_lane0/disp_data[60]``)
     - 2.49
   * - in the west column, other loads
     - 37
     - 196 ps
     - 2.45
   * - other
     - 5
     - 220.4 ps
     - 1.36

The crossings run over a lane on M7, their drivers and loads 115 to 122 um
apart in the channels and the strips at the die's ends. The worst carry fill data
from the copies beside lanes 1 and 2 over lanes 0 and 2 to lane 0's and
lane 3's pins (``wire38408`` drives ``u_lane0/fill_data[141]``,
``wire42108`` drives ``u_lane3/fill_data[119]``). Their drivers did not set
their slew: a BUFx16f in place of the
BUFx4f on ``net42240`` gave 127.1 ps at its load, against 195.1 ps as
built. Their neighbours did. In the extraction ``net42240`` holds 32.6 fF,
27.0 fF of it coupled to the two crossings on the M7 tracks beside it over
the whole lane, while ``net37640``, 115 um of M7 from a BUFx6f with no
neighbour, holds 12.8 fF and takes 46.8 ps. Of the 410 crossings, those
driven by a BUFx6f had a median of 57 ps and those by a BUFx4f 114 to
130 ps.

The west-column nets run into lane 0's and lane 1's west pins, or between
repeaters beside them, and were routed over two to three times their
half-perimeter, the guides as long as the wires (``u_lane0/disp_data[60]``:
61.8 um of half-perimeter, 273.6 um of guides, 200.3 um of wire). Lane 0's
edge-store bank stands at x = 25.3 to 42.0 um and the lane's west edge at
50.1 um, so the lane's 354 west pins on M4 (``disp_data``,
``edge_data`` and the request and miss groups, y = 397 to 473 um) are
reached through a strip 8.1 um wide, where the bank's M1 to M4 obstruction
leaves the M4 legs no other way in. 43 of the 69 such nets end between
y = 360 and 480 um (lane 0) and 22 between 240 and 360 um (lane 1).

Crossings: a free M7 track on each side
---------------------------------------

Every net that crosses a lane now takes a non-default rule,
``rfe_crossing``, with the layers' own widths and spacings and three times
the spacing on M7 (0.096 um), which leaves one M7 track empty beside it
(commit f102e1f). The rule is given after the last global route, once the
guides across the lanes are lifted to M7, in the global route stage and in
each closing or ECO round, since the global router drops a rule that its
congestion cannot take (``flow/global_route.tcl``).

The first layout routed with it was revision B's first ECO round on
top-28, which routes every signal net again (eco1, stopped afterwards for
the reason below). Its extraction, against top-28's final layout:

.. list-table:: Crossings over the lanes, slew at the load at SS
   :header-rows: 1

   * - driver
     - top-28 final (no rule)
     - top-28, revision B first round (rule)
   * - BUFx6f
     - 201 nets, median 57 ps, worst 146 ps, 14 over 100 ps
     - 141 nets, median 52 ps, worst 92 ps, none over 100 ps
   * - BUFx4f
     - 209 nets, median 114 to 130 ps, worst 235 ps
     - 269 nets, median 96 to 133 ps, worst 317 ps

The rule removed the coupling on the M7 part: ``net43442`` (the round's
worst crossing, 317.4 ps) has no coupling capacitance on its 1,459 ohm M7
segment. Its slew comes from its legs instead, 835 and 1,026 ohm on the
lower layers at the two ends of the crossing, from a BUFx4f that the
round's repair had placed away from the channel.

Top-31: the tree's non-default rule given back, and stopped
------------------------------------------------------------

The global route stage has taken the tree's non-default rule (twice the
spacing on every layer) off every net at a level with lanes since the
first routed top, and never given it back, so the top's tree was routed
with default spacing. Commit 779d120 gave it back to the 393 tree nets
after the last global route. Top-31's first detailed route then ran its
first round at under a quarter of top-28's pace (70% after 21 minutes on
twelve threads, the first six of them beside top-30's route, where top-28
finished the round in 6.4 minutes) and was stopped, and commit c402c81
reverts 779d120. Top-30, built before the tree-stage change below, was
stopped in its first detailed route when top-31 superseded it.

That revert rested on a guess. Top-32, with the crossings' rule alone, ran
its first detailed route as slowly as top-31, and its first closing round
too, so the slow routes cannot be laid on the tree's rule, which stays
reverted until the cause is known. Revision B's first round on top-28, with
the same crossings' rule and the same ECO script, had taken about top-28's
own time:

.. list-table:: Detailed route, first and second rounds (cpu time, elapsed time on twelve threads)
   :header-rows: 1

   * - route
     - first round
     - second round
   * - top-28, flow's detailed route (no rule)
     - 1:10:54, 6:24
     - 1:20:09, 7:14
   * - top-28, second closing round (no rule)
     - 1:15:52, 6:49
     - 1:27:54, 7:55
   * - top-28, revision B first round (crossings' rule, made in that session)
     - 1:23:58, 7:36 (beside another twelve-thread run)
     - 1:40:33, 11:18
   * - top-32, flow's detailed route (crossings' rule, read from the database)
     - 5:20:36, 27:57
     - 7:32:35, 39:42
   * - top-32, first closing round (the same)
     - 5:39:14, 29:39
     - 8:28:47, 44:44

The cause has not been traced. In the fast route the rule was made by
``create_ndr`` in the routing session itself, while top-32's routes read it
from the database that the global route stage wrote; read back from
top-32's global-route database, its widths, spacings and hard-spacing flag
equal those of a rule that ``create_ndr`` makes afresh, and its vias were
not compared.

The tree stage: the lite_clk leaf split
---------------------------------------

Top-30's tree stage, on the new RTL, gave a clock-pin slew of 88.8 ps
(top-28: 56.8 ps). Every pin over 60 ps was on one net,
``clknet_3_6__leaf_lite_clk``: a BUFx24 at (46.3, 51.6) um driving eleven
AXI4-Lite registers 78 to 88 um away against the die's south edge and a
dummy load of the tree builder 44 um the other way; no other register
clock pin was over 40.1 ps. At a level with lanes the tree stage sized the
tree by depth and split no net, so such a net stayed as built. Now a net of
clock pins that is still over 55 ps behind the largest buffer gives the
clock pins beyond half the farthest one's distance to a BUFx12f at their
middle (commit 93161cc). Splitting by count, as a level without lanes
does, left that net at 82.2 ps, since the near half of its registers stood
as far away as the far half. On top-30's placement the stage split that
net (88.2 to 48.1 ps), and the stage's clock-pin slew went from 88.8 to
40.0 ps with the same setup and hold (setup -7.2 ps at SS, hold +8.9 ps
at FF).

The chains
----------

The thirteenth RTL change (commit 3d33fa8, ``rtl_changes.rst``) removes
the bounds table's 28-flop copy of the register write data. Top-30's scan
stage stitched the three ``clk`` chains at 1,598 flops each (top-28: 1,606
to 1,608) and the ``lite_clk`` chain at 100.

A stage script changed under a running stage
--------------------------------------------

Revision B's first ECO round on top-28 finished its route and extraction
and then stopped with ``Error: eco.tcl, 473 invalid command name
"olators"``: ``eco/eco.tcl`` had been edited while the round ran, and
OpenROAD reads a script as it runs it, so the rest of the file was read
from the old offset. A trial tree stage on a file edited during its run
stopped the same way (``invalid command name "-cap_margin"``). Top-32 ran
in a checkout of a commit whose files were not changed while it ran.

Top-32
------

Top-32 is ``make`` at commit c402c81 from top-31's tree stage (the same
commit's tree stage, since c402c81 changes the routing scripts only), in a
scratch checkout. It was stopped in its first closing round's detailed route, whose
first five rounds took 2 hours 2 minutes (13 markers left), since its
slow detailed routes left no time for the second closing round and a
sign-off run. It has no sign-off run, and the figures below are the flow's
own, each from the stage's extraction.

.. list-table:: Top-32 against top-28, at the flow's stages
   :header-rows: 1

   * - figure
     - top-28
     - top-32
   * - tree stage: setup SS, hold FF, clock-pin slew SS
     - -22.7 ps, +9.2 ps, 56.8 ps
     - -7.2 ps, +8.9 ps, 40.0 ps
   * - finish stage (extracted): setup SS, hold FF
     - -70.1 ps, -26.6 ps
     - -79.2 ps, -29.8 ps
   * - finish stage: slew violations at SS, clock-pin slew
     - 761, 57.3 ps
     - 916, 41.0 ps
   * - finish stage: crossings over 100 ps at SS
     - 118 of 410 (median 72 ps, worst 279 ps)
     - 44 of 413 (median 64 ps, worst 256 ps)
   * - first closing round (extracted): setup SS, hold FF
     - -43.9 ps, -1.4 ps
     - not reached
   * - first closing round: slew violations at SS
     - 383
     - not reached

At the finish stage top-32 had more slew violations than top-28 (916
against 761) although its crossings had fewer: the other nets were not
classified on top-32. Its first closing round repaired on that extraction
to setup -28.5 ps and 116 slew violations on its own estimate before it
routed again. The top's next run needs the cause of the slow routes first,
then the second closing round and a sign-off run; the west-column strip
needs a floorplan change (the banks of lanes 0 and 1 further west, or
their lanes' west pins spread), and the floorplan check still fails on the
``clk`` pin's place.
