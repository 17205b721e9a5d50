Lane port skew (lane-11)
========================

Lane-10 passed every sign-off check but one. Its registers on port paths
must lie within 5% of the period (45.45 ps) of the mean clock arrival at
every corner, and at SS 46 of the 1,782 stood up to 47.95 ps after it::

    FAIL port_skew/func/SS/clk: 0.047953 ns (at most 0.04545),
         u_lookup.line_valid[48]$_SDFF_PP0_/CLK at 0.3368, mean 0.2889;
         46 of 1782 port registers over

TT (40.2 ps) and FF (35.2 ps) passed. Every late register hangs on one of
five BUFx8 leaf buffers (``clkbuf_leaf_1``, ``34``, ``35``, ``39`` and
``40`` of ``clk_regs``) below the split buffers ``clkbuf_split_215393``
and ``clkbuf_split_315394``, which the tree stage inserted where a net
was over 55 ps. The split adds a stage that other branches do not have:
in this stage's timing the leaves below it receive the clock at 323 to
325 ps (late arrival at SS), against 288 ps at a leaf without a split
(``clkbuf_leaf_0_clk_regs``).

Cause and fix
-------------

Rebuilding the tree with the top's depth-wise sizing would have meant a
new lane from the tree stage on. Instead, a stage after the closing stage
(``flow/port_skew.tcl``, ``final/6_final.odb`` from
``closing/6_2_closing.odb``) walks up the tree from the worst port
register and gives the buffer nearest the root whose port registers all
lie on the same side of the mean the faster threshold flavour of its
footprint (or the slower one for an early group). No cell moves and no wire
changes, so the closing stage's extraction stands and only the stream is
written again. The stage takes its mean from the constraints' helper
(``mean_clock_arrival``), so its figures match the sign-off run's, and it
undoes any swap that takes a corner's worst setup or hold slack below the
smaller of its value before and 3 ps.

On lane-10's closed layout the stage swapped both split buffers from
BUFx12f LVT to SLVT in 38 s:

.. code-block:: text

    rfe: port registers 1782, worst deviation 105.5% of the bar at SS, 46 over, before the trim
    rfe: 2 tree buffers swapped: clkbuf_split_315394 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL;
         clkbuf_split_215393 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
    rfe: worst deviation 88.2% of the bar at SS, 0 over; worst slacks setup/hold slow,
         setup/hold fast 15.9, 21.6, 261.2, 5.8 ps

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - lane-10
     - lane-11
   * - port skew at SS, TT, FF
     - 47.95, 40.2, 35.2 ps
     - 40.1, 35.7, 32.8 ps
   * - setup at SS, hold at FF
     - +15.9 ps, +5.1 ps
     - +15.9 ps, +5.3 ps
   * - clock pin slew at TT
     - 58.7 ps
     - 58.7 ps
   * - verdict
     - OPEN, 27 checks pass
     - PASS, 27 checks pass

The first lane-11 run failed only because its pending row for the port
skew no longer matched a failure; with the row removed, the recorded run
gave SIGNOFF PASS. The lane's bench runs through the top, so the top's
later RTL changes made that report stale for the top's ``levels`` check;
the run repeated on the RTL of commit a316573 gave SIGNOFF PASS again. The project's checks on lane-11 pass as on lane-10
(scan shift through four chains, 6.9% SLVT, hold buffers 7.22% of cell
area, clock-tree slew 93.8 ps at most).

On top-15's final layout the same stage moved the worst port register from
67 to 57 ps after the mean, in its own timing, and left 42 over the bar.
The swaps that would have helped more were undone because they took setup
below its value before (-191.7 ps to as low as -208.9 ps).
