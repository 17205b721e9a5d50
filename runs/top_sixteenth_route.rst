Twentieth routed top (top-35) and lane-15: clk at mid-height, the register tree balanced at global route
==========================================================================================================

Both levels were built by ``make`` from an empty build folder on the RTL
of 8891247. The lane (lane-15) ran the flow of 0ab6cd5, the top (top-35)
that of 6a0f557, which puts ``clk`` at mid-height and balances the
register tree on the global route's estimate. Figures are at the slow
corner unless a corner is named.

Lane-15
-------

The lane's RTL and flow are those of lane-14. Its sign-off run (recorded
in ``runs/signoff.csv``) gives SIGNOFF PASS with 28 checks:

.. list-table:: Lane sign-off runs
   :header-rows: 1

   * - figure
     - lane-13
     - lane-14
     - lane-15
   * - setup slack, SS
     - +10.7 ps
     - +11.3 ps
     - +10.7 ps
   * - hold slack, FF
     - +5.6 ps
     - +5.0 ps
     - +5.6 ps
   * - cell area
     - 
     - 4,823.44 um2
     - 4,823.52 um2

Its closing route again ended with 227 markers from the third round to the
twelfth, most of them between a clock net with the tree's double-spacing
rule and a supply net; the sign-off run's router check and the deck find
none.

Global route stage with the balance
-----------------------------------

The balance in ``flow/global_route.tcl`` runs only at a level with lanes.
The lane's global route stage was run again with the new script, on eight
threads as ``make`` runs it: its DEF and every net's guides came out the
same as those of the lane's own stage, and so did its report lines, so the
lane's later stages were kept.

Top-35's synthesis ran beside the lane's closing stage, against an
abstract written from the lane's finish stage by ``flow/lane_views.tcl``.
That abstract and the final one are the same byte for byte, and the
synthesis reads the lane's Liberty view only as an order-only
prerequisite, so the synthesized netlist was kept.

Floorplan and tree
------------------

With ``clk`` at mid-height, west of the keep-out, the floorplan check on
top-35's placement passes with no miss (``clk at mid-height: 0.00 um``).
Placement ended at setup +49.9 ps (top-34: +23.7 ps). The tree stage
ended at setup -20.9 ps with 420 slew violations after its repairs
(top-34: -9.9 ps and 403). The stage's sizing by depth left the tree's
upper ``clk`` branch with 15 BUFx24 leaf buffers on one BUFx12f
(``clkbuf_2_0_0_clk``), 182.9 ps of slew at their inputs on the
placement estimate.

Balancing the register tree
---------------------------

Before the balance, the global route's estimate put the ``clk`` registers
from 590.7 to 817.6 ps (1% to 99%), with a mean of 641.6 ps, so the late
tail stood 176 ps after the mean (top-34's global route: the finish
stage's worst launch register at 788.6 ps against a tree-stage mean of
628.0 ps).

The balance went through these tries before the one in the flow:

.. list-table:: Tries of the balance on top-35's global route
   :header-rows: 1

   * - try
     - result
   * - ``insert_buffer`` for each delay buffer
     - stopped with SIGFPE in the legalizer (``pointOffMacro``), which no
       legalization in the session had set up
   * - ``insert_buffer`` inside an incremental global route
     - each buffer routed the dirty nets again among the top's congested
       ones, over a minute a buffer; stopped after 18 minutes
   * - the estimate inside an incremental route after a full one
     - EST-0005 (no global route to estimate from)
   * - buffers put in through the database, branches of 24 sinks and up
     - 78 buffers, the mean moved from 641.6 to 878.9 ps, 1% to 99% from
       749.9 to 915.9 ps; the lanes' and lite_clk's targets counted the
       shift twice, so each lane pin got 16 to 20 buffers; stage estimate
       setup -268.3 ps, hold -252.5 ps
   * - the same, branches of 100 sinks and up, targets from the new mean
       (in the flow)
     - 56 buffers, 8 to 12 at each lane pin and 12 on lite_clk; 1% to 99%
       from 824.0 to 918.1 ps, mean 880.9 ps; stage estimate setup
       -158.4 ps (TNS -5,043.5 ps), hold -104.6 ps, against -245.5 ps
       (TNS -11,058.0 ps) and -119.4 ps before the balance

Extracted at the finish stage, the balanced tree reads differently:

.. list-table:: clk register arrival at SS by band of the die, top-35's finish stage (extracted)
   :header-rows: 1

   * - y (um)
     - registers
     - mean
   * - 0 to 100
     - 27
     - 892.0 ps
   * - 100 to 200
     - 1,558
     - 880.9 ps
   * - 200 to 280
     - 1,236
     - 887.7 ps
   * - 280 to 380
     - 1,531
     - 852.5 ps
   * - 380 to 500
     - 456
     - 841.4 ps

The north now arrives about 40 ps before the south, so the global route's
estimate had overstated the north-west branches, and the balance delayed
the rest of the tree past them. The 1% to 99% spread is 783.8 to 912.0 ps
(128 ps). The lanes' pins, delivered with the new buffers timed on the old
nets' estimate, arrive from 54 ps early (lane 0, 498.4 ps) to 39 ps late
(lane 3, 590.8 ps) against their target of 552.3 ps.

The finish stage extracted setup -170.4 ps (TNS -5,627.0 ps; top-34:
-178.1 and -8,577.8 ps) and hold -69.7 ps at FF (top-34: -58.7 ps). Its
worst path runs from the ``rst_n`` port into the dispatcher's
``req_ready``, whose clock arrives at 711.5 ps against the 892.7 ps from
which the port budgets count::

    892.7  892.7   clock network delay (propagated)
          1731.2   data arrival time
    711.5 1620.5   clock network delay (propagated)
          1593.5 ^ u_dispatch.req_ready$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
          -170.4   slack (VIOLATED)

Closing rounds
--------------

.. list-table:: Top-35's closing rounds (own extraction unless an estimate is named; SS setup, FF hold)
   :header-rows: 1

   * - round
     - setup, estimate after repair
     - setup, extracted
     - TNS, extracted
     - hold, extracted
     - slew violations, extracted
     - router markers
   * - first
     - -16.0 ps
     - -45.9 ps
     - -812.7 ps
     - -21.4 ps on 14
     - 199
     - 24, all on net42864 (M6 shorts with VDD, VSS and lane 0 at x = 141.9 um, y = 372 to 464 um)
   * - second
     - -8.3 ps
     - -56.2 ps
     - -520.7 ps
     - +3.2 ps
     - 130
     - 0

Top-34's rounds extracted -107.3 and -114.2 ps (TNS -4,046.3 and
-1,450.7 ps). The first round's 24 markers all name one net, routed on M6
across lane 0's M6 straps and obstruction; the second round, which routes
every signal net again, left none.

The port-skew trim started at 279.2% of the bar at SS with 9 port
registers over. It named no tree buffer left to trim above the lanes'
row-gate reset register ``g_row_gate[1].u_reset_rows.rst_n_out`` in the
east strip (997.6 ps at the finish stage, the latest ``clk`` register). It
swapped one tree buffer to SLVT and
ended at 268.9%, with setup at -75.1 ps in its own timing.

Sign-off run
------------

The sign-off run (recorded in ``runs/signoff.csv``) gives SIGNOFF FAIL
with 23 checks passing. Routing and LVS fail only on the pending rows of
top-34's short, which nothing fails under any more.

.. list-table:: Top sign-off runs
   :header-rows: 1

   * - figure
     - top-34
     - top-35
   * - setup slack, SS
     - -104.6 ps, 46 endpoints, TNS -1.429 ns
     - -64.9 ps, 59 endpoints, TNS -0.716 ns (``rst_n`` into ``g_row_gate[1].u_reset_rows.rst_n_out``)
   * - hold slack
     - +3.3 ps at FF
     - -0.9 ps at SS on one endpoint (``req_data[70]`` into ``u_dispatch.request[70]``), FF passes
   * - signal slew over 100 ps, SS / TT / FF
     - 109 / 28 / 12
     - 130 (up to 349.4 ps at ``wire37636/A``) / 52 / 34
   * - clock-pin slew, TT
     - 42.2 ps
     - 80.5 ps at ``lane_fill_valid[1]``, 1 of 4,898 pins
   * - port skew, SS
     - 86.6 ps, 41 over
     - 122.2 ps, 9 over
   * - router and LVS
     - one M7 short
     - clean
   * - DRC, drop VDD / VSS, power at TT
     - clean, 1.57% / 1.52%, 194.8 mW
     - clean, 1.57% / 1.52%, 195.8 mW

Project checks
--------------

Top-35's SLVT share (6.9%) and hold buffers (7.29%) pass, as do
lane-15's SLVT (6.7%), hold-buffer (7.26%), scan and clock-tree slew
(73.2 ps at SS) checks. The remaining checks were run in the next session,
by ``make`` on the same build folder:

.. list-table:: Top-35's project checks after its session
   :header-rows: 1

   * - check
     - result
   * - clock-tree slew (``make check-clock-slew-rfe_top``)
     - FAIL: 25 of 7,599 ``clk`` tree pins over 100 ps at SS, 23 at TT,
       20 at FF, in both modes; worst 349.4 ps at ``wire37636/A``;
       ``lite_clk`` within (75.1 ps at SS)
   * - scan shift (``make check-scan-rfe_top``)
     - PASS: 3 ``clk`` chains of 1,598, 1,600 and 1,600 and one
       ``lite_clk`` chain of 100, with the lanes' 16; all 20 shift
   * - flat timing, SS (``make check-flat-timing``)
     - FAIL: setup -67.4 ps from ``rst_n`` into
       ``g_row_gate[1].u_reset_rows.rst_n_out``, -30.9 ps across a lane
       boundary (``u_regs.ctl_clear`` into lane 0's ``clear``); hold
       -6.0 ps from lane 0's ``u_lookup.miss_slot[2]`` into the AXI4
       master's queue entry
   * - flat timing, FF
     - FAIL: setup +137.9 ps; hold -11.3 ps from ``row_ready[2]`` into
       lane 2's ``u_output.skid_read[0]``, -10.1 ps from the top's
       ``lane_fill_data[216]`` register into lane 1's fill stage

``wire37636`` is the second of three wire repeaters that placement put on
the register tree's branch up the west column::

    clkbuf_3_5_1_clk_regs  BUFx12f   (108.4, 243.0) um
    wire37637              BUFx12f   ( 99.0, 243.0) um
    wire37636              BUFx12f   ( 47.0, 324.5) um   349.4 ps at A
    wire37635              BUFx12f   ( 47.0, 378.8) um
    clkbuf_4_10__f_clk_regs, clkbuf_4_11__f_clk_regs

Its input net spans 133 um, across the strip beside lane 0's edge-store
bank, where top-34's worst tree pin (139.7 ps, ``wire37658/A``) also
stood. The next 24 pins are the leaf buffers of the register block's clock
gates (up to 170.2 ps), which ``clkbuf_2_0_0_clk`` at (44.1, 152.8) um
drives with 15 BUFx24 leaves and a delay buffer. Neither net's route was
read.

Lane-15's revision B
--------------------

``make rfe_lane-revb`` ran the lane's three ECO rounds on lane-15's final
layout, on twelve threads (commit 222c6f1), with nothing else routing
beside it:

.. list-table:: Lane-15's revision B rounds (own extraction, SS setup, FF hold with 10 ps uncertainty)
   :header-rows: 1

   * - round
     - cells added, resized
     - start cells moved or turned
     - setup
     - hold
     - slew violations (75 ps)
     - detailed route
   * - first
     - 1,788, 61
     - 28 of 38,262 (0.07%)
     - -4.2 ps
     - +3.4 ps
     - 12
     - 0 markers, 21 minutes
   * - second
     - 170, 5
     - 2 of 40,050
     - +13.2 ps
     - +9.3 ps
     - 3
     - 0 markers, 15 minutes
   * - third
     - 32, 1
     - 0 of 40,220
     - +13.4 ps
     - +8.1 ps
     - 0
     - 0 markers, 17 minutes

``eco/moved_cells.tcl`` counted 29 of revision A's 38,262 cells moved or
turned over all three rounds (0.08%). The [frozen] except list was written
from that count by ``eco/frozen_except.py``, and the sign-off run,
recorded in ``runs/signoff.csv``, gives SIGNOFF PASS with 29 checks:
setup +13.4 ps at SS, hold +8.1 ps at FF with revision B's 10 ps hold
uncertainty, port skew 39.8 ps, clock-pin slew 49.6 ps at TT, drop 0.67%.
Its scan shift (4 chains), SLVT share (6.7%) and hold buffers (8.87% of
cell area) pass, and ``make check-lane-abstract`` finds every arc of both
lane revisions' views within 1 ps of their own timing at each corner.

Top-35's revision B
-------------------

``make rfe_top-revb`` then ran the top's three ECO rounds on top-35's final
layout and lane-15's revision B views, on twelve threads, with the lane's
revision B sign-off run and project checks beside the first round's repairs
and CI in a clean clone beside the third round's route. Each round repairs on
the round before's extraction and then routes every signal net again.

.. list-table:: Top-35's revision B rounds (SS setup, FF hold with 10 ps uncertainty, slew violations at 75 ps)
   :header-rows: 1

   * - round
     - start: setup, hold, slew
     - cells added, resized
     - start cells moved or turned
     - setup, estimate after repair
     - extracted: setup (TNS), hold, slew
     - detailed route
   * - first
     - -58.4 ps, -0.6 ps on 6, 2,700
     - 4,366, 730
     - 496 of 52,831 (0.94%)
     - -20.6 ps
     - -143.5 ps (-3.32 ns), -7.4 ps on 5, 1,144
     - 0 markers, 31 minutes, 25.3 GB peak
   * - second
     - as the first's extraction
     - 1,663, 662
     - 360 of 57,197 (0.63%)
     - -42.2 ps
     - -127.9 ps (-8.29 ns), +5.5 ps, 866
     - 0 markers, 32 minutes, 25.6 GB peak
   * - third
     - as the second's extraction
     - 1,355, 484
     - 314 of 58,860 (0.53%)
     - -17.4 ps
     - -147.3 ps (-10.01 ns), +6.8 ps, 844
     - 0 markers, 31 minutes

In the third round, legalization with every unchanged start cell locked
failed with DPL-0036 on two cells (``load_slew45438`` and ``wire52318``).
The fallback of commit 222c6f1 freed the 37,486 start cells that stand in
the 5 um bins round a new or resized cell and legalized again, and the
legalizer then moved 314 of them. ``eco/moved_cells.tcl`` counted 822 of
revision A's 52,831 cells moved or turned over all rounds (1.56%), under
the 3% limit, and the [frozen] except list was written from that count.

Every round repaired setup to within 42 ps on its estimate and lost 86 to
130 ps once every signal net was routed again and extracted: the repairs
judge new nets without wires, and the router takes the nets of the whole
die again, so the round's own repairs do not survive its route. Hold was
repaired and held (+6.8 ps at FF); setup and slew were not.

The sign-off run, recorded in ``runs/signoff.csv``, gives SIGNOFF FAIL
with 25 checks passing:

.. list-table:: Top-35's revision B, sign-off run and project checks
   :header-rows: 1

   * - figure
     - result
   * - setup slack, SS
     - -147.3 ps, 244 of 11,983 endpoints, TNS -9.98 ns
       (``u_dispatch.disp_data[68]`` into lane 1's ``disp_data[68]``)
   * - hold slack, 10 ps uncertainty
     - +5.4 ps, every corner passes
   * - signal slew over 75 ps, SS / TT / FF
     - 844 (up to 513.9 ps at ``wire52409/A``) / 382 / 269
   * - clock-pin slew, TT; port skew, SS
     - 78.8 ps at ``lane_fill_valid[1]``, 1 pin; 113.8 ps, 8 of 398 over
       (``g_row_gate[1].u_reset_rows.rst_n_out``), both revision A's misses
       on the frozen tree
   * - routing, LVS, DRC, frozen
     - clean, clean, clean (0 deck markers judged), passes with the 822
       cells listed
   * - drop, power at TT
     - 1.58%, 196.3 mW
   * - scan shift (``make check-scan-rfe_top_revb``)
     - 20 chains, every output matches
   * - SLVT share, hold buffers
     - 6.7% of 49,889 cells; 8.16% of cell area
   * - revision B constraints (``make check-revb-sdc``)
     - passes

The run failed routing and hold only on the pending rows of top-26's
revision B, which nothing fails under any more, so those rows were
removed; the other revision B rows now give these figures. A run of
the sign-off command's lock, parasitics, slack, routing, clocks and
electrical checks alone on the same layout, not recorded, then found every
miss under its row (slack, clocks and electrical open) and routing
passing. ``make
handoff`` then wrote the GDS, SPEF, netlists, constraints and timing
views of all four levels to ``build/handoff`` with no error.

An incremental revision B round, tried on top-35
------------------------------------------------

A first revision B round that keeps every unchanged net's wires
(``RFE_INCREMENTAL=1`` in ``eco/eco.tcl``, run by hand into a scratch
folder on twelve threads, on the same inputs as ``make``'s first round)
made the same repairs (4,366 cells added, 730 resized, 496 start cells
moved, setup -20.6 ps at SS on its estimate). Its incremental global route
took 22 minutes and lifted 2 guides to M7 and straightened 197 nets. The
detailed router then stopped twice with DRT-1231 on a pin of a cell whose
nets had not changed (``g_lane[1].u_edge_store.assembly[20]`` after
11 minutes, ``u_dispatch.disp_data[260]`` after 35 more, with 8,376 markers
after its second round), and its third try began from 30,600 markers. It
was stopped there, 80 minutes in, to land the session, so it has no
routed layout and no extraction.
