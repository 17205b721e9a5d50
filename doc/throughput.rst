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
(``runs/size.rst``). The bench's workload run gives 756 rows per 1,000
cycles at depth 6 and 1,143 at depth 8.

Goal
----

The locked goal of 3,257 rows per 1,000 cycles is not reached. At depth 16
the model gives 1,591 rows per 1,000 cycles on the pan and 1,473 on the
harsher motion, 49% and 45% of the goal, short by 1,666 and 1,784.

Three things limit it, in this order:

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
