Fourth routed top (top-16)
==========================

Top-16 is top-15 with three changes: the request gate opened by
``req_ready`` (commit a1dc196), lane-11's views, and M2 at 0.6 in the global
routes of the flow and of the closing stage (commit f015463). It was taken
to GDS but not signed off, because its closing stage left it worse than
top-15 in setup and in routing. Top-15 stays the best routed top, and its
figures stay in ``signoff/pending`` and the README.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - placement
     - setup +15.5 ps, hold +16.4 ps (placement estimate), cell area
       4,697 um2
   * - tree
     - setup -50.8 ps at SS (top-15: -70.2), TNS -974.9 ps (top-15:
       -1,993.5), hold +9.2 ps at FF, clock pins 147.3 ps
   * - global route
     - 484 crossing guides lifted to M7, 3 horizontal ones left below it;
       overflow 87,403 on M3 over the lanes, as before
   * - detailed route (12 threads)
     - 16 markers
   * - finish (fill, extraction)
     - setup -179.8 ps at SS (top-15: -199.4), hold -197.7 ps at FF,
       1,100 slew violations, clock pins 491.6 ps
   * - closing stage
     - -37.7 ps at SS in its own estimate after repair, 4,728 cells added;
       372 guides lifted and 231 horizontal ones left over the lanes; 766
       router markers after 12 rounds; extracted setup -259.7 ps at SS
       (TNS -14,991.8 ps), hold -6.1 ps at FF, 863 slew violations
   * - port-skew trim
     - one leaf buffer to SLVT; worst port register from 161.9% to 128.5%
       of the bar at SS, three over

The flow's own route gained 20 ps over top-15 at SS. The closing stage then
lost it and more.

Where the closing stage lost it
-------------------------------

722 of the 766 router markers lie between x = 40 and 60 um and y = 460
and 480 um. There the request port's 98 pins come down on M5 at the north
edge (x = 71 to 90 um) into the 4.8 um strip between lane 0's north edge
(y = 475.8 um) and the die's edge (480.6 um), and run west along it to the
dispatcher. The closing stage's global route left 1,808 of overflow there,
against 214 in the flow's global route:

.. code-block:: text

    Short 305, Lef58EolKeepOut 265, Metal Spacing 53, Lef58SpacingEndOfLine 52,
    Lef58CutSpacingTable 50, Recheck 33, Cut Short 8
    M2 240, M4 202, M3 123, M6 89, M5 54

The closing stage had added hold buffers in that corner: 517 between
x = 20 and 70 um above y = 440 um, against 198 after the finish stage and
364 in top-15. Its hold repair strings long chains on shift paths between
registers of gated subtrees and the others, for example 18 BUFx2 on the
path from ``lane_fill_slot[18]`` into ``lane_fill_valid[3]/SI``, whose
clocks arrive 216 ps apart at FF. The tree builder put a chain of 20
delay buffers in front of the register tree, against the lanes' insertion
delay (top-15's sign-off report shows ``delaybuf_156_clk`` to
``delaybuf_175_clk`` ahead of ``clkbuf_regs_0_clk``), but only a few in
front of the clock gates. At the finish stage the fill stage's gated tree
reached ``lane_fill_slot[2]`` at 730.6 ps at FF through five repair
repeaters, which the repair stage had added on its long leaf net (hold
-197.7 ps).

Three global routes of the closing stage's database, one run each with
every wire destroyed and M2 at 0.6, tried a region adjustment on M2 over
the strip (x = 30 to 100 um, y = 440 um to the edge). The overflow in
the strip was 2,735 with none, 3,516 with 0.25 and 2,896 with 0, so the
region setting does not restore the capacity that the strip lacks.

What followed
-------------

Three changes went into top-17 (``top_fifth_route.rst``), each judged at
the tree stage:

- Per-lane gates for the fill stage's slot and beat registers (commit
  da909ee). A placement and tree run of that RTL on top-16's floorplan, on
  three threads, gave clock pins of 77.9 ps at the tree stage (top-16:
  147.3 ps) and TNS -276.9 ps, with setup -143.9 ps on ``axi_arready``
  into the AXI master's stage and AR gates, whose enables take that input.
- The lanes' clk pins taken off the tree during clock tree synthesis, as
  the SRAMs' are, and hung on the clock root through trunks of their own
  (commit 13d879f). The tree builder had treated the clock gates as the
  macro sinks and the lanes with them, and put its 20 delay buffers in
  front of the register tree only. On the same placement the top's mean
  register latency fell from 687 to 469 ps at SS and TNS to -243.3 ps;
  tapped at the tree's first level instead of a trunk, lane 3's pin
  arrived 122 ps after its target. The worst paths left were the two AXI
  gates (-125.5 and -106.2 ps) and then -4.4 ps.
- The AXI master's stage and AR registers loaded through enables instead
  of clock gates (commit a316573), and the request pins kept above the
  west column (commit 13d879f).
