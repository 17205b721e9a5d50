Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same two
documents. Each finding below was worked through with its failing case and
checked against the plan before the fix. Bench runs are named by their
plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The AXI4 port brings 16 samples a cycle, 4.4 per luma pixel at
       3,257 rows per 1,000 cycles, while a superblock with one vector per
       reference touches about 200 lines, 6.1 samples per pixel.
     - high
     - The reference model measures fetched samples per pixel, port use and
       rows per 1,000 cycles before the lane RTL, and the line shape, index
       and lookahead are chosen from its figures. Samples beyond the
       footprint width repeat, so no line is fetched for them. The goal
       stays as locked.
     - :doc:`throughput`; ``test=workload`` (``rows_per_kcycle``)
   * - R2
     - Eight queued requests cover about 77 rows, while a miss costs 110 to
       120 cycles, so a lane idles in every run of requests with a miss.
     - high
     - The lookahead issues the misses of every queued request at once. The
       model's row rate at each depth is recorded and the depth is set from
       the first synthesis count.
     - :doc:`throughput`; ``test=workload``
   * - R3
     - Cb and Cr of one block, and two references with equal vectors, fall
       on the same slots when the index uses line coordinates alone.
     - high
     - Reference and plane are folded into the index by XOR.
     - :doc:`throughput` (conflict misses); ``test=refs``
   * - R4
     - Two tag reads per row on the single-port tag SRAM give one row every
       two cycles.
     - high
     - Only the lookahead and allocation use the tag SRAM. The row stream
       takes slots from the lookahead and waits on pending-fill bits.
     - ``lookup.m``; ``test=workload``
   * - R5
     - A footprint above its tile read from a one-word edge port reaches
       the ports in cycle 13.
     - high
     - A footprint that overlaps its tile is served by the cache at the
       clamped row. Only footprints wholly outside use the edge store, with
       up to four words into a 32-sample hold register.
     - ``test=latency``; ``test=edges``; ``test=cases``
   * - R6
     - A register write that takes the bounds SRAM in the dispatcher's read
       cycle changes the bounds of a request already accepted.
     - medium
     - ``req_ready`` falls one cycle ahead, and a register access takes the
       SRAM only when the read stage is empty.
     - ``test=regs``
   * - R7
     - A register access cut by a core reset was lost or never answered,
       and the configuration read zero afterwards.
     - high
     - The configuration, the bounds table and the clock-domain half of an
       access belong to the register reset. An accepted access always
       completes.
     - ``test=reset_core``
   * - R8
     - When ``row_ready`` falls, a bank read whose data is not yet captured
       is lost.
     - medium
     - Bank data is captured in the cycle after every read, and the skid
       buffer holds every row between the bank read and the output.
     - ``test=backpressure``
   * - R9
     - A line missed before an invalidate returns afterwards and is read as
       valid by a later request.
     - medium
     - Replaced by the fix of R12: the invalidate drains, then clears.
     - ``messages.m``; ``test=invalidate``
   * - R10
     - Revision B's configurations would pass with revision A's hold
       uncertainty and slew.
     - medium
     - B's SDCs carry 10 ps and 75 ps, and a project script checks them.
     - revision B sign-off; ``make check-revb-sdc``, which fails on A's SDCs
   * - R11
     - The locked cell ceilings are twice each level's estimate.
     - medium
     - Not changed. The plan's size is held by the first synthesis count and
       the sizing parameter, recorded in ``runs/``.
     - ``runs/size.rst``
   * - R12
     - A one-bit epoch makes a line from two invalidates ago valid again,
       and a read in flight over two quick invalidates sets a line valid
       with old data.
     - high
     - No epoch. An invalidate holds ``req_ready``, waits until every
       accepted request is done and no read is outstanding, then clears
       every valid bit, then responds.
     - ``messages.m``; ``test=invalidate``
   * - R13
     - HEVC vectors reach about 8,192 samples, which a 16-bit field in
       1/16 sample cannot carry.
     - high
     - The vector fields carry whole samples. The engine uses only the
       integer part, and the filter keeps the fraction.
     - ``test_model.py``; ``test=edges``
   * - R14
     - With 64 lines a lane and P010 pictures, the workload's fetches exceed
       the port's beats at 3,257 rows per 1,000 cycles, even with reuse in
       32 x 32 quadrants.
     - high
     - Open. The model gives 1,591 rows per 1,000 cycles at depth 16 and
       a port bound of about 2,420; the bench gives 719 over pictures 1 to
       8 at the built depth of 6. The picture format is the decoder's, and the SRAM sizes are the
       requirements'.
     - :doc:`throughput`; ``test=workload``
   * - R15
     - After a register reset alone, a request accepted earlier fills lines
       from cleared base registers, and a later request for the same block
       hits them.
     - high
     - The register reset starts a flush: once earlier requests are done
       and no read is outstanding, every cache and edge store is emptied,
       and ``req_ready`` stays low until then.
     - ``messages.m``; ``test=reset_lite``
