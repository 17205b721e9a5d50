Sixteenth routed top (top-28) and lane-13: the tree's splits, two read-back registers
=======================================================================================

Lane-13 is the lane that ``make`` rebuilt from its tree stage at commit
80f60d4, on lane-11's placement. Top-28 is the top that ``make`` rebuilt
from synthesis on it, at commit 1429250. The figures of this record are at
the slow corner unless a corner is named.

Lane-13: the tree's latency
---------------------------

The lane trial of top-27's flow (lane-12, ``top_eleventh_route.rst``) had
all its tree-buffer inputs within 75 ps, but its mean register latency at
SS rose from lane-11's 297.4 to 378.5 ps once routed. The rise was already
there at the tree stage. Timed on the placement estimate of each tree
stage's database, with every register clock pin read out:

.. list-table:: Register clock arrival at SS, tree stage, placement estimate
   :header-rows: 1

   * - run
     - mean
     - earliest
     - latest
     - hold before repair
   * - lane-11
     - 242.5 ps
     - 212.7 ps
     - 283.7 ps
     - -56.2 ps
   * - lane-12 (trial)
     - 311.8 ps
     - 219.3 ps
     - 346.0 ps
     - -136.9 ps
   * - lane-13
     - 259.8 ps
     - 219.3 ps
     - 289.6 ps
     - -46.6 ps

Tracing the clock path of the latest register of the trial,
``u_queue.entries[515]``, from its pin back to the port showed the cause.
The tree stage had moved ``clkbuf_0_clk`` 20 um east, toward the middle of
its loads, so the port buffer's wire to it grew to 107 um, and the tree's
sizing loop then split that wire five times. Each split gave its far half
of the loads to a BUFx12f at their middle, but with a single far load the
middle is the load itself: the five buffers stood stacked beside
``clkbuf_0_clk`` at (107.5, 50.0) um, the driver's wire stayed as long as
before, and that branch alone gained 82 ps of insertion::

    clkbuf_0_clk/A            arr 120.7  at 107.4  49.7
    clkbuf_split_115392/A     arr 104.4  at 107.5  49.1
    clkbuf_split_215393/A     arr  88.0  at 107.5  49.4
    clkbuf_split_315394/A     arr  71.7  at 107.5  50.0
    clkbuf_split_415395/A     arr  55.3  at 107.6  50.2
    clkbuf_split_515396/A     arr  37.6  at 107.6  50.5
    clkbuf_port_clk15390/A    arr   8.7  at   0.6  55.1

A split with a single far load now puts its buffer half way along the wire
(commit 80f60d4). Lane-13's tree stage split three nets where the trial
split six, and its hold before repair came back to -46.6 ps.

Lane-13 otherwise has the tree stage of top-27's flow (leaf clusters
regrouped, tree buffers moved toward their loads, tree nets sized on the
global-route estimate) and keeps each clock gate's subtree root beside the
gate (commit 56bb78f). Its sign-off run gives SIGNOFF PASS with 28 checks
(recorded in ``runs/signoff.csv``):

.. list-table:: Lane sign-off
   :header-rows: 1

   * - figure
     - lane-11
     - lane-12 (trial)
     - lane-13
   * - setup, SS
     - +15.9 ps
     - +15.3 ps
     - +10.7 ps
   * - hold, FF
     - +5.3 ps
     - +3.4 ps
     - +5.6 ps
   * - widest tree pin, SS (tree buffers, clock gates' outputs and register clock pins)
     - 96.9 ps
     - 111.1 ps (a clock gate's output)
     - 73.2 ps, none of 6,412 over 75 ps
   * - mean register latency, SS
     - 297.4 ps
     - 378.5 ps
     - 317.6 ps
   * - verdict
     - PASS, 28 checks
     - FAIL, 27 checks
     - PASS, 28 checks

The widest tree pins are the inputs of the request clock's fourth-level
buffers (``clkbuf_4_15_0_request_clock/A`` 73.2 ps); 11 pins are over
60 ps. The tree-pin figures are from a script that times the final layout
with the sign-off run's SS extraction and reads every input pin on a net
driven by a tree buffer or a clock gate.

The closing round's detailed route left 227 markers, 213 of them spacing
between a clock net and a supply rail on M1 or M2, at the clock gates whose
subtree roots now stand beside them; the flow's own route of the same tree
left none. They are markers of the tree's non-default rule, which doubles
the spacing on every layer. The sign-off run's routing check holds such
nets to the LEF's spacing and passes, with the note "nets with a
non-default rule were held to the LEF's spacing, not to that rule's". A
trial of the closing round with the rule taken off before routing was
stopped unfinished, so whether it removes them is not known.

Top: two read-back registers
----------------------------

Top-27's two worst setup groups at SS ran from top units across the die
into the register block's read-back register ``u_regs.read_data``:

.. list-table:: Top-27 sign-off, setup at SS into the read-back
   :header-rows: 1

   * - start
     - slack
     - data path
   * - ``g_lane[0].u_edge_store.busy``, 214 um north of the register block
     - -55.2 ps
     - 889 ps, 500 ps of it in 12 repeaters and the wires between them
   * - ``u_bounds.u_y_table.u_ram``, read data ``rd_out[6]``
     - -28.1 ps (2 endpoints)
     - 826 ps, 240 ps of it the SRAM's clock to output and 350 ps in 8 repeaters

Both are status and table reads, which the register block makes over a
clock-domain crossing that takes several cycles, so a register on the way
changes no cycle that the specification states. Each edge store's idle
flag is now registered beside the store before the engine's idle flag, as
the lanes' flags already were, and the bounds table takes a register
access's read data into a register beside its SRAMs, in a ``READ`` state
between ``TAKE`` and ``DONE`` (commit ea95839, ``rtl_changes.rst``). The
bench, mutants, coverage, the four-state run and the top smoke test pass
on the changed RTL with the same figures.

Top: registers on the tree's trunk nets
---------------------------------------

On top-28's first tree stage, with the changed RTL placed again, the
stage's clock-pin slew was 260.2 ps. The worst pin was
``lane_fill_valid[0]``, which the tree builder had hung on
``clknet_4_15__leaf_clk_regs`` beside five tree buffers and an SRAM's
buffer, 149 um east of its driver ``clkbuf_4_15__f_clk_regs`` in the west
column; the leaf buffers on that net had up to 240.2 ps at their inputs on
the placement estimate. Top-27's one clock pin over the limit at TT,
``lane_fill_valid[1]`` (71.6 ps), had the same place in the tree. That run
was stopped after its global route. At a level with lanes, each register
on a net of tree buffers that stands over 50 um from the net's driver now
gets a BUFx12f half way (commit 1429250), which also puts it at the depth
of its siblings' registers. The stage split two such wires
(``lane_fill_valid[0]`` at 149.2 um and ``lane_fill_valid[2]`` at 62.1 um),
and its clock-pin slew went to 56.8 ps.

Top-27's signal slew: the wires, not the drivers
------------------------------------------------

Top-27's sign-off run left 313 pins over 100 ps at SS. The worst is lane
0's input ``disp_data[30]`` at 284.7 ps, on ``net42631``: one BUFx4f
repeater that a closing round added, two loads and 54 um of half-perimeter.
In the sign-off run's SS extraction this net has 28 fF and 6.0 kohm of
resistance in 52 segments, one of them 2,751 ohm on its own and three more
of 351 to 560 ohm; the vias come to 17.2 ohm each. Sizing the drivers up in
a timing session on that layout and extraction barely moves these pins:

.. list-table:: Slew at the load (ps, SS) with the driver replaced, top-27 final layout and sign-off extraction
   :header-rows: 1

   * - driver (as built)
     - load pin
     - BUFx4f
     - BUFx6f
     - BUFx8
     - BUFx12f
     - BUFx16f
   * - ``wire42633`` (BUFx4f)
     - ``u_lane0/disp_data[30]``
     - 284.7
     - 268.5
     - 261.3
     - 253.3
     - 249.9
   * - ``wire42329`` (BUFx4f)
     - ``wire42328/A``
     - 237.9
     - 214.5
     - 204.1
     - 192.6
     - 187.7
   * - ``place30290`` (BUFx4)
     - ``place30289/A``
     - 248.2
     - 231.0
     - 223.3
     - 215.0
     - 211.5
   * - ``wire42443`` (BUFx4f)
     - ``wire42442/A``
     - 179.4
     - 156.0
     - 146.7
     - 135.4
     - 130.8
   * - ``wire42483`` (BUFx4f)
     - ``wire42482/A``
     - 172.8
     - 154.6
     - 147.3
     - 138.4
     - 134.8

So these slews are set by the wires' own resistance, on nets that the
closing rounds' global route laid again (at a level with lanes every signal
net is routed again in each round). A larger repeater would not have met
the limit on any of them, and a rule that keeps small buffers out of the
repairs, as the flow already does below x4, would not either. In top-27's
final DEF the worst net, ``net42631``, is routed over 186 um for its 54 um
of half-perimeter: 123.2 um of M3, 30.0 um of M2, 15.6 um of M4, 10.8 um
of M7 and 6.8 um of M5 and M6, with a leg north to y = 462.6 um and back
to the lane pin at about 420 um. At the platform's 36 ohm/um for M3 the M3
alone comes to about 4.5 kohm. The fix has to come from the routes: the
repairs' new nets routed before the last extraction, with room on the
upper layers for the legs between repeaters in the west column. It is not
made in top-28.

Top-28
------

Top-28 was built by ``make`` at commit 1429250: the changed RTL synthesized
and placed again against lane-13's views, the tree stage with the register
splits, then the flow as for top-27. Its stages, each on its own estimate
or extraction:

.. list-table:: Top-28 by stage (top-27 in parentheses)
   :header-rows: 1

   * - stage
     - setup SS
     - TNS
     - hold FF
     - clock pin slew
   * - placement
     - +20.2 ps (+20.4)
     - 0
     - 
     - 
   * - tree, after repair
     - -22.7 ps
     - -86.8 ps
     - +9.2 ps
     - 56.8 ps
   * - global route (estimate, crossings over the lanes on M3)
     - -56.3 ps (-79.2)
     - -1,514 ps (-351)
     - -24.5 ps
     - 56.4 ps (81.1)
   * - finish, extracted
     - -70.1 ps (-54.2)
     - -900 ps (-580)
     - -26.6 ps
     - 57.3 ps
   * - first closing round, extracted
     - -43.9 ps (-72.0)
     - -109 ps (-1,111)
     - -1.4 ps, 3 endpoints (-3.3 ps, 5)
     - 
   * - second closing round, extracted
     - -5.9 ps (-55.2)
     - -15.6 ps (-167)
     - +2.8 ps (+0.9)
     - 

At the finish stage the worst paths ran from the ``req_data`` and
``req_valid`` ports into the dispatcher's credit counters, whose clock
arrived 69 ps before the port budgets' reference register; the closing
rounds repaired them. The port-skew trim found all 497 port registers
within the limit (worst 64.2% of it at SS) and swapped no buffer.

Top-28's sign-off run (recorded) gives SIGNOFF OPEN with 26 checks
passing; slack, electrical and the throughput goal are open:

.. list-table:: Top sign-off
   :header-rows: 1

   * - figure
     - top-27
     - top-28
   * - setup, SS
     - -55.2 ps, 14 endpoints, TNS -0.17 ns
     - -5.9 ps, 3 endpoints, TNS -15.7 ps
   * - hold, FF
     - +4.1 ps
     - +2.8 ps
   * - signal pins over 100 ps, SS
     - 313, up to 284.7 ps
     - 333, up to 317.5 ps
   * - clock-pin slew, TT
     - 71.6 ps, 1 pin over 60 ps
     - 55.7 ps, passes
   * - port-register skew, SS
     - 68.1 ps, 5 registers over 45.45 ps
     - 29.2 ps, passes
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - static drop, VDD and VSS
     - 1.57%, 1.51%
     - 1.57%, 1.51%
   * - power, TT
     - 194.3 mW
     - 195.4 mW

The three setup misses::

    -5.9 ps  u_dispatch.disp_data[219] -> u_lane3 (disp_data[67])
    -5.2 ps  g_lane[3].u_edge_store.column -> g_lane[3].u_edge_store.u_bank.u_ram
    -4.6 ps  req_valid -> u_dispatch.req_ready

Project checks on top-28 (``make project-checks``): scan shift through all
20 chains, SLVT (3.6%), hold buffers (3.71%), the revision B constraints
and the lane's views (every one of 2,308 arcs within 1 ps at each corner)
pass; clock-tree slew and flat timing fail:

- Clock-tree slew: 139.4 ps at SS at ``clkbuf_leaf_35_clk_regs/A``, 14 of
  7,291 ``clk`` tree pins over 100 ps (27 over 75 ps). They are the inputs
  of leaf buffers on the register tree's fourth-level nets: for example
  ``clknet_4_9__leaf_clk_regs``, where a BUFx24 drives nine BUFx24 leaf
  buffers in the west column with 77.6 ps of delay on the routed net. The
  tree stage sizes the leaf buffers by depth on the placement estimate,
  and at a level with lanes nothing sizes the tree again on a routed
  estimate, so the larger leaf inputs load the fourth-level nets unchecked.
- Flat timing: setup -37.3 ps at SS from ``u_dispatch.disp_data[219]`` into
  ``u_lane3/request[97]``, where the top's own run with the lane's views
  gives -5.9 ps on the same lane pin; hold -5.2 ps at FF from the
  ``row_ready[0]`` port into ``u_lane0/u_output.skid_read[0]``. The check now
  prints the mean register clock arrival over the top's registers and over
  the lanes' apart: 526.1 and 534.3 ps at SS, 331.1 and 331.7 ps at FF. The
  port budgets' reference therefore moves by under 1 ps at FF when the
  lanes' registers join the mean, which rules that out as the cause of the
  hold miss (it was the leading guess on top-27). The difference lies in
  the lane's input timing read flat against its views; it has not been
  traced further.

The floorplan check (``make rfe_top-check``), run on top-28's placement,
fails on two targets. The scan stage stitched the top's three ``clk``
chains at 1,606, 1,608 and 1,608 flops against the specification's 1,600,
and said so in its log (``rfe: warning, chain 0 holds 1606 flops, over
the limit of 1600``): the bounds table's new read-back register put 28
flops on them. And ``clk`` stands 18.5 um from the middle of the west edge,
where the floorplan has put it, below the keep-out's port gap, since
top-24; the check was not run on the tops in between.

Revision B on lane-13
---------------------

The two-round ECO (``make rfe_lane-revb``) on lane-13's final layout added
1,788 cells in its first round and 170 in its second, and moved or turned
29 of 40,050 start cells (0.07%), which ``eco/frozen_except.py`` wrote into
``signoff/rfe_lane_revb.toml``:

.. list-table:: Lane revision B by round
   :header-rows: 1

   * - round
     - setup SS
     - hold FF
     - pins over 75 ps
   * - first, extracted
     - -4.2 ps
     - +3.4 ps
     - 12
   * - second, extracted
     - +13.2 ps
     - +9.3 ps
     - 3

Its sign-off run (recorded) gives SIGNOFF OPEN with 28 checks passing, open
only on electrical: three signal pins over 75 ps at SS, by 0.17 to
0.38 ps (``_39295_/B`` 75.38 ps); no pin of revision A's tree is over (lane-11's
revision B: 29 pins up to 94.1 ps, five of them on the tree).

After top-28
------------

Commit 3923413 brings the top's ``clk`` chains back under 1,600 flops and
puts ``clk`` at mid-height. A top built from it by ``make`` (top-29, in a
scratch checkout) stitched its three ``clk`` chains at 1,598 flops each and
passes the floorplan check on its placement, ``clk at mid-height`` and the
chain lengths included. Its stages so far:

.. list-table:: Top-29 by stage (top-28 in parentheses)
   :header-rows: 1

   * - stage
     - setup SS
     - TNS
     - hold FF
   * - tree, after repair (placement estimate)
     - +1.8 ps (-22.7)
     - 0
     - -24.5 ps (+9.2)
   * - finish, extracted
     - -99.1 ps (-70.1)
     - -1,336 ps (-900)
     - -74.7 ps (-26.6); -73.3 ps at SS too
   * - first closing round, extracted
     - -48.5 ps (-43.9)
     - -414 ps (-109)
     - -4.0 ps, 5 endpoints (-1.4 ps, 3)
   * - second closing round, extracted
     - -116.8 ps (-5.9)
     - -347 ps (-15.6)
     - +3.2 ps (+2.8)

Its finish stage missed hold at SS and FF on the ``req_data`` ports into
the dispatcher's request registers (-73.3 ps at SS), which the first
closing round repaired, and setup from ``req_valid`` into the dispatcher's
ready flag (-99.1 ps); the first round's detailed route left two markers.
Its second closing round extracted -116.8 ps after its own estimate of
-18.3 ps and left one router marker, so top-29 is worse than top-28 on
setup; the sign-off checks below name the paths. It has no full sign-off
run.

The revision B ECO now runs a third round, as the second, on the second
round's extraction (``eco/eco.mk``). On lane-13's revision B it added 32
cells, changed 438 nets and moved no further start cell, and its detailed
route ended with no marker after holding at 15 through its third to fifth
iterations. Its sign-off run (recorded) gives SIGNOFF PASS with 29 checks:

.. list-table:: Lane revision B, sign-off
   :header-rows: 1

   * - figure
     - two rounds
     - three rounds
   * - setup, SS
     - +13.2 ps
     - +13.4 ps
   * - hold, FF (10 ps uncertainty)
     - +9.3 ps
     - +8.1 ps
   * - signal pins over 75 ps, SS
     - 3, up to 75.38 ps
     - 0
   * - start cells moved or turned
     - 29
     - 29
   * - verdict
     - OPEN, 28 checks
     - PASS, 29 checks

Top-29's sign-off checks of slack, clocks and electrical, run on their own
on its final layout (not recorded), give setup -116.8 ps at SS on 16
endpoints from ``u_bounds.u_x_table.u_ram/rd_out[6]`` into the merged
read-back register, which also drives the register block's read-back and
was placed away from the SRAMs; port-register skew over the limit at TT
(14 registers, 46.0 ps) and FF (67 registers, 51.4 ps, at
``u_dispatch.request[41]``), where its port-skew trim at SS had found 92
over before and none after; and 385 signal pins over 100 ps. Both changes
of commit 3923413 were reverted, so that ``make`` builds top-28 again, and
the chain lengths and the ``clk`` pin stay open in ``signoff/pending``.
