Fifth routed top (top-17)
=========================

Top-17 is built from the RTL of commit a316573 (per-lane gates in the fill
stage, the AXI master's stage and AR registers on enables) with lane-11's
views and the flow of commit 13d879f: the lanes' clk pins are off the tree
during clock tree synthesis and hang on the clock root through trunks of
their own, and the request pins stand above the west column.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - placement
     - setup +24.7 ps, hold +16.3 ps (placement estimate), cell area
       4,681 um2; request pins at x = 31.2 to 49.8 um
   * - tree
     - setup -14.1 ps at SS (top-16: -50.8), TNS -117.9 ps (-974.9), hold
       +9.3 ps at FF, clock pins 104.1 ps; mean register latency 494.8 ps
       (687.3 ps); lane pins at 200.2 to 236.0 ps against a target of
       197.4 ps, lane 0's 38.6 ps late through four trunk repeaters
   * - global route
     - 480 crossing guides lifted to M7, none left below it; overflow 248
       in the west column
   * - detailed route (12 threads)
     - 19 markers
   * - finish (fill, extraction)
     - setup -250.1 ps at SS (top-16: -179.8), TNS -5,510.5 ps (-6,359.7),
       hold -24.5 ps at FF (-197.7), 1,106 slew violations, clock pins
       140.2 ps (491.6)
   * - closing stage
     - -3.7 ps at SS (TNS -6.1 ps) and hold +5.0 ps at FF in its own
       estimate after repair, 1,317 cells added (top-16: 4,728); 282 guides
       lifted and none left over the lanes; 5 router markers after 12 rounds
       (top-16: 766); extracted setup -142.4 ps at SS (TNS -2,843.1 ps), hold
       -4.0 ps at FF on seven endpoints, 761 slew violations
   * - port-skew trim
     - five tree buffers swapped, worst port register from 121.0% to 87.5%
       of the bar at SS (127 over to none); worst hold at FF -1.8 ps, setup
       unchanged

With the gated subtrees and the register tree balanced, the finish stage's
hold miss at FF fell from 197.7 to 24.5 ps and its clock pins from 491.6 to
140.2 ps, and the closing stage's hold repair added a quarter of top-16's
cells. Its detailed route converged to 5 markers.

Setup at the finish stage is led by the fill stage's data registers into
lane 0, whose broadcast to four lanes crosses two of them: on the worst
path (``lane_fill_data[190]`` into ``u_lane0/fill_data[190]``, -250.1 ps)
two BUFx6f repeaters drive 52.0 and 48.8 fF and the wires after them take
220.6 and 200.0 ps. Lane 0's pin arrives 38.6 ps after its target, which
gives paths into it that much more time and paths out of it that much
less.

Sign-off
--------

The recorded sign-off run of top-17 gave SIGNOFF FAIL with 20 checks
passing. Four checks failed only on pending rows written for top-15 that
no longer matched a failure: the port skew, DRC, LVS and the routing
shorts. The rows were removed and the others renewed from this run, and
the lane's run was repeated on the current RTL, whose change since its
last run had failed the top's ``levels`` check. The second top run,
recorded, gave SIGNOFF OPEN with 23 checks passing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-15
     - top-17
   * - setup at SS, TT
     - -191.7 ps (197 endpoints), -27.4 ps
     - -142.4 ps (91 endpoints), +97.7 ps
   * - hold at FF
     - -8.4 ps (11 endpoints)
     - -1.8 ps (5 endpoints)
   * - signal slew at SS
     - 775 pins, up to 420.1 ps
     - 761 pins, up to 374.4 ps
   * - clock pin slew at TT
     - 332.8 ps, 106 pins
     - 131.1 ps, 17 pins
   * - port skew at SS
     - 66.1 ps
     - 44.4 ps, passes
   * - router markers, deck markers
     - 91, 7
     - 5, 0
   * - drop VDD, VSS
     - 1.58%, 2.16%
     - 1.66%, 2.16%
   * - hold buffers, SLVT share
     - 9.74%, 7.9%
     - 5.37%, 11.9%
   * - power
     - 196.0 mW
     - 195.2 mW
