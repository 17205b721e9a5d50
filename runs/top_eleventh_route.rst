Fifteenth routed top (top-27): the lane's views, the tree and the closing rounds' clock wires
============================================================================================

Top-27 is the top that ``make rfe_top-gds`` built from commit b0ce78b, on
top-26's synthesis and lane-11's layout. It differs from top-26
(``top_tenth_route.rst``) in six changes, each made at a cause that an
earlier run or a check had shown. The figures of this record are at the
slow corner unless a corner is named.

Lane views
----------

``check-lane-abstract`` (``doc/integration.rst``, Lane timing views) times
the lane on its routed netlist and sign-off parasitics at each corner and
compares every arc of its views with that timing. Lane-11's views failed it
on every clock-to-output arc, and matched on every setup and hold arc::

    slow clock to output: 720 arcs, 720 over 1 ps, largest +14.450 ps at scan_out[3] rise
    typical clock to output: 720 arcs, 720 over 1 ps, largest +9.103 ps at scan_out[0] rise
    fast clock to output: 720 arcs, 720 over 1 ps, largest +6.387 ps at row_tag[11] rise

``flow/lane_views.tcl`` timed the lane for its mean register latency before
``write_timing_model``, and the model then kept output delays that carried
the constraints' 4 fF load while anchoring its tables at the nets' own
capacitance, so the top counted the 4 fF twice. The views are now written
first (commit 4531d29), and every arc is within 0.001 ps:

.. list-table:: Largest view-minus-lane difference, clock to output (720 arcs)
   :header-rows: 1

   * - corner
     - lane-11's views
     - views written first
   * - slow
     - +9.7 to +14.5 ps
     - 0.000 ps
   * - typical
     - +6.9 to +9.1 ps
     - 0.000 ps
   * - fast
     - +5.2 to +6.4 ps
     - 0.000 ps

The lane's layout is unchanged; the top, whose placement reads the views,
was placed again from its floorplan.

Tree stage
----------

Two steps were added after the tree builder (commits 5ef66f9 and
2c5d66c).

*Leaf clusters.* The tree builder's leaf clusters ran far past its
diameter of 30 um: on top-26, ``clkbuf_3_6__f_u_dispatch.request_clock``
drove seven registers spread over 82.5 um of the west column, and its
registers took up to 165.0 ps of slew at their clock pins at TT once routed,
against 60 ps. The registers under all leaf buffers that share a
grandparent net are now cut into as many groups by recursive bisection,
refined by k-means, and each group goes to the nearest free leaf buffer.
Equal-count bisection alone left the request gate's thin tail of twelve
registers on one leaf 88 um long.

*Gated subtrees.* The registers behind 65 of the top's 168 clock gates
arrived more than 30 ps before the mean register latency (541.5 ps, placement
estimate), the earliest by 59 ps, and top-26's worst setup path, from lane
0's edge-store ``column`` register into the AXI4 master's ``record_row``,
lost 85 ps to its early capture clock::

    0.5361 ^ g_lane[0].u_edge_store.column$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    1.3597 ^ u_axi.record_row[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)   (0.909 ns later edge)

A ``BUFx4`` now goes in front of each early gate's clock pin, round by
round, until its registers are no more than 10 ps early. Late subtrees
(up to +79 ps, the edge-store tags beside lane 0) are left as built.

At the end of the tree stage (placement estimate):

.. list-table::
   :header-rows: 1

   * - tree stage
     - widest leaf cluster
     - tree buffers sized up
     - gated subtrees over 30 ps early
     - clock pin slew
     - setup, TNS
     - hold, slow and fast
   * - top-26 (its own placement)
     - 98.8 um
     - 277
     - not measured
     - 114.5 ps
     - -3.4 ps, -5.1 ps
     - +15.9, +9.2 ps
   * - top-27's first placement, regrouped
     - 59.6 um (124.9 um before)
     - 109
     - 65 of 168
     - 88.0 ps
     - -3.2 ps, -3.2 ps
     - +12.0, +9.3 ps
   * - the same, gates delayed
     - 59.6 um
     - 109
     - none
     - 88.0 ps
     - +1.1 ps, 0.0 ps
     - +13.8, +9.6 ps

The second row is make's run of the stage at commit 5ef66f9, the third a
trial of the stage with 2c5d66c's step, run by hand on two threads from
the same placement.

Lane edges
----------

The detailed router left two M6 shorts against lane 0's obstruction on
top-26 (and two against lane 1's on top-25, four on top-26's revision B),
each 21 nm inside a lane's west edge (x = 50.133 um, the lane's edge is at
50.112 um), where a net came down from its M7 crossing. The floorplan now
puts an M6 obstruction 0.2 um wider than each lane (commit b0ce78b); the
lanes' pins are on M4 and M5.

Closing rounds
--------------

At a level with lanes the closing rounds and the revision B ECO destroy
every signal net's wires and route them again from a new global route.
The clock tree was routed again too: on top-26's revision B ECO the leaf
net ``clknet_leaf_72_clk_regs`` went from 51.6 to 200.2 um of wire
(299.8 ps at a clock pin at TT), and on trial 27a the first closing round
repaired hold to +5 ps on its start extraction and extracted -50.6 ps after
routing. The clock nets that a round leaves alone now keep their wires
(commit 56409b2).

The run
-------

Top-27 was built by ``make rfe_top-gds`` from its floorplan, with the
lane's stages held as built (``-o``), since the lane's layout is
lane-11's.

The flow's own figures, stage by stage, against top-26 (the stages' reports
at the slow and fast corners together; hold is the fast corner's unless
named; the closing rounds' figures are their extractions after routing):

.. list-table::
   :header-rows: 1

   * - stage
     - top-26 setup, TNS
     - top-27 setup, TNS
     - top-26 hold, slew violations
     - top-27 hold, slew violations
   * - global route (estimate)
     - -161.3 ps, -2,686 ps
     - -79.2 ps, -351 ps
     - -37.7 ps, 968
     - -64.5 ps, 833
   * - finish
     - -159.5 ps, -2,915 ps
     - -54.2 ps, -580 ps
     - -51.5 ps, 1,086
     - -70.6 ps, 849
   * - first closing round
     - -101.4 ps, -1,623 ps
     - -72.0 ps, -1,111 ps
     - -68.8 ps on 20, 564
     - -3.3 ps on 5, 390
   * - second closing round
     - -59.2 ps, -472 ps
     - -55.2 ps, -167 ps
     - -0.2 ps on 1, 594
     - +0.9 ps, 313
   * - port-skew trim
     - -59.1 ps
     - -55.2 ps
     - -0.2 ps
     - -9.3 ps

The worst register clock-pin slew in the stages' reports fell from 121.1 to
81.1 ps at global route and from 118.9 to 75.3 ps at the finish stage. The
closing rounds kept the wires of 1,136 and 1,212 clock nets, and each
round's detailed route ended with no marker (top-26: 2 after its second).
Hold, which the first closing round repaired to +5 ps on its start
extraction, came back at -3.3 ps on 5 endpoints after routing instead of
-68.8 ps on 20.

The port-skew trim got worse. Before it, 23 of 498 port registers stood
beyond the bar, the worst at 251.2% of it (top-26: 12, 181.0%), again at
the dispatcher's request registers, with no tree buffer left to swap above
``u_dispatch.request[67]``. The trim brought them to 5 over at 149.8%, and
its swaps to SLVT above the request registers left hold at -9.3 ps at FF,
where the round had left +0.9 ps::

    rfe: port registers 498, worst deviation 251.2% of the bar at SS, 23 over, before the trim
    rfe: no tree buffer left to trim above u_dispatch.request[67]$_DFF_P_/CLK
    rfe: worst deviation 149.8% of the bar at SS, 5 over; worst slacks setup/hold slow, setup/hold fast -55.2, 11.3, 187.0, -9.3 ps

No delay buffer stands in front of the request gate, so the step that
delays early gates did not move these registers. The tree stage had moved
the subtree's root buffer, ``clkbuf_0_u_dispatch.request_clock``, toward
its loads, to (46.1, 464.4) um, 44 um north of its ``ICGx1`` at
(44.4, 420.7) um (top-26: 28 um), and the gate's output took 179.7 ps of
slew at SS once routed (``make project-checks``, clock-tree slew). The
regrouped leaves had drawn the root further toward the dense end of the
request registers. The tree stage no longer moves a buffer that a clock
gate drives (commit 56bb78f), as the lane trial below also asked.

Sign-off
--------

The first recorded sign-off run of top-27 gave SIGNOFF FAIL with 24 checks
passing. Hold and routing failed only because their pending rows had
nothing left to cover::

    fail pending/hold/*: nothing fails under the pending row rfe_top:slack:hold/*: remove the row
    fail pending/rules/*: nothing fails under the pending row rfe_top:routing:rules/*: remove the row

Both rows were removed and the others rewritten from the run, and the
second recorded run gives SIGNOFF OPEN with 25 checks passing (open:
slack, clocks, electrical and the goal).

.. list-table::
   :header-rows: 1

   * - item
     - top-26
     - top-27
   * - setup at SS
     - -59.1 ps, 29 endpoints, TNS -0.40 ns
     - -55.2 ps, 14 endpoints, TNS -0.17 ns
   * - setup at TT
     - +108.9 ps
     - +121.6 ps
   * - hold at FF
     - -0.18 ps on 1 endpoint
     - +4.1 ps
   * - signal slew over 100 ps at SS
     - 593 pins, up to 598.4 ps
     - 313 pins, up to 284.7 ps
   * - clock-pin slew at TT
     - 165.0 ps, 29 pins over 60 ps
     - 71.6 ps, 1 pin
   * - port-register skew at SS
     - 49.7 ps, 4 registers over 45.45 ps
     - 68.1 ps, 5 registers
   * - router markers, deck, LVS
     - 2, clean, clean
     - 0, clean, clean
   * - drop, VDD and VSS
     - 1.57%, 1.51%
     - 1.57%, 1.51%
   * - power at TT on the workload
     - 195.4 mW
     - 194.3 mW
   * - standard-cell area
     - 5,554 um2
     - 5,450 um2

The worst setup paths at SS now start at lane 0's edge-store ``busy``
flag and end in the register block's read-back (-55.2 ps), and come from
the bounds y table's read data into the read-back (-28.1 ps), the AXI4
master's grant arbitration (-18.1 ps on 8 endpoints), its
``edge_beat_valid[0]`` into lane 0's edge-store bank (-8.1 ps) and
``req_valid`` into the dispatcher (-6.1 ps). Top-26's worst group, into
the AXI4 master's ``record_row`` behind its own gate, no longer fails.

Lane trial (lane-12)
--------------------

Revision B keeps revision A's tree and holds every pin of it to 75 ps at
SS. On lane-11 five inputs of leaf buffers on one net,
``clknet_3_4_0_clk_regs``, took 81.9 to 96.9 ps once routed: its driver
stood at the east end of its ten leaf buffers, 55 um from the far ones.
The tree stage had sized it to 52.4 ps on its placement estimate, and the
global route's estimate gave it 112.8 ps. Over lane-11's 604 tree nets the
extraction was at most 8% above the placement estimate for nine in ten,
and up to twice it on the others; the global route's estimate ran 4 to
16% above the extraction on each of the five worst.

The lane was taken again from lane-11's placement through every stage in
a clone (four threads) with the tree stage's regrouping, its tree buffers
moved toward the middle of their loads as at the top, and, after the
global route's repairs, every tree buffer whose net exceeds 60 ps on that
estimate sized up (8 buffers; commit 74ba988). Its sign-off run gave
SIGNOFF FAIL with 27 checks passing: every input of a tree buffer is
within 75 ps at SS (the worst 70.5 ps, against 96.9 ps on lane-11), but
two pins of one clock gate's output net took 110.6 and 111.1 ps, against
the limit of 100 ps::

    fail slew/func/SS: 2 pins over; worst clkbuf_0_u_hold.g_register[1].g_word[1].u_gate.gclk/A 0.1111 ns (at most 0.1), u_hold.g_register[1].g_word[1].u_gate.u_cell/GCLK 0.1106 ns (at most 0.1)

The root buffer of that gated subtree had moved from beside its
``ICGx1`` at (107.4, 27.8) um to (87.1, 21.9) um. The tree stage now
leaves every buffer that a clock gate drives where the tree builder put it
(commit 56bb78f); no lane has been built with that change yet. The trial's
mean register latency rose from 297.4 to 378.5 ps at SS and its port-skew
trim swapped 31 tree buffers (lane-11: 2), which has not been traced
either. Its setup is +15.3 ps at SS and its hold +3.4 ps at FF.

Not done
--------

Top-27's revision B was not run: the revision B ECO now runs in two rounds
and keeps the clock tree's wires, and neither change has been through a
top ECO yet. The lane trial's revision B ran in its clone. Its first round
repaired on lane-12's sign-off extraction and extracted setup +7.7 ps at
SS, hold +0.8 ps at FF and 13 pins over 75 ps after routing its changed
nets (lane-11's single round: +8.4 ps, +4.0 ps and 29 pins). Its second
round, on the first round's extraction, added 121 cells, resized 5 and
moved 4 start cells. Its detailed route began from 1,567 markers, was at
150 when it stopped with DRT-1231 on a pin of ``u_queue.entries[134]``, an
unchanged register, and the round's retry, which destroys that cell's nets
and routes again, was stopped at the end of the session's time, so the round
has no extraction and no sign-off run.

``make project-checks`` on top-27 passes the scan shift of all 20 chains,
SLVT share (7.4%), hold buffers (4.30%), the revision B constraints and the
lane's timing views, and fails clock-tree slew (180.9 ps at SS at the
request subtree's root buffer, 179.7 ps at its gate's output) and flat
timing (setup -55.2 ps at SS, hold -8.9 ps at FF on the top's own
``axi_rid[1]`` port path and -0.9 ps across a lane boundary). The top's
sign-off run passes hold at FF at +4.1 ps, so the flat run's port path has
not been traced.
