Nineteenth routed top (top-34) and lane-14: rows stop at a core reset's first edge
====================================================================================

Both levels were built again by ``make`` from an empty build folder, on the
RTL of 8891247, which gates each lane's ``row_valid`` with a reset register
of its own (``rtl_changes.rst``, the fourteenth change). The lane's RTL is
unchanged. Figures are at the slow corner unless a corner is named.

Lane-14
-------

Lane-14 ran every stage from synthesis at the flow of c6aac2d. Its
placement, tree and routes came out as lane-13's did, within a few cells,
and its sign-off run gives SIGNOFF PASS:

.. list-table:: Lane sign-off runs
   :header-rows: 1

   * - figure
     - lane-13
     - lane-14
   * - setup slack, SS
     - +10.7 ps
     - +11.3 ps
   * - hold slack, FF
     - +5.6 ps
     - +5.0 ps
   * - clock-pin slew, TT
     - 50.3 ps
     - 50.3 ps
   * - port skew, SS
     - 39.9 ps
     - 39.9 ps
   * - drop
     - 0.67%
     - 0.67%
   * - router markers (LEF rules), deck markers
     - 0, 0
     - 0, 0

The closing stage's detailed route stopped once with DRT-1231 on
``u_output.g_entry[2].stored_data[44]``, destroyed that cell's wires as the
stage does, and ended its second try with 219 router markers from the
third round to the twelfth: 210 metal spacing, 8 cut spacing and one short.
154 of them name a clock net, whose double-spacing rule the router applies.
The sign-off run's router check, which runs afresh with the LEF's rules
alone, found none, and the deck none.

A stage that destroys the wires of the signal nets that such markers name
and routes them again in a session of its own was tried on this layout: 17
signal nets were named, and the detailed router, which started from every
net's guides, took about ten minutes a round on four threads over the whole
lane. It was stopped in its second round once the sign-off run had passed,
and is not in the flow.

Top-34's first build
--------------------

The top was first synthesized against the placed lane's abstract
(``build/rfe_lane/early``, as CI does), so that its synthesis could run
beside the lane's routing, and then taken on to the tree stage by ``make``,
which took the synthesized netlist as current. Its global route stopped in
pin access::

    [ERROR DRT-0073] No access point for u_lane0/clk (rfe_lane).
    [ERROR DRT-0073] No access point for u_lane1/clk (rfe_lane).

Trials on the tree stage's database showed that the failure did not depend
on the supply straps over the pins (removed: same errors), on the tree's
rule on the lanes' clock nets (taken off: same), on the neighbouring
``disp_data`` pins (disconnected: same), or on the thread count, and that it
stood already on the floorplan's database. The synthesized database carries
the lane's master into the floorplan, and the placed lane's abstract keeps
the pin as the pin placer drew it, across the lane's edge
(``RECT -0.012 54.984 0.012 55.176``); the tree stage redraws it inside the
edge, and only the final abstract has the redrawn pin
(``RECT 0 55.056 0.084 55.08``), which commit 289f19a found the top needs.
Since 24fe626 the top's synthesis takes the lane's abstract as a real
prerequisite, so ``make`` synthesizes the top again whenever the abstract
is newer. Synthesized against the final views, top-34 passed pin access.

Hand-off views and the move limit
---------------------------------

``flow/handoff.tcl`` with a model written (as for the tops) was run on
lane-14's final layout with the views' constraint copy: its slow model
matched ``build/rfe_lane/views/rfe_lane_slow.lib`` line for line apart from
the date lines, and its abstract matched byte for byte. ``make handoff``
was not run, since it needs all four levels.

``eco/moved_cells.tcl`` was run on a bad input, lane-14's tree stage
against its final layout: 10,884 of 37,043 cells moved or turned (29.38%),
and it stopped with an error, as it is to when an ECO's rounds together
pass 3%.

Top-34
------

Synthesized again against lane-14's final views, top-34 was placed with the
four row-gate registers on the ``clk`` chains (1,598, 1,600 and 1,600
flops, the limit being 1,600) and went through its tree, global route,
detailed route and finish stages:

.. list-table:: Top-34 by stage (SS setup, FF hold; estimates before the finish stage)
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - hold, FF
     - slew violations
   * - placement
     - +23.7 ps
     - 0
     - 
     - 
   * - tree
     - -9.9 ps
     - -58.1 ps
     - +9.4 ps
     - 403
   * - global route
     - -161.0 ps
     - -7,212.3 ps
     - -61.0 ps
     - 662
   * - finish (extracted)
     - -178.1 ps
     - -8,577.8 ps
     - -58.7 ps
     - 550

Top-33 ended its finish stage at -52.6 ps. The worst path of top-34's
finish stage stays inside the AXI4 master, but it is the clock that
fails it, not the data::

    782.8  782.8   clock network delay (propagated)
           782.8 ^ u_axi.miss_plane_near[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      ...  five BUFx3 placement repeaters, 31.5 fF and 140.5 ps on one net
          1596.0   data arrival time
    550.4 1459.4   clock network delay (propagated)
          1453.0 ^ u_axi.record_stride[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
          -178.1   slack (VIOLATED)

The launch register's clock arrives 155 ps after the tree stage's mean of
628.0 ps for the top's registers, and the capture register's 78 ps before
it. The launch clock path, read on the finish stage's layout and
extraction::

    534.4 ^ clkbuf_3_5_1_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    557.4 ^ wire37659/Y (BUFx10_ASAP7_75t_SL)     33.2 fF
    628.9 ^ wire37658/Y (BUFx12f_ASAP7_75t_SL)    18.2 fF, 71.5 ps
    669.8 ^ wire37657/Y (BUFx12f_ASAP7_75t_SL)
    733.9 ^ clkbuf_4_11__f_clk_regs/Y (BUFx16f_ASAP7_75t_L)   11 loads, 64.0 ps
    782.4 ^ clkbuf_leaf_102_clk_regs/Y (BUFx8_ASAP7_75t_L)    15 loads

The branch under ``clkbuf_4_11__f_clk_regs`` reaches the north end of the
west column, where the bounds SRAMs and lane 0's edge-store bank take
their clocks from its leaves too, through three repeaters that the wire
repair put on the tree (199.5 ps from ``clkbuf_3_5_1_clk_regs`` to the
branch buffer's output). The capture register hangs on another branch.
The launch register is one of the AXI4 master's registers that stand
beside a lane's miss pins: it is placed at (46.6, 455.2) um beside lane 0,
and ``clkbuf_leaf_102_clk_regs`` beside it clocks 15 such registers. The
capture register ``u_axi.record_stride[0]`` stands at (14.6, 146.1) um, so
the data crosses 340 um of the west column through the five placement
repeaters as well. Whether top-33 had the same path, and with what clock,
was not read.

The first closing round ended its repairs on its estimate at hold +3.1 ps
at FF and 37 slew violations, but setup only at -89.8 ps (TNS -301.6 ps),
and its detailed route of every signal net was killed by the kernel after
43 minutes, at 34 GB, while the lane's revision B ECO ran beside it::

    Out of memory: Killed process 31883 (openroad.bin) total-vm:44673120kB, anon-rss:34158088kB

The top has no final layout from this session, so it has no sign-off run on the
RTL of 8891247, and its revision B was not run. The README and the pending
rows give top-33's figures, on the RTL of 3d33fa8, as the last top judged.

Lane-14's revision B
--------------------

The lane's revision B ECO ran on lane-14's final layout on three threads,
beside the top:

.. list-table:: Lane-14's revision B rounds (own extraction, SS setup, FF hold with 10 ps uncertainty)
   :header-rows: 1

   * - round
     - cells added, resized
     - start cells moved or turned
     - setup
     - hold
     - slew violations (75 ps)
   * - first
     - 1,785, 61
     - 29 of 38,261 (0.08%)
     - -2.1 ps
     - +3.2 ps
     - 14
   * - second
     - 186, 7
     - 3 of 40,046 (0.01%)
     - +14.0 ps
     - +9.0 ps
     - 0

The third round routed to no marker and then stopped on writing its
database, because no rule had made ``build/rfe_lane_revb/final`` in an
empty build folder::

    Error: eco.tcl, 487 Failed to open 'build/rfe_lane_revb/final/6_final.odb.1' for writing

Earlier builds had found the folder in place. The rule makes it since
commit f838f00, and the round was started again, too late to end before
this record, so lane-14's revision B has no sign-off run, no move
count over all rounds and no project checks.

Lane-14's revision B, third round and sign-off
----------------------------------------------

The third round was run again from the second round's layout by ``make``,
on three threads, with no other route beside it. It added 34 cells, moved no start
cell, routed to no marker (51 minutes from its global route to the end of
its detailed route) and extracted setup +13.7 ps at SS and hold +8.1 ps
at FF with revision B's 10 ps hold uncertainty. ``eco/moved_cells.tcl``,
now a rule ahead of the GDS, counted 30 of revision A's 38,261 cells moved
or turned over all three rounds (0.08%).

The first sign-off run failed in ``frozen`` alone: its except list was
still lane-13's 29 cells, and lane-14's rounds had also moved
``place12883``. The list was written again by ``eco/frozen_except.py`` from
the move count over all rounds (30 cells), and the second run, recorded in
``runs/signoff.csv``, gives SIGNOFF PASS with 29 checks:

.. list-table:: Lane-14's revision B, sign-off run and project checks
   :header-rows: 1

   * - figure
     - result
   * - setup slack, SS
     - +13.7 ps (``u_merge.first_take_bank[0]`` to ``u_merge.second_rotated[161]``)
   * - hold slack, FF, 10 ps uncertainty
     - +8.1 ps, on a shift path (``u_queue.entries[168]`` to ``u_queue.entries[39]/SI``)
   * - signal slew, every corner
     - 0 pins over 75 ps, worst 72.9 ps at SS
   * - clock-pin slew, TT; port skew, SS
     - 49.8 ps; 39.6 ps
   * - drop
     - 0.67%
   * - router markers (LEF rules), deck markers
     - 0, 0
   * - scan shift (``make check-scan-rfe_lane_revb``)
     - 4 chains of 1,382 to 1,383 flops, every output matches
   * - SLVT share (``make check-slvt-rfe_lane_revb``)
     - 6.6% of 36,218 cells
   * - hold buffers (``make check-hold-rfe_lane_revb``)
     - 8.89% of cell area
   * - revision B's views against its own timing (``make check-lane-abstract``)
     - every arc within 1 ps at each corner, as revision A's

Top-34's closing rounds and sign-off
------------------------------------

The first closing round was started again from the finish stage by
``make``, beside the lane's revision B sign-off run and project checks but
no other route. Its repairs came out as before (setup -89.8 ps at SS on its
estimate, hold +3.1 ps at FF), and its detailed route left two shorts (M6
and M7) from its fifth round on. In its seventh round, the first of the
router's stubborn-tiles rounds, the router grew from 25 GB to 41.8 GB and
the kernel killed it::

    Out of memory: Killed process 6941 (openroad.bin) total-vm:44782076kB, anon-rss:41810316kB

Since 24431cd the top's closing rounds (and its revision B rounds, 19b3578)
pass ``-droute_end_iter 6`` to the router, which still ran that seventh
round, so the setting ends the route after it rather than after the
twelfth. Run again, with the lane's second sign-off run ending during its
first rounds and nothing beside it after that, the round's route peaked at
42.8 GB of the machine's 47 GB, in the seventh round, and ended with one
marker. So nothing may run beside a top route.

.. list-table:: Top-34's closing rounds (own extraction unless an estimate is named; SS setup, FF hold)
   :header-rows: 1

   * - round
     - setup, estimate after repair
     - setup, extracted
     - TNS, extracted
     - hold, extracted
     - slew violations, extracted
     - router markers, peak memory
   * - first
     - -89.8 ps
     - -107.3 ps
     - -4,046.3 ps
     - -31.9 ps on 11
     - 224
     - 1 (M6 short against an obstruction beside lane 1, net32062), 42.8 GB
   * - second
     - -103.3 ps
     - -114.2 ps
     - -1,450.7 ps
     - +0.3 ps
     - 109
     - 1 (M7 short, net45280 and net45290), 42.2 GB

The port-skew trim swapped eight tree buffers to SLVT and ended at 190.5%
of the bar at SS, with 41 port registers over, since no tree buffer above
``u_dispatch.credit[0][2]`` was left to trim.

The sign-off run (recorded in ``runs/signoff.csv``) gives SIGNOFF FAIL:
23 checks pass; routing, lvs and clocks fail, and slack, electrical and
goals are open on their pending rows.

.. list-table:: Top-34's sign-off run
   :header-rows: 1

   * - figure
     - top-34
     - top-33
   * - setup slack, SS
     - -104.6 ps, 46 of 11,983 endpoints, TNS -1.429 ns
     - -25.0 ps, 18 endpoints, TNS -229.8 ps
   * - setup slack, TT and FF
     - +105.6 ps, +155.5 ps
     - +101.2 ps, +157.2 ps
   * - hold slack, FF
     - +3.3 ps
     - +0.9 ps
   * - signal slew over 100 ps, SS / TT / FF
     - 109 (up to 212.4 ps) / 28 / 12
     - 112 (up to 248.7 ps) / 40 / 24
   * - clock-pin slew, TT
     - 42.2 ps
     - 33.1 ps
   * - port skew, SS
     - 86.6 ps, 41 of 398 over
     - 40.4 ps
   * - router and LVS
     - one M7 short (net45280 to net45290 at 152.784, 420.720 um)
     - clean
   * - DRC (deck)
     - clean
     - clean
   * - drop, VDD / VSS
     - 1.57% / 1.52%
     - 1.57% / 1.52%
   * - power on the workload, TT
     - 194.8 mW
     - 194.0 mW

The worst setup path runs from the dispatcher into lane 3, and again it is
the launch clock that fails it::

    0.5617 ^ clkbuf_4_9__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
    0.5860 ^ wire37675/Y (BUFx10_ASAP7_75t_SL)     27.8 fF
    0.6473 ^ wire37674/Y (BUFx12f_ASAP7_75t_SL)
    0.6907 ^ wire37673/Y (BUFx12f_ASAP7_75t_L)
    0.7428 ^ clkbuf_leaf_50_clk_regs/Y (BUFx8_ASAP7_75t_L)   24 loads
    0.7461 ^ u_dispatch.disp_data[219]$_DFFE_PP_/CLK
    1.1029 v u_lane3/disp_data[67] (rfe_lane)     six repeaters
           -0.1046   slack (VIOLATED)

The port registers' mean clock arrival is 612.2 ps; the dispatcher's
registers in the north-west hang on level-4 branches of the register tree
that reach them through three wire repeaters each, as the AXI4 master's
miss registers did at the finish stage (``clkbuf_4_11__f_clk_regs``). The
same branches make the port-skew miss. The tree stage's own estimate had
the launch register of the finish stage's worst path at 689.3 ps against
the mean of 628.0 ps, and the global route's at 788.6 ps.

The data path of the finish stage's worst path grew from 11.3 fF at
placement to 33.3 fF at global route on one net, from ``place33887`` to
``place33886``. Its guides were read: the net, 61 um long in the strip
between lane 0 and its edge-store bank, was led north round the bank's end
and south again down its west side on M3, about 200 um. The global route's
congestion report lists no overflow in that strip (x 40 to 50 um, y 360 to
465 um), so why the router left it was not traced.

Where the north-west branches lose their time
---------------------------------------------

A copy of the tree stage's script with a latency report after each of its
steps (not in the flow) was run on top-34's placed database, on six threads
as ``make`` runs the stage, and wrote the same tree stage figures as the
flow's own (setup -208.9 ps at SS and hold -240.0 ps at FF before repair).
The mean clock arrival at SS, on the placement estimate, of the
registers north of y = 280 um (1,976 after the tree builder) and south of
y = 250 um (2,516):

.. list-table:: Register clock arrival by half of the die, tree stage of top-34 (SS, estimate)
   :header-rows: 1

   * - after
     - north
     - south
   * - the tree builder
     - 590.1 ps
     - 551.2 ps
   * - regrouping and moving leaf and tree buffers
     - 587.5 ps
     - 550.2 ps
   * - clock-gate wire splits
     - 637.7 ps
     - 593.3 ps
   * - tree buffer sizing, and the constraints read with propagated clocks
     - 642.9 ps
     - 599.0 ps

So the tree builder itself leaves the north 39 ps later than the south, and
the later steps add to both halves alike. The ``clk`` port stands at
y = 221.8 um, 18.5 um below mid-height, which the floorplan check lists.
Once routed, the gap grows: on the final layout the clock net from
``wire37658`` (46.98, 319.95) to ``wire37657`` (47.9, 372.9) um, 53 um
apart in the strip between lane 1 and lane 0's edge-store bank, was routed
as a staircase of M4, M5 and M6 pieces west to x = 33 um and back, not on
a straight vertical track, and took 71.5 ps at SS at the finish stage. The
strip's vertical tracks carry the dispatch and fill buses and the
crossings to the lanes' west pins as well. How the long branch nets of the
register tree could keep straight tracks (routed ahead of the signal nets
on a track of their own, or a trunk that rises above the level-3 buffers so
that the tree builder balances it) was not tried.

Top-34's revision B, first round
--------------------------------

The first revision B round was started on top-34's final layout and the
sign-off run's extraction, with nothing beside it. On revision B's
constraints it started at setup -85.3 ps at SS, hold -1.7 ps at FF on 3
endpoints and 2,653 slew violations (against revision B's 75 ps), and its
repairs reached setup -67.2 ps (TNS -205.1 ps) on its estimate, hold
+6.3 ps at FF and 75 slew violations, with 3,941 cells added and 743
resized. Its legalization, with every unchanged start cell locked, then
stopped::

    [INFO DPL-0035]  place33326
    [ERROR DPL-0036] Detailed placement failed.

``place33326`` is a BUFx3 at (47.6, 416.6) um in the strip between lane 0
and its edge-store bank, which the round had resized. The round wrote no
layout, and the second and third rounds, revision B's sign-off run and
``make handoff`` were not run.
