Lane partition
==============

``rfe_lane`` is hardened once and placed four times. It knows no addresses:
it turns dispatched requests into footprint rows, asks the top for cache
lines and edge words, and takes fill beats. All of its ports are registered
on the lane's side unless the table says otherwise, so that the top can
place a transport stage on any bus without changing the protocol.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the lane's copy of the core reset, from the top's reset pipeline
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan shift enable and the lane's four chains
   * - ``disp_valid``
     - in
     - 1
     - a request and its bounds are on ``disp_data``
   * - ``disp_data``
     - in
     - 152
     - bits 95:0 the request as at ``req_data``, with ``tile`` and bits 5:2 of ``tile_col`` zero; 109:96 ``x_min``, 123:110 ``x_max``, 137:124 ``y_min``, 151:138 ``y_max`` (luma, as in the table)
   * - ``disp_credit``
     - out
     - 1
     - one pulse for each queue entry freed
   * - ``ctl_clear``
     - in
     - 1
     - one-cycle pulse: empty the cache (every line invalid); only given while the lane is idle
   * - ``ctl_idle``
     - out
     - 1
     - no request queued or in the row pipeline and no miss or edge request outstanding
   * - ``ctl_bad_plane``
     - out
     - 1
     - one-cycle pulse when a plane-3 request is taken
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1, 1
     - line request handshake
   * - ``miss_ref``, ``miss_plane``
     - out
     - 4, 2
     - reference slot and plane of the line
   * - ``miss_col``, ``miss_row``
     - out
     - 9, 12
     - line column (sample column / 32) and line row (sample row / 4)
   * - ``miss_slot``
     - out
     - 6
     - the cache slot that the line will fill
   * - ``fill_valid``
     - in
     - 1
     - a fill beat; never held off by the lane
   * - ``fill_slot``, ``fill_beat``
     - in
     - 6, 3
     - the slot of the line and the beat number; beat b holds row b/2, samples 16(b mod 2) to 16(b mod 2)+15
   * - ``fill_data``
     - in
     - 256
     - 16 samples placed as on ``axi_rdata``, sample i in bits 16i+15 to 16i+6, with bits 16i+5 to 16i zero
   * - ``edge_req_valid``, ``edge_req_ready``
     - out, in
     - 1, 1
     - edge word request handshake
   * - ``edge_req_ref``, ``edge_req_plane``
     - out
     - 4, 2
     - reference and plane
   * - ``edge_req_side``
     - out
     - 2
     - 0 top row (``y_min``), 1 bottom row (``y_max``), 2 left column (``x_min``), 3 right column (``x_max``)
   * - ``edge_req_fixed``
     - out
     - 14
     - the edge's row (sides 0, 1) or column (sides 2, 3), in samples of the plane
   * - ``edge_req_start``
     - out
     - 14
     - first sample along the edge, a multiple of 8
   * - ``edge_req_words``
     - out
     - 3
     - words wanted, 1 to 4, each 8 samples along the edge
   * - ``edge_req_low``, ``edge_req_high``
     - out
     - 14, 14
     - for sides 2 and 3, the tile's ``y_min`` and ``y_max`` in samples of the plane; the store reads no row outside them, and keeps a word that crosses them only for the request that asked for it
   * - ``edge_data_valid``, ``edge_data``
     - in
     - 1, 80
     - one word of 8 samples, sample i in bits 10i+9 to 10i, returned in request order; never held off by the lane
   * - ``row_valid``, ``row_ready``
     - out, in
     - 1, 1
     - row handshake
   * - ``row_data``, ``row_tag``, ``row_last``
     - out
     - 240, 12, 1
     - as at the top's ``row_`` ports for this lane

The top keeps ``LANE_QUEUE_DEPTH`` credits for each lane. It spends one for
each request that it dispatches and gets one back for each ``disp_credit``
pulse, so a dispatched request always finds a free queue entry and
``disp_data`` needs no ready.

Edge words follow their requests in order, with no limit on the delay. The
lane has two 32-sample hold registers, which take its edge requests in
turn, and at most one edge request outstanding. It sends the next edge
request once the words of the previous one are all in and a register is
free, so the store serves one request while the rows of the one before
stream.

Cache
-----

A line is 32 by 4 samples, one memory block. The lane holds 64 lines in
four banks of 256 words. Word column ``c`` of a line lies in bank
``c mod 4`` at address ``4 * slot + (row mod 4)``, eight samples of 10 bits
in bits 79:0. Any 24-sample window of a row is thus one word from each
bank, and the sample at column ``cx`` is input ``cx mod 32`` of the merge,
whatever the line. A row needs at most two lines, the left line
(``cx(0) / 32``) and the right one (``cx(W-1) / 32``), and a footprint at
most 14.
