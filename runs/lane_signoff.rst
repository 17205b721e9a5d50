First routed lane
=================

Run lane-7d took lane-7's placed database (RTL of commit 463fbfc, 5,843
flops) through the tree, global and detailed routing, fill and stream-out,
and the whole sign-off run read its final database and GDS. Global routing
used 17% of the tracks with no overflow. Detailed routing took 25 minutes on
8 threads and left four markers, all at the ``clk`` pin::

    violation type: Rect Only
        srcs: net:clk
        bbox = (-0.0120, 54.9840) - (0.0120, 55.0320) on Layer M4
    violation type: Lef58EolKeepOut
        srcs: net:disp_data[27] net:clk

The floorplan draws ``clk`` centred on x = 0, so half of it lies outside
the die, and it is 24 nm long across the edge, where the pin placer draws
its own pins 84 nm long along the track. Moved inside the die as it was, the
pin had no access point (``DRT-0074``). The tree stage now redraws such a
shape as the pin placer would, from the edge inward on the nearest track,
and pin access then passes.

Sign-off
--------

Timing passed in both modes at every corner, and so did clocks, sdc, drc
(no marker beyond the stock ones) and lvs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - setup slack (ps)
     - +11.9
     - +180.0
     - +254.9
   * - hold slack (ps)
     - +14.8
     - +9.2
     - +3.8
   * - mean register latency (ps)
     - 290
     - 218
     - 178

The clock pin slew at the typical corner was 35 ps, the skew at the port
registers 28 ps, the cell area 4,978 um2 and the utilization 52.6%. The
lane used 38.1 mW on the workload, 32.5 mW of it in the SRAMs.

These checks failed:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - figure
     - cause
   * - gatesim, equiv, rtl, structure, electrical, constrained
     - 193 SRAM write-data inputs, ``edge_req_start[2:0]`` and
       ``u_stream.current[68]``'s constant input undriven; every bench run
       fails on the final netlist
     - the placed database was stitched before the shared tie cell was
       kept (a49fa33)
   * - rtl
     - 641 of 5,877 next states differ
     - the edge hold registers changed after the lane's synthesis (0c3831d)
   * - structure
     - 108 unread inputs (``disp_data[72]`` and up)
     - not listed with a reason
   * - routing
     - four markers at ``clk``
     - the pin shape, above
   * - ir
     - 1.50% on VDD and 1.42% on VSS at the tag SRAM, against 1.0%
     - not yet traced
   * - record
     - no row in ``runs/signoff.csv``
     - the run was not recorded

The hold margin of 10 ps that repair keeps over the uncertainty did not
survive routing at the fast corner, where 3.8 ps are left. The lane is
being built again from synthesis on the present RTL, at queue depth 6, with
the redrawn pin and a tie cell for each constant input.

Run lane-10
-----------

Lane-10 took the RTL of commit d55f37f (queue depth 6) from the floorplan
through the tree, routing, fill and stream-out with the flow of commit
a7d72a5, and one sign-off run read its layout before the closing stage
existed. Three changes were new against lane-8:

- the tag SRAM has a grid of its own, M5 stripes at 1.08 um joined to the
  M6 straps (14 stripes and 14 M5-M6 connections a net, where the core grid
  gave two);
- tree buffers whose nets exceeded 55 ps at the slow corner, estimated from
  placement, were sized up one step at a time (eight third-level buffers,
  BUFx12f to BUFx24), and no net was left over 55 ps;
- setup repair kept the slew repair's buffers, and slew was repaired again
  after hold, at the tree and global route stages.

The router left no marker. The sign-off run before the closing stage gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - setup slack (ps)
     - +15.5
     - +197.1
     - +274.6
   * - hold slack (ps)
     - +2.6
     - -2.6
     - -7.8
   * - mean register latency (ps)
     - 288
     - 216
     - 175

The drop fell from 1.67% to 0.67% (4.7 mV, still at the tag SRAM), so the
``ir`` check passed. Power was 37.1 mW on the workload, 32.5 mW of it in
the SRAMs; the clock pin slew at TT was 58.7 ps against 60. These failed:

- ``slack``: hold at FF on three ``edge_data`` inputs into the edge hold
  registers, -7.8 ps at worst, and -2.6 ps at TT;
- ``electrical``: four pins over 100 ps at SS, ``place11724/A`` at
  113.9 ps the worst;
- ``clocks``: port skew at SS, 47.8 ps against 45.45 ps, 46 of 1,782 port
  registers over. Lane-8, whose tree was not sized after it was built,
  passed this item. Sizing the third-level buffers net by net changed their
  branches' delays unevenly; the top's tree is now sized by depth instead,
  which the lane has not been rebuilt with.

The closing stage (the ECO script with the lane's own constraints) then
added 30 cells, resized one and rewired 35, moved no start cell and routed
385 nets again with no marker. Its extraction gave +15.9 ps of setup at
the slow corner and +5.8 ps of hold at the fast corner, with no slew
violation.
