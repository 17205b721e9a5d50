Throughput
==========

The row rate of the engine is set by how often a lane finds the lines of
its footprints in its cache, and by how fast the shared AXI4 port refills
the rest. ``model/traffic.py`` simulates the four lanes, their queues and
lookahead, the caches, the edge stores and the port at cycle level, on the
row-rate worst case of the decoder. This document gives its figures and the
choices taken from them.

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

No coordinate bit above ``col[0]`` and ``row[2]`` enters the index. The
model shows why: a luma stream of one reference keeps about 16 lines live
(two line columns by up to eight line rows across the next few blocks), a
chroma stream about eight, and the six streams of a bi-predicted block fill
the 64 slots exactly. Higher coordinate bits only move the streams onto
each other.

The two references of a bi-predicted block should use slots that differ in
bit 0 (list 0 in even slots and list 1 in odd slots, for example). Two
references that agree in bit 0 share one luma page and lose most of their
reuse.

.. list-table:: Candidate indexes at depth 8 (one 128-row tile row per lane, 1,024 blocks, references 0 and 1)
   :header-rows: 1

   * - index
     - motion
     - rows per 1,000 cycles
     - lines per block
     - conflict misses
   * - ``{col[1], row[3:0], col[0]}``, no fold
     - pan
     - 366
     - 16.59
     - 14,317
   * - same, ``ref[0]`` into ``col[1]``, plane into ``row[3]`` and ``row[2]``
     - pan
     - 745
     - 7.56
     - 5,162
   * - same, ``col[2]`` and ``row[4]`` also folded
     - pan
     - 656
     - 7.14
     - 4,703
   * - ``{col[1], row[3:0], col[0]}`` XOR a 6-bit constant per (ref, plane)
     - pan
     - 776
     - 6.54
     - 4,155
   * - ``line_slot`` (chosen)
     - pan
     - 1,299
     - 3.06
     - 526
   * - ``{col[1], row[3:0], col[0]}``, no fold
     - superblock
     - 427
     - 11.90
     - 9,801
   * - ``line_slot`` (chosen)
     - superblock
     - 1,280
     - 2.73
     - 438

A conflict miss is a miss that a fully associative cache of 64 lines with
LRU replacement would have hit on the same lookups.
