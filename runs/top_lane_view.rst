Scan input checks in the lane's view
====================================

Run top-5 placed the top of commit 1a14e9b with the views of run lane-5.
One path failed, and it was no functional path::

    Startpoint: scan_in[4] (input port clocked by clk)
    Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
                   371.6  123.0  769.3 v u_lane0/scan_in[0] (rfe_lane)
                         -183.7  698.3   library setup time
                                 -71.0   slack (VIOLATED)

A lane's scan inputs reach only the SI pins of its first flops. SDFH checks
SI only while SE is high, and the view is written with ``scan_en`` held at
0, but ``write_timing_model`` keeps a setup and a hold check on each scan
input all the same. At the top that check meets 455 ps of input delay and
the 400 um from the south edge to lane 0.

The views stage now drops the checks on the lane's scan inputs, as it
already drops the clock insertion arcs of a lane that has no tree yet. Run
top-6 repeated top-5 with those views:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - top-5, view with scan input checks
     - -71.0
     - -79
     - ``scan_in[4]`` to lane 0
   * - top-6, view without them
     - +19.0
     - 0
     - inside ``g_lane[3].u_edge_store``

The top's own timing of the scan paths into the lanes in shift mode is now
left to the sign-off's flat timing, which reads the lanes' netlists and no
view. The top also ends top-6 with 356 slew violations, 24 ps over the
limit at the median and 76 ps at most, 348 of them at the inputs of buffers
that ``repair_design`` placed on long wires itself. A second
``repair_design`` on top-5 with a 100 um or 60 um wire limit left 313 of
them and cost 37 to 75 ps of slack, so it was not taken.
