Runs
====

Each row is one run of the flow on one level, from synthesis to the stage
that it reached. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV, 10% on the SRAMs and 27 ps of setup uncertainty. Up to the placement
rows (lane-1 to lane-6, top-1 to top-7b) clocks are ideal, parasitics are
estimated from placement, hold is taken at the slow corner only, and the
overflow is the placer's, with its routability estimate in parentheses.
Later rows are described below the table: from the tree stage on, clocks
are propagated, and from the first routed lane (lane-7d) on, the figures
come from extraction of the routed layout, with the detailed router's
markers and the kit deck's count in the DRC column. Area is the standard
cells' area, taps and buffers included.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 10 11 9 14 6 10

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - lane-1
     - 94f07b9, depth 8
     - detailed placement
     - -61.0
     - -1,794
     - +15.9
     - 0.099 (1.10)
     - not routed
     - 5,267
   * - lane-2
     - 94f07b9 and uncommitted edits
     - detailed placement
     - -358.6
     - -33,251
     - +16.0
     - 0.099 (1.10)
     - not routed
     - 4,889
   * - lane-3
     - 94f07b9, depth 8
     - detailed placement
     - -44.8
     - -1,865
     - +15.9
     - 0.099 (1.10)
     - not routed
     - 5,273
   * - lane-3b
     - 94f07b9, depth 8
     - detailed placement
     - -44.8
     - -1,865
     - +15.9
     - 0.099 (1.10)
     - not routed
     - 5,376
   * - lane-4
     - 94f07b9, depth 8
     - detailed placement
     - -53.2
     - -1,444
     - +15.9
     - not kept
     - not routed
     - 5,305
   * - lane-5
     - 1a14e9b, depth 8
     - detailed placement
     - +51.7
     - 0
     - +16.2
     - 0.098 (1.08)
     - not routed
     - 4,393
   * - top-1
     - 8b0bf9f, lane-1 views
     - chain stitching, stopped
     - -250.6 (global)
     - 
     - 
     - 
     - not routed
     - 
   * - top-2
     - 8b0bf9f, lane-3 views
     - detailed placement
     - -313.9
     - -1,144
     - +16.0
     - not kept
     - not routed
     - 5,638
   * - top-2b
     - 8b0bf9f, lane-3 views
     - detailed placement
     - -211.4
     - -756
     - +16.0
     - not kept
     - not routed
     - 5,647
   * - top-3
     - 8b0bf9f, lane-3 views
     - detailed placement
     - -49.7
     - -50
     - +16.2
     - not kept
     - not routed
     - 5,641
   * - top-5
     - 1a14e9b, lane-5 views
     - detailed placement
     - -71.0
     - -79
     - +16.3
     - 0.100 (1.22)
     - not routed
     - 5,969
   * - top-6
     - 1a14e9b, lane-5 views
     - detailed placement
     - +19.0
     - 0
     - +16.1
     - 0.100 (1.22)
     - not routed
     - 5,955
   * - lane-6
     - 31716e2 and uncommitted edits
     - detailed placement
     - +45.3
     - 0
     - +16.1
     - not kept
     - not routed
     - 4,399
   * - lane-7
     - working tree after a32182e
     - detailed placement
     - +20.5
     - 0
     - +16.1
     - 0.099 (1.08)
     - not routed
     - 4,560
   * - top-7
     - 31716e2 and uncommitted edits, lane-6 views
     - global placement, diverged
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - top-7b
     - as top-7, lane-7 views
     - detailed placement
     - +15.7
     - 0
     - +16.2
     - 0.24
     - not routed
     - 5,861
   * - lane-7a
     - as lane-7
     - global route, RVT tree
     - -18.4
     - -69
     - -7.6 (fast)
     - 0
     - not routed
     - not kept
   * - lane-7b
     - as lane-7
     - global route, LVT tree
     - -4.2
     - -9
     - -16.3 (fast)
     - 0
     - not routed
     - not kept
   * - lane-7c
     - as lane-7
     - detailed route, stopped
     - +1.6
     - 0
     - +4.6 (fast)
     - 0
     - not finished
     - not kept
   * - lane-7d
     - as lane-7
     - sign-off
     - +11.9
     - 0
     - +3.8 (fast)
     - 0
     - 4 (router), 0 (deck)
     - 4,978
   * - lane-8
     - d55f37f, depth 6
     - sign-off
     - +9.8
     - 0
     - +5.1 (fast)
     - 0
     - 0 (router), 0 (deck)
     - 4,769
   * - lane-9
     - d55f37f, depth 6, flow of e93af8d
     - detailed route, stopped
     - -4.3 (global route)
     - -7
     - -1.7 (fast)
     - 0
     - not finished
     - not kept
   * - lane-10
     - d55f37f, depth 6, flow of a7d72a5 and a9883fa
     - sign-off, after the closing stage
     - +15.9
     - 0
     - +5.8 (fast)
     - 0
     - 0 (router), 0 (deck)
     - 4,824
   * - lane-11
     - d55f37f, depth 6, lane-10 with the port-skew trim
     - sign-off, PASS
     - +15.9
     - 0
     - +5.3 (fast)
     - 0
     - 0 (router), 0 (deck)
     - 4,824
   * - top-8
     - working tree at 90942a9, lane-7d views
     - global route, stopped
     - -59.5 (tree)
     - -1,179
     - -97.9 (fast)
     - 
     - not routed
     - 4,468
   * - top-9
     - d55f37f, lane-8 views, flow of e93af8d
     - global route, stopped
     - -38.9 (tree)
     - -2,872
     - +8.5 (fast, tree)
     - 96,137 on M3
     - not routed
     - not kept
   * - top-11
     - d55f37f, lane-8 views, flow of a686267
     - global route (CUGR), stopped
     - -132.5 (tree)
     - -3,697
     - -1.8 (fast, tree)
     - 
     - not routed
     - not kept
   * - top-13
     - d55f37f, lane-10 views, flow of b9dcea0
     - sign-off, before the closing stage
     - -229.0
     - -25,030
     - -115.0 (fast)
     - 
     - 37 (router), 0 (deck)
     - 5,096
   * - top-14
     - d55f37f, lane-10 views, flow of 0bdf758
     - sign-off, after the closing stage
     - -325.6
     - -36,610
     - -9.0 (fast)
     - 
     - 12 (router), 2 (deck)
     - 5,240
   * - top-15
     - 47160ee, lane-10 views, flow of 7789f5a
     - sign-off, after the closing stage
     - -191.7
     - -7,177
     - -8.4 (fast)
     - 
     - 91 (router), 7 (deck)
     - 5,597
   * - top-16
     - a1dc196, lane-11 views, flow of f015463
     - GDS, closing stage's own extraction, not signed off
     - -259.7
     - -14,992
     - -6.1 (fast)
     - 
     - 766 (router)
     - not measured
   * - top-17
     - a316573, lane-11 views, flow of 13d879f
     - sign-off, after the closing stage and the port-skew trim
     - -142.4
     - -2,892
     - -1.8 (fast)
     - 
     - 5 (router), 0 (deck)
     - 5,246
   * - top-18
     - 72873cd, lane-11 views, flow of 237b87b
     - finish stage; the closing stage's route killed for memory
     - -196.9
     - -15,150
     - -169.6 (fast)
     - 
     - 270 (router)
     - not measured
   * - top-19
     - e20bd52, lane-11 views, flow of e20bd52
     - GDS, closing stage's own extraction, not signed off
     - -200.9
     - -8,033
     - -33.2 (fast)
     - 
     - 39 (router)
     - not measured
   * - top-20
     - 1b86ddf, lane-11 views, flow of e20bd52
     - sign-off, after the closing stage and the port-skew trim
     - -190.3
     - -5,339
     - -8.5 (fast)
     - 
     - 23 (router), 5 (deck)
     - 5,427
   * - top-21
     - 6f431c7, lane-11 views, flow of fcad987
     - global route; detailed route stopped in its second round
     - -354.5
     - -16,263
     - -166.5 (fast)
     - 
     - 25,297 (router, first round)
     - not measured
   * - top-22
     - 6f431c7, lane-11 views, flow of fcad987 with 7abec6d's tree step and an uncommitted soft blockage beside each bank
     - global route; detailed route stopped in its second round
     - -223.1
     - -3,781
     - -183.3 (fast)
     - 
     - 19,649 (router, first round)
     - not measured
   * - top-23
     - 6f431c7, lane-11 views, flow of 7abec6d
     - sign-off, after two closing rounds and the port-skew trim
     - -87.6
     - -1,783
     - +4.0 (fast)
     - 
     - 151 (router), 30 (deck)
     - 5,537
   * - top-24a (trial)
     - 6f431c7 (top-23's synthesis), lane-11 views, flow of 7abec6d with lane 1's bank at its lane's north end
     - global route
     - -243.7
     - -12,895
     - -162.5 (fast)
     - M2 45, M4 594, M6 543
     - 
     - 4,866
   * - top-24b (trial)
     - 6f431c7 (top-23's synthesis), lane-11 views, flow of 7abec6d with lanes 1 and 2's banks facing west
     - global route
     - -257.3
     - -7,794
     - -109.0 (fast)
     - M2 7, M4 95, M6 51
     - 
     - 4,867
   * - top-24c (trial)
     - as top-24b, with delay buffers counted and branch moves of 60 um in the tree stage
     - tree
     - +1.9
     - 0
     - +8.2 (fast)
     - 
     - 
     - 4,867
   * - top-24d (trial)
     - as top-24c, with the top's leaf moves of 60 um
     - tree
     - -0.2
     - -0.2
     - +8.4 (fast)
     - 
     - 
     - 4,867
   * - top-24
     - 94a0453, lane-11 views, flow of f566447
     - sign-off, after two closing rounds and the port-skew trim
     - -97.6
     - -1,189
     - +1.7 (fast)
     - M2 5, M4 80, M6 99 (first global route)
     - 11 (router), 2 (deck)
     - 5,597
   * - top-25a (trial)
     - 9a17d39 (a fill-data copy for each lane), lane-11 views, flow of f566447
     - global route; detailed route stopped after 9 minutes
     - -288.8
     - -2,395
     - -223.0 (fast)
     - 
     - 
     - 5,025
   * - top-25b (trial)
     - 0921190, lane-11 views, pair copies placed beside lanes 1 and 3
     - global route
     - -165.7
     - -7,596
     - -87.4 (fast)
     - M2 135, M4 1,066, M6 984
     - 
     - 4,979
   * - top-25
     - 8d7a7f7, lane-11 views, pair copies placed beside lanes 1 and 2
     - sign-off, after two closing rounds and the port-skew trim
     - -124.2
     - -659
     - +0.5 (fast)
     - M2 25, M4 136, M6 121 (first global route)
     - 2 (router), 0 (deck)
     - 5,563
   * - top-26
     - 8d7a7f7, flow of cd4f8ac, the clean clone's own lane (views
       byte-identical to lane-11's), built under ``make signoff``
     - sign-off, after two closing rounds and the port-skew trim
     - -59.1
     - -400
     - -0.2 (fast)
     - M2 38, M4 108, M6 126 (first global route)
     - 2 (router), 0 (deck)
     - 5,554
   * - top-27a (trial)
     - top-25's tree stage, global route and later stages with the
       crossings straightened (d81fc28)
     - first closing round
     - -94.6
     - -1,112
     - -50.6 (fast)
     - as top-25 (the same global route)
     - 2 (router)
     - 
   * - lane-12 (trial)
     - d55f37f, lane-11's placement, flow of 74ba988 (leaf clusters
       regrouped, tree buffers moved, tree sized on the routed estimate)
     - sign-off, after the closing stage and the port-skew trim
     - +15.3
     - 0
     - +3.4 (fast)
     - 0 (global route)
     - 0 (router), 0 (deck)
     - 4,839
   * - lane-13
     - d55f37f, lane-11's placement, flow of 80f60d4 (lane-12's flow, no
       clock gate's buffer moved, single-load splits half way)
     - sign-off, PASS
     - +10.7
     - 0
     - +5.6 (fast)
     - 0 (global route)
     - 0 (router; 227 markers of the tree's double-spacing rule), 0 (deck)
     - 4,824
   * - top-27
     - 8d7a7f7, lane-11's layout with its views written again, flow of
       b0ce78b
     - sign-off, after two closing rounds and the port-skew trim
     - -55.2
     - -167
     - +4.1 (fast)
     - M2 34, M4 136, M6 85 (first global route; M3 64,908 and M5 8,997 over the lanes, top-26: 70,094 and 4,066)
     - 0 (router), 0 (deck)
     - 5,450
   * - top-28
     - ea95839, lane-13's layout and views, flow of 1429250
     - sign-off, after two closing rounds and the port-skew trim
     - -5.9
     - -16
     - +2.8 (fast)
     - M2 6, M4 28, M6 26 (first global route; M3 68,739 and M5 5,530 over the lanes)
     - 0 (router), 0 (deck)
     - 5,491
   * - top-29 (trial)
     - 3923413, lane-13's layout and views, in a scratch checkout
     - second closing round, then the sign-off run's slack and clock checks alone (not recorded); reverted
     - -116.8
     - -347
     - +3.2 (fast)
     - not read
     - 1 (router, second closing round)
     - not read
   * - top-30 (stopped)
     - 3d33fa8 and f102e1f (write-data copy removed, crossings spaced), lane-13's layout and views, in a scratch checkout
     - first detailed route, stopped when top-31 superseded it
     - -7.2 (tree stage)
     - -7
     - +8.9 (fast, tree stage)
     - not read
     - not read
     - 
   * - top-31 (stopped)
     - 93161cc (top-30 with the tree's rule given back and the lite_clk leaf split), top-30's placement
     - first detailed route, stopped at 70% of its first round after 21 minutes
     - -87.4 (global route estimate)
     - -1,052
     - -175.3 (fast, global route estimate)
     - not read
     - not read
     - 
   * - top-32
     - c402c81 (top-31 without the tree's rule), top-31's tree stage
     - finish stage (extracted); stopped in its first closing round's detailed route, without a sign-off run
     - -79.2
     - -719
     - -29.8 (fast)
     - not read
     - 0 (router, flow's detailed route)
     - not read
   * - top-33
     - 3d33fa8, lane-13's layout and views, flow of 5a30c34 (built in a scratch checkout, judged in the project's build folder)
     - sign-off, after two closing rounds and the port-skew trim
     - -25.0
     - -230
     - +0.9 (fast)
     - M2 13, M4 16, M6 19 (first global route; M3 68,932 and M5 4,777 over the lanes)
     - 0 (router), 0 (deck)
     - 5,433
   * - lane-14
     - 8891247 (lane RTL unchanged), flow of c6aac2d, from an empty build folder
     - sign-off, PASS
     - +11.3
     - 0
     - +5.0 (fast)
     - 0 (global route)
     - 0 (router against the LEF's rules; 219 markers of the closing stage's own route, 154 of them on clock nets), 0 (deck)
     - 4,823
   * - top-34
     - 8891247 (rows gated at a core reset's first edge), lane-14's layout and views, flow of 24fe626 to the finish stage and of 24431cd for the closing rounds
     - sign-off, after two closing rounds and the port-skew trim
     - -104.6
     - -1,429
     - +3.3 (fast)
     - M2 8, M4 17, M6 39 (first global route; M3 67,207 and M5 5,325 over the lanes)
     - 1 (router, an M7 short between two nets; the sign-off run's router check and LVS find it too), 0 (deck)
     - 5,645
   * - lane-15
     - 8891247 (lane RTL unchanged), flow of 0ab6cd5, from an empty build folder
     - sign-off, PASS
     - +10.7
     - 0
     - +5.6 (fast)
     - 0 (global route)
     - 0 (router against the LEF's rules; 227 markers of the closing stage's own route), 0 (deck)
     - 4,824
   * - top-35
     - 8891247, lane-15's layout and views, flow of 6a0f557 (clk at mid-height, register tree balanced at global route)
     - sign-off, FAIL (hold -0.9 ps at SS on one endpoint)
     - -64.9
     - -716
     - -0.9 (slow; fast passes)
     - see ``top_sixteenth_route.rst``
     - 0 (router), 0 (deck)
     - 5,648
   * - lane-15 revision B
     - as lane-15; three ECO rounds of commit 222c6f1 on its final layout
     - sign-off, PASS
     - +13.4
     - 0
     - +8.1 (fast, 10 ps uncertainty)
     - not read
     - 0 (router), 0 (deck)
     - 4,975
   * - top-35 revision B
     - as top-35, with lane-15's revision B views; three ECO rounds of commit 222c6f1 on its final layout
     - sign-off, FAIL
     - -147.3
     - -9,976
     - +5.4 (10 ps uncertainty)
     - not read
     - 0 (router), 0 (deck)
     - 6,489
   * - lane-16
     - 8891247, flow of 977aeb3 (cells mirrored in a session of their own) with the marker reroute of 4ac63ea, from an empty build folder
     - sign-off, PASS
     - +10.0
     - 0
     - +5.5 (fast)
     - not read
     - 0 (router against the LEF's rules; the reroute stage left 0 of the closing route's 227 markers), 0 (deck)
     - 4,824
   * - lane-17
     - 8891247, the flow of 88d0d2d, from an empty build folder
     - sign-off, PASS
     - +10.0
     - 0
     - +5.5 (fast)
     - not read
     - 0 (router against the LEF's rules; the reroute stage left 0 of the closing route's 227 markers), 0 (deck)
     - 4,824
   * - top-37
     - 8891247, lane-17's layout and views, flow of 88d0d2d, from an empty build folder
     - detailed route, stopped with DRT-0229 in guide processing
     - -212.0 (global route)
     - -4,930 (global route)
     - -94.5 (slow, global route)
     - not read
     - not routed
     - 4,899 (placement)
   * - top-36
     - 8891247, lane-16's layout and views, flow of 5d33af1 (cells mirrored in a session of their own, hold repaired to 15 ps in the closing rounds)
     - first closing round's detailed route, stopped by the session's end
     - -158.4 (finish)
     - -10,004 (finish)
     - -140.0 (slow, finish)
     - not read
     - 4 (router, finish stage)
     - 4,895 (placement)

Lane-1 to lane-4 and top-1 to top-3 ran on the RTL of their commit with
the flow as it stood then; the records below say what changed between
them. Lane-3b took lane-3's global placement and buffered the scan
enable's net, which no earlier run had done (lane-3 had 5,688 slew
violations on it, lane-3b none). Lane-4 left ``scan_en`` free in global
placement too, which cost 8 ps, so placement now holds it at 0. Top-1 was
stopped by a chain over the length limit. Lane-5, top-5 and top-6 ran on
the RTL of commit 1a14e9b, whose lane is 23,607 cells at depth 8, and top-6
took lane views without checks on the scan inputs. Lane-6, lane-7, top-7
and top-7b ran in the project's own build folder on the working tree of
their time, with RTL edits that were not yet committed, and top-7b placed
the top for timing alone after top-7 diverged.

Lane-7a to lane-7d took lane-7's placed database through the clock tree and
routing stages, and top-8 took the top placed again against lane-7d's views.
Lane-9 was stopped in detailed routing once its global-route report showed
nets of 54 loads at 119 ps left by setup repair, and lane-10 started again
from its placed database with the repair order changed
(``lane_signoff.rst``). Lane-10's figures are those of its extraction after
the closing stage; its sign-off figures are in ``signoff.csv``. Top-9 to
top-13 are in ``top_first_route.rst``; top-10 and top-12 stopped in their
tree stage. Top-14 is in ``top_second_route.rst``, top-15 in
``top_third_route.rst``.
Lane-8 was synthesized and placed on the RTL of d55f37f (queue depth 6) and
taken through the same stages, with the clk pin redrawn and a tie cell for
each constant input.
From the tree on, clocks are propagated, timing is taken at the slow and
fast corners together, and hold is the worse of the two, with its corner in
parentheses. Parasitics come from global routing for the global route rows
and from extraction of the routed layout for lane-7d and lane-8, whose
figures are the sign-off runs'. Overflow is global routing's. The DRC column gives the
detailed router's markers and the kit deck's count, and the routed lanes'
area is the sign-off figure, without taps, decap and fill. Top-8's timing is that of
its tree stage, after repair.

Records:

- ``size.rst``: cell counts at the first synthesis and the queue depth
- ``lane_setup_repair.rst``: the second repair round (lane-1, lane-3)
- ``lane_rtl_in_progress.rst``: a lane built from uncommitted RTL (lane-2)
- ``top_scan_paths.rst``: top chains, scan ports and ``rst_n`` (top-1 to top-3)
- ``top_lane_view.rst``: the lane view's scan input checks (top-5)
- ``top_placement_divergence.rst``: the top's global placement (top-7)
- ``check_floorplan.rst``: the floorplan check on a bad input
- ``lane_clock_tree.rst``: the lane's tree and hold after global routing (lane-7a to lane-7c)
- ``lane_signoff.rst``: the first routed lane and its sign-off run (lane-7d)
- ``top_first_tree.rst``: the top's tree, its tie net and the lane's clk pin (top-8)
- ``lane_port_skew.rst``: the port-skew trim after the closing stage (lane-11)
- ``mutants.rst``: the mutants that the bench does not catch, and why
- ``top_fourth_route.rst``: the closing stage's congestion at the request pins (top-16)
- ``top_fifth_route.rst``: the top's tree with the lanes off it (top-17)
- ``top_sixth_route.rst``: the dispatch and fill copies for each pair of lanes (top-18 to top-20)
- ``top_seventh_route.rst``: edge-store beat flags, clock-gate wires, a second closing round and wider bank strips (top-21 to top-23)
- ``top_eighth_route.rst``: lanes 1 and 2's banks facing west, the AXI4 master's flags beside their users, the top's tree moves, and the ``rtl`` check (top-24 and its trials)
- ``top_ninth_route.rst``: the fill-data copies placed beside their lanes' pins, the scan limit that keeps them in pairs, and the flow's thread counts (top-25 and its trials)
- ``top_tenth_route.rst``: ``make signoff`` from a clean clone (top-26, both revisions and the project's checks) and the crossings straightened over the lanes (trial 27a)
- ``top_eleventh_route.rst``: the lane's views written before it is timed, the tree's leaf clusters regrouped and its gated subtrees delayed, the M6 clearance round the lanes, the clock wires kept through the closing rounds, and the lane's tree sized on its routed estimate (top-27, lane-12 trial)
- ``top_twelfth_route.rst``: the lane's tree rebuilt (lane-13, the splitting fault behind the trial's latency), two read-back registers, registers on the tree's trunk nets, and the cause of the top's signal slew (top-28)
- ``top_thirteenth_route.rst``: top-28's signal slew by kind of net, the crossings' spacing rule, the tree's rule given back and taken off again, the lite_clk leaf split, and the chains under 1,600 (top-30 to top-32)
- ``top_fourteenth_route.rst``: why top-32's routes were slow, the crossings spaced by M7 obstructions, wider strips beside lanes 0 and 1, lone registers in the tree, top-33's sign-off run, and the incremental closing round tried on it (top-33)
- ``top_fifteenth_route.rst``: lane-14 and top-34 on the RTL that stops rows at a core reset's first edge, the top synthesized against the placed lane's abstract, the closing rounds and the router's memory, top-34's sign-off run and its late north-west tree branches, and lane-14's revision B signed off (lane-14, top-34)
- ``top_sixteenth_route.rst``: lane-15 rebuilt and signed off, top-35 with clk at mid-height and the register tree balanced on the global route's estimate, its closing rounds and sign-off run, its project checks, and both levels' revision B (lane-15, top-35)
- ``reproducibility.rst``: where two runs of one stage part (the tree stage's mirroring), the lane's stages repeated on one input, and the reroute of the markers that closing routes leave (lane-16)
- ``top_seventeenth_route.rst``: top-36 on lane-16 with the present flow, placement to the first closing round, which the session's end stopped in its detailed route (top-36)
- ``clean_build.rst``: the present flow from an empty build folder: lane-17 and its sign-off run, and top-37, whose detailed route stopped with DRT-0229 (lane-17, top-37)
- ``rtl_changes.rst``: the fourteen RTL changes after the freeze, each with the run or finding that asked for it

Open at placement
-----------------

- The top's three ``clk`` chains hold 2,032 to 2,034 flops, over the limit
  of 1,600, so the floorplan check fails on them (``top_scan_paths.rst``).
- The top ends top-6 with 356 slew violations of up to 76 ps and top-7b
  with 327, and the lane ends lane-5 with three of about 1 ps and lane-7
  with nine.
- The top's chains hold 2,106 flops each in top-7b, whose top has 6,471
  flops of its own.
- The early sign-off run on lane-5's placed database fails ``constrained``
  on 197 endpoints that constants drive: ``edge_req_start[2:0]``, which
  are always 0, 192 bank write-data bits (48 in each bank), one write-data
  bit of the tag SRAM and ``u_stream.current[68]``. Its ``sdc``,
  ``exceptions`` and tap checks pass, and lane-7 gives the same.
- The early sign-off run on top-7b's placed database fails ``constrained``
  on 207 endpoints that constants drive: 192 write-data bits of the
  edge-store banks, ``axi_araddr[4:0]``, five bits of ``axi_arlen``, one of
  ``axi_arid`` and the OKAY responses ``lite_rresp`` and ``lite_bresp``.
  Its ``sdc``, ``exceptions`` and tap checks pass.
- Hold, clock latency, the tree, routing, the supply drop and the shift
  mode's timing have not been judged on any run.
