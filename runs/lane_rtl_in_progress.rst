Lane on RTL in progress
=======================

Run lane-2 rebuilt the lane from the working tree while seven lane files
(``rfe_footprint``, ``rfe_lane``, ``rfe_lane_pkg``, ``rfe_merge``,
``rfe_req_queue``, ``rfe_row_stream`` and ``rfe_tag_lookup``) held
uncommitted changes over commit 94f07b9. The netlist was smaller (28,304
cells against 34,398, 5,558 flops) but placement closed far off::

    rfe: worst setup slack after global placement -446.1 ps
    rfe: placed setup WNS -358.6 ps, TNS -33251.4 ps, hold WNS 16.0 ps, cell area 4889 um2

All 20 worst paths start at the plane bits of the request register
(``request[67]``) and end at ``u_lookup.current``, through the footprint,
the queue bypass and about 45 gates of the lookup's token logic. The run
decided nothing in the flow. It shows that the lookup's new ``current``
register must not take the footprint of a request in the cycle after
``disp_data`` is captured.
