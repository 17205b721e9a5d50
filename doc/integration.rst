Integration notes
=================

These notes are for the team that places Daventry-RFE in a decoder core and
writes its driver. The ports and registers are specified in
:doc:`interface`.

Hand-off views
--------------

``make handoff`` writes the views of both levels and both revisions into
``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``rfe_top.gds``, ``rfe_lane.gds``
     - layouts, with the lane as a placed instance in the top's
   * - ``rfe_top.lef``, ``rfe_lane.lef``
     - abstracts with pins on the top's routing layers, M8 and M9 supply straps
   * - ``*_slow.lib``, ``*_typical.lib``, ``*_fast.lib``
     - timing views, each written in a session with its corner alone
   * - ``*.v``
     - final netlists with scan chains
   * - ``*.spef``
     - parasitics of each level
   * - ``*_func.sdc``, ``*_shift.sdc``
     - constraints by mode

The lane's pin order follows the top: request, miss, edge, clock, reset and
scan pins on its west edge, fill pins on its north edge, and row pins on its
east edge in the order of the top's ``row_`` ports, lane 0 at the north.
The top registers the fill beats once between the AXI4 master and the
lanes' fill pins (a transport stage, ``lane_fill_*`` in ``rtl/rfe_top.sv``),
so a beat reaches a lane one cycle after the master takes it; the edge
stores beside the master take the beats unstaged.

Clocks and resets
-----------------

``clk`` enters on the west edge, 6 um south of the keep-out, and no other
port stands beside the keep-out. ``lite_clk`` must come from
the same source, divided by two, with its rising edges on alternate rising
edges of ``clk`` at the pins, because every path between the two clocks is
timed as synchronous and none has a synchronizer. Hold ``rst_n`` low for at
least 16 ``clk`` cycles and ``lite_rst_n`` for at least 8 ``lite_clk``
cycles. Both are synchronous to their clocks. ``rst_n`` is also the
ARESETn of the AXI4 read port, and the memory side must drop the reads that
were outstanding within those 16 cycles.

Inside the top, each lane's ``clk`` pin is reached earlier than the top's
own registers by the lane's mean register latency at the slow corner, which
the lane's views give (``build/rfe_lane/views/rfe_lane_slow_latency.txt``),
so that the registers of both levels see one mean latency, from which both
levels' port budgets count. The top's tree stage adds delay buffers before
each lane pin until the pin is no more than 5 ps ahead of that target
(one to four buffers in the first routed top).

Programming
-----------

After both resets, and before setting ``CTRL.enable``:

1. Write ``LUMA_STRIDE``, ``CHROMA_STRIDE``, ``CB_OFFSET`` and
   ``CR_OFFSET`` for the picture format, and ``REF_BASE`` for each
   reference slot in use.
2. Write ``BOUNDS_X`` and ``BOUNDS_Y`` for each tile entry in use. The table
   has no reset value.
3. Set ``CTRL.enable``.

When a reference slot is given a new picture, write ``CTRL.invalidate``
and wait for the write response before sending a request that uses the
slot. The response comes once every earlier request has returned its rows,
so the filter must keep taking rows meanwhile. A bounds entry may be
rewritten at any time; requests accepted after the write response use the
new value.

Give the two references of a bi-predicted block reference slots that differ
in bit 0, for example list 0 in even slots and list 1 in odd ones. The cache
index keeps such references apart. Two references that agree in bit 0 share
half of the cache, which costs about half of the row rate on the throughput
workload (:doc:`throughput`).

A register reset alone clears the configuration and ``CTRL.enable``.
Requests that were accepted before it still return all their rows with
their tags, but with undefined samples. Wait for ``STATUS.flushing`` to
fall, rewrite the configuration, and set ``CTRL.enable`` again.

Memory
------

Reference pictures are stored in P010 containers, in blocks of 32 by 4
samples of 256 bytes, in raster block order for each plane. Every read is a
burst of 32-byte beats: 8 beats for a cache line, 2 or 1 for the edge
stores. At most 16 reads are outstanding, and reads of one ID must be
returned in order. ``axi_rready`` is high whenever the engine is out of
reset, so the memory side never waits on the engine.

Row port
--------

Each lane's rows come in the order in which the lane's requests were
accepted. A request goes to lane ``tile_col mod 4``, so the filter must keep
one stream of tags for each lane. ``row_ready`` may be held low for any
time.
