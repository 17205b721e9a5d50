Twelfth routed top (top-24) and its trials
==========================================

Top-23's sign-off run left two kinds of miss. Its closing routes ended with
all 151 router markers (65 shorts) at x = 40 to 44 um, y = 291 to 318 um,
where lane 1's edge-store bank meets the lane, and its setup at SS missed
by 87.6 ps on 44 endpoints, led by the AXI4 master's ``beat_id`` into its
outstanding count (-87.6 ps), the ``rst_n`` port into the dispatcher's
``req_ready`` (-78.9 ps) and lane 0's ``miss_plane`` into the master's
``record_stride`` and ``record_plane`` (-62.6 ps, 18 endpoints)
(``top_seventh_route.rst``).

Where the markers came from
---------------------------

Top-23's first global route (before any closing stage) already
overflowed 381 times in the west column, 301 of them over the east half
of lane 1's bank (x = 30 to 50 um, y = 280 to 320 um), all horizontal; the
closing rounds' routes overflowed there too (380 and 263). Over a bank
only M6 is free for horizontal wires, since the bank blocks M1 to M4. On
top-23's layout the placer had put 579 of lane 1's edge-store cells west
of its bank and 116 in the strip beside the lane, and 518 of lane 2's
west of its bank (lane 0: 202 west, 370 in the gaps north and south of
its bank; lane 3: 25 west). With its pins facing east, each such edge
store reached its own bank's 269 pins over the bank. Lane 2's bank has the
gap south of it free for such wires; lane 1's has the keep-out south of
it, whose blockage covers M1 to M7 at x = 6 to 31 um.

Trials
------

Each trial took top-23's synthesis (the RTL of commit 6f431c7) and its
lane views, in a separate build folder, with the flow changes named.
Figures are the flow's own at the stage named; overflow is that of the
first global route, and "over the bank" counts the horizontal overflow at
x = 30 to 50 um, y = 280 to 320 um.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - trial
     - change from top-23
     - result
   * - 24a
     - lane 1's bank at its lane's north end (270.5 to 354.5 um), so that
       a 17.7 um corridor opens above the keep-out; ``rst_n`` beside the
       keep-out's port gap
     - global route overflow M2 45, M4 594, M6 543 (top-23: 21, 177, 186);
       1,150 over the bank (301); global route setup -243.7 ps at SS
   * - 24b
     - lanes 1 and 2's banks facing west (R0), the others east as before;
       ``rst_n`` as in 24a
     - placed setup +16.3 ps; tree stage -3.6 ps, clock pin slew
       181.8 ps (top-23: -22.9 ps, 64.7 ps); global route overflow M2 7,
       M4 95, M6 51, 98 over the bank; global route setup -257.3 ps
       (top-23: -170.2 ps), clock pins 321.3 ps
   * - 24c
     - 24b, with the tree builder's delay buffers counted among the loads
       of a branch buffer that moves toward them, and moves of up to
       60 um instead of 20
     - ``clkbuf_2_0__f_clk``, in the strip east of lane 2's bank and 73 um
       from the middle of its 14 leaf buffers west of it, had been passed
       over for a delay buffer among its loads (244.5 ps at SS); moved,
       91.2 ps; tree stage +1.9 ps, clock pin slew still 181.8 ps, at the
       leaf nets under fill pair 0's clock gate (up to 100 um from their
       registers in the channel south of lane 1)
   * - 24d
     - 24c, with the top's leaf buffers also moving up to 60 um toward
       their registers (the lane keeps 15 um)
     - fill pair 0's leaf nets 56.6 to 59.8 ps; tree stage -0.2 ps (TNS
       -0.2 ps), hold +8.4 ps at FF, clock pin slew 59.8 ps

A first try of 24c with moves of 60 um alone left ``clkbuf_2_0__f_clk``
where it stood, for the delay buffer among its loads.

Trial 24a drew the AXI4 master, the dispatcher and the edge store still
behind the bank, and made the corridor north of it narrower. Trial 24b
keeps the edge stores where the placer wants them and turns the pins of
lanes 1 and 2's banks toward them: the plan's floorplan draws every bank
with its pins facing east, and this is a deviation from it, written down
in the floorplan script and the README. The floorplan check allows R0 and
MY for every SRAM.

Changes for top-24
------------------

* RTL, commit 94a0453: the AXI4 master keeps each ID's last-beat flag
  beside its outstanding count (a lane's flag follows its beat count, an
  edge store's read length is registered), and takes a granted lane's
  plane from a copy registered while the lane waited; three assertions
  compare each with the value it replaces (README, RTL freeze).
* Floorplan, commit f566447: lanes 1 and 2's banks face west; ``rst_n``
  enters beside the keep-out's port gap.
* Tree, commit f566447: as in trial 24d. The lane takes the same steps:
  on a clean clone's placed lane (commit 237b87b), the tree stage with
  the tree script of commit fcad987 and with that of f566447, each run
  with the flow's eight threads, gave byte-identical databases. A
  database made from the same placement with fcad987's script in an
  earlier session differs from both; its run settings were not recorded,
  and the difference was not traced.

Top-24
------

Top-24 is built from commit f566447 with lane-11's views.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - scan
     - 4,785 flops on ``clk`` in chains of 1,595 (the 16 new registers
       of commit 94a0453 among them), and 100 on ``lite_clk``
   * - placement
     - setup +17.4 ps, hold +16.4 ps (placement estimate), cell area
       4,860 um2; 620 of lane 1's edge-store cells and 525 of lane 2's
       west of their banks, beside their pins
   * - tree
     - four clock-gate wires split (70 to 129 um); setup +6.5 ps at SS
       (top-23: -22.9), TNS 0, hold +8.9 ps at FF, clock pin slew
       92.5 ps (top-23: 64.7); lane pins at 264.5 to 278.5 ps against a
       target of 277.3 ps
   * - global route
     - overflow 5 on M2, 80 on M4 and 99 on M6 (top-23: 21, 177 and 186);
       180 in the west column (381), 143 of it over lane 1's bank (301);
       410 crossing guides lifted to M7
   * - detailed route (12 threads)
     - 9,240 markers after the first round, 2 after the twelfth, both
       M6 shorts at the east edge of lane 1's bank (top-23: none; 28
       minutes, 22.7 GB at most)
   * - finish (fill, extraction)
     - setup -143.0 ps at SS (top-23: -151.1), TNS -3,192.0 ps (-6,293.6),
       hold -109.9 ps at FF (-26.9) on scan paths into fill pair 0's
       registers, 1,184 slew violations, clock pins 148.3 ps (193.9)
   * - closing stage, first round
     - repair to +9.8 ps setup and +5.0 ps hold in its own estimate
       (1,981 cells added, 417 resized, 276 start cells moved); 3 router
       markers after 12 rounds (top-23: 160), M6 against the supply
       straps at x = 42 um, y = 309 um, the east edge of lane 1's bank;
       extracted setup -88.6 ps at SS (top-23: -122.1), TNS -1,949.1 ps,
       hold -13.9 ps at FF on 6 endpoints, 650 slew violations
   * - closing stage, second round
     - on the first round's extraction: repair to -23.4 ps setup (one
       endpoint it could not close) and +5.1 ps hold in its own estimate
       (726 cells added, 228 resized, 135 start cells moved); 11 router
       markers after 12 rounds, in the same place (42 minutes of routing,
       24.5 GB at most); extracted setup -97.6 ps at SS (TNS
       -1,469.8 ps), hold +1.0 ps at FF, 568 slew violations
   * - port-skew trim
     - two tree buffers swapped to SLVT (``clkbuf_3_7_0_clk_regs``,
       ``clkbuf_3_7_1_clk_regs``); worst port register from 115.7% to
       83.5% of the bar at SS; hold at FF -0.5 ps in the trim's own
       extraction

The second round took the slot pointer group from -88.6 to -26.3 ps and
the total from -1,949.1 to -1,469.8 ps, but fill pair 0's data into
lane 0 went from -30.1 ps (its worst after the first round) to -97.6 ps.
Those paths run from the pair's registers, which the placer spread over
the channels north and south of lane 1, to lane 0's pins; why the second
round made them worse (its own estimate had no endpoint under -23.4 ps)
was not traced.

Top-24's sign-off
-----------------

The lane's sign-off run was repeated first, since its bench reads the
top's RTL (SIGNOFF PASS with 27 checks, the same figures, recorded), and
lane revision B's too (SIGNOFF OPEN with 27 checks, the same figures,
recorded). The top's first sign-off run, recorded, gave SIGNOFF FAIL with
21 checks passing: hold passes at every corner, and the ``rtl`` check,
which passed on top-23 and had no pending row, fails. The rows were
renewed from that run and rows for ``rtl`` added; the second run,
recorded, gives SIGNOFF OPEN with 21 checks passing. Both runs gave the
same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-23
     - top-24
   * - setup at SS, TT
     - -87.6 ps (44 endpoints, TNS -1.78 ns), +24.7 ps
     - -97.6 ps (51 endpoints, TNS -1.19 ns), +89.7 ps
   * - hold at FF
     - +4.0 ps
     - +1.7 ps
   * - signal slew at SS
     - 551 pins, up to 473.1 ps
     - 568 pins, up to 479.9 ps
   * - clock pin slew at TT, port skew at SS
     - 175.0 ps (13 pins), 37.3 ps
     - 158.5 ps (21 pins), 38.0 ps
   * - router markers (shorts between nets), deck markers
     - 151 (65), 30
     - 11 (7), 2
   * - LVS shorted groups
     - 36
     - 7
   * - ``rtl`` (final netlist against the RTL)
     - passes
     - 3 outputs and 202 registers differ; ``equiv`` and ``gatesim`` pass
   * - drop VDD, VSS
     - 1.57%, 1.51%
     - 1.57%, 1.51%
   * - hold buffers, SLVT share
     - 4.79%, 4.2%
     - 5.93%, 7.5%
   * - clock-tree slew at SS (project check)
     - 178.1 ps, 21 pins
     - 252.7 ps, 17 pins
   * - flat timing, setup at SS and hold at FF
     - -87.6 ps, -12.8 ps
     - -107.6 ps, -14.2 ps
   * - power, whole engine's cells
     - 195.0 mW, 112,933
     - 195.8 mW, 112,963

An endpoint census of the final layout with the sign-off run's SS
extraction (50 endpoints under zero):

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - group
     - worst (ps)
     - endpoints
   * - fill pair 0's registers into lane 0's ``fill_data`` pins
     - -97.6
     - 17
   * - the AXI4 master's ``grant_id`` into its record registers
     - -26.6
     - 4
   * - lane 0's ``slot_read`` pointer into the arbiter's grant and
       outstanding count
     - -26.3
     - 13
   * - the ``req_data`` port into the dispatcher's credits and
       ``req_ready``
     - -25.8
     - 8
   * - dispatch into lane 3, an edge store's ``column``, lane 0's
       ``miss_row``, ``ctl_clear``, fill into lane 3, bounds SRAM into the
       register block
     - -20.1
     - 8

The three groups that top-23 led with are gone: ``beat_id`` into the
outstanding count, ``rst_n`` into ``req_ready`` and lane 0's
``miss_plane`` into ``record_stride``.

The ``rtl`` check
-----------------

The check pairs the final netlist's registers with the RTL's by name. It
left 34 registers of the RTL without a partner (``u_axi.slot_write``,
``slot_read`` and ``beat_count`` of lanes 2 and 3, and registers that the
RTL names by the ports they drive: ``miss_ready``, ``edge_read_ready``,
``edge_beat_valid``, ``axi_rready``, ``lite_arready``, ``axi_arlen[2]``)
and 12 of the netlist (``u_axi.grant`` and ``u_axi.edge_beat_valid``).
From random starts those pairs begin apart, and 3 outputs and 202
registers' next states differ. Synthesis of commit 94a0453's RTL names
``slot_write`` as two words of eight bits (``u_axi.slot_write[0][0]`` to
``[1][7]``), where synthesis of commit 6f431c7's RTL, run again in a
separate build folder, and top-20's netlist name four words of four bits:
the change has its synthesis merge pairs of entries of these unpacked
arrays. The same trial synthesis with ``slot_write``, ``slot_read``,
``beat_count`` and the new ``miss_plane_near`` as packed arrays names the
registers bit by bit (``u_axi.slot_write[0]`` to ``[15]``), and the top
smoke test and the bench pass on it; whether the check then pairs every
register can only be seen on a routed netlist. ``equiv`` proves the final
netlist equal to the synthesised one, register by register, and
``gatesim`` passes every bench run on both netlists, from three random
starts and from all ones.

What is left
------------

* Fill pair 0's registers stand in the channels north and south of lane 1
  and reach lane 0 from the south (-97.6 ps); the pair's gated tree spans
  both channels (252.7 ps at SS at its trunk, the project's clock-tree
  check).
* The AXI4 master's full flag of lane 0 comes from its read pointer
  beside the lane (-26.3 ps); a register loaded from the pointers' next
  values, compared by a new assertion that fires on a mutant, passes the
  smoke test and the bench in a trial, not committed.
* The unpacked arrays of the AXI4 master as packed arrays, for the
  ``rtl`` check.
* 11 router markers at the east edge of lane 1's bank, where its read
  data now crosses the bank toward the lane.
