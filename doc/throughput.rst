Throughput
==========

The row rate of the engine is set by how often a lane finds the lines of
its footprints in its cache, and by how fast the shared AXI4 port refills
the rest. The throughput model ``model/traffic.py`` simulates the four
lanes cycle by cycle on the row-rate worst case of the decoder: their
request queues and lookahead, the 64-line caches, the edge stores and the
port. The figures below come from it, and so does the choice of the line
index.

You run it with::

    python3 model/traffic.py --output build/model/throughput_tables.rst

It uses two processes and takes about 2.5 minutes. Every setting is run on
8 pictures (seeds 1 to 8), each one 128-row tile row per lane, so each
figure covers 8,192 blocks and 475,136 rows. The runs are reproducible.

Workload
--------

Every block is 8x8 luma and bi-predicted. It issues a luma request (8
taps, 15 rows) and a Cb and a Cr request (4x4, 4 taps, 7 rows) for each of
its two references, 58 rows per 64 luma pixels, in the order luma, Cb, Cr
for reference slot 0 and then for slot 1. Blocks come in decode order,
z-order of 8x8 blocks within 64x64 superblocks and superblocks in raster
order within a 128x128 tile. Four tile columns are decoded together and
interleaved block by block, and tile column k goes to lane k.

The motion is a pan. Each reference has one vector for the whole picture,
drawn uniformly within 32 luma samples (in 1/16 samples), and each block
adds its own change of up to one sample, fraction included. The request
carries the integer part (floor) of the vector, and chroma uses the same
vector at 1/32 sample, so its integer part is the luma one halved (floor).
The harsher motion (superblock) draws an independent vector for every 64x64
superblock and reference.

The memory returns the first beat of a read 100 cycles after the read is
issued, then one 32-byte beat per cycle, and holds at most 16 reads.
``row_ready`` is always high.

Results
-------

.. list-table:: Rows and port use against queue depth
   :header-rows: 1

   * - motion
     - depth
     - rows per 1,000 cycles
     - fetched samples per luma pixel
     - port use, lines (%)
     - port use, edge (%)
     - beats per block
     - conflict misses per 1,000 blocks
     - port bound (rows per 1,000 cycles)
   * - pan
     - 4
     - 678
     - 5.99
     - 26.7
     - 1.4
     - 24.0
     - 514
     - 2,420
   * - pan
     - 8
     - 1,323
     - 5.99
     - 52.0
     - 2.6
     - 24.0
     - 514
     - 2,420
   * - pan
     - 12
     - 1,515
     - 5.99
     - 59.6
     - 3.0
     - 24.0
     - 514
     - 2,420
   * - pan
     - 16
     - 1,591
     - 5.99
     - 62.6
     - 3.2
     - 24.0
     - 514
     - 2,420
   * - superblock
     - 4
     - 680
     - 5.73
     - 25.1
     - 1.7
     - 22.9
     - 439
     - 2,532
   * - superblock
     - 8
     - 1,210
     - 5.73
     - 44.7
     - 3.1
     - 22.9
     - 439
     - 2,532
   * - superblock
     - 12
     - 1,400
     - 5.73
     - 51.7
     - 3.6
     - 22.9
     - 439
     - 2,532
   * - superblock
     - 16
     - 1,473
     - 5.73
     - 54.4
     - 3.8
     - 22.9
     - 439
     - 2,532

The port bound is the rate that the port would allow if it carried a beat
in every cycle, 58,000 rows per 1,000 cycles divided by the beats per
block. Lane cycles are counted on the request at
the head of each queue.

.. list-table:: Lane cycles at each depth (%)
   :header-rows: 1

   * - motion
     - depth
     - row sent
     - waiting for a line fill
     - waiting for edge words
     - queue empty or other
   * - pan
     - 4
     - 17
     - 20
     - 7
     - 55
   * - pan
     - 8
     - 33
     - 42
     - 19
     - 6
   * - pan
     - 12
     - 38
     - 37
     - 22
     - 3
   * - pan
     - 16
     - 40
     - 35
     - 24
     - 2
   * - superblock
     - 4
     - 17
     - 19
     - 8
     - 57
   * - superblock
     - 8
     - 30
     - 33
     - 17
     - 20
   * - superblock
     - 12
     - 35
     - 31
     - 20
     - 14
   * - superblock
     - 16
     - 37
     - 30
     - 21
     - 12

From throughput alone, depth 16 would be chosen. Depth 12 gives 5% fewer
rows and depth 8 gives 17% fewer on the pan. Depth 4 halves the rate again,
because a queue of four requests empties while the dispatcher waits for a
credit of another lane. The depth built is set by the size plan instead:
``LANE_QUEUE_DEPTH`` is 6, the depth nearest 23,000 lane cells
(``runs/size.rst``). The bench's workload run gives 719 rows per 1,000
cycles at depth 6 over pictures 1 to 8, with single pictures from 646 to
801, and 1,233 at depth 8 (see Calibration against the bench).

Goal
----

The locked goal of 3,257 rows per 1,000 cycles is not reached. At depth 16
the model gives 1,591 rows per 1,000 cycles on the pan and 1,473 on the
harsher motion, 49% and 45% of the goal, short by 1,666 and 1,784.

Four things limit it, in this order:

* Outstanding reads. The memory holds 16 reads, each for at least 100
  cycles and its beats, and a block makes about four reads, 1.1 to 1.4 of
  them one-beat edge column reads. Even with every miss hidden this caps
  the rate at 2,213 on the pan and 2,147 on the harsher motion (see
  Attempts).
* Port bandwidth. At 3,257 rows per 1,000 cycles the port allows about
  17.8 beats per 8x8 block (16 samples per cycle, 4.4 samples per luma
  pixel). The workload fetches 2.85 lines per block on the pan and 2.68
  on the harsher motion, 24.0 and 22.9 beats per block with the edge
  reads. Even with every miss hidden the port caps the rate at 2,420 and
  2,532.
* Miss latency. With a memory that answers at once the rate rises to
  2,109 at depth 16, so about 500 rows per 1,000 cycles are lost to the
  100-cycle latency. The misses come in bursts, because the single request
  link takes requests in order and a lane with a full queue holds up the
  others, so the four lanes cross into new line rows together. A burst
  then queues behind up to 16 reads of 8 beats, which is longer than a
  16-deep queue covers.
* The edge path. A footprint wholly outside its tile waits for the hold
  register of the previous one, 5 cycles on a store hit, and a store miss
  is only started then. This takes 21% to 24% of lane cycles at depth 16.
  Starting edge-store fills at dispatch recovers 4% on the pan and 13% on
  the harsher motion (see What-if).

Line index
----------

Each lane cache is direct mapped over 64 slots. The slot of a line is a
function of its reference slot ``ref``, its ``plane``, its line column
``col`` (sample column / 32) and its line row ``row`` (sample row / 4):

.. code-block:: python

    def line_slot(ref, plane, col, row):
        chroma = (plane ^ (plane >> 1)) & 1
        shift = (((plane >> 1) ^ (ref >> 2)) & 1) << 2 | ((ref >> 1) & 1) << 1 | ((ref >> 3) & 1)
        return (col & 1) | (((row ^ shift) & 7) << 1) | ((ref & 1) << 4) | (chroma << 5)

.. code-block:: systemverilog

    assign slot = {plane[0] ^ plane[1], ref[0], row[2] ^ plane[1] ^ ref[2], row[1] ^ ref[1], row[0] ^ ref[3], col[0]};

The slot is thus one of four pages of 16 lines, chosen by luma or chroma
and by bit 0 of the reference slot, and within a page by ``col[0]`` and
``row[2:0]``. Every line of one footprint falls on its own slot, because a
footprint spans at most two line columns and seven line rows, and the XOR
terms are constant over a footprint. Cb and Cr of one block share a page
four line rows apart. Reference bits 1 to 3 move a stream by whole line
rows within its page.

No coordinate bit above ``col[0]`` and ``row[2]`` enters the index. A luma
stream of one reference keeps about 16 lines live (two line columns by up
to eight line rows across the next few blocks) and a chroma stream about
eight, so the six streams of a bi-predicted block fill the 64 slots
exactly. Higher coordinate bits only move the streams onto each other, as
``line_row3`` shows.

The two references of a bi-predicted block should use slots that differ in
bit 0 (list 0 in even slots and list 1 in odd slots, for example). Two
references that agree in bit 0 share one luma page and lose most of their
reuse (611 rows per 1,000 cycles instead of 1,591 in What-if).

.. list-table:: Index candidates
   :header-rows: 1

   * - name
     - slot bits 5 to 0
   * - ``plain``
     - ``{col[1], row[3], row[2:0], col[0]}``
   * - ``fold``
     - ``plain`` with ``ref[0]`` into bit 5, luma or chroma into bit 4, ``plane[1]`` into bit 3
   * - ``fold_high``
     - ``fold`` with ``col[2]`` into bit 4 and ``row[4]`` into bit 5
   * - ``hash``
     - ``plain`` XOR a 6-bit constant for each ``ref[1:0]`` and ``plane``
   * - ``line_row3``
     - ``line_slot`` with ``row[3]`` into bit 4
   * - ``line``
     - ``line_slot``, chosen

.. list-table:: Line index candidates (rows per 1,000 cycles)
   :header-rows: 1

   * - variant
     - motion
     - depth 8
     - depth 16
     - lines per block
     - conflict misses per 1,000 blocks
     - beats per block
     - port bound
   * - plain
     - pan
     - 442
     - 449
     - 12.61
     - 10,185
     - 102.1
     - 568
   * - plain
     - superblock
     - 419
     - 432
     - 11.93
     - 9,669
     - 96.9
     - 598
   * - fold
     - pan
     - 813
     - 856
     - 5.96
     - 3,670
     - 48.9
     - 1,187
   * - fold
     - superblock
     - 729
     - 782
     - 5.60
     - 3,374
     - 46.3
     - 1,253
   * - fold_high
     - pan
     - 727
     - 765
     - 6.11
     - 3,804
     - 50.0
     - 1,160
   * - fold_high
     - superblock
     - 693
     - 743
     - 5.96
     - 3,713
     - 49.1
     - 1,181
   * - hash
     - pan
     - 793
     - 853
     - 5.67
     - 3,349
     - 46.5
     - 1,248
   * - hash
     - superblock
     - 719
     - 785
     - 5.50
     - 3,279
     - 45.5
     - 1,275
   * - line_row3
     - pan
     - 916
     - 998
     - 5.53
     - 3,227
     - 45.4
     - 1,278
   * - line_row3
     - superblock
     - 808
     - 862
     - 5.10
     - 2,875
     - 42.3
     - 1,372
   * - line
     - pan
     - 1,323
     - 1,591
     - 2.85
     - 514
     - 24.0
     - 2,420
   * - line
     - superblock
     - 1,210
     - 1,473
     - 2.68
     - 439
     - 22.9
     - 2,532

A conflict miss is a miss that a fully associative cache of 64 lines with
LRU replacement would have hit on the same lookups. The miss count does not
depend on the depth, because a pinned slot delays a miss but does not
change which lines are fetched.

Lookahead order
---------------

The lookahead walks the queued requests in order and looks up one line per
cycle, two for a miss, which also writes the tag. It pins every line that
it finds or allocates. When a line maps to a slot that is pinned for
another line, the in-order lookahead waits there. The parking order sets
such a line aside, together with every later line of the same slot, and
goes on with the next ones, so younger requests issue their misses. The
parking order gains nothing on this workload, so the lane keeps the
in-order lookahead.

.. list-table:: Lookahead order (rows per 1,000 cycles)
   :header-rows: 1

   * - variant
     - motion
     - depth 8
     - depth 16
     - lines per block
     - conflict misses per 1,000 blocks
     - beats per block
     - port bound
   * - in order
     - pan
     - 1,323
     - 1,591
     - 2.85
     - 514
     - 24.0
     - 2,420
   * - in order
     - superblock
     - 1,210
     - 1,473
     - 2.68
     - 439
     - 22.9
     - 2,532
   * - parking
     - pan
     - 1,323
     - 1,596
     - 2.85
     - 488
     - 24.0
     - 2,420
   * - parking
     - superblock
     - 1,210
     - 1,473
     - 2.68
     - 421
     - 22.9
     - 2,532

What-if
-------

The first variant is the design, and each other variant changes one thing
in it. In this table and the two above, the columns after depth 16 are
taken at depth 16.

.. list-table:: What-if (rows per 1,000 cycles)
   :header-rows: 1

   * - variant
     - motion
     - depth 8
     - depth 16
     - lines per block
     - conflict misses per 1,000 blocks
     - beats per block
     - port bound
   * - P010, edge fills on demand, one hold register
     - pan
     - 1,323
     - 1,591
     - 2.85
     - 514
     - 24.0
     - 2,420
   * - P010, edge fills on demand, one hold register
     - superblock
     - 1,210
     - 1,473
     - 2.68
     - 439
     - 22.9
     - 2,532
   * - packed 10-bit samples, 5 beats per line
     - pan
     - 1,449
     - 1,755
     - 2.85
     - 514
     - 15.4
     - 3,762
   * - packed 10-bit samples, 5 beats per line
     - superblock
     - 1,294
     - 1,587
     - 2.68
     - 439
     - 14.9
     - 3,900
   * - edge fills started at dispatch
     - pan
     - 1,363
     - 1,663
     - 2.85
     - 514
     - 24.0
     - 2,420
   * - edge fills started at dispatch
     - superblock
     - 1,331
     - 1,667
     - 2.68
     - 439
     - 22.9
     - 2,532
   * - edge fills at dispatch, two hold registers
     - pan
     - 1,369
     - 1,675
     - 2.85
     - 514
     - 24.0
     - 2,420
   * - edge fills at dispatch, two hold registers
     - superblock
     - 1,335
     - 1,675
     - 2.68
     - 439
     - 22.9
     - 2,532
   * - references 0 and 2 (same bit 0)
     - pan
     - 594
     - 611
     - 10.47
     - 7,889
     - 84.9
     - 683
   * - references 0 and 2 (same bit 0)
     - superblock
     - 603
     - 621
     - 9.61
     - 7,183
     - 78.4
     - 740
   * - memory latency 0 instead of 100 cycles
     - pan
     - 1,995
     - 2,109
     - 2.85
     - 514
     - 24.0
     - 2,420
   * - memory latency 0 instead of 100 cycles
     - superblock
     - 2,031
     - 2,147
     - 2.68
     - 439
     - 22.9
     - 2,532

Packed 10-bit samples would bring a line in 5 beats instead of 8, which
lifts the port bound above the goal, but the model still gives 1,755 rows
per 1,000 cycles at depth 16, held back by miss latency and the edge path.
The design keeps P010.

Attempts
--------

Three changes were tried in the model against the goal, each aimed at one of
the limits that Goal names, and then all three together. None of them
changes the memories, the 256-bit port, the memory's 16 outstanding reads or
its 100-cycle latency. You select an attempt with ``--variant``::

    python3 model/traffic.py --variant all --output build/model/attempts.rst
    python3 model/traffic.py --variant packed --depths 6,8

The first command gives every figure of the tables Attempts and Limits of
the attempts below (8 pictures for each setting, about 4 minutes on two
processes), and the model's figures in the calibration come from
``--variant design --depths 4,6,8``. The ``design`` variant gives exactly the
figures of Results.

Calibration against the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's workload run (``+test=workload``) was repeated with seeds 1 to 8
at depth 6 on the RTL as it stands, and at depths 4 and 8 with
``LANE_QUEUE_DEPTH`` set in a copy of the lane package and nothing else
changed. Seed n gives picture n. The bench was built with Verilator from the
sources that ``design.json`` lists, as the sign-off bench is. A run covers
one 128-row tile row per lane (1,024 blocks), so the eight seeds are as
large as the model's eight pictures. All 24 runs pass. The all-seeds figure
is the rows of the eight runs over their cycles. The bench draws
whole-sample vectors for its pan, the model draws them in 1/16 samples, and
both stay within 32 samples.

.. list-table:: Bench against model on the pan (rows per 1,000 cycles)
   :header-rows: 1

   * - depth
     - bench, seeds 1 to 8
     - bench, all seeds
     - model
     - bench / model
   * - 4
     - 604, 589, 590, 527, 536, 607, 577, 662
     - 584
     - 678
     - 0.86
   * - 6
     - 753, 742, 734, 670, 646, 719, 709, 801
     - 719
     - 1,246
     - 0.58
   * - 8
     - 1,141, 1,329, 1,270, 1,100, 1,153, 1,221, 1,209, 1,538
     - 1,233
     - 1,323
     - 0.93

The traffic agrees. At every depth the bench fetches 2.77 lines and makes
1.30 edge reads per block, 23.5 beats in all, against the model's 2.85
lines, 1.10 edge reads and 24.0 beats. The row rate agrees less well. The
model is 16% optimistic at depth 4 and 7% at depth 8, but 73% at the built
depth of 6, where the bench gains only 23% over depth 4 and the model 84%.
The RTL thus has a loss at depth 6, the one depth of the three that is not a
power of two, which the model does not have. It has not been traced. The
model also leaves out the RTL's own limits on reads: at most 8 line reads
outstanding for one lane, one fill in flight for each edge store, and a read
counted as outstanding from its grant. It is pessimistic in one respect,
because the RTL already has two hold registers where the design variant has
one.

A model figure is taken to reach the goal in the bench only if it still
does after the best of the three ratios, 0.93, which needs 3,494 rows per
1,000 cycles in the model. With the ratio of the built depth, 0.58, it
would need 5,642.

Read bound
~~~~~~~~~~

The memory holds at most 16 reads, and each is held from its issue to its
last beat, 100 cycles plus its beats at the least. Over a block the reads
may therefore hold at most 16 times the block's cycles. The read bound is
the rate at which the reads of a block, each held for exactly its latency
and beats, keep all 16 outstanding::

    read bound = 58,000 x 16 / (sum over a block's reads of 100 + beats)

At the goal a block may hold its reads for 285 cycles in all, which is
fewer than three reads of any length. The design makes 3.95 reads per block
on the pan and 4.09 on the harsher motion, 1.10 and 1.42 of them one-beat
edge column reads, so its read bound is 2,213 and 2,147, below the port
bound. No earlier start of the misses can pass it. Only fewer reads can.

The attempts
~~~~~~~~~~~~

.. list-table:: What each attempt changes
   :header-rows: 1

   * - variant
     - change
     - within the memories and the port
   * - ``packed``
     - The reference pictures hold packed 10-bit samples. The line keeps its
       shape of 32 x 4 samples, which is 1,280 bits, exactly 5 beats with no
       zero bit on the port or the fill bus. A line read has ``axi_arlen``
       4. Blocks are stored in raster order at 160 bytes each, and a page
       of 4 KB holds 25 of them so that no read crosses a page. An edge row
       piece is still 2 beats and a column sample 1 beat, as long as the
       tile's columns start on a 32-sample boundary.
     - The data banks keep 16 words of 8 samples a line. The fill stage
       unpacks 3.2 words a beat, which needs a carry register of under 80
       bits, not an SRAM. The shape keeps the line index and the footprint walk.
   * - ``prefetch``
     - After the lookahead has looked up the lines of a request, it looks
       up the footprint of the next block in decode order (z-order within
       the 64x64 superblock, superblocks in raster order within the tile),
       with the request's own vector, and fetches each line of it that is
       neither in the cache nor in the request. A prefetched line is not
       pinned. It never replaces a pinned line or one still being filled.
     - The prefetch takes only cycles in which no queued line needs the
       tag SRAM, 0.23 accesses per lane cycle at depth 16 against 0.19 for
       the design, so the one 64x28 tag SRAM serves it. Its reads go through
       the lane's miss requester within the 16 outstanding reads.
   * - ``edge``
     - Edge-store fills start when a request reaches the lane, and a lane
       has two hold registers.
     - The edge-store banks are unchanged. A hold register is 320 flops.
   * - ``edge_blocks``
     - As ``edge``, and a column word of 8 rows is fetched as the two whole
       blocks that hold it, 2 reads of a line's beats instead of 8
       one-beat reads.
     - The edge store keeps only the column's samples, as now. The reads
       use the edge store's own ID.
   * - ``combined``
     - ``packed``, ``prefetch`` and ``edge_blocks`` together.
     - as each of them
   * - ``combined_pairs``
     - As ``combined``, and when both lines of one line row miss, one read
       of twice the beats fetches both, since they are side by side in
       memory. A pair that would cross a 4 KB page is read as two.
     - Each pair takes the same four tag cycles as two misses. The read is
       an INCR burst of 10 beats, within the 16 outstanding reads.

A lookahead that runs over more requests than the queue holds is not
listed. In the model a queued request does nothing else until it reaches
the head, so a queue of 6 with a lookahead over 10 more requests gives the
design's figure at depth 16. Those requests need storage in the lane all
the same, which is what the size plan counts for each queue entry.

.. list-table:: Attempts (rows per 1,000 cycles)
   :header-rows: 1

   * - variant
     - motion
     - depth 4
     - depth 6
     - depth 8
     - depth 12
     - depth 16
   * - design
     - pan
     - 678
     - 1,246
     - 1,323
     - 1,515
     - 1,591
   * - design
     - superblock
     - 680
     - 1,126
     - 1,210
     - 1,400
     - 1,473
   * - packed
     - pan
     - 688
     - 1,358
     - 1,449
     - 1,673
     - 1,755
   * - packed
     - superblock
     - 690
     - 1,201
     - 1,294
     - 1,506
     - 1,587
   * - prefetch
     - pan
     - 791
     - 1,355
     - 1,428
     - 1,564
     - 1,606
   * - prefetch
     - superblock
     - 779
     - 1,202
     - 1,276
     - 1,416
     - 1,476
   * - edge
     - pan
     - 701
     - 1,290
     - 1,369
     - 1,589
     - 1,675
   * - edge
     - superblock
     - 714
     - 1,243
     - 1,335
     - 1,581
     - 1,675
   * - edge_blocks
     - pan
     - 719
     - 1,418
     - 1,517
     - 1,802
     - 1,911
   * - edge_blocks
     - superblock
     - 733
     - 1,390
     - 1,501
     - 1,843
     - 1,970
   * - combined
     - pan
     - 884
     - 1,747
     - 1,882
     - 2,174
     - 2,272
   * - combined
     - superblock
     - 901
     - 1,689
     - 1,819
     - 2,157
     - 2,272
   * - combined_pairs
     - pan
     - 888
     - 1,797
     - 1,941
     - 2,262
     - 2,369
   * - combined_pairs
     - superblock
     - 907
     - 1,741
     - 1,888
     - 2,270
     - 2,393

.. list-table:: Limits of the attempts at depth 16
   :header-rows: 1

   * - variant
     - motion
     - lines per block
     - of them prefetched
     - reads per block
     - of them edge reads
     - beats per block
     - port bound
     - read bound
     - tag accesses per lane cycle
     - waiting for a line fill (%)
     - waiting for edge words (%)
     - queue empty or other (%)
   * - design
     - pan
     - 2.85
     - 0.00
     - 3.95
     - 1.10
     - 24.0
     - 2,420
     - 2,213
     - 0.19
     - 35
     - 24
     - 2
   * - design
     - superblock
     - 2.68
     - 0.00
     - 4.09
     - 1.42
     - 22.9
     - 2,532
     - 2,147
     - 0.17
     - 30
     - 21
     - 12
   * - packed
     - pan
     - 2.85
     - 0.00
     - 3.95
     - 1.10
     - 15.4
     - 3,762
     - 2,260
     - 0.21
     - 28
     - 26
     - 3
   * - packed
     - superblock
     - 2.68
     - 0.00
     - 4.09
     - 1.42
     - 14.9
     - 3,900
     - 2,187
     - 0.18
     - 25
     - 22
     - 13
   * - prefetch
     - pan
     - 2.90
     - 1.78
     - 4.00
     - 1.10
     - 24.4
     - 2,379
     - 2,185
     - 0.23
     - 31
     - 26
     - 3
   * - prefetch
     - superblock
     - 2.77
     - 1.59
     - 4.18
     - 1.42
     - 23.6
     - 2,455
     - 2,100
     - 0.20
     - 26
     - 22
     - 15
   * - edge
     - pan
     - 2.85
     - 0.00
     - 3.95
     - 1.10
     - 24.0
     - 2,420
     - 2,213
     - 0.20
     - 38
     - 19
     - 2
   * - edge
     - superblock
     - 2.68
     - 0.00
     - 4.09
     - 1.42
     - 22.9
     - 2,532
     - 2,147
     - 0.19
     - 35
     - 16
     - 7
   * - edge_blocks
     - pan
     - 2.85
     - 0.00
     - 3.17
     - 0.32
     - 25.0
     - 2,319
     - 2,713
     - 0.23
     - 46
     - 4
     - 2
   * - edge_blocks
     - superblock
     - 2.68
     - 0.00
     - 3.08
     - 0.40
     - 24.3
     - 2,391
     - 2,792
     - 0.22
     - 41
     - 5
     - 4
   * - combined
     - pan
     - 2.90
     - 1.78
     - 3.22
     - 0.32
     - 15.9
     - 3,639
     - 2,743
     - 0.32
     - 35
     - 5
     - 3
   * - combined
     - superblock
     - 2.77
     - 1.59
     - 3.17
     - 0.40
     - 15.7
     - 3,701
     - 2,787
     - 0.31
     - 31
     - 6
     - 6
   * - combined_pairs
     - pan
     - 2.90
     - 1.78
     - 2.96
     - 0.32
     - 15.9
     - 3,639
     - 2,973
     - 0.33
     - 32
     - 5
     - 4
   * - combined_pairs
     - superblock
     - 2.77
     - 1.59
     - 2.89
     - 0.40
     - 15.7
     - 3,702
     - 3,041
     - 0.32
     - 28
     - 6
     - 6

Packed samples raise the port bound to 3,762 and 3,900, but the read bound
stays at 2,260 and 2,187 because a block makes as many reads as before.
The lanes still wait on line fills for 28% and 25% of their cycles at depth
16 and on edge words for 26% and 22%.

The prefetch gains most where the queue is short, 17% on the pan at depth 4
and 9% at depth 6, and 1% or less at depth 16. It replaces lines that later
blocks still need, which adds 0.05 to 0.09 lines per block, and it cannot
pass the read bound of 2,185 and 2,100. On the harsher motion a vector
changes at every superblock, so the prefetch fetches the wrong footprint
there.

Starting edge fills at dispatch with two hold registers cuts the lane cycles
that wait for edge words from 24% to 19% on the pan and from 21% to 16% on
the harsher motion. Reading column words as whole blocks gives the largest
single gain, 1,911 and 1,970 at depth 16, because it removes 0.78 and 1.02
reads per block and so raises the read bound to 2,713 and 2,792. It costs
one to one and a half beats per block, and on P010 the port bound, 2,319 and
2,391, becomes the nearer limit.

Together the three give 2,272 rows per 1,000 cycles at depth 16 on both
motions, 1,747 and 1,689 at the built depth of 6. The nearest limit is then
the read bound of 2,743 and 2,787, and the lanes wait on line fills for a
third of their cycles. Reading both lines of a line row at once raises the
read bound to 2,973 and 3,041, but only 0.26 and 0.28 reads per block are
saved, because most misses are a single line, and the rate rises to 2,369
and 2,393.

No attempt reaches the goal at any depth from 4 to 16, in the model or
with the bench's optimism allowed for. The best, ``combined_pairs`` at
depth 16, gives 2,393 rows per 1,000 cycles, 73% of the goal, against the
3,494 that the bench would need. Every read bound above is below 3,257, so
with 16 reads of 100 cycles the goal needs fewer than three reads per
block, for example lines that hold more samples, fewer lines fetched per
block, or edge data that comes with the lines.

Model assumptions
-----------------

The figures rest on these timings and simplifications.

.. list-table::
   :header-rows: 1

   * - part
     - as modelled
   * - dispatcher
     - one request per cycle, in order; at the lane 3 cycles after it is taken; a request to a lane without a credit holds up the link
   * - queue
     - a request keeps its entry, and its pins, until its last row is read; the credit is back in the next cycle
   * - lookahead
     - one tag access per cycle, two for a miss; misses reach the port 2 cycles later
   * - port
     - round robin over eight requesters, one read per cycle, 16 outstanding, data in issue order; beats reach the lane 2 cycles later
   * - fills
     - a write buffer of 4 words per bank, drained into banks that the row does not read; rows stall while a buffer is full; a line is valid once its 16 words are written
   * - rows
     - one per cycle, back to back across requests, when both lines of the row are valid
   * - edge store
     - 256 words per lane with LRU replacement of words; a row piece of 32 samples is one 2-beat read, a column word 8 one-beat reads; data 5 cycles after a store hit; one hold register
   * - memory
     - fixed latency, no DRAM page or refresh effects

Footprint cases
---------------

The reference model ``model/rfe_model.py`` gives the rows of any request
from the configuration, the bounds table and the memory contents, exactly
as the interface defines them. Its checks run with::

    python3 -m pytest -v tests/test_model.py

``tests/cases/footprints.memh`` holds 640 requests with their expected
rows for the testbench to replay, made with::

    python3 model/gen_cases.py

The cases cover every side and corner of a tile wholly and partly outside,
in each plane, every width, height and taps code, plane 3, odd bounds,
tiles down to one sample, vectors up to the limits of the field, all four
lanes and every table entry. The memory is the test picture. The
configuration is fixed:

.. list-table::
   :header-rows: 1

   * - register
     - value
   * - ``LUMA_STRIDE``
     - 512
   * - ``CHROMA_STRIDE``
     - 256
   * - ``CB_OFFSET``
     - 0x100000
   * - ``CR_OFFSET``
     - 0x180000
   * - ``REF_BASE[n]``
     - 0x1000000 * (n + 1), n = 0 to 15

The file is read with ``$readmemh`` into ``logic [255:0] mem [0:8008]``.
It holds 64 table words (entries 0 to 63, which the testbench writes to
the bounds table first), then each case as a case word followed by its
``H`` row words, then one word of all ones. Bounds are
``{y_max, y_min, x_max, x_min}``, 14 bits each, in luma samples.

.. list-table::
   :header-rows: 1

   * - word
     - bits 255:248
     - fields
   * - table
     - 0x5B
     - 247:240 entry, 55:0 bounds, the rest zero
   * - case
     - 0xA5
     - 247:240 zero, 239:232 ``H``, 231:176 bounds of the request's entry, 175:80 the request, 79:0 zero
   * - row
     - zero
     - 239:0 the row, sample ``p`` in bits ``10p+9`` to ``10p``, the rest zero
   * - end
     - 0xFF
     - all ones

The rows do not depend on the lane, and the tag and last row follow from
the request and ``H``.
