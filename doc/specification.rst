Daventry-RFE specification
==========================

Daventry-RFE fetches reference footprints for the motion-compensation filter
of one decoder core. The decoder splits each picture into independently
decodable tiles (AV1 large-scale tile, HEVC motion-constrained tile sets),
so every reference footprint is clamped to its own tile, and the tile's edge
rows and columns are replicated where a footprint leaves it. Each request
names a block, its integer motion vector, a reference slot and the tile. The
engine returns the footprint as rows of 24 samples of 10 bits. Four lanes
each return one row per cycle, 96 samples per cycle in all, at 1.1 GHz in
the ASAP7 kit.

What the ports and registers show is specified in :doc:`interface`, and the
lane partition's ports in :doc:`lane`. This document is the plan: units,
pipelines, memories, clocks, resets, floorplan and budgets. Throughput
figures from the reference model are in :doc:`throughput`, the Murphi
models in :doc:`models`, and the review of the plan in
:doc:`design_review`.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - top level
     - ``rfe_top``: dispatcher, bounds table, four edge stores, AXI4 read master, register block
   * - partition
     - ``rfe_lane``, hardened once, placed as ``u_lane0`` to ``u_lane3``
   * - clocks
     - ``clk`` 909 ps; ``lite_clk`` 1818 ps, made from ``clk`` by the chip's clock unit
   * - resets
     - ``rst_n`` (core) and ``lite_rst_n`` (registers), both synchronous
   * - modes
     - ``func``; ``shift`` with 100 MHz on both clock ports and ``scan_en`` high
   * - sizing parameter
     - ``LANE_QUEUE_DEPTH``, 4 to 16, built at 6
   * - corners
     - SS (0.63 V, 100 C) for setup and hold, FF for hold, TT for power, 5% OCV

Data flow
---------

A request enters the request register at the north edge. In the next cycle
its tile entry addresses the two bounds SRAMs, and one cycle later the
dispatcher sends the request with its four bounds (152 bits) to the lane
given by ``tile_col mod 4``. The dispatcher holds a credit for each free
queue entry of each lane, so it never stalls once a request is accepted.

A lane queues the request, computes the footprint origin and the clamped
column of each of the 24 outputs, and looks up the lines that the footprint
needs. The lookup runs ahead of the row stream over every queued request. It
issues a miss for each absent line at once and pins every line that a queued
request needs, so a line that is waited for is never replaced. The row
stream reads one word from each of the four banks per row, waits only on the
pending-fill bits of its lines, and passes the 32 fetched samples through
the two-stage merge to the output register.

A footprint that lies wholly outside its tile needs only one edge of the
tile: every row above or below the tile equals the tile's top or bottom row,
and every column left or right of it equals its first or last column. Such
a footprint is served by the lane's edge store in the top, which returns at
most four 8-sample words along that edge. The lane holds them in one of two
32-sample registers and streams the rows from it through the same merge.

Misses and edge fills meet in the AXI4 read master, which arbitrates eight
requesters, forms the addresses from the configuration registers, and
returns each beat to its requester in order.

Hit pipeline
------------

Cycle 0 is the cycle in which ``req_valid`` and ``req_ready`` are both high.
A footprint whose clamped columns lie in one 32-sample line column needs one
tag, so it skips the right tag read and compare and is one cycle shorter.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - cycle, one line column
     - cycle, two line columns
     - unit
     - stage
   * - 0
     - 0
     - dispatch
     - request captured in the request register
   * - 1
     - 1
     - bounds
     - bounds SRAM read
   * - 2
     - 2
     - dispatch
     - bounds data captured, lane select, dispatch register
   * - 3
     - 3
     - lane
     - lane input register, chroma bounds halved, queue bypass
   * - 4
     - 4
     - lane
     - footprint corners, first tag read
   * - 
     - 5
     - lane
     - right tag read
   * - 5
     - 6
     - lane
     - left tag compare
   * - 
     - 7
     - lane
     - right tag compare
   * - 6
     - 7
     - lane
     - hit forwarded to the row stream, bank read
   * - 7
     - 8
     - lane
     - bank data captured
   * - 8
     - 9
     - lane
     - merge stage 1
   * - 9
     - 10
     - lane
     - merge stage 2 into the output register
   * - 10
     - 11
     - 
     - first row at the ``row_`` ports

The requirement is 12 cycles. The spare cycle of the two-column case is kept
for a transport stage on the dispatch bus, which the top's floorplan may
need for lane 3 at about 350 um from the dispatcher.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 15 10 50

   * - instance
     - macro
     - count
     - use
   * - lane data banks
     - fakeram_256x128
     - 16
     - four per lane; 64 lines of 32 x 4 samples, 8 samples of 10 bits a word
   * - lane tag SRAM
     - fakeram7_64x28
     - 4
     - one per lane; reference, plane, line column and line row of each slot
   * - edge-store banks
     - fakeram_256x128
     - 4
     - one per lane, in the top's west column
   * - bounds table
     - fakeram7_64x28
     - 2
     - ``{x_max, x_min}`` and ``{y_max, y_min}`` of 64 tiles

The SRAMs have a typical timing view only and are timed with a 10% derate,
so the 218 ps read of a 256x128 bank counts as 240 ps. Every read is
captured in the cycle after it, whatever the pipeline does, because the
macro model gives unknown data after a cycle with ``ce_in`` low and a fill
may use the bank next.

Clocks
------

``clk`` enters at the middle of the top's west edge. ``lite_clk`` comes
from the chip's clock unit, which divides ``clk`` by two, so its rising
edges fall on alternate rising edges of ``clk`` at the pins. The two clocks
are synchronous. Every path between them is timed by STA, with a full
``clk`` period from a ``lite_clk`` launch to the next ``clk`` edge and from
a ``clk`` launch to the next ``lite_clk`` edge. No crossing needs a
synchronizer. The AXI4-Lite slave runs on ``lite_clk``. The configuration
registers run on ``clk`` and are reset by the register reset.

Each lane's clock pin is at the middle of its west edge. The SRAM clock pins
hang on the register tree of their level. The top's tree delivers ``clk``
to each lane pin early by the lane's own insertion delay, taken from its
timing view, so that registers on both sides of a lane port see the same
clock. The ``lite_clk`` tree is balanced to the mean ``clk`` latency of the
registers that it exchanges data with.

Resets
------

Both resets are synchronous, because the kit's scan flops have no
asynchronous reset. The core reset passes through a reset pipeline in the
top and a second one in each lane, so that each copy drives a local set of
flops. ``req_ready`` stays low until the last stage has released every lane.
A lane's registers are reset two edges after the top's stage, so each
lane's ``row_valid`` leaves the top through a gate on a one-stage reset
register of its own, which holds it low from the cycle after the first edge
at which ``rst_n`` is low.

The configuration registers, the enable bit, the bounds table and the
clock-domain half of a register access belong to the register reset. A core
reset therefore never cuts an AXI4-Lite access, and traffic resumes with the
same configuration when it ends.

The minimum lengths follow from what each reset must clear:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - reset
     - must clear
     - cycles needed
   * - ``rst_n``
     - every flop of the core domain, which it reaches through one stage in
       the top and two more on the way to each lane; the pipeline passes the
       pulse on at its full length, so each flop sees as many edges as the
       pin does
     - 1 at each flop
   * - ``rst_n``
     - the reads outstanding at the memory side, which drops them on ARESETn;
       ``axi_rready`` is low from the second cycle, so no beat of a dropped
       read is taken
     - as the memory side needs; the interface gives it 16
   * - ``lite_rst_n``
     - the AXI4-Lite slave on ``lite_clk`` and the configuration registers,
       the access handshake and the flush flag on ``clk``
     - 1 ``lite_clk`` cycle, which holds 2 ``clk`` edges

So ``rst_n`` is specified at 16 ``clk`` cycles, which the memory side may
use to drop its reads, and ``lite_rst_n`` at 8 ``lite_clk`` cycles, eight times what
its own logic needs. The bench applies both at exactly these lengths.

Power
-----

The static drop limit of 3% of the supply on each rail is shared as 1.0%
inside a lane, measured from its M6 supply pins, and 2.0% in the top, from
its feed points to the lane pins and its own cells. The top is fed at
points on its M9 straps at a 50 um bump pitch. SRAM power is taken as 4 mW
for each 256x128 bank and 1 mW for each 64x28 macro.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - budget
     - lane
     - top
     - total
   * - cells (plan)
     - 23,000
     - 16,000
     - 108,000
   * - SRAMs
     - 4 + 1
     - 4 + 2
     - 26
   * - routing layers
     - M1 to M6
     - M1 to M7
     - 
   * - static drop
     - 1.0%
     - 2.0%
     - 3%

Lane port budgets
-----------------

The lane's ``disp_``, ``miss_``, ``fill_``, ``edge_`` and ``ctl_`` ports
are registered on the lane's side, so the lane needs only the wire from a
pin to its first register or from its last register to a pin. The rest of
the cycle belongs to the top. Its registers at the far end stand in the west
column, and the longest route, from the dispatcher in the north-west to
lane 3, is about 350 um. A repeated M5 or M6 wire at the slow corner takes
about 45 ps per 100 um, so that route costs about 160 ps. A register's
clock-to-output of about 55 ps, a port buffer at each end and a quarter
more wire for detours around the keep-out bring the top's share to about
280 ps, which is rounded up to 330 ps. The lane then keeps
909 - 27 - 330 = 552 ps for its own side.

Rows leave the lane at its east edge, 5 um from the top's ``row_`` ports,
whose own budget is 320 ps. One buffer in the strip between them takes
about 30 ps, so the lane's ``row_`` ports get 350 ps. The lane's ``rst_n``
comes from the top's reset pipeline and is treated like ``disp_``. The scan
ports take 40% of the shift period, as at the top.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - lane ports
     - func
     - shift
     - counted from
   * - ``disp_*``, ``miss_*``, ``fill_*``, ``edge_*``, ``ctl_*``, ``rst_n``, ``scan_in``, ``scan_out``
     - 330 ps
     - 4 ns
     - mean ``clk`` arrival
   * - ``row_*``
     - 350 ps
     - 4 ns
     - mean ``clk`` arrival
