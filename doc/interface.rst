Interface
=========

Daventry-RFE is seen by three agents: the request source (the decoder's
parser), the interpolation filter that takes the footprint rows, and the
memory system behind the AXI4 read port. Software configures it through the
AXI4-Lite slave. This document gives everything that can be observed at the
ports and in the registers, and is the contract that the testbench checks.

All top-level ports are synchronous to ``clk`` except the ``lite_`` group,
which is synchronous to ``lite_clk``. Every valid/ready pair follows the AXI
rules: a transfer happens in a cycle in which both are high, and a valid,
once raised, stays high with its payload stable until the transfer.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``; also ARESETn of the AXI4 port
   * - ``lite_clk``
     - in
     - 1
     - register clock, 1818 ps, rising edges on alternate rising edges of ``clk``
   * - ``lite_rst_n``
     - in
     - 1
     - register reset, active low, synchronous to ``lite_clk``
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake
   * - ``req_data``
     - in
     - 96
     - request, see below
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``axi_araddr``
     - out
     - 40
     - byte address, 32-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - beats minus one: 7 for a cache line, 1 or 0 for edge reads
   * - ``axi_arid``
     - out
     - 4
     - requester: 0 to 3 lane cache misses, 4 to 7 edge stores
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - read data handshake; ``axi_rready`` is high from the second cycle after ``rst_n`` rises
   * - ``axi_rdata``
     - in
     - 256
     - 16 P010 samples, lowest address in bits 15:0
   * - ``axi_rid``, ``axi_rresp``, ``axi_rlast``
     - in
     - 4, 2, 1
     - AXI4 read response fields
   * - ``row_valid[L]``, ``row_ready[L]``
     - out, in
     - 4, 4
     - footprint row handshake of lane L
   * - ``row_data``
     - out
     - 960
     - 24 samples of 10 bits for each lane; lane L uses bits 240L+239 to 240L, sample p at 240L+10p
   * - ``row_tag``
     - out
     - 48
     - the request's tag, 12 bits for each lane
   * - ``row_last[L]``
     - out
     - 4
     - high with the last row of a request
   * - ``lite_aw*``, ``lite_w*``, ``lite_b*``, ``lite_ar*``, ``lite_r*``
     - 
     - 
     - AXI4-Lite slave: ``awaddr[11:0]``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bresp[1:0]``, ``araddr[11:0]``, ``rdata[31:0]``, ``rresp[1:0]`` and the valid/ready pairs
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan chains: 0 to 3 for the top's own flops (chain 3 holds the ``lite_clk`` flops), 4L+4 to 4L+7 for lane L

AXI4 ARSIZE is 32 bytes and ARBURST is INCR for every read, which are the
protocol's defaults for a 256-bit port, so both are left out.

Requests
--------

A request is accepted in the cycle in which ``req_valid`` and ``req_ready``
are both high. That cycle is cycle 0 of the request.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - 13:0
     - ``x``
     - block column, in samples of the request's plane
   * - 27:14
     - ``y``
     - block row
   * - 43:28
     - ``mv_x``
     - signed, whole samples of the plane (the integer part of the vector, rounded towards minus infinity)
   * - 59:44
     - ``mv_y``
     - signed, whole samples
   * - 61:60
     - ``width``
     - block width code: 0, 1, 2, 3 for 2, 4, 8, 16 samples
   * - 63:62
     - ``height``
     - block height code, as width
   * - 65:64
     - ``taps``
     - filter taps code: 0, 1, 2, 3 for 2, 4, 6, 8 taps
   * - 67:66
     - ``plane``
     - 0 luma, 1 Cb, 2 Cr, 3 none
   * - 71:68
     - ``ref``
     - reference slot
   * - 77:72
     - ``tile``
     - entry of the tile-bounds table
   * - 83:78
     - ``tile_col``
     - tile column; the request goes to lane ``tile_col mod 4``
   * - 95:84
     - ``tag``
     - returned with every row of the request

The vector fields carry whole samples because the engine uses only the
integer part of the vector. A 16-bit field in whole samples covers every
legal HEVC and AV1 vector at 8K, which a field in 1/16 sample does not. The
filter keeps the fraction with the tag.

Footprint
---------

With ``T`` taps and a block of ``w`` by ``h`` samples, the footprint origin
and size are::

    x0 = x + mv_x - T/2 + 1        W = w + T - 1
    y0 = y + mv_y - T/2 + 1        H = h + T - 1

so a footprint is at most 23 by 23 samples and a request returns ``H`` rows,
in order ``r = 0`` to ``H - 1``. The tile bounds come from the table entry
``tile``. Luma uses them as written. Cb and Cr use each bound shifted right
by one bit (4:2:0). Sample ``p`` of row ``r`` is the reference sample at::

    column  cx(p) = clamp(x0 + min(p, W - 1), x_min, x_max)
    row     cy(r) = clamp(y0 + r, y_min, y_max)

where ``clamp(v, lo, hi)`` is ``lo`` for ``v < lo``, ``hi`` for ``v > hi``
and ``v`` otherwise. Samples from ``W`` to 23 therefore repeat the last
sample of the footprint. Software must keep ``x_min <= x_max`` and
``y_min <= y_max``; rows for an entry that breaks this are undefined.

A request with plane 3 is accepted, returns its ``H`` rows with every sample
zero and its tag, reads no memory, and sets ``STATUS.bad_plane``.

Rows
----

Lane L returns the rows of the requests sent to it in the order in which
they were accepted, and the rows of each request in order. ``row_last[L]``
marks the row ``H - 1``. The order between lanes is free. A row is
transferred when ``row_valid[L]`` and ``row_ready[L]`` are both high.
``row_ready`` may be held low for any time; no row is lost or repeated.

The reference sample at ``(x, y)`` of plane ``k`` and reference slot ``n``
is the 16-bit little-endian P010 container at byte address::

    A = 256 * (REF_BASE[n] + OFFSET[k] + (y >> 2) * STRIDE[k] + (x >> 5))
        + 64 * (y & 3) + 2 * (x & 31)

where ``OFFSET[0]`` is 0, ``OFFSET[1]`` is ``CB_OFFSET``, ``OFFSET[2]`` is
``CR_OFFSET``, ``STRIDE[0]`` is ``LUMA_STRIDE`` and ``STRIDE[1]`` and
``STRIDE[2]`` are ``CHROMA_STRIDE``. The sums are taken modulo 2^32 and the
address modulo 2^40. The sample is bits 15:6 of the container; bits 5:0 are
ignored. A picture is thus stored in blocks of 32 by 4 samples, 256 bytes
each, in raster block order, and one block is one aligned 8-beat burst.

Memory reads
------------

Every read is an INCR burst of 32-byte beats. A cache line read has
``axi_arlen`` 7 and a 256-byte aligned address. Edge-store reads have
``axi_arlen`` 1 (a row piece of 32 samples) or 0 (one beat for one column
sample). At most 16 reads are outstanding. Each requester uses its own ID
and has its reads returned in order. ``axi_rready`` is high from the second
cycle after ``rst_n`` rises, so the memory side never has to wait. No read
can be outstanding before then.

Every read holds at least one sample inside the tile of the request that
caused it. A cache line is a whole block, which may also hold samples beside
the tile. An edge row read is one block row of 32 samples. An edge column
read is one beat of one row, and only rows inside the tile are read, so a
column word that crosses the tile's top or bottom bound is read again for
each request that needs it. A beat whose ``axi_rresp`` is not OKAY is used like any other,
and sets ``STATUS.axi_error``. ``axi_rlast`` is not checked; the engine
counts beats.

Registers
---------

The slave is AXI4-Lite with a 12-bit byte address and 32-bit data. Writes
with ``wstrb`` other than 4'b1111 write only the enabled bytes, except the
bounds table, whose entries are written whole whatever ``wstrb`` says. Every
response is OKAY. Addresses not listed read zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 56

   * - address
     - register
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - 0
     - bit 0 ``enable`` (RW); bit 1 ``invalidate`` (write 1 to start, reads 0)
   * - 0x004
     - ``STATUS``
     - 0x4
     - bit 0 ``busy`` (RO): a request or a read is in flight, and for up to 2 ``clk``
       cycles after the last row transfer and read beat; bit 1 ``invalidating`` (RO):
       reads 0, since accesses complete in order; bit 2 ``flushing`` (RO);
       bit 8 ``axi_error`` (W1C); bit 9 ``bad_plane`` (W1C)
   * - 0x008
     - ``PARAM``
     - 
     - RO: bits 4:0 ``LANE_QUEUE_DEPTH``, bits 15:8 lanes (4)
   * - 0x010
     - ``LUMA_STRIDE``
     - 0
     - bits 15:0, blocks of 256 bytes from one block row to the next
   * - 0x014
     - ``CHROMA_STRIDE``
     - 0
     - bits 15:0, as ``LUMA_STRIDE``, for Cb and Cr
   * - 0x018
     - ``CB_OFFSET``
     - 0
     - bits 31:0, in blocks of 256 bytes from ``REF_BASE``
   * - 0x01C
     - ``CR_OFFSET``
     - 0
     - bits 31:0, as ``CB_OFFSET``
   * - 0x040 + 4n
     - ``REF_BASE[n]``
     - 0
     - bits 31:0, byte address bits 39:8 of reference slot n, n = 0 to 15
   * - 0x800 + 8e
     - ``BOUNDS_X[e]``
     - kept
     - bits 13:0 ``x_min``, bits 29:16 ``x_max``, of tile entry e, e = 0 to 63
   * - 0x804 + 8e
     - ``BOUNDS_Y[e]``
     - kept
     - bits 13:0 ``y_min``, bits 29:16 ``y_max``

On an idle engine, ``STATUS`` is 0x4 from a register reset until the flush
ends (see Resets). ``busy`` trails the last transfer because it is made from
registered idle flags of the lanes and edge stores. The bounds table is held
in SRAM and has no reset value. Its read-back returns zero in bits 15:14 and
31:30.

Ordering rules
--------------

These are the outcomes wherever two operations meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - bounds write against a request that uses the entry
     - A request accepted before the write's W transfer uses the old value,
       and one accepted after the B transfer uses the new value. A request
       accepted in between uses one or the other. Each request reads
       ``BOUNDS_X`` and ``BOUNDS_Y`` once, in one cycle.
   * - configuration write against a request that uses it
     - Software must not write ``LUMA_STRIDE``, ``CHROMA_STRIDE``,
       ``CB_OFFSET``, ``CR_OFFSET`` or the ``REF_BASE`` of a slot while a
       request that uses it is in flight.
   * - bounds read-back against requests
     - The read-back returns the value last written. It delays requests by
       at most two cycles and changes no row.
   * - two requests on one cache line
     - Both hit, or the first misses and the second waits for the same fill.
       Rows are returned in acceptance order within a lane, whatever the hits.
   * - fill against a row read of one bank
     - Row reads take the bank first. A fill word waits in the bank's write
       buffer, and rows stall only while a buffer is full. A line is never
       read before all of its words are written, and never refilled while a
       request that needs it is queued.
   * - invalidate against requests and fills
     - Writing ``CTRL.invalidate`` holds ``req_ready`` low, waits until every
       accepted request has returned all its rows and no read is
       outstanding, then empties every cache and edge store and gives the B
       response. ``req_ready`` falls within 4 ``clk`` cycles of the write
       being served, once its AW and W are in and every earlier access has
       completed. Requests accepted until then see the old pictures, and
       requests accepted after the response see the new ones. A second
       invalidate is served after the first one's B, and requests accepted
       between the two see the pictures after the first. The B response
       waits for ``row_ready`` where rows are still to be returned.
   * - edge fill against edge reads
     - An edge store serves a word only once it holds the word for the same
       reference, plane and edge coordinate. Rows from the edge store equal
       those that the cache would give.
   * - AXI4 error response
     - The beat's data is used as returned and ``STATUS.axi_error`` is set.
   * - register write against register write
     - AXI4-Lite accesses complete in the order of their address transfers;
       a write and a read of the same address in one ``lite_clk`` cycle are
       served write first.

Resets
------

Both resets are synchronous. ``rst_n`` must be held low for at least 16
``clk`` cycles and ``lite_rst_n`` for at least 8 ``lite_clk`` cycles. The
lengths are derived in the specification.

A reset takes effect at the first rising edge of its clock at which it is
low. A request taken at that edge of a core reset, or an AXI4-Lite address
or data transfer taken at that edge of a register reset, is dropped with the
work in flight. A response transferred at that edge stands. From the next
cycle of a core reset, ``req_ready``, ``axi_arvalid``, ``axi_rready`` and
every ``row_valid`` are low, until the times given below. From the next
cycle of a register reset, so are ``lite_awready``, ``lite_wready``,
``lite_arready``, ``lite_bvalid`` and ``lite_rvalid``, until ``lite_rst_n``
is high again. An AXI4-Lite access in progress at a register reset gets no
response.

A core reset alone empties the dispatcher, every lane's queue, row pipeline
and cache, the edge stores and the AXI4 read master. Rows are transferred
up to that edge and never after it. The configuration registers, the bounds
table and ``CTRL.enable`` keep their values, and an AXI4-Lite access in
progress completes normally. A core reset keeps ``STATUS.axi_error`` and
``STATUS.bad_plane``. ``req_ready`` stays low for 4 cycles after ``rst_n``
rises, while the reset is released through the lanes, and ``axi_rready`` is
high from the second cycle after ``rst_n`` rises. The memory side drops the
reads that were outstanding.

A register reset alone clears the AXI4-Lite slave, the configuration
registers and ``CTRL.enable``, so a write to them that is in progress has
no lasting effect. A bounds write in progress may or may not take effect.
The table writes the entry whole if its SRAM write falls on or before the
first ``clk`` edge after the reset takes effect, and keeps the old value
otherwise. Software must write that entry again.

``req_ready`` falls within 4 ``clk`` cycles of the first ``clk`` edge at
which ``lite_rst_n`` is low, and requests accepted until then are treated
like those accepted before the reset. Such requests still return all their
rows with their tags, but their sample values are left open, because their
remaining reads use the cleared registers. The engine then flushes: once
those requests are done and no read is outstanding, every cache and edge
store is emptied, and ``STATUS.flushing`` falls. ``req_ready`` stays low
while ``CTRL.enable`` is clear, while a flush or an invalidate is in
progress, and while any lane is in reset. Requests accepted after software
sets ``enable`` again see only data read with the new configuration.

Both resets together leave the engine empty and disabled.

Timing at the ports
-------------------

When a request goes to an idle lane and every line that it needs is held in
the cache, its first row is at the ``row_`` ports in cycle 10 when its
clamped columns lie in one line column (32 samples), in cycle 11 when they
span two, and in cycle 12 at the latest. A request whose footprint lies
wholly outside its tile is served from the edge store. Its first row is at
the ports in cycle 12 + n, where n is the number of 8-sample edge words that
it needs, when its words are held in the store. The words are counted on
8-sample boundaries along the edge, so n is 1 to 4, and 1 for a corner
footprint. Each lane returns one row per cycle while its lines are held and
``row_ready`` is high.
