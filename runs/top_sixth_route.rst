Sixth and seventh routed tops (top-18, top-19)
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
* the bounds SRAMs stand on the northmost row of VSS bumps, 30 um south of
  their place on top-17;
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
       out-of-memory handler at 21.7 GB, in its first round, while top-19's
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
       (3,977 cells added); the one endpoint left is lane 0's ``rst_n``

Its finish stage's census puts first the register that synthesis had made
of the four lanes' equal reset pipelines, which drove every lane's
``rst_n`` (-172.6 ps into lane 0's), then the dispatch copy into lane 3
(-117.3 ps) and the AXI4 master's grant into its queue gates' enables
(-114.8 ps). Hold at FF is led by the fill stage's lane gates (-195.1 ps):
the tree builder hung three of the fill stage's clock gates, in channels
from y = 118.8 to 359.6 um, and a delay buffer on one leaf buffer, and the gate of lane 1's slot registers took
256.8 ps from its clock pin to its output at FF.
