Thirteenth routed top (top-25) and its trials
=============================================

Top-24's sign-off run missed setup at SS by 97.6 ps on 17 endpoints from
fill pair 0's registers into lane 0's ``fill_data`` pins, and the project's
clock-tree slew check measured 252.7 ps at the trunk of that pair's gated
tree (``top_eighth_route.rst``). The pair's registers stood in the
channels north and south of lane 1, while lane 0's fill pins lie on its
north edge, 120 um from lane 1's, against the die's north edge. Its ``rtl``
check failed because synthesis named the AXI4 master's unpacked arrays two
entries to a word, and its first closing round had missed by 88.6 ps from
lane 0's ``slot_read`` pointer through the full compare into the
outstanding count.

Changes
-------

* RTL (commit 9a17d39, the AXI4 master's part kept since): the master's
  per-lane slot pointers, beat counts and miss-plane copies are packed
  arrays, and each lane's full flag is a register loaded from the
  pointers' next values. A new assertion compares that register with the
  pointers' compare every cycle; with the register loaded from the write
  pointer's present value instead of its next one (a mutant in a scratch
  copy), the top smoke test stops on that assertion. Top smoke test
  (2,126 checks), four-state run and bench (16 of 16, 753 rows per
  kcycle, latencies 11 and 16 cycles) pass.
* The same commit gave each lane a fill-data copy of its own. Trial 25a
  below showed that this puts 5,109 registers on ``clk`` at the top, over
  what three scan chains of at most 1,600 flops hold, so commit 0921190
  returns to one copy for each pair of lanes (4,789 registers, chains of
  1,595, 1,597 and 1,597).
* Floorplan (commits 0921190 and 8d7a7f7): each pair copy's 160 registers
  stand in the two rows beside lane 1's or lane 2's fill pins, in the
  order of those pins, with the copy's clock gate in the row above, all
  FIRM through every later stage. Each register takes its data from the
  AXI4 master's register, which feeds both copies, and feeds two lanes'
  pins, so the placer gains little by moving it toward either; the far
  lane of each pair (lane 0, lane 3) takes its data across a lane on M7.

Trials
------

Each trial ran in the project's build folder from its own synthesis with
lane-11's views; figures are the flow's own at the stage named, and the
overflow is that of the first global route on M2, M4 and M6 (the M3 and
M5 overflow over the lanes counts the crossings that the flow moves to
M7 after the route).

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - trial
     - change
     - result
   * - 25a
     - a fill-data copy for each lane (9a17d39), placed by the placer
     - placed setup +25.3 ps; lane 0's copy in the channel south of lane 0
       (median y 361.5 um, 115 um from its pins), lane 3's spread from
       y = 118 to 242 um; tree stage: 16 clock nets over 55 ps, 11 of
       them in the gated trees of lanes 0 and 3's copies (up to
       177.8 ps), setup -17.0 ps at SS; global route setup -288.8 ps,
       clock pins 778.5 ps. Stopped 9 minutes into detailed routing.
   * - 25a, placed copies
     - 25a with each copy placed beside its own lane's pins as above
     - 5,109 scan flops on ``clk``: chains of 1,703, over the
       specification's 1,600; tree stage setup -97.2 ps, clock pins
       52.0 ps. Stopped at global route.
   * - 25b
     - pair copies (0921190), copy 0 beside lane 1, copy 1 beside lane 3
     - placed setup +18.0 ps; tree stage -3.2 ps, clock pins 92.8 ps;
       global route overflow M2 135, M4 1,066, M6 984; the congestion
       report's horizontal overflow lies in the west column (2,187 of
       2,189), most of it at y = 240 to 320 um, around the AXI4 master's
       fill registers (y = 209 to 284 um) and lane 1's bank.
       Stopped at the start of detailed routing.
   * - top-25
     - copy 1 beside lane 2 instead (8d7a7f7), so that both copies stand
       near the master's fill registers, as the placer had put top-24's
     - see below

Top-25
------

Top-25 is built from commit 8d7a7f7 with lane-11's views, the stages up
to global route on six threads and the detailed route, finish and both
closing rounds on twelve.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - scan
     - 4,789 flops on ``clk`` in chains of 1,595, 1,597 and 1,597, and
       100 on ``lite_clk``
   * - placement
     - setup -7.0 ps after global placement, +25.0 ps placed (placement
       estimate), hold +16.3 ps, cell area 4,895 um2
   * - tree
     - 7 clock nets over 55 ps after sizing, up to 116.5 ps; setup
       -3.4 ps at SS (TNS -5.1 ps; top-24: +6.5 ps), hold +9.2 ps at FF,
       clock pin slew 114.5 ps (92.5); lane pins at 242.2 to 249.6 ps
       against a target of 240.0 ps
   * - global route
     - overflow 25 on M2, 136 on M4 and 121 on M6 (top-24: 5, 80 and 99);
       385 crossing guides lifted to M7
   * - detailed route (12 threads)
     - 2 markers after the last round
   * - finish (fill, extraction)
     - setup -146.8 ps at SS (top-24: -143.0), TNS -1,764.4 ps
       (-3,192.0), hold -60.5 ps at FF (-109.9), 999 slew violations,
       clock pins 138.4 ps; the ``req_data`` port into the dispatcher's
       credits and ``req_ready`` leads (-146.8 ps, 13 endpoints), and no
       path from the fill-data copies misses (top-24: -97.6 ps after its
       closing rounds)
   * - closing stage, first round
     - repair to +10.4 ps setup and +2.9 ps hold at FF (-0.4 ps at SS on one
       endpoint) in its own estimate
       (2,101 cells added, 360 resized, 229 start cells moved); 2 router
       markers; extracted setup -70.0 ps at SS (top-24: -88.6), TNS
       -844.3 ps (-1,949.1), hold -73.6 ps at SS and -57.4 ps at FF on 13
       endpoints (the ``req_data`` port into the dispatcher's request
       register), 550 slew violations
   * - closing stage, second round
     - on the first round's extraction: repair to +10.0 ps setup and
       +5.1 ps hold in its own estimate (782 cells added, 242 resized, 124
       start cells moved); 2 router markers; extracted setup -130.1 ps at
       SS (top-24: -97.6), TNS -753.2 ps (-1,469.8), hold -1.0 ps at FF
       on one endpoint, 543 slew violations
   * - port-skew trim
     - worst port register from 129.7% to 99.8% of the bar at SS (6 over
       before), 6 tree buffers swapped to SLVT and 4 others tried and set
       back;
       setup -124.2 ps, hold +0.5 ps at FF in the trim's own extraction

The second round took the first round's leading group, the edge stores'
``column`` into the record registers, from -70.0 to -14.8 ps, and cleared
the hold misses at the ``req_data`` port, but the AXI4 master's
``edge_beat_valid[0]`` into lane 0's edge-store bank went from -20.1 ps
to -130.1 ps. On the final layout its select net (``place27881``, 27
loads) starts west of lane 1's bank (x = 22.1 um, y = 284.3 um) and ends
at a write-data gate east of it (``_24936_``, x = 44.1 um, y = 278.4 um),
whose input carries 244 ps at SS; the gate's output then runs north to
lane 0's bank. The round's own estimate, which has no wires on its
repair nets, gave +10.0 ps. Why the route took that net over the bank
this time was not traced.

Sign-off
--------

The lane's sign-off run was repeated on the final RTL (SIGNOFF PASS with
27 checks, the same figures, recorded). The top's first sign-off run,
recorded, gave SIGNOFF FAIL with 21 checks passing: ``rtl``, ``lvs``,
``drc`` and the routing shorts had nothing left under their pending rows,
which the run requires to be removed. With those rows removed and the
others renewed from it, the second run, recorded, gives the verdict that
the README states.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-24
     - top-25
   * - setup at SS, TT
     - -97.6 ps (51 endpoints, TNS -1.19 ns), +89.7 ps
     - -124.2 ps (21 endpoints, TNS -0.66 ns), +70.5 ps
   * - hold at FF
     - +1.7 ps
     - +0.5 ps
   * - signal slew at SS
     - 568 pins, up to 479.9 ps
     - 543 pins, up to 574.6 ps
   * - clock pin slew at TT, port skew at SS
     - 158.5 ps (21 pins), 38.0 ps
     - 124.1 ps (21 pins), 45.36 ps (limit 45.45 ps)
   * - router markers (shorts between nets), deck markers
     - 11 (7), 2
     - 2 (0; both M6 against lane 1's obstruction), 0
   * - LVS shorted groups
     - 7
     - 0
   * - ``rtl`` (final netlist against the RTL)
     - 3 outputs and 202 registers differ
     - passes
   * - drop
     - 1.57%
     - 1.57%
   * - hold buffers, SLVT share
     - 5.93%, 7.5%
     - 5.25%, 7.4%
   * - clock-tree slew at SS (project check)
     - 252.7 ps, 17 pins
     - 309.8 ps, 8 pins
   * - flat timing, setup at SS and hold at FF
     - -107.6 ps, -14.2 ps
     - -124.2 ps, -6.8 ps
   * - power, whole engine's cells
     - 195.8 mW, 112,963
     - 195.4 mW, 113,071

An endpoint census of the final layout with the sign-off run's SS
extraction (21 endpoints under zero):

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - group
     - worst (ps)
     - endpoints
   * - the AXI4 master's ``edge_beat_valid[0]`` into lane 0's edge-store
       bank write data
     - -124.2
     - 9
   * - lane 1's edge-store ``busy`` into the register block's read-back
     - -51.1
     - 1
   * - ``edge_beat_valid[0]`` into the master's spare gate enable
     - -31.3
     - 1
   * - dispatch into lane 3
     - -30.6
     - 1
   * - ``ctl_clear`` into lane 0, lane 0's ``miss_row`` and the edge
       stores' ``column`` into the record registers, the bounds table's
       held entry into its SRAMs' address
     - -17.6
     - 9

The project's clock-tree slew check fails at 309.8 ps at SS on
``clkbuf_gate_337253/A``: the buffer beside fill pair 0's clock gate,
which the floorplan now places beside lane 1's fill pins, takes its input
over 115 um across lane 1 from ``wire37248`` in the channel south of it.
The dispatcher's request gate's tree follows at 131.0 ps. Scan (20 chains
shift), SLVT share and hold-buffer area pass.

Thread counts
-------------

A clean clone of commit 8d7a7f7 ran ``make -k signoff`` at low priority
(nice) beside this run, and was stopped before the top's detailed route. Its lane
gives SIGNOFF PASS with 27 checks (lock and levels not applicable in that
folder), and its lane LEF, slow and fast views and slow latency file are
byte-identical to lane-11's. Its top's
synthesis, floorplan and placed databases are byte-identical to
top-25's, but its tree stage's database differs: built as a prerequisite
of the detailed route, every stage had taken that stage's twelve threads,
since make passes a target's own settings to the prerequisites it builds
for it, where top-25's stages up to global route took six. Top-24 was
built the same way, so by these rules its stages before the detailed
route ran on twelve too; its logs were not kept. The
settings are now private to their stages (``flow/backend.mk``,
``eco/eco.mk``), with the finish stage on twelve as top-25 ran it, so
that a stage takes the same count however make is called. With that
change pulled into the clone and its tree-stage and global-route
databases removed, its tree stage ran again on six threads: its log
equals top-25's line for line except the detailed placer's final
wirelength (453,822.1 um against 453,821.7), and 6 of its 48,912
instances are mirrored differently from top-25's, at the same places and
masters. So a stage on a fixed thread count repeats its figures here but
not every byte, and the difference grows downstream: the clone's global
route lifted 385 crossing guides as top-25's did (66 off a strap column
against 67), its detailed route left 2 markers, and its finish stage gave
setup -159.5 ps at SS (top-25: -146.8 ps), TNS -2,915.2 ps (-1,764.4),
hold -51.5 ps at FF (-60.5) and 1,086 slew violations (999). Its closing
rounds had not ended when this record was written.

What is left
------------

* ``edge_beat_valid[0]`` into lane 0's edge-store bank (-124.2 ps), a
  net that crosses lane 1's bank after the second closing round.
* The clock feed of fill pair 0's gate across lane 1 (309.8 ps of clock
  slew at SS).
* 543 pins over the 100 ps slew limit at SS, and 21 clock pins over 60 ps
  at TT.
* Two router markers on lane 1's west edge beside its bank.
