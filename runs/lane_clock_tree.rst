Lane clock tree
===============

The lane's tree is built from its placed database (run lane-7, on the RTL
of commit 463fbfc, with 5,843 flops and 31 clock gates) by
``flow/cts.tcl``. Every figure below is at the slow corner with parasitics
estimated from placement, or from global routing where the table says so.
Register latency is the clock arrival at every register and SRAM clock pin,
and its spread is taken between the 1st and the 99th percentile, so that a
few outliers do not hide the bulk.

First tree (run lane-7a)
------------------------

The first tree used RVT buffers (``BUFx4`` to ``BUFx12f``, a ``BUFx16f``
root), leaf clusters of at most 16 registers within 30 um, and the SRAM
clock pins hung straight on the nearest leaf net after the tree was built.
Its insertion was 471 ps at the median and 515 ps at an SRAM, and the path
from the port began with 184 ps of slew, because the constraints' ``BUFx2``
driving cell drove the 60 um wire to the root buffer::

     2   22.8  184.2   86.2   86.2 ^ clk (in)
     2   11.3   27.0   65.2  151.4 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_R)

Repair then added 5,230 hold buffers (7.6% of the cell area). Most of the
2,620 endpoints that failed hold were scan inputs and short paths between
branches 50 ps apart, the request register behind ``disp_data`` and the
SRAM write data.

Changes
-------

Four changes followed, each tried on the same placed database:

- A ``BUFx16f`` stands beside each clock port and drives the wire to the
  root, so the driving cell sees one short net.
- Each SRAM gets a ``BUFx8`` of its own, fed from the net above the nearest
  leaf buffer, so that it sits at the registers' depth and its 25 fF stays
  off the leaf net. Hung on the leaf itself, it left 90 ps of slew at the
  registers of that leaf.
- The tree uses LVT buffers.
- Each buffer that drives registers is moved to the middle of its
  registers before legalization.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - tree
     - median (ps)
     - spread (ps)
     - hold buffers
     - worst clock pin slew (ps)
   * - RVT, SRAMs on leaves (lane-7a)
     - 471
     - 446 to 498
     - 7.6%
     - 
   * - RVT, port buffer
     - 416
     - 385 to 439
     - 
     - 90
   * - RVT, port buffer, SRAM buffers
     - 
     - 
     - 6.6%
     - 83
   * - LVT, port buffer, SRAM buffers (lane-7b)
     - 335
     - 320 to 356
     - 5.3%
     - 81 (121 at global route)
   * - LVT, leaf buffers moved (lane-7d)
     - 338
     - 320 to 357
     - 
     - 49 (71 at global route)

The LVT tree cut 80 ps of insertion and a third of the spread. The slew at
the registers of the scattered gated branches (``u_stream.stage_clock``,
``u_fill`` and ``u_hold`` entries) came from leaf buffers left at the
tree's branch points, up to 40 um from their registers, and moving them
took the worst pin at global route from 121 to 71 ps.

Hold after global routing
-------------------------

Repair at global route met hold with the 10 ps margin at both corners, but
legalizing the new buffers then moved cells of the tree and of the
registers, and the fast corner fell back to -16.3 ps on the ``edge_data``
inputs of ``u_hold``. Global routing now holds the tree's cells, the clock
gates and the registers in place (``FIRM``) before it repairs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - global route of the LVT tree
     - setup slow (ps)
     - hold fast (ps)
     - TNS (ps)
   * - cells free to move (lane-7b)
     - -4.2
     - -16.3
     - -9.3
   * - tree and registers held (lane-7c)
     - +1.6
     - +4.6
     - 0
