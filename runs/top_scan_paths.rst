Top scan chains and scan ports
==============================

The first stitching of the top (run top-1) stopped, because the top's own
``clk`` flops do not fit three chains of 1,600::

    rfe: 6068 scan flops on 'clk'
    rfe: 100 scan flops on 'lite_clk'
    Error: scan_stitch.tcl, 136 chain 0 holds 2023 flops

The stitcher now stitches an over-long chain all the same and says so, so
that placement can go on, and the floorplan check fails it. The limit is
still missed by every later run (chains of 2,032 to 2,034 flops).

Run top-2 then placed the top with the lane views of run lane-3. It closed
at -313.9 ps, and all eight failing paths ended at scan ports in functional
mode: a chain's last flop far from the south edge (``u_dispatch`` to
``scan_out[2]``, -313.9 ps), the lanes' scan outputs to ``scan_out[4]`` to
``scan_out[9]`` (-211.4 to -11.3 ps) and ``scan_in[4]`` to lane 0 (-53.8
ps). One path was functional, ``rst_n`` to ``u_dispatch.req_ready`` (-17.4
ps), with ``rst_n`` placed at random on the west edge.

Three changes followed. Chains are dealt in bands that stand across the
edge of their ports and snake away and back, so that each starts and ends
near its ports (run top-2b). The functional SDC leaves out the setup of the
scan outputs, whose value has no function while ``scan_en`` is low, and
keeps their hold; shift mode times them. ``rst_n`` enters at the north end
of the west edge, next to the dispatcher (run top-3).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - top-2, first placement
     - -313.9
     - -1,144
     - ``u_dispatch`` to ``scan_out[2]``
   * - top-2b, chains end at their ports
     - -211.4
     - -756
     - lane 0 to ``scan_out[4]``
   * - top-3, scan output setup left out, ``rst_n`` moved
     - -49.7
     - -50
     - ``scan_in[4]`` to lane 0

The path that remains in top-3 runs 300 ps from ``scan_in[4]`` on the south
edge to lane 0 at the north, and arrives with a slew of 211 ps, which the
lane's view turns into 175 ps of setup. It is no functional path, because
the scan input of a scan flop is checked only while ``scan_en`` is high, but
the lane's view keeps the check. Top-3 also showed 6,723 slew violations,
nearly all on the scan enable's net, which no run had buffered because its
case analysis kept the resizer off it. The flow now leaves ``scan_en`` free
while it repairs and sets it to 0 for placement, setup repair and reports.
