Ninth to eleventh routed tops (top-21 to top-23)
================================================

Top-20's sign-off run missed setup at SS by 190.3 ps on one group, the
AXI4 master's ``beat_valid`` and ``beat_id`` into the edge-store banks'
write data (-168.1 ps at its finish stage, before any repair after
routing), and its closing stage had timed a repeater on that group
without its wire. Its clock-tree slew was led by two of the fill stage's
lane gates, which the tree builder had hung on delay-buffer nets 117 and
119 um away (308.3 and 285.5 ps at SS), and by a third-level buffer that
the step moving such buffers toward their loads had passed over for the
tree builder's dummy load beside it (149.2 ps at its leaf buffers). Its
closing route left 22 of its 23 markers in the 8 um strip between lane 1's
edge-store bank and the lane.

Each of the three runs is built from the RTL of commit 6f431c7, whose
AXI4 master registers each edge store's beat flag on its own, decoded from
the read channel a cycle ahead (README, RTL freeze), with lane-11's views
and these flow changes (commit fcad987):

* the step that moves tree buffers toward the middle of their loads passes
  over the tree builder's dummy loads (``clkload*``);
* at a level with lanes, the wire from a tree driver to a clock gate over
  50 um away is split half way by a BUFx12f;
* the top's closing stage runs a second round (``closing2``) on the first
  round's own extraction, so that the first round's repair nets are timed
  with their wires;
* revision B's ECO repairs hold to 10 ps instead of 5 ps (lane revision B,
  ``runs/revb.rst``).

Top-21 and top-22 also widened the strip between each edge-store bank and
its lane; both were stopped in their first round of detailed routing, and
top-23 has top-20's floorplan again (commit 7abec6d).

Top-21
------

The west column was 4 um wider (die 243.65 x 480.60 um), all of it in
the strip between each bank's pin edge and its lane, which became 11.8 um
wide. The placer filled it: 14,092 cells (1,858 um2) stood between the
banks' pin edges and the lanes, against 8,145 (1,041 um2) in top-20's 8 um
strip, and 7,391 (1,164 um2) west of the banks against 13,555 (2,011 um2).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - placement
     - setup +16.8 ps, hold +16.0 ps (placement estimate), cell area
       4,901 um2
   * - tree
     - seven clock-gate wires split (57 to 124 um); setup -42.6 ps at SS,
       TNS -369.9 ps; lane pins at 224.3 to 249.8 ps against a target of
       229.1 ps, lanes 0 and 2 about 20 ps late with their last delay
       buffer (-115.0 ps at SS into the AXI4 master's miss registers before
       the stage's repair)
   * - global route
     - overflow 888 on M2, 1,350 on M4 and 742 on M6 (top-20: 17, 98 and
       108); 510 crossing guides lifted to M7 and 447 guides left below it
       inside the lanes, on 95 nets routed through the lanes' corners
   * - detailed route (12 threads)
     - 25,297 markers after the first round (top-20: 9,100) and 17,533 at
       60% of the second; stopped

Top-22
------

Top-22 kept the 11.8 um strip and gave each bank a soft placement blockage
3.9 um wide along its pin edge and its height, so that the rest of the
strip was top-20's 8 um again. The tree stage's last lane delay buffer now
comes out again where the lane's pin was nearer its target without it
(commit 7abec6d). The blockage was tried in the working tree and not
committed, since the run was stopped. The placer kept out of the blockages (69.6 um2 of taps
and ties in them), but the strip still drew 11,847 cells (1,581 um2)
and the west of the banks 9,915 (1,523 um2).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - tree
     - setup -41.7 ps at SS, TNS -230.5 ps; lane pins at 215.7 to
       239.9 ps against 228.8 ps
   * - global route
     - overflow 301 on M2, 567 on M4 and 474 on M6; 405 guides lifted to
       M7 and 173 left below it inside the lanes; 1,315 of overflow at
       x < 56 um, 850 of it at x = 50 to 56 um, about the lanes' west
       edges (top-20: 224 at x < 52 um)
   * - detailed route (12 threads)
     - 19,649 markers after the first round; stopped

Top-23
------

Top-23 has top-20's floorplan (8 um strip, die 239.76 x 480.60 um) with
every other change above.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - scan
     - 4,769 flops on ``clk`` in chains of 1,589 to 1,590, and 100 on
       ``lite_clk``
   * - placement
     - setup +15.6 ps, hold +16.4 ps (placement estimate), cell area
       4,883 um2
   * - tree
     - six clock-gate wires split (86 to 136 um); setup -22.9 ps at SS
       (top-20: -10.8), TNS -257.3 ps, hold +9.5 ps at FF; the top's own
       trees delayed by two BUFx8, lane pins at 212.4 to 222.9 ps against
       223.8 ps (top-20: 221.7 to 243.9 against 221.2), lane 3's second
       delay buffer taken out again
   * - global route
     - overflow 21 on M2, 177 on M4 and 186 on M6; 394 crossing guides
       lifted to M7, none left below it
   * - detailed route (12 threads)
     - 9,254 markers after the first round, none after the twelfth
       (27 minutes, 22.8 GB at most)
   * - finish (fill, extraction)
     - setup -151.1 ps at SS (top-20: -168.1), TNS -6,293.6 ps, hold
       -26.9 ps at FF (-99.0), 1,386 slew violations, clock pins 193.9 ps
       (129.8)
   * - closing stage, first round
     - repair to +10.1 ps setup and +5.0 ps hold in its own estimate
       (1,775 cells added, 496 resized, 332 start cells moved); 160 router
       markers after 12 rounds, all at x = 40 to 50 um, y = 280 to
       320 um, beside lane 1's edge-store bank (53 shorts on M6); extracted
       setup -122.1 ps at SS (TNS -5,169.9 ps), hold -9.6 ps at FF on 6
       endpoints, 707 slew violations
   * - closing stage, second round
     - on the first round's extraction: repair to +3.9 ps setup and
       +5.2 ps hold in its own estimate (727 cells added, 272 resized, 163
       start cells moved); 151 router markers after 12 rounds, in the same
       place; extracted setup -87.6 ps at SS (TNS -1,771.8 ps), hold
       +1.0 ps at FF, 551 slew violations
   * - port-skew trim
     - one threshold swap (``delaybuf_38_clk``); worst port register at
       82.1% of the bar at SS, none over

Against top-20, the beat flags took the edge-store write-data group from
-190.3 ps to -53.4 ps (an edge store's own ``column`` flag into its bank),
the second closing round took setup from -122.1 to -87.6 ps and hold at
FF from -9.6 to +1.0 ps, and the clock-tree slew of the project's check
fell from 308.3 to 178.1 ps. An endpoint census of the final layout with
the sign-off run's SS extraction (44 endpoints under zero) groups them as:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - group
     - worst (ps)
     - endpoints
   * - AXI4 master's ``beat_id`` into its outstanding count
     - -87.6
     - 5
   * - ``rst_n`` port into the dispatcher's ``req_ready``
     - -78.9
     - 1
   * - lane 0's ``miss_plane`` into the master's stride and plane registers
     - -62.6
     - 18
   * - an edge store's ``column`` into its bank's write data
     - -53.4
     - 6
   * - the master's slot pointers into its grant, last ID and count
     - -25.8
     - 8
   * - dispatch copy into lane 3, bounds SRAMs into the register block
     - -17.6
     - 6

Top-23's sign-off
-----------------

The first sign-off run of top-23, recorded, gave SIGNOFF FAIL with 21
checks passing: hold passes (+4.0 ps at FF, +13.2 ps at SS), so its
pending row no longer matched a failure, and the ``levels`` check failed
because the lane's run predated commit 6f431c7, whose top RTL the lane's
bench reads. The rows were renewed from this run, the hold row removed,
and the lane's run repeated (SIGNOFF PASS with 27 checks, recorded). The second run,
recorded, gives SIGNOFF OPEN with 22 checks passing, levels and hold among
them; routing, DRC, LVS, slack (setup), clocks, electrical and the
throughput goal are open on their rows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-20
     - top-23
   * - setup at SS, TT
     - -190.3 ps (169 endpoints), +73.7 ps
     - -87.6 ps (44 endpoints), +24.7 ps
   * - hold at FF
     - -8.5 ps (1 endpoint)
     - +4.0 ps
   * - signal slew at SS
     - 672 pins, up to 461.3 ps
     - 551 pins, up to 473.1 ps
   * - clock pin slew at TT, port skew at SS
     - 130.0 ps (15 pins), 39.6 ps
     - 175.0 ps (13 pins), 37.3 ps
   * - router markers (shorts between nets), deck markers
     - 23 (8), 5
     - 151 (65), 30
   * - LVS shorted groups
     - 4
     - 36
   * - drop VDD, VSS
     - 1.57%, 1.51%
     - 1.57%, 1.51%
   * - hold buffers, SLVT share
     - 4.29%, 6.7%
     - 4.79%, 4.2%
   * - clock-tree slew at SS (project check)
     - 308.3 ps, 30 pins
     - 178.1 ps, 21 pins
   * - flat timing, setup at SS and hold at FF
     - -190.3 ps, -2.5 ps
     - -87.6 ps, -12.8 ps
   * - power, whole engine's cells
     - 195.0 mW, 112,903
     - 195.0 mW, 112,933

Flat timing now misses hold at FF by 12.8 ps from the port ``req_data[68]``
into the dispatcher's request register and by 8.2 ps from lane 2's
``miss_slot[4]`` into the AXI4 master's queue entries, and at SS by 3.0 ps
from ``axi_arready``, where the top's own sign-off run with the lane's
views passes hold at every corner.

What is left, for the next runs: every closing route leaves its markers
in the 8 um strip where lane 1's edge-store bank (pins facing east, as the
plan places it) meets the lane's west-edge pins; a wider strip drew more
cells into it (top-21, top-22), so the next step is to keep that strip for
routing in a way the placer respects, or to face lane 1's bank west. The
remaining setup groups are local to the AXI4 master, the ``rst_n`` port
into the dispatcher, and lane 0's miss outputs into the master. Leaf nets
still exceed the tree stage's placement estimate (175.0 ps at TT at an
edge store's assembly registers).
