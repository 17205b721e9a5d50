First routed top
================

Runs top-9 to top-13 took the top's synthesized netlist of the RTL of
commit d55f37f from its placement (top-9 from top-8's) to the tree and
global routing, and top-13 on to detailed routing. Each stopped where its
report showed the cause of the next change.

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 40

   * - run
     - lane views
     - stage reached
     - what it showed
   * - top-9
     - lane-8
     - global route, stopped
     - Tree stage: -38.9 ps of setup at SS after repair, 533 slew
       violations, clock pins up to 82.9 ps. The worst paths ran from the
       AXI fill registers to lane 0's ``fill_data`` pins, and the lanes'
       ``clk`` pins were reached 400 ps ahead of the top's registers, 75 ps
       more than the lane's own latency. Global routing put 505 nets'
       crossings between lane channels on M3 through the lanes (96,137 of
       overflow on M3) and did not move them in 50 extra rounds.
   * - top-10
     - lane-8
     - tree, stopped
     - The tree stage stopped at ``EST-0104`` where tree nets were sized
       and split in one round.
   * - top-11
     - lane-8
     - global route (CUGR), stopped
     - Tree nets sized and split one by one moved registers up to 173 ps
       from the mean latency: -132.5 ps of setup. CUGR put the lane
       crossings on M3 to M7, but its routes gave clock pins at 2.4 ns, a
       70 um net 135 fF of wire, and one net open (``RSZ-0074``).
   * - top-12
     - lane-10
     - tree, stopped
     - The tree builder's own buffering every 60 um with leaf clusters of
       12 left leaf nets at 128 ps.
   * - top-13
     - lane-10
     - detailed route
     - Tree sized by depth (185 buffers), lanes' ``clk`` delayed by three
       or four buffers to the top's mean latency less the lane's 297 ps:
       -94.2 ps of setup at the tree stage, clock pins at 127 ps. The
       global route's own estimate, which counts the lane crossings on M3,
       gave -411.7 ps, so the stage did not repair. 350 guides across the
       lanes were moved to M7 before detailed routing.

The paths that top-13 misses at the tree stage start at ``req_valid``,
whose budget leaves 499 ps after the mean latency, and end at the request
gate's enable (-94.2 ps) and the dispatcher's credit registers (-63.4 ps).
The request gate is clocked 270 ps before the mean, at the root of its
gated branch, and the path from the north edge to it takes about 230 ps.

Top-13's routing and sign-off
-----------------------------

Detailed routing on twelve threads stopped at its round cap with 33
markers, 26 of them shorts. The finish stage's extraction gave -229.0 ps
of setup and -115.0 ps of hold at FF, 1,205 slew violations and clock pins
at 235.6 ps. Its closing stage (the ECO script with the top's constraints)
then brought its own estimate to -118.9 ps of setup, -8.3 ps of hold on
four endpoints and 186 slew violations with 1,864 cells added. After it
put the fill back it printed nothing for an hour, in its placement check or
its incremental global route, on one thread, and it was stopped there, so
no layout of it was written. The incremental global route of the top has
not been looked into.

The whole sign-off run therefore read the layout before the closing stage
(``build/rfe_top/6_1_finish.odb`` and its GDS, streamed by ``flow/gds.py``),
through a copy of ``signoff/rfe_top.toml`` whose two layout files pointed
there; the copy is not kept. It gave:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - lock, placement, size, design, grid, equiv, parasitics, corners,
       coverage, power, exceptions, constrained, sdc, bench, gatesim,
       macros, rtl, mutants, drc
     - pass
   * - slack
     - setup -229.0 ps at SS (390 of 10,818 endpoints, ``u_axi.fill_data``
       to lane 0's fill pins), -9.7 ps at TT (``req_valid`` to the request
       gate); hold -115.0 ps at FF, -97.4 ps at TT, -60.4 ps at SS
   * - electrical
     - 1,205 pins over 100 ps at SS, up to 604 ps
   * - clocks
     - port skew 72.5 ps at SS, 55.9 ps at TT, 51.5 ps at FF; clock pin slew
       233.5 ps at TT
   * - ir
     - 5.15% on VDD, 7.84% on VSS, from the 250 and 225 bump points, at the
       bounds SRAM ``u_bounds.u_x_table.u_ram``
   * - routing, lvs
     - 26 shorts and 11 spacing markers on M6 and M7 between net36231 and
       the supply straps
   * - structure, crossings
     - failed on the ports and the ``clk``-``lite_clk`` paths that were not
       yet listed; with the entries now in ``signoff/rfe_top.toml`` both
       pass (``--only structure,crossings`` on the same layout)
   * - levels
     - open, since the lane's run is OPEN
   * - goals
     - 756 rows per 1,000 cycles against 3,257
   * - record
     - no row, since the run went under another name

Power was 195.4 mW on the workload, 185.0 mW of it in the lanes and the
SRAMs; the whole engine counts 111,191 cells. The picture
``doc/images/rfe_top_routed.png`` is this layout, drawn by ``flow/image.py``.
