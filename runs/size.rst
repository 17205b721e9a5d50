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
