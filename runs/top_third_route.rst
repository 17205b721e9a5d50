Third routed top (top-15)
=========================

Top-15 is the top rebuilt from synthesis on the RTL of commit 47160ee,
which adds a fill transport stage (below), with lane-10's views and the
flow of top-14. Its closing stage ran with the two changes to
``eco/eco.tcl`` described below.

Fill transport stage
--------------------

Top-14's sign-off run missed setup by 325.6 ps at SS on
``u_axi.fill_data`` into lane 0's fill pins. Reading that layout
(``build/rfe_top/final``) showed why. The fill pins lie on each lane's
north edge, at the same x on every lane; the master's fill registers stood
in the west column at mid-height, about 400 um of wire from lane 0's pins.
The route of one such bit ran east in the channel between lanes 1 and 2,
then north over lanes 1 and 0, each crossing on M7 driven from a repeater
in a channel. Each crossing net carried 38 to 52 fF and 5.4 kOhm: the
crossing itself was on M7 at x = 200.9 um, while its repeaters stood at
x = 154.7 um, and the two 46 um legs between them were on M2, the layer
with the highest resistance (46 Ohm/um against 12.5 on M7). Such a
crossing took 151 to 209 ps from the input of the driving repeater to the
next; the placement estimate gave the same nets 21 fF and 66 ps.

The architecture's floorplan provides a pipeline stage on the fill bus if
placed timing needs it, and the lane's ports are registered on its side so
that a transport stage does not change the protocol (Lane partition). The
top now registers the fill beats once (``lane_fill_*`` in
``rtl/rfe_top.sv``): 188 flops after synthesis (valid, slot, beat and the
160 sample bits; the container bits stay zero), under their own clock gate
that opens when any lane takes a beat. The edge stores keep the unstaged
beats. A lane's line stays pending, and its ``ctl_idle`` low, until the
line's last beat arrives, so the engine's idle state waits for a beat in
the stage. The bench (16 of 16), line and branch coverage, the mutants and
the four-state reset run pass on this RTL; the bench's row rate went from
756 to 753 rows per 1,000 cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - placement
     - setup +14.9 ps, hold +16.1 ps (placement estimate); 4,417 scan
       flops on ``clk`` in three chains of 1,471 to 1,473, 100 on
       ``lite_clk``
   * - tree
     - setup -70.2 ps at SS (top-14: -63.1), TNS -1,993.5 ps, hold +8.9
       ps at FF, clock pins 171.0 ps; the fill paths left the worst 400
       endpoints, which are now ``req_valid`` into the request gate
       (-77.7 ps), ``u_regs.read_data`` (-68.1 ps) and the register
       block's byte gates; lane 3's ``clk`` was delayed to 394.9 ps
       against a target of 375.4 ps
   * - global route
     - 481 crossing guides lifted to M7, 87 of them off a strap column
   * - detailed route (12 threads)
     - 0 markers; the first round left 1,526 (top-14: 10,417)
   * - finish (fill, extraction)
     - setup -199.4 ps at SS (top-14: -253.8), hold -95.7 ps at FF, 1,150
       slew violations, clock pins 373.9 ps

After routing, the fill paths are still the worst: lane 0's fill pins
from the stage missed by up to 199.4 ps at SS. The stage's flops stand
near the middle of the die (their mean at x = 80.7 um, y = 251.4 um, in
the channel between lanes 1 and 2), so a bit for lane 0 crosses lanes 1
and 0. The worst path's two crossings took 212.6 and 209.3 ps, for the
same reason as on top-14: net38181's repeaters stand at x = 155 um, its M7
crossing at x = 217.4 um, and the two 62 um legs between them run on M2
(51.6 fF). With the crossing straight above its repeaters, such a net
would be about 115 um of M7.

The legs are the global router's: its guides put the crossing at
x = 217 um and the legs on M2, and the lifting script only moves the
vertical guide up to M7 where it lies. Three global routes of top-15's
tree-stage database, each followed by the lifting script, were compared
by the horizontal guides of the nets that cross a lane (one run each, not
detailed-routed):

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - global route
     - crossing nets
     - M2 (mm)
     - M4 (mm)
     - M6 (mm)
   * - the flow's (0.25 on every layer)
     - 720
     - 23.7
     - 7.1
     - 5.2
   * - M2 at 0.6
     - 702
     - 14.7
     - 14.3
     - 4.7
   * - M2 at 0.6, M7 at 0
     - 899
     - 14.8
     - 14.2
     - 6.9
   * - the flow's, ``-resistance_aware``
     - 706
     - 24.1
     - 7.0
     - 4.3

With M2 at 0.6 the legs move from M2 to M4 (20 Ohm/um), but the number of
crossing nets with more than 40 um of horizontal guides stays between 253
and 287 in every variant, so more M7 capacity over the lanes does not
bring the crossings nearer their repeaters. Neither change was put into
the flow yet.

The tree-stage paths that follow the fill paths were judged at the tree
stage too. With the request gate enabled by ``req_ready`` alone (the
request register then loads whenever the dispatcher is ready, and
``request_valid`` still records ``accept``), a placement and tree run of
that RTL on three threads in a scratch checkout gave -59.2 ps at SS and
TNS -1,126.6 ps, against -70.2 ps and -1,993.5 ps, and the request gate
left the list; the worst were then ``u_regs.read_data`` (-59.2 ps) and
``u_axi.u_stage_gate`` (-48.1 ps). That RTL was not committed, since no
layout of it was routed.

Closing stage
-------------

Two changes to ``eco/eco.tcl`` came from top-14's closing stage and its
revision B run:

- The repairs time the start layout's nets from its extracted SPEF, which
  cannot be mixed with estimates in one session (``EST-0104``, tried on
  top-14's finished layout), so a net that a repair makes has no wire in
  the repair's timing (``EST-0027``). On top-14 the slew repair put BUFx2
  repeaters in front of lane crossings, which once routed took 118 to
  162 ps each. At a level with lanes the slew and setup repairs now leave
  buffers under x4 alone; hold repair may still use them.
- The detailed route that follows the repairs kept the wires of the
  unchanged nets. On top-15 it stopped in its third round with
  ``DRT-1231`` (a pin without an access point) on pins of unchanged cells:
  ``SI`` of ``g_lane[3].u_edge_store.g_side[0].g_tag[1].tag_value[19]``
  in the first try and ``D`` of
  ``u_regs.g_slot[15].g_byte[2].byte_value[7]`` in the second, after the
  wires of the nets on the first cell had been destroyed; each try began
  with 20,000 to 22,500 markers and took about 25 minutes to reach that
  round, and the third try was stopped. The stage now destroys the wires
  of every signal net at a level with lanes once the global route has
  given every net new guides, and routes them all from those guides, on
  twelve threads. A stop with ``DRT-1231`` still leads to the wires of the
  nets on the named cell being destroyed and the route being run again, at
  most three times.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - result
   * - closing stage, repairs
     - its own estimate: setup -199.4 ps at SS at the start, -151.1 ps
       after the slew repair, -106.9 ps (TNS -362.0 ps) after setup
       repair; hold -95.7 ps at FF on 703 endpoints at the start and
       -7.4 ps on two after hold repair; 235 slew violations; 3,019 cells
       added, 394 resized, 3,110 rewired, 294 start cells moved (0.59%)
   * - closing stage, routing
     - 260 crossing guides lifted, 49 of them off a strap column; the wires
       of all 41,623 signal nets routed again from the new guides, 8,158
       markers after the first round, 91 after the twelfth, in 48 minutes
       on twelve threads. Extracted: setup -191.7 ps at SS, hold -7.1 ps
       at FF on 11 endpoints, 775 slew violations.

The repairs' setup gain was again lost in routing (-106.9 ps estimated,
-191.7 ps extracted), though less of it than on top-14 (-75.9 and
-325.6 ps). The 91 markers lie in two places: at the keep-out's north-east
corner (x 29 to 31.5 um, y 253 to 254 um), and where lane 1's edge-store
bank pins are reached (x 40 to 42 um, y 288 to 298 um), the second as on
top-14.

Sign-off run
------------

``signoff run signoff/rfe_top.toml --record`` on top-15's final layout,
recorded in ``runs/signoff.csv``: SIGNOFF FAIL, 20 checks pass (lock,
placement, size, design, structure, grid, crossings, equiv, parasitics,
corners, coverage, bench, constrained, exceptions, sdc, macros, power,
gatesim, rtl, mutants). It failed on drc, whose three rules had no pending
row yet; the rows in ``signoff/pending`` now carry this run's figures, and
a second whole run on the same layout without ``--record`` gave SIGNOFF
OPEN with 21 checks passing, record among them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - slack
     - setup -191.7 ps at SS (197 of 11,219 endpoints, TNS -7.18 ns):
       ``u_axi.spare_data`` into lane 3's edge-store bank (-191.7 ps), the
       stage into lane 0's fill pins (-166.3 ps), lane 3's outputs
       (-156.2 ps), ``rst_n`` into ``u_dispatch.req_ready`` (-145.2 ps);
       -27.4 ps at TT on one; hold -8.4 ps at FF on 11 endpoints
       (``row_ready[3]`` into lane 3)
   * - electrical
     - 775 pins over 100 ps at SS, up to 420.1 ps; 472 at TT, 431 at FF;
       the clock pins of ``u_axi.g_queue[2]``'s entry gates at 401 ps
   * - clocks
     - clock pin slew 332.8 ps at TT (``lane_fill_slot[21]``, 106 of 4,517
       pins over): the stage's 188 flops stand from y = 118 to 479 um under
       one gate; port skew 66.1 ps at SS, 58.3 ps at TT, 54.0 ps at FF
   * - ir
     - VDD 1.58%; VSS 2.16% at ``u_bounds.u_x_table.u_ram``, as on top-14
   * - routing, lvs
     - 91 router markers, 29 shorts, 16 shorted groups, at the two places
       above
   * - drc
     - seven markers (M4.S.2, M5.S.2, V5.S.1-2-3) at the same places
   * - levels
     - open: the lane's report had to be renewed after the top's RTL
       changed (``rtl/rfe_top.sv`` is among the lane's design files); the
       lane's run was repeated on lane-10 unchanged and gave SIGNOFF OPEN
       with 27 checks passing (its port skew), and the lane's revision B
       run likewise gave SIGNOFF OPEN with 26 passing
   * - goals
     - 753 rows per 1,000 cycles against 3,257

Power was 196.0 mW on the workload, 185.0 mW of it in the lanes and
SRAMs; the engine has 111,542 cells.

Next
----

- Lane crossings: put each crossing's column above its repeaters, or give
  the router's legs M4 and M6 (M2 at 0.6 moved a third of the leg length
  to M4 at the global route; not routed yet).
- The fill stage's flops: one gate for flops spread over 360 um gave a
  332.8 ps clock pin; a gate for each lane's share, placed with it, or
  tree nets split at a level with lanes.
- The request gate enabled by ``req_ready`` (judged at the tree stage, not
  committed), ``u_regs.read_data``, and ``rst_n`` into
  ``u_dispatch.req_ready``, whose register was clocked 108 ps before the
  mean in the finish stage's report.
- The closing stage's repairs still lose most of their gain in routing:
  a second repair round on the routed layout's extraction.
- The congestion at the keep-out's north-east corner and at lane 1's
  edge-store bank, where the router's markers stand.
