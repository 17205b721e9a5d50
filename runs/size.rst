Size at the first synthesis
===========================

The first synthesis of each level ran on the RTL of commit 94f07b9 (lane)
and 8b0bf9f (top), through ORFS at the slow corner with the settings in
``flow/rfe_lane/config.mk`` and ``flow/rfe_top/config.mk``. The lane was
synthesized at three queue depths by overriding ``LANE_QUEUE_DEPTH`` on the
ORFS command line (``VERILOG_TOP_PARAMS``). The top was synthesized with the
lane as a black box, so its figures are its own cells only.

The counts come from each run's ``synth_stat.txt``. Buffers are BUF cells,
flops are DFFHQN cells (before the scan swap) and clock gates are ICG cells.
The size figure leaves out buffers and ties, as the sign-off size check
does, so it is logic plus flops plus clock gates.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 10 12 14

   * - level
     - logic
     - flops
     - clock gates
     - buffers
     - size
     - area (um2)
   * - lane, depth 4
     - 23,771
     - 5,045
     - 27
     - 3,513
     - 28,843
     - 3,973
   * - lane, depth 8
     - 25,088
     - 5,656
     - 31
     - 3,622
     - 30,775
     - 4,271
   * - lane, depth 16
     - 27,721
     - 6,807
     - 39
     - 3,921
     - 34,567
     - 4,890
   * - top, own cells
     - 19,241
     - 6,200
     - 215
     - 2,184
     - 25,656
     - 3,864

The area column is the standard cells' area, without the SRAMs. Each queue
entry costs about 480 cells of size, 150 of them flops. The plan's 23,000
cells per lane is missed at every depth. Depth 4 comes nearest, at 28,843,
and gives 141,028 cells in all against the plan's 108,000 (148,756 at depth
8, 163,924 at depth 16). Without flops and clock gates the lane's logic
alone is 23,771 at depth 4.

The top holds 6,200 flops of its own, about 100 of them on ``lite_clk``
(the first stitching of the top counted 100 of 6,168). Its three ``clk``
chains can hold 4,800 flops at 1,600 each, so the top's chains cannot meet
the chain length limit with this RTL.

Size of the lane at commit 1a14e9b
----------------------------------

The lane's RTL shrank by a quarter between commit 94f07b9 and commit
1a14e9b, so the depth sweep was repeated on the later RTL with the same
settings.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 10 12 14

   * - lane
     - logic
     - flops
     - clock gates
     - buffers
     - size
     - area (um2)
   * - depth 4
     - 16,598
     - 4,942
     - 27
     - 1,658
     - 21,567
     - 3,173
   * - depth 6
     - 17,637
     - 5,199
     - 29
     - 1,681
     - 22,865
     - 3,334
   * - depth 7
     - 17,626
     - 5,388
     - 30
     - 1,745
     - 23,044
     - 3,425
   * - depth 8
     - 18,060
     - 5,516
     - 31
     - 1,723
     - 23,607
     - 3,491
   * - depth 16
     - 20,574
     - 6,590
     - 39
     - 2,086
     - 27,203
     - 4,102

Depth 7 comes nearest to 23,000 cells (44 over), then depth 6 (135 under)
and depth 8 (607 over). The top's own size did not change (25,656), so four
lanes and the top come to 117,832 cells at depth 7 and 120,084 at depth 8,
against the plan's 108,000.

Flops of the top at commit 0628b9e
----------------------------------

The top's ``clk`` flops have three scan chains of at most 1,600 flops, so
they must number 4,800 or fewer, and 4,500 leaves the stitching some
margin. At commit 0c3831d the top held 6,418 flops of its own, 6,318 of
them on ``clk``. Most sat in the four edge stores (16 segment tags of 26
bits, 256 word valid bits and 240 bits of beat buffers each) and in the
read master's per-ID queues, which were sized for 16 reads on every ID.

The RTL was cut in five commits, with no port of ``rfe_top`` changed and no
cycle added to the hit or edge path:

* An edge store has 12 segments, chosen by rows or columns, reference bit 0
  and the plane. A segment is a window of 16 words that starts at any
  multiple of 8 words, and its tag drops the side, which does not change
  the samples. Row words are valid by 32-sample piece, column words one by
  one.
* A row beat's low half is written to the bank in the cycle in which it
  arrives and its high half waits in the assembly register. The second
  beat's high half needs a register only when the two beats come in
  consecutive cycles. One such spare register, in the read master, serves
  all four stores, since two such loads are always at least two cycles apart
  and a store empties the spare within two cycles. Assertions in the read
  master and the store check both.
* The read master keeps no queue for edge reads, because an edge store has
  one fill in flight and holds the read length until its last beat. Each
  lane keeps at most 8 line reads outstanding, so its slot queue has 8
  entries. The read data register keeps the 160 sample bits and passes
  zeros in container bits 5:0 to the lanes.
* The tile entry and bits 5:2 of ``tile_col`` stop at the stage that last
  uses them, and the lane gets zeros in their place.
* The bounds read-back is captured from the SRAM output by the register
  block, which removes a 28-bit register and one cycle of the access.

You count the flops with yosys on the sources of ``design.json``, the lanes
being black boxes (``read_slang ... --blackboxed-module rfe_lane``, then
``synth -flatten -top rfe_top`` and ``stat``; the per-unit figures come from
the same run with ``--keep-hierarchy`` and no flattening). The totals from
ORFS, with ``flow/rfe_top/config.mk``, come from ``synth_stat.txt`` of a
synthesis run in a separate work folder.

.. list-table:: Flops per unit (yosys)
   :header-rows: 1
   :widths: 34 16 16 34

   * - unit
     - 0c3831d
     - 0628b9e
     - clock gates before, after
   * - four edge stores
     - 4,280
     - 2,556
     - 68, 48
   * - AXI4 read master
     - 985
     - 674
     - 68, 37
   * - register block (100 on ``lite_clk``)
     - 755
     - 755
     - 76, 76
   * - dispatcher
     - 367
     - 343
     - 3, 3
   * - bounds table
     - 35
     - 6
     - 0, 0
   * - reset pipelines
     - 9
     - 9
     - 0, 0
   * - all, flattened
     - 6,420
     - 4,332
     - 215, 164
   * - on ``clk``, flattened
     - 6,320
     - 4,232
     - 

.. list-table:: Top's own cells from ORFS synthesis
   :header-rows: 1
   :widths: 22 12 12 12 10 12 14

   * - commit
     - logic
     - flops
     - clock gates
     - buffers
     - size
     - area (um2)
   * - 0c3831d
     - 19,287
     - 6,418
     - 215
     - 2,234
     - 25,920
     - 3,994
   * - 0628b9e
     - 15,647
     - 4,321
     - 164
     - 1,731
     - 20,132
     - 2,931

In the ORFS netlist 100 flops are clocked by ``lite_clk``, so 4,221 are on
``clk``: 279 under the aim of 4,500 and 579 under the limit. The size is
still 4,132 cells over the plan's 16,000 for the top.

.. list-table:: Bench before and after
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - 0c3831d
     - 0628b9e
   * - workload, rows per 1,000 cycles
     - 1,140
     - 1,143
   * - equal vectors, rows per 1,000 cycles
     - 1,173
     - 1,168
   * - hit latency, cycles
     - 11
     - 11
   * - edge latency, cycles
     - 16
     - 16

Every bench run passes (the sign-off bench group, 16 of 16 items), as do
the top and lane smoke tests and the four-state run. The workload gives the same figure with seeds 2 to 5 before
and after (1,332, 1,273, 1,103 and 1,156 before, within 1 row of them after).
The equal-vector run loses 0.4%, which comes from the limit of 8 line reads
for one lane. A first form of the store with segments aligned to 128
samples failed the latency run, because a column footprint that crosses a
128-row boundary of a 64-aligned tile took its segment over twice a request
and never hit, which the 64-sample windows cure.

Timing was estimated only on the synthesized netlist, with ideal clocks and
no wires. The worst path of the top's ``clk`` group has 153 ps of slack
(162 ps before), and the write data of the edge-store banks 367 ps (the
worst bank pin had 479 ps before). The direct writes and the shared spare
put a path from the read master's data registers to each edge-store bank
that did not exist before, and its wire is not yet measured. The top has
not been placed again.

Depth chosen at commit ad8561e
------------------------------

The lane gained two edge hold registers after commit 1a14e9b, so the sweep
was repeated at depths 6, 7 and 8 on commit ad8561e, through ORFS synthesis
with the settings of ``flow/rfe_lane/config.mk`` and ``VERILOG_TOP_PARAMS``.
Size is logic, flops and clock gates, without buffers and ties.

.. list-table::
   :header-rows: 1

   * - lane
     - cells
     - buffers
     - size
     - flops
     - clock gates
   * - depth 6
     - 24,598
     - 1,741
     - 22,856
     - 5,531
     - 33
   * - depth 7
     - 25,623
     - 1,841
     - 23,781
     - 5,720
     - 34
   * - depth 8
     - 26,093
     - 1,896
     - 24,196
     - 5,848
     - 35

Depth 6 comes nearest 23,000 cells (144 under), so ``LANE_QUEUE_DEPTH`` is
6. With the top's own 20,132 cells after the flop cuts above, the engine
comes to about 111,600 cells against the plan's 108,000. The throughput
model gives fewer rows per 1,000 cycles at smaller depths
(:doc:`../doc/throughput`), and the bench's workload figure at depth 6 is
recorded in ``runs/README.rst``.

The bench's workload run at depth 6 gives 756 rows per 1,000 cycles, against
1,143 at depth 8 on the same RTL otherwise (run ``signoff run
signoff/rfe_top.toml --only lock,design,bench``, all sixteen bench items
passing at both depths). The smaller queue hides fewer misses, so the depth
that meets the size plan costs a third of the row rate. Both figures are far
below the goal of 3,257.
