Lane setup repair after placement
=================================

Run lane-1 placed the lane (RTL of commit 94f07b9, queue depth 8) with one
``repair_timing`` round before legalization, with no margin and without the
last-gasp pass. It closed at -61.0 ps, 16 ps short of the target of -45 ps::

    rfe: placed setup WNS -61.0 ps, TNS -1794.2 ps, hold WNS 15.9 ps, cell area 5267 um2

Every failing path starts at the lane's request register (``request``, the
capture of ``disp_data``) and runs through the combinational footprint
(``u_footprint``), the queue bypass and the next-position logic of the tag
lookup to ``u_lookup.look_position``, ``u_lookup.look_index`` and
``u_lookup.read_token``. A second group ends at ``u_hold.remaining`` and
``u_stream.edge_req_fixed`` and ``u_stream.edge_req_words``. The worst path
has 27 gates, nearly all SLVT already, so the placer and the sizer have
little left to give.

The repair was split in two: one round with a 20 ps margin before
legalization and one with a 10 ps margin after it, followed by a second
legalization. Run lane-3 repeated lane-1 with that change:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - run
     - WNS (ps)
     - TNS (ps)
     - endpoints short
     - area (um2)
   * - lane-1, one round
     - -61.0
     - -1,794
     - not counted
     - 5,267
   * - lane-3, two rounds
     - -44.8
     - -1,865
     - 107 under 10 ps
     - 5,273

The worst slack now meets the target with 0.2 ps to spare, while the total
is no better. The paths that remain are the same ones, so the margin must
come from the RTL. Registering the footprint's descriptor ahead of the
queue and its bypass takes them apart. Hold was not repaired and is judged
at the slow corner only, with ideal clocks.
