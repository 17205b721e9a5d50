A build of the present flow from an empty build folder (lane-17)
================================================================

Lane-17 was built by ``make rfe_lane-signoff SIGNOFF_FLAGS=--record`` from
an empty build folder, on build inputs that are those of commit 88d0d2d
and of every later commit of this record, on the RTL of 8891247 and the flow of lane-16
(``reproducibility.rst``) with the top's second hold repair of 5d33af1,
which the lane's rounds do not set. Figures are each stage's own report
lines, at SS unless a corner is named.

Lane stages
-----------

.. list-table:: Lane-17's stages
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis to placement
     - 06:37
     - 24,603 instances, 5,531 flops in four chains of 1,382 to 1,383;
       8,345 cells mirrored in a session of their own; placed setup
       +35.8 ps, hold +16.0 ps, cell area 4,328 um2
   * - clock tree
     - 06:42
     - 9,916 cells mirrored in a session of their own (lane-16: 9,916);
       setup +23.3 ps, hold +4.5 ps at FF, clock-pin slew 51.3 ps
   * - global route
     - 06:57
     - setup -5.3 ps, hold -0.9 ps at FF, TNS -12.1 ps
   * - detailed route
     - 07:59
     - 62 minutes on eight threads; markers after each round 8,785,
       1,024, 668, 13, 4, 4 and 0, as lane-16's
   * - finish
     - 08:01
     - extracted: setup +10.0 ps, hold +3.2 ps at FF
   * - closing round
     - 09:27
     - 8 cells added, 1 resized, none of 38,254 moved; the route stopped
       once with DRT-1231 on ``u_output.g_entry[2].stored_data[44]``, as
       lane-16's did, and ended with 227 markers, as lane-16's did;
       extracted setup +10.7 ps, hold +5.5 ps at FF
   * - marker reroute
     - 10:14
     - 227 markers, one of them a short, named 19 signal nets; one try
       took them to 0 markers in 44.4 minutes (45.8 in all); setup
       +10.0 ps, hold +5.5 ps at FF
   * - port-skew trim
     - 10:16
     - ``delaybuf_5_clk`` swapped to SLVT, as on lane-16; worst port
       register at 88.7% of the bar at SS

Lane-17's sign-off run
----------------------

``make rfe_lane-signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS with 28
checks (frozen, antenna, rebuilt, levels, faults and record not
applicable, the last since the run writes the record). Its figures,
written to ``signoff.csv``, against lane-16's sign-off run:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-16
     - lane-17
   * - setup at SS
     - +10.0 ps
     - +10.0 ps (9.974)
   * - hold at FF
     - +5.5 ps
     - +5.5 ps (5.457)
   * - port-register skew at SS
     - 40.3 ps
     - 40.3 ps, 0 of 1,782 over 45.45 ps
   * - clock-pin slew at TT
     - 50.3 ps
     - 50.3 ps
   * - static drop
     - 0.67%
     - VDD 0.67%, VSS 0.67%
   * - cell area
     - 4,823.5 um2
     - 4,823.5 um2
   * - wire length
     - 206,020 um
     - 206,024 um
   * - power on the workload, TT
     - 37.03 mW
     - 37.03 mW

Routing, LVS and DRC pass. The two builds repeat each other's detailed
route marker counts, the closing route's DRT-1231 stop and its 227
markers, and the reroute's 19 nets; their wire lengths part by 4 um.

The top on lane-17 (top-37), as far as it ran
---------------------------------------------

``make build/rfe_top/final/6_final.gds`` started on lane-17's final layout
and views at 10:40, and the lane's revision B ECO beside it (below). The
top cannot reach sign-off within the session: top-36's stages from
placement to the finish stage took about four hours and its two closing
rounds take about three more.

.. list-table:: Top-37's stages against top-36's (SS setup; hold at FF unless named)
   :header-rows: 1

   * - stage
     - top-36 (lane-16)
     - top-37 (lane-17)
   * - placement
     - setup +49.9 ps, hold +16.3 ps, cell area 4,895 um2
     - setup +23.9 ps, hold +16.4 ps, cell area 4,899 um2; 14,165 cells
       mirrored
   * - tree
     - setup -21.8 ps, 420 slew violations, clock-pin slew 98.4 ps
     - setup -13.7 ps (TNS -64.0 ps), hold +9.0 ps, 405 slew
       violations, clock-pin slew 103.2 ps; 16,308 cells mirrored
   * - global route, before the balance: ``clk`` registers 1% to 99%,
       mean
     - 591.9 to 815.3 ps, 645.6 ps
     - 600.5 to 788.3 ps, 650.5 ps
   * - global route, balanced: setup (TNS), hold
     - -131.1 ps (-7,611.3 ps), -104.6 ps
     - -212.0 ps (-4,930.1 ps), -94.5 ps at SS and -85.4 ps at FF

The balance put 51 delay buffers ahead of early ``clk`` branches and 6 to
8 on each lane's clock pin, toward a lane target of 468.9 ps (top-36: 62,
and 11 each toward 499.1 ps), and moved the registers' mean from 650.5 to
839.7 ps. Top-37's global placement read -36.2 ps where the two tops'
lanes differ only in the abstract and views written from lane-16's and
lane-17's final layouts; the two views were not compared.

Top-37's detailed route stopped
-------------------------------

The detailed route started at 11:21 on twelve threads. After 4.1 minutes
of pin access it read the global route's 438,774 guides and stopped in
their post-processing, at 11:26, with ``[ERROR DRT-0229] genGuides_split
split_indices is empty on M5``, so ``make`` ended with no routed layout.
Top-36's detailed route, on lane-16 and the same flow, had not stopped
there. The error names no net. A read of the global route's database
(``5_1_grt.odb``) found its 19,504 M5 guides each one gcell (570 database
units) wide and on the gcell grid, but for 99 in the last row and column
at the die's north and east edges, which stop at the die's edge; no M4 or
M6 guide off those edges spans more than one gcell row. The guides that
the global route stage edits (377 moved to M7 across the lanes, 211 nets
straightened across them on M7, 12 left) were not yet compared with
top-36's, and the cause was not found. No top of the present flow has
therefore been routed from an empty build folder; the top's stages after
global route, its sign-off run and its project checks were not run.

The stop's cause and its mend
-----------------------------

A second read of top-37's global route database, for M5 guides that share
no gcell with a guide of their net on M4 or M6 and cover none of its pins
(the router's condition for DRT-0229), found one: ``net38094``, a two-pin
net between the repeaters ``wire38095`` and ``wire38096``, which
``straighten_crossings`` (``flow/lift_crossings.tcl``) had led across lane
territory on M7 at x = 146.49 um. The stage keeps each original guide's
part within one gcell of a pin's box, for pin access; the M5 part at
(152.76, 237.69) to (153.33, 239.40) um lay one gcell east of the pin's
cell, and the M4 and M6 parts beside it had gone to the new legs. The
stage now drops such a guide from a straightened net, again until none is
left (``drop_floating_guides``). The lane's global route does not run this
code (it has no hardened lanes, and its log has no lifting lines), so
lane-17's stages stand. The top's global route was started again on
top-37's tree database at 13:13 with the mend and gave the same report
lines (balanced setup -212.0 ps, 377 guides lifted, 211 nets
straightened, 12 left). Its detailed route, started at 13:31, passed the
guide processing (438,773 guides, one fewer than the first try's 438,774) and began its first optimization round at about 13:40,
where the first try had stopped with DRT-0229. The session's end stops it
there, so top-37 has no routed layout.

Lane-17's revision B
--------------------

``make rfe_lane-revb-signoff SIGNOFF_FLAGS=--record`` ran from 10:40 to
13:11 beside the top's stages. Its three rounds moved or turned 31 of
revision A's 38,262 cells (0.08%); each marker reroute found no marker.
The sign-off run gave SIGNOFF FAIL with 28 checks passing: ``frozen``
failed its placement item on 2 changes that its except list, written
from lane-15's revision B (29 cells), does not name (``_29814_`` moved
from x 81.972 to 81.756 um and ``place11557`` from 92.016 to 91.962 um).
Setup +14.3 ps at SS, hold +8.3 ps at FF with revision B's 10 ps hold
uncertainty, cell area 4,977.1 um2, power 37.05 mW; routing, LVS and DRC
pass. The lane's project checks were started after it.
