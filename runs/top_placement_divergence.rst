Top global placement diverging
==============================

Run top-7 placed the top from the working tree of commit 31716e2, whose
top holds 6,471 flops of its own. Global placement in timing and
routability mode stopped after 4,660 iterations::

    [INFO GPL-1012] Total routability artificial inflation: 1124.68 (+19.60%)
    [INFO GPL-1013] Total timing-driven delta area: 1367.71 (+23.84%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The top's cells stand in the 50 um west column and the channels between
the lanes, so the two inflations add up in a small free area. Two
variants were placed from the same floorplan, with four threads each:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - global placement
     - result
     - WNS after it (ps)
   * - timing and routability, density 0.60
     - diverged
     - 
   * - timing and routability, density 0.50
     - converged, routability estimate 1.29
     - -1,323.2
   * - timing alone, density 0.60
     - converged
     - -81.3

The top is now placed for timing alone, and the lane keeps the
routability mode, in which it always converged. The price is a top whose
congestion was not weighed by the placer; its routability estimate was
1.22 in the runs that converged with it. Global routing will tell.
