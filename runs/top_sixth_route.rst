Sixth to eighth routed tops (top-18 to top-20)
==============================================

Top-17's sign-off run missed setup at SS on paths that cross the die: the
fill stage's data into lane 0's fill pins (-142.4 ps), the dispatcher's
data into lane 3 (-111.2 ps), lane 3's ``ctl_idle`` into the register
block (-97.6 ps) and the register block's word address into the bounds
SRAMs (-39.4 ps). An endpoint census of its final layout with its own
extraction (147 endpoints under zero) put those four groups first.

Top-18
------

Top-18 is built from the RTL of commit 72873cd, with lane-11's views and
the flow of commit 237b87b:

* the dispatch data and the fill stage's data have one copy for each pair
  of lanes, each behind a clock gate that opens for its own pair; lane 3's
  ``ctl_idle`` and the others are registered beside the lanes, and the
  bounds table holds a register access in registers beside its SRAMs from
  the claim on (README, RTL freeze);
* the bounds SRAMs stand on the northmost row of VSS bumps, about 29 um
  south of their place on top-17;
* the keep-out's rows are cut with the halo on all four sides;
* at a level with lanes, tree buffers that drive only tree buffers are
  moved up to 20 um toward the middle of their loads after the tree is
  built.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - scan
     - 4,759 flops on ``clk`` in three chains of 1,585 to 1,587, and 100 on
       ``lite_clk``
   * - placement
     - setup +13.1 ps, hold +16.0 ps (placement estimate), cell area
       4,860 um2
   * - tree
     - setup -35.0 ps at SS (top-17: -14.1), TNS -137.0 ps (-117.9), hold
       +9.1 ps at FF; mean register latency 470.6 ps (494.8); lane pins at
       171.9 to 228.6 ps against a target of 173.2 ps, lane 0's trunk of
       four repeaters 55.4 ps late
   * - global route
     - 393 crossing guides lifted to M7, none left below it
   * - detailed route (12 threads)
     - 270 markers after 13 rounds (top-17: 19), all within x = 40 to
       60 um, y = 280 to 320 um, at lane 1's 208 west-edge pins, beside 514
       repair and wire buffers
   * - finish (fill, extraction)
     - setup -196.9 ps at SS (top-17: -250.1), TNS -15,150 ps (-5,510.5),
       hold -169.6 ps at FF (-24.5), 1,509 slew violations, clock pins
       209.6 ps (140.2)
   * - closing stage
     - repair to +10.0 ps setup and +3.6 ps hold in its own estimate, 2,517
       cells added; its detailed route was killed by the kernel's
       out-of-memory handler at about 22 GB, in its first round, while top-19's
       detailed route ran beside it. It was not run again.

With its own extraction, the finish stage's endpoint census (before any
repair after routing) no longer lists the fill paths or the idle paths,
nor the bounds address; the dispatch copy into lane 3 is at -69.3 ps and
the bounds table's read-back into the register block at -38.1 ps. It lists
first:

* lane 0's miss outputs into the AXI4 master (-182.1 ps on ``miss_col``,
  -171.8 ps on ``miss_row``, -110.9 ps on ``miss_valid``), launched by
  lane 0's registers 55.4 ps late;
* ``u_axi.beat_id`` into the AXI4 master's outstanding count (-196.9 ps)
  and into the edge-store banks' write data (-141.1 ps on 156 endpoints);
* hold at FF into the dispatch copies (-169.6 ps): on the worst path the
  copy's register is clocked at 493.7 ps and its source at 267.3 ps, since
  the placer spread copy 1 along the west column from y = 170 to 417 um and
  its gate's subtree followed it.

Top-19
------

Top-19 answers the last two: the dispatch copies load through enables
instead of their gates (commit e20bd52), and the tree stage delays the
top's own trees, between the clk port's buffer and their roots, while any
lane's trunk reaches its pin more than 5 ps after its target. A trial of
that step on top-18's tree stage put every lane within 5 ps with one
BUFx8. Top-19 was built in a checkout of its own beside the project's
build folder.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - placement
     - setup +17.3 ps, hold +16.4 ps (placement estimate), cell area
       4,887 um2
   * - tree
     - setup -21.7 ps at SS, TNS -61.6 ps, hold +9.4 ps at FF, clock pins
       210.9 ps; mean register latency 569.6 ps, so no lane was late and
       the top's trees took no delay; lanes delayed by 2 to 6 buffers to
       267.4 to 282.3 ps against 272.2 ps; 21 tree nets over 55 ps in the
       placement estimate, up to 221.7 ps on a third-level net whose
       BUFx24 the tree builder left at the die's west edge, 40 um from its
       loads
   * - global route
     - 418 crossing guides lifted to M7, none left below it
   * - detailed route (12 threads)
     - no marker
   * - finish (fill, extraction)
     - setup -172.6 ps at SS, TNS -4,499.6 ps, hold -195.1 ps at FF, 1,358
       slew violations, clock pins 327.0 ps
   * - closing stage
     - hold repaired to +1.0 ps and setup to -150.8 ps in its own estimate
       (3,977 cells added), the one endpoint left being lane 0's
       ``rst_n``; 39 router markers after 12 rounds; extracted setup
       -200.9 ps at SS (TNS -8,033 ps), hold -33.2 ps at FF on 23
       endpoints, 868 slew violations
   * - port-skew trim
     - four tree buffers swapped; the worst port register still at 140.7%
       of the bar at SS, 92 over

Its finish stage's census puts first the register that synthesis had made
of the four lanes' equal reset pipelines, which drove every lane's
``rst_n`` (-172.6 ps into lane 0's), then the dispatch copy into lane 3
(-117.3 ps) and the AXI4 master's grant into its queue gates' enables
(-114.8 ps). Hold at FF is led by the fill stage's lane gates (-195.1 ps):
the tree builder hung three of the fill stage's clock gates, in channels
from y = 118.8 to 359.6 um, and a delay buffer on one leaf buffer, and the
gate of lane 1's slot registers took 256.8 ps from its clock pin to its
output at FF.

After the closing stage, lane 0's ``rst_n`` was at -38.4 ps, and setup was
led by the AXI4 master's ``slot_write`` registers into its outstanding
count (-200.9 ps): they are clocked 200.8 ps late through one leaf net,
whose driver (``clkbuf_4_15_0_clk_regs``, a BUFx24) the tree builder had
left at x = 4.9 um, about 40 um from its eight leaf buffers. The step that
moves such buffers toward their loads passed it over, since one of its
loads is a dummy load cell of the tree builder's (``clkload9``). Top-19
was not signed off.

Top-20
------

Top-20 is built from the RTL of commit 1b86ddf, which keeps the reset
pipelines through flat synthesis, with the flow of e20bd52 and lane-11's
views, in a checkout of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - scan
     - 4,765 flops on ``clk`` in chains of 1,587 to 1,589, and 100 on
       ``lite_clk``
   * - placement
     - setup +15.6 ps, hold +16.1 ps (placement estimate), cell area
       4,878 um2
   * - tree
     - setup -10.8 ps at SS (top-17: -14.1), TNS -10.8 ps (-117.9), hold
       +9.2 ps at FF, clock pins 115.6 ps; the top's own trees delayed by
       two BUFx8 for lane 0's trunk, mean register latency 518.6 ps, lane
       pins at 221.7 to 243.9 ps against 221.2 ps; 9 tree nets over 55 ps
       in the placement estimate, up to 115.6 ps
   * - global route
     - 393 crossing guides lifted to M7, none left below it
   * - detailed route (12 threads)
     - 1 marker
   * - finish (fill, extraction)
     - setup -168.1 ps at SS, TNS -11,667.7 ps, hold -99.0 ps at FF,
       1,287 slew violations, clock pins 129.8 ps
   * - closing stage
     - repair to +7.5 ps setup and +5.0 ps hold in its own estimate, 1,716
       cells added; 23 router markers after 12 rounds; extracted setup
       -190.3 ps at SS (TNS -6,000 ps), hold -10.5 ps at FF on 16
       endpoints, 672 slew violations
   * - port-skew trim
     - four threshold swaps on three tree buffers; worst port register at
       87.2% of the bar at SS, none over; hold at FF -8.5 ps

After the closing stage, setup at SS is led by one group: the AXI4
master's ``beat_valid`` into the edge-store banks' write data (-190.3 ps
on 120 endpoints). On the worst path a BUFx4f that the closing stage
added (``wire40016``), and timed without its wire, drives 33.5 fF toward
lane 0's bank, and the stage after it takes 193.8 ps. Every other group
is at -77.7 ps or better: lane 0's miss plane into the master's stride
registers (-77.7 ps), the dispatch copy into lane
3 (-62.2 ps), an edge store's column into the master's record (-59.9 ps),
and the rest under 40 ps.

Top-20's sign-off
-----------------

The first sign-off run of top-20, recorded, gave SIGNOFF FAIL with 20
checks passing. The drop now passes (VDD 1.57%, VSS 1.51% at the x table),
so its pending row no longer matched a failure. The router's markers
beside lane 1's edge-store bank failed routing, DRC and LVS, which top-17
had passed. The ``levels`` check failed because the lane's run predated
commit 1b86ddf, whose top RTL the lane's bench reads. The pending rows
were renewed from this run, the drop's removed, rows added for the shorts,
the deck markers and LVS, and the lane's run repeated (SIGNOFF PASS on
1b86ddf). The second run of top-20, recorded, gives SIGNOFF OPEN with 22
checks passing, levels and the drop among them; routing, DRC, LVS, slack,
clocks, electrical and the throughput goal are open on their rows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-17
     - top-20
   * - setup at SS, TT
     - -142.4 ps (91 endpoints), +97.7 ps
     - -190.3 ps (169 endpoints), +73.7 ps
   * - hold at FF
     - -1.8 ps (5 endpoints)
     - -8.5 ps (1 endpoint)
   * - signal slew at SS
     - 761 pins, up to 374.4 ps
     - 672 pins, up to 461.3 ps
   * - clock pin slew at TT, port skew at SS
     - 131.1 ps (17 pins), 44.4 ps
     - 130.0 ps (15 pins), 39.6 ps
   * - router markers, deck markers
     - 5, 0
     - 23 (8 shorts), 5
   * - drop VDD, VSS
     - 1.66%, 2.16%
     - 1.57%, 1.51%
   * - hold buffers, SLVT share
     - 5.37%, 11.9%
     - 4.29%, 6.7%
   * - clock-tree slew at SS (project check)
     - 286.6 ps, 105 pins
     - 308.3 ps, 30 pins
   * - flat timing, setup at SS and hold at FF
     - -152.7 ps, -12.4 ps
     - -190.3 ps, -2.5 ps
   * - power, whole engine's cells
     - 195.2 mW, 111,741
     - 195.0 mW, 112,903

What is left, for the next runs: the closing stage's repair nets are timed
without their wires, and its route undid a +7.5 ps estimate to -190.3 ps;
a second round of the closing stage on its own extraction would see them
(tried outside the flow on top-20's closing database, it stopped at once
because its environment lacked the variable that names the constraints'
script, and was not run again). The
step that moves tree buffers toward their loads should pass over the tree
builder's dummy loads, and the tree builder hangs clock gates in different
channels on one leaf net. The 8 um strip between lane 1's edge-store bank
and the lane's 208 west-edge pins holds the closing stage's last markers.
