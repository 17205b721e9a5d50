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
     - timing views, each written in a session with its corner alone, from
       its revision's own functional constraints without a driving cell on
       the clock ports and without the scan inputs' checks; the lane's are
       the views that the top was built and timed with, and
       ``check-lane-abstract`` compares both lane revisions' views with
       the lane's own timing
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
half of the cache, which costs about half of the row rate at depth 6 and
about two thirds at depth 16 (:doc:`throughput`).

A register reset alone clears the configuration and ``CTRL.enable``.
Requests that were accepted before it still return all their rows with
their tags, but with undefined samples. Wait for ``STATUS.flushing`` to
fall, rewrite the configuration and any bounds entry whose write had no
response, and set ``CTRL.enable`` again.

Memory
------

Reference pictures are stored in P010 containers, in blocks of 32 by 4
samples of 256 bytes, in raster block order for each plane. Every read is a
burst of 32-byte beats: 8 beats for a cache line, 2 or 1 for the edge
stores. At most 16 reads are outstanding, and reads of one ID must be
returned in order. ``axi_rready`` is high from the second cycle after
``rst_n`` rises, so the memory side never waits on the engine.

Row port
--------

Each lane's rows come in the order in which the lane's requests were
accepted. A request goes to lane ``tile_col mod 4``, so the filter must keep
one stream of tags for each lane. ``row_ready`` may be held low for any
time.

Lane pins
---------

The tables below give the signal pins of the routed lane
(``build/rfe_lane/final/6_final.odb``) edge by edge. Pins on the west and
east edges are listed from south to north, and pins on the north edge from
west to east. A position is the centre of the pin along its edge, in um
from the lane's south-west corner.

A row that names a bit range, such as ``edge_data[58:50]``, stands for bits
of one bus that follow each other along the edge in bit order, up or down,
on one layer and at one pitch, with no other pin between them. Every other
pin has a row of its own. Many buses on the west edge are placed in the
text order of their bit names (``edge_data[50]`` is followed by
``edge_data[4]``), and the fill pins are spread along the north edge in no
bit order, so those buses take many short rows.

.. Lane pin table, written by checks/lane_pins.py from the routed lane. Regenerate it with make lane-pin-table.

The routed lane is 184.680 by 110.160 um and has 874 signal pins. ``VDD``
and ``VSS`` are left out of the tables, because each is 21 straps on M6
rather than an edge pin.

.. csv-table:: West edge
   :header: pins, layer, position (um), pitch (um)
   :widths: 40, 12, 32, 16

   ``edge_data[58:50]``, M4, 31.404 to 32.940, 0.192
   ``edge_data[4]``, M4, 33.132,
   ``edge_data[49:40]``, M4, 33.324 to 35.052, 0.192
   ``edge_data[3]``, M4, 35.244,
   ``edge_data[39:30]``, M4, 35.436 to 37.164, 0.192
   ``edge_data[2]``, M4, 37.356,
   ``edge_data[29:20]``, M4, 37.548 to 39.276, 0.192
   ``edge_data[1]``, M4, 39.468,
   ``edge_data[19:10]``, M4, 39.660 to 41.388, 0.192
   ``edge_data[0]``, M4, 41.580,
   ``disp_valid``, M4, 41.772,
   ``disp_data[9]``, M4, 41.964,
   ``disp_data[99:90]``, M4, 42.156 to 43.884, 0.192
   ``disp_data[8]``, M4, 44.076,
   ``disp_data[89:84]``, M4, 44.268 to 45.228, 0.192
   ``disp_data[7]``, M4, 45.420,
   ``disp_data[71:70]``, M4, 45.612 to 45.804, 0.192
   ``disp_data[6]``, M4, 45.996,
   ``disp_data[69:60]``, M4, 46.188 to 47.916, 0.192
   ``disp_data[5]``, M4, 48.108,
   ``disp_data[59:50]``, M4, 48.300 to 50.028, 0.192
   ``disp_data[4]``, M4, 50.220,
   ``disp_data[49:40]``, M4, 50.412 to 52.140, 0.192
   ``disp_data[3]``, M4, 52.332,
   ``disp_data[39:30]``, M4, 52.524 to 54.252, 0.192
   ``disp_data[2]``, M4, 54.444,
   ``disp_data[29:28]``, M4, 54.636 to 54.828, 0.192
   ``clk``, M4, 55.068,
   ``disp_data[27:20]``, M4, 55.212 to 56.556, 0.192
   ``disp_data[1]``, M4, 56.748,
   ``disp_data[19:15]``, M4, 56.940 to 57.708, 0.192
   ``disp_data[151:150]``, M4, 57.900 to 58.092, 0.192
   ``disp_data[14]``, M4, 58.284,
   ``disp_data[149:140]``, M4, 58.476 to 60.204, 0.192
   ``disp_data[13]``, M4, 60.396,
   ``disp_data[139:130]``, M4, 60.588 to 62.316, 0.192
   ``disp_data[12]``, M4, 62.508,
   ``disp_data[129:120]``, M4, 62.700 to 64.428, 0.192
   ``disp_data[11]``, M4, 64.620,
   ``disp_data[119:110]``, M4, 64.812 to 66.540, 0.192
   ``disp_data[10]``, M4, 66.732,
   ``disp_data[109:100]``, M4, 66.924 to 68.652, 0.192
   ``disp_data[0]``, M4, 68.844,
   ``disp_credit``, M4, 69.036,
   ``ctl_idle``, M4, 69.228,
   ``ctl_clear``, M4, 69.420,
   ``ctl_bad_plane``, M4, 69.612,
   ``edge_data[5]``, M4, 69.804,
   ``edge_data[60:69]``, M4, 69.996 to 71.724, 0.192
   ``edge_data[6]``, M4, 71.916,
   ``edge_data[70:79]``, M4, 72.108 to 73.836, 0.192
   ``edge_data[7:9]``, M4, 74.028 to 74.412, 0.192
   ``edge_data_valid``, M4, 74.604,
   ``edge_req_fixed[0]``, M4, 74.796,
   ``edge_req_fixed[10:13]``, M4, 74.988 to 75.564, 0.192
   ``edge_req_fixed[1:9]``, M4, 75.756 to 77.292, 0.192
   ``edge_req_high[0]``, M4, 77.484,
   ``edge_req_high[10:13]``, M4, 77.676 to 78.252, 0.192
   ``edge_req_high[1:9]``, M4, 78.444 to 79.980, 0.192
   ``edge_req_low[0]``, M4, 80.172,
   ``edge_req_low[10:13]``, M4, 80.364 to 80.940, 0.192
   ``edge_req_low[1:9]``, M4, 81.132 to 82.668, 0.192
   ``edge_req_plane[0:1]``, M4, 82.860 to 83.052, 0.192
   ``edge_req_ready``, M4, 83.244,
   ``edge_req_ref[0:3]``, M4, 83.436 to 84.012, 0.192
   ``edge_req_side[0:1]``, M4, 84.204 to 84.396, 0.192
   ``edge_req_start[0]``, M4, 84.588,
   ``edge_req_start[10:13]``, M4, 84.780 to 85.356, 0.192
   ``edge_req_start[1:9]``, M4, 85.548 to 87.084, 0.192
   ``edge_req_valid``, M4, 87.276,
   ``edge_req_words[0:2]``, M4, 87.468 to 87.852, 0.192
   ``miss_col[0:8]``, M4, 88.044 to 89.580, 0.192
   ``miss_plane[0:1]``, M4, 89.772 to 89.964, 0.192
   ``miss_ready``, M4, 90.156,
   ``miss_ref[0:3]``, M4, 90.348 to 90.924, 0.192
   ``miss_row[0]``, M4, 91.116,
   ``miss_row[10:11]``, M4, 91.308 to 91.500, 0.192
   ``miss_row[1:9]``, M4, 91.692 to 93.228, 0.192
   ``miss_slot[0:5]``, M4, 93.420 to 94.380, 0.192
   ``miss_valid``, M4, 94.572,
   ``rst_n``, M4, 94.764,
   ``scan_en``, M4, 94.956,
   ``scan_out[0:3]``, M4, 95.148 to 95.724, 0.192
   ``edge_data[59]``, M4, 95.916,
   ``scan_in[3:0]``, M4, 105.132 to 105.708, 0.192
   ``disp_data[83:72]``, M4, 105.900 to 108.012, 0.192

.. csv-table:: North edge
   :header: pins, layer, position (um), pitch (um)
   :widths: 40, 12, 32, 16

   ``fill_beat[0]``, M5, 73.260,
   ``fill_data[22]``, M5, 73.452,
   ``fill_data[10]``, M5, 73.644,
   ``fill_data[59]``, M5, 73.836,
   ``fill_data[191]``, M5, 74.028,
   ``fill_data[139]``, M5, 74.220,
   ``fill_data[91]``, M5, 74.412,
   ``fill_data[55]``, M5, 74.604,
   ``fill_data[39]``, M5, 74.796,
   ``fill_data[216]``, M5, 74.988,
   ``fill_data[206]``, M5, 75.180,
   ``fill_data[189]``, M5, 75.372,
   ``fill_data[172]``, M5, 75.564,
   ``fill_data[156]``, M5, 75.756,
   ``fill_data[141]``, M5, 75.948,
   ``fill_data[126]``, M5, 76.140,
   ``fill_data[111]``, M5, 76.332,
   ``fill_valid``, M5, 76.524,
   ``fill_data[8]``, M5, 76.716,
   ``fill_data[78]``, M5, 76.908,
   ``fill_data[63]``, M5, 77.100,
   ``fill_data[40]``, M5, 77.292,
   ``fill_data[252]``, M5, 77.484,
   ``fill_data[246]``, M5, 77.676,
   ``fill_data[236]``, M5, 77.868,
   ``fill_data[222]``, M5, 78.060,
   ``fill_data[214]``, M5, 78.252,
   ``fill_data[202]``, M5, 78.444,
   ``fill_data[187]``, M5, 78.636,
   ``fill_data[170]``, M5, 78.828,
   ``fill_data[151]``, M5, 79.020,
   ``fill_data[135]``, M5, 79.212,
   ``fill_data[11]``, M5, 79.404,
   ``fill_data[104]``, M5, 79.596,
   ``fill_slot[1]``, M5, 79.788,
   ``fill_data[88]``, M5, 79.980,
   ``fill_data[71]``, M5, 80.172,
   ``fill_data[56]``, M5, 80.364,
   ``fill_data[41]``, M5, 80.556,
   ``fill_data[25]``, M5, 80.748,
   ``fill_data[247]``, M5, 80.940,
   ``fill_data[231]``, M5, 81.132,
   ``fill_data[154]``, M5, 81.324,
   ``fill_data[198]``, M5, 81.516,
   ``fill_data[159]``, M5, 81.708,
   ``fill_data[182]``, M5, 81.900,
   ``fill_data[171]``, M5, 82.092,
   ``fill_data[166]``, M5, 82.284,
   ``fill_data[103]``, M5, 82.476,
   ``fill_data[122]``, M5, 82.668,
   ``fill_data[9]``, M5, 82.860,
   ``fill_data[137]``, M5, 83.052,
   ``fill_data[127]``, M5, 83.244,
   ``fill_data[118]``, M5, 83.436,
   ``fill_data[6]``, M5, 83.628,
   ``fill_data[108]``, M5, 83.820,
   ``fill_slot[0]``, M5, 84.012,
   ``fill_data[43]``, M5, 84.204,
   ``fill_slot[2]``, M5, 84.396,
   ``fill_data[95]``, M5, 84.588,
   ``fill_data[233]``, M5, 84.780,
   ``fill_data[44]``, M5, 84.972,
   ``fill_data[79]``, M5, 85.164,
   ``fill_data[75]``, M5, 85.356,
   ``fill_data[254]``, M5, 85.548,
   ``fill_data[62]``, M5, 85.740,
   ``fill_data[58]``, M5, 85.932,
   ``fill_data[54]``, M5, 86.124,
   ``fill_data[30]``, M5, 86.316,
   ``fill_data[186]``, M5, 86.508,
   ``fill_data[28]``, M5, 86.700,
   ``fill_data[26]``, M5, 86.892,
   ``fill_data[253]``, M5, 87.084,
   ``fill_data[24]``, M5, 87.276,
   ``fill_data[14]``, M5, 87.468,
   ``fill_data[237]``, M5, 87.660,
   ``fill_data[199]``, M5, 87.852,
   ``fill_beat[1]``, M5, 88.044,
   ``fill_data[220]``, M5, 88.236,
   ``fill_data[239]``, M5, 88.428,
   ``fill_data[7]``, M5, 88.620,
   ``fill_beat[2]``, M5, 88.812,
   ``fill_data[124]``, M5, 89.004,
   ``fill_data[188]``, M5, 89.196,
   ``fill_data[184]``, M5, 89.388,
   ``fill_data[174]``, M5, 89.580,
   ``fill_data[77]``, M5, 89.772,
   ``fill_slot[5]``, M5, 89.964,
   ``fill_data[157]``, M5, 90.156,
   ``fill_data[153]``, M5, 90.348,
   ``fill_data[221]``, M5, 90.540,
   ``fill_data[140]``, M5, 90.732,
   ``fill_data[76]``, M5, 90.924,
   ``fill_data[12]``, M5, 91.116,
   ``fill_data[105]``, M5, 91.308,
   ``fill_data[120]``, M5, 91.500,
   ``fill_data[42]``, M5, 91.692,
   ``fill_data[93]``, M5, 91.884,
   ``fill_data[203]``, M5, 92.076,
   ``fill_data[46]``, M5, 92.268,
   ``fill_data[72]``, M5, 92.460,
   ``fill_data[102]``, M5, 92.652,
   ``fill_data[86]``, M5, 92.844,
   ``fill_data[200]``, M5, 93.036,
   ``fill_data[106:107]``, M5, 93.228 to 93.420, 0.192
   ``fill_data[109]``, M5, 93.612,
   ``fill_data[134]``, M5, 93.804,
   ``fill_data[110]``, M5, 93.996,
   ``fill_data[57]``, M5, 94.188,
   ``fill_data[119]``, M5, 94.380,
   ``fill_data[205]``, M5, 94.572,
   ``fill_data[121]``, M5, 94.764,
   ``fill_data[250]``, M5, 94.956,
   ``fill_data[123]``, M5, 95.148,
   ``fill_data[125]``, M5, 95.340,
   ``fill_data[45]``, M5, 95.532,
   ``fill_data[248]``, M5, 95.724,
   ``fill_data[74]``, M5, 95.916,
   ``fill_data[201]``, M5, 96.108,
   ``fill_data[136]``, M5, 96.300,
   ``fill_data[138]``, M5, 96.492,
   ``fill_data[207]``, M5, 96.684,
   ``fill_data[13]``, M5, 96.876,
   ``fill_data[87]``, M5, 97.068,
   ``fill_data[142:143]``, M5, 97.260 to 97.452, 0.192
   ``fill_data[150]``, M5, 97.644,
   ``fill_data[183]``, M5, 97.836,
   ``fill_data[152]``, M5, 98.028,
   ``fill_slot[3]``, M5, 98.220,
   ``fill_data[155]``, M5, 98.412,
   ``fill_data[234]``, M5, 98.604,
   ``fill_data[158]``, M5, 98.796,
   ``fill_data[223]``, M5, 98.988,
   ``fill_data[15]``, M5, 99.180,
   ``fill_data[167:169]``, M5, 99.372 to 99.756, 0.192
   ``fill_data[230]``, M5, 99.948,
   ``fill_data[60]``, M5, 100.140,
   ``fill_data[173]``, M5, 100.332,
   ``fill_data[175]``, M5, 100.524,
   ``fill_data[215]``, M5, 100.716,
   ``fill_data[70]``, M5, 100.908,
   ``fill_data[185]``, M5, 101.100,
   ``fill_data[249]``, M5, 101.292,
   ``fill_data[219]``, M5, 101.484,
   ``fill_data[29]``, M5, 101.676,
   ``fill_data[190]``, M5, 101.868,
   ``fill_data[218]``, M5, 102.060,
   ``fill_data[92]``, M5, 102.252,
   ``fill_data[232]``, M5, 102.444,
   ``fill_data[61]``, M5, 102.636,
   ``fill_data[204]``, M5, 102.828,
   ``fill_slot[4]``, M5, 103.020,
   ``fill_data[90]``, M5, 103.212,
   ``fill_data[47]``, M5, 103.404,
   ``fill_data[38]``, M5, 103.596,
   ``fill_data[251]``, M5, 103.788,
   ``fill_data[217]``, M5, 103.980,
   ``fill_data[31]``, M5, 104.172,
   ``fill_data[238]``, M5, 104.364,
   ``fill_data[73]``, M5, 104.556,
   ``fill_data[235]``, M5, 104.748,
   ``fill_data[94]``, M5, 104.940,
   ``fill_data[23]``, M5, 105.132,
   ``fill_data[89]``, M5, 105.324,
   ``fill_data[255]``, M5, 105.516,
   ``fill_data[27]``, M5, 105.708,
   ``fill_data[99:96]``, M5, 164.268 to 164.844, 0.192
   ``fill_data[85:80]``, M5, 165.036 to 165.996, 0.192
   ``fill_data[69:64]``, M5, 166.188 to 167.148, 0.192
   ``fill_data[5]``, M5, 167.340,
   ``fill_data[53:50]``, M5, 167.532 to 168.108, 0.192
   ``fill_data[4]``, M5, 168.300,
   ``fill_data[49:48]``, M5, 168.492 to 168.684, 0.192
   ``fill_data[3]``, M5, 168.876,
   ``fill_data[37:32]``, M5, 169.068 to 170.028, 0.192
   ``fill_data[2]``, M5, 170.220,
   ``fill_data[245:240]``, M5, 170.412 to 171.372, 0.192
   ``fill_data[229:224]``, M5, 171.564 to 172.524, 0.192
   ``fill_data[21]``, M5, 172.716,
   ``fill_data[213:210]``, M5, 172.908 to 173.484, 0.192
   ``fill_data[20]``, M5, 173.676,
   ``fill_data[209:208]``, M5, 173.868 to 174.060, 0.192
   ``fill_data[1]``, M5, 174.252,
   ``fill_data[19]``, M5, 174.444,
   ``fill_data[197:192]``, M5, 174.636 to 175.596, 0.192
   ``fill_data[18]``, M5, 175.788,
   ``fill_data[181:180]``, M5, 175.980 to 176.172, 0.192
   ``fill_data[17]``, M5, 176.364,
   ``fill_data[179:176]``, M5, 176.556 to 177.132, 0.192
   ``fill_data[16]``, M5, 177.324,
   ``fill_data[165:160]``, M5, 177.516 to 178.476, 0.192
   ``fill_data[149:144]``, M5, 178.668 to 179.628, 0.192
   ``fill_data[133:128]``, M5, 179.820 to 180.780, 0.192
   ``fill_data[117:112]``, M5, 180.972 to 181.932, 0.192
   ``fill_data[101:100]``, M5, 182.124 to 182.316, 0.192
   ``fill_data[0]``, M5, 182.508,

.. csv-table:: East edge
   :header: pins, layer, position (um), pitch (um)
   :widths: 40, 12, 32, 16

   ``row_data[0:239]``, M4, 30.636 to 76.524, 0.192
   ``row_tag[0:11]``, M4, 76.716 to 78.828, 0.192
   ``row_last``, M4, 79.020,
   ``row_ready``, M4, 79.212,
   ``row_valid``, M4, 79.404,

.. End of the lane pin table.

Lane timing views
-----------------

The top is timed with the lane's timing views,
``build/rfe_lane/views/rfe_lane_slow.lib``, ``rfe_lane_typical.lib`` and
``rfe_lane_fast.lib``. Each view is written by ``write_timing_model`` in an
OpenROAD session that reads the libraries of its corner alone, the routed
lane, its extraction and ``build/rfe_lane/views/views.sdc``, which is the
lane's functional constraints without a driving cell on ``clk``.

``make check-lane-abstract`` times the lane again at each corner, in a
session of its own, with the same libraries and constraints and with
sign-off's parasitics (``SS.spef`` with the slow libraries, ``TT.spef`` with
the typical ones and ``FF.spef`` with the fast ones). It then compares every
setup, hold and clock-to-output arc of the views with that timing. The check
fails when an arc differs by more than 1 ps, when a view has an arc that the
lane does not time, or when the lane times an arc that the view lacks.

The lane is timed the way ``write_timing_model`` defines its arcs:

* The clock is propagated from the lane's ``clk`` pin, where its edge is
  ideal.
* The port delays, the derates and the clock uncertainty are set aside. The
  data inputs keep the constraints' driving cell (``BUFx2_ASAP7_75t_R``).
* The setup value of an input, for each of its transitions, is its latest
  arrival at any check that it reaches, less the clock latency at that check,
  plus the setup time. The hold value is the clock latency less the earliest
  arrival, plus the hold time.
* The clock-to-output delay of an output, for each of its transitions, is
  its latest arrival from a rising edge of ``clk`` with no external load. The
  view gives it as a table over the total capacitance of the output net, and
  the table passes through the lane's own value at the net's own
  capacitance, which the view also gives as the pin capacitance. The check
  reads the table at that point.

The views leave out the checks of ``scan_in``, which matter in scan shift
only, so the check leaves them out too. The clock insertion arcs of ``clk``
are not compared.

A difference in the tables is the view's value less the lane's own. The
tolerance of 1 ps is set by what the comparison resolves. A view that
``write_timing_model`` writes right after the parasitics are read matches
the lane's own timing within 0.001 ps on every arc at the three corners,
which is the rounding of the values in the view. The tolerance is well above
that, and well below the 10 ps hold margin that the top's repairs keep.

.. Lane timing view check, written by checks/lane_abstract.py. Regenerate it with make lane-abstract-table.

Every arc is within the tolerance of 1 ps at every corner.

.. list-table:: Slow corner, SS.spef
   :header-rows: 1
   :widths: 22 14 14 22 28

   * - arc
     - compared
     - over 1 ps
     - largest difference (ps)
     - at
   * - setup
     - 794
     - 0
     - 0.000
     - ``disp_data[15]``, rise
   * - hold
     - 794
     - 0
     - 0.000
     - ``disp_data[128]``, rise
   * - clock to output
     - 720
     - 0
     - 0.000
     - ``edge_req_side[0]``, fall

.. list-table:: Typical corner, TT.spef
   :header-rows: 1
   :widths: 22 14 14 22 28

   * - arc
     - compared
     - over 1 ps
     - largest difference (ps)
     - at
   * - setup
     - 794
     - 0
     - 0.000
     - ``disp_data[41]``, rise
   * - hold
     - 794
     - 0
     - 0.000
     - ``disp_data[114]``, fall
   * - clock to output
     - 720
     - 0
     - 0.000
     - ``row_data[115]``, fall

.. list-table:: Fast corner, FF.spef
   :header-rows: 1
   :widths: 22 14 14 22 28

   * - arc
     - compared
     - over 1 ps
     - largest difference (ps)
     - at
   * - setup
     - 794
     - 0
     - 0.000
     - ``disp_data[16]``, rise
   * - hold
     - 794
     - 0
     - 0.000
     - ``disp_data[101]``, fall
   * - clock to output
     - 720
     - 0
     - 0.000
     - ``row_data[156]``, rise

.. End of the lane timing view check.

Lane-11's first views failed this check on every clock-to-output arc, which
they gave 9.7 to 14.5 ps later than the lane's own timing at the slow
corner, 6.9 to 9.1 ps at the typical corner and 5.2 to 6.4 ps at the fast
corner, with setup and hold matching. The session that wrote a view timed
the lane first, for the mean register clock arrival, and
``write_timing_model`` then kept the output delays of that timing, which
carry the constraints' 4 fF load, while it anchored its tables at the nets'
own capacitance. The top therefore counted the 4 fF twice at every lane
output, pessimistic for setup and optimistic for hold. The views are now
written before the lane is timed in that session, and the tables above come
from views written so.
