First tree of the top
=====================

Run top-8 placed the top again against the views of the routed lane
(lane-7d) and built its tree with ``flow/cts.tcl``. The lanes stay on the
tree as macros and are reached early by the insertion delay of their
views (225 ps early and 316 to 339 ps late at the slow corner). The
tree builder therefore delayed the top's own registers to about 630 ps at
the slow corner, and ``lite_clk``, which its own tree reached at 98 ps, was
then delayed by 18 buffers beside its port to 605 ps, against 603 ps at the
849 ``clk`` registers that exchange data with it.

Two faults of the placed database showed at this stage:

- One ``TIELOx1`` cell drove every constant input of the top, 631 pins
  across the die, with 9.7 ns of slew at ``lite_bresp``, ``lite_rresp`` and
  the lanes' constant ``disp_data`` inputs, and repair left it alone. The
  tree stage now gives each constant input a tie cell of its own
  (``repair_tie_fanout``). On the placed top the worst slew before any
  repair then fell to 216 ps, at a scan input.
- Pin access stopped global routing::

      [ERROR DRT-0073] No access point for u_lane0/clk (rfe_lane).

  The lane's ``clk`` pin is drawn 24 nm long across the lane's edge, half
  outside it, and its abstract keeps that shape. The lane's tree stage now
  redraws such a pin as the pin placer draws the others, and the top will
  take the new abstract.

After repair at the tree stage, top-8 stood at -59.5 ps of setup at the
slow corner (``u_lane0/rst_n`` from ``g_lane[1].u_reset_lane``, through five
repeaters), -87.1 ps of hold at the slow corner and
-97.9 ps at the fast one (``u_dispatch.request`` into the edge store of lane
0), with 1,046 slew violations, most of them on the shared tie net. The run
was not routed.
