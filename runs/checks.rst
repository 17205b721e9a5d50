Project checks
==============

The project's own checks cover the targets that the sign-off command does
not measure: scan shift through every chain, the SLVT share, the hold
buffer area, the slew on the clock network at every corner and mode, the
margins of the revision B constraints, and flat timing of the top with its
lanes. Each check reads the layouts that the flow left in ``build/`` and
builds nothing else. ``make project-checks`` runs them all in turn and fails
at the end if any failed. Each check also fails when an input is missing,
a line cannot be parsed or a tool stops.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - target
     - script
     - judges
   * - ``check-scan-LEVEL``
     - ``checks/scan_shift.py``
     - Every chain shifts a pseudo-random stream of twice the longest
       chain's length plus 16 bits at 100 MHz with ``scan_en`` high, in Icarus with the kit's cell
       models. Each ``scan_out`` bit, and every flop's state over 16 cycles,
       must match the chain record, with the inversion of each QN-only SDFH
       flop. Every flop must be on exactly one chain.
   * - ``check-slvt-LEVEL``
     - ``checks/slvt_share.py``
     - SLVT cells at most 35% of the standard cells (macros, taps, fill and
       decap left out).
   * - ``check-hold-LEVEL``
     - ``checks/hold_buffers.py``
     - Hold buffers (``holdN`` instances, as ``repair_timing -hold`` names
       them, and HB delay cells) under 10% of the standard-cell area.
   * - ``check-clock-slew-LEVEL``
     - ``checks/clock_slew.tcl``
     - Slew at every pin of each clock's network (source, buffers,
       inverters, gates, muxes, register and macro clock pins) at the slow,
       typical and fast corners in both modes. The limit is the SDC's
       clock-path transition, or 100 ps where it sets none (75 ps for
       constraints under ``eco/``).
   * - ``check-revb-sdc``
     - ``checks/revb_sdc.tcl``
     - Each revision B SDC sets at least 10 ps of hold uncertainty on every
       clock and between clocks, and at most 75 ps of transition on the
       design.
   * - ``check-flat-timing``
     - ``checks/flat_timing.tcl``
     - Setup and hold slack of the top linked with the lane's netlist at the
       slow and fast corners, with the worst paths through lane pins. The
       top must drive every lane input.

Running the checks
------------------

By default every check reads ``build/LEVEL/final/6_final.odb``. Before
routing, give ``CHECKS_STAGE=3_place``, and set a lagging level apart with
``CHECKS_STAGE_rfe_top`` or ``CHECKS_STAGE_rfe_lane``::

    make project-checks CHECKS_STAGE=3_place
    make check-flat-timing CHECKS_STAGE=3_place CHECKS_STAGE_rfe_top=3_1_global

For a final layout the parasitics are the sign-off run's
``build/signoff/LEVEL/parasitics/CORNER.spef``. Without them, a routed
layout is extracted with the platform's ``rcx_patterns.rules``, and a placed
one is estimated from placement with the platform's wire RC. Each check
prints where its parasitics came from. Flat timing propagates the clocks
only when both levels are final. Logs, netlists and SPEF files go to
``build/checks/``.

Results on the routed layouts
-----------------------------

These ran on lane-10's final layout, after its closing stage, with its
sign-off run's parasitics, and on top-13's layout before its closing stage
(``CHECKS_STAGE_rfe_top=6_1_finish``), which they extracted themselves; flat
timing was given ``CHECKS_CLOCKS=propagated``, since the top's stage is not
named final.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - result
   * - ``check-scan-rfe_lane``
     - pass: 4 chains of 1,382 to 1,383 flops, all 5,531 flops, every
       output and state matches over 2,782 shift cycles
   * - ``check-scan-rfe_top``
     - pass: the top's 4 chains (1,405, 1,406, 1,406 on ``clk``, 100 on
       ``lite_clk``) and the lanes' 16, all 20 shift with 0 misses over
       2,828 cycles; all 4,317 top flops and 5,531 lane flops on chains
   * - ``check-slvt-rfe_lane``, ``-rfe_top``
     - pass: 6.9% and 8.2% of the standard cells
   * - ``check-hold-rfe_lane``, ``-rfe_top``
     - pass: 7.22% and 6.24% of the cell area
   * - ``check-clock-slew-rfe_lane``
     - pass: worst 96.9 ps at SS, 93.7 ps at TT and 93.8 ps at FF, at
       ``clkbuf_leaf_0_clk_regs/A``, in both modes
   * - ``check-clock-slew-rfe_top``
     - fail: 86 ``clk`` pins over 100 ps at SS, up to 304.1 ps at
       ``clkbuf_leaf_49_clk_regs/A``, and 20 ``lite_clk`` pins up to 134.8
       ps; 73 and 20 at TT
   * - ``check-revb-sdc``
     - pass: 10 ps of hold uncertainty on each clock and 75 ps of
       transition in both revision B SDCs of each level
   * - ``check-flat-timing``
     - fail: setup -658.9 ps at SS and -167.5 ps at FF, on ``scan_in[7]``
       into a lane's SI pin, a shift path that the check times in
       functional mode although sign-off leaves it out there (a weakness of
       the check, not yet mended); hold -86.1 ps at SS and -118.9 ps at FF,
       from lane 0's ``edge_req_low`` and ``edge_req_high`` registers into
       the top's edge store, the path that the top's own sign-off run,
       against the lane's views, gives as its worst hold at SS (-60.4 ps)

Earlier results on placed layouts
---------------------------------

No level was routed then. The lane is placed (``3_place``, scan stitched),
and the top has reached global placement only (``3_1_global``), with no
scan chains stitched and an empty ``scan_chains.txt``. Every figure below
rests on parasitics estimated from placement and, for timing, on ideal
clocks, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 12 44

   * - check
     - level
     - layout
     - result
     - figures
   * - scan shift
     - lane
     - 3_place
     - pass
     - 4 chains of 1,380, 1,380, 1,380 and 1,377 flops, all 5,517 flops on
       chains; 1,397 to 1,400 outputs and 16 states of each chain match
   * - scan shift
     - top
     - none
     - fail
     - not run, no stitched top database
   * - SLVT share
     - lane
     - 3_place
     - pass
     - 3,059 of 28,241 cells, 10.8% (RVT 71.4%, LVT 17.8%)
   * - SLVT share
     - top
     - 3_1_global
     - pass
     - 1,148 of 37,758 cells, 3.0%, before any repair
   * - hold buffers
     - lane, top
     - 3_place, 3_1_global
     - pass
     - none, because the flow has no hold repair yet
   * - clock slew
     - lane
     - 3_place
     - fail
     - no tree, so all 5,585 clock pins are over 100 ps at every corner and
       mode (10,062 ps slow, 7,867 ps typical, 7,042 ps fast)
   * - clock slew
     - top
     - 3_1_global
     - fail
     - func: no tree, 52,152 ps at ``u_lane0/clk`` (slow); shift: the SDC
       cannot be read
   * - revision B SDC
     - both
     - none
     - fail
     - no SDC in ``eco/constraints`` yet
   * - flat timing
     - both
     - 3_1_global top, 3_place lane
     - fail
     - slow setup -195.9 ps, slow hold +16.1 ps, fast setup +53.3 ps, fast
       hold +0.5 ps

The flat run at the slow corner printed::

    FAIL flat_timing slow setup: worst slack -195.9 ps (u_regs.bounds_write$_SDFFE_PN0P_/QN ->
      u_regs.read_data[20]$_DFFE_PP_/D), worst across a lane boundary -155.7 ps
        -155.7 ps  scan_in[4] -> u_lane0/u_merge.bank_words[121]$_DFF_P_/SI
         -87.1 ps  u_lane3/u_lookup.miss_valid$_SDFFE_PN0P_/QN -> u_axi.outstanding[4]$_SDFF_PN0_/D
    PASS flat_timing slow hold: worst slack 16.1 ps (axi_rdata[226] -> u_axi.fill_data[226]$_DFF_P_/D),
      worst across a lane boundary 120.4 ps

The worst crossing is a functional-mode path from ``scan_in[4]`` into the
first flop of lane 0's chain. Every lane input is driven, and 28 outputs of
each lane copy (``edge_req_low`` and ``edge_req_high``) are unused in the
top, whose RTL does not connect them.

``constraints/rfe_top_shift.sdc`` stops both OpenROAD and OpenSTA at line
38, because ``remove_from_collection`` is not a command of either tool::

    Error: rfe_top_shift.sdc, 38 invalid command name "remove_from_collection"

Failure on bad inputs
---------------------

Each check was run once on an input made wrong on purpose. The bad inputs
lie in ``build/checks/bad/``.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - check
     - bad input
     - failing line
   * - scan shift
     - the lane netlist with the instance names of chain 1's flops 200 and
       700 exchanged
     - ``FAIL chain 1: 1380 flops on clk, 1397 of 1397 outputs match, 2 flops
       off their recorded place, first at 200
       (u_output.g_entry[2].stored_data[72]$_DFF_P_)``
   * - scan shift
     - the lane netlist with the ``SI`` pin of chain 2's flop 500 tied low
     - ``FAIL chain 2: 1380 flops on clk, 741 of 1397 outputs match, first
       wrong at cycle 1386 (expected 1, got 0), 880 flops off their recorded
       place, first at 500 (u_output.g_entry[2].stored_data[175]$_DFF_P_)``
   * - SLVT share
     - the lane netlist with every ``_ASAP7_75t_R`` cell renamed to
       ``_ASAP7_75t_SL``
     - ``FAIL slvt: 23212 of 28241 cells are SLVT, 82.2%, limit 35%``
   * - SLVT share
     - the lane netlist with ``BUFx2_ASAP7_75t_L`` renamed to an unknown
       flavour
     - ``FAIL slvt: cells of no known flavour: ['BUFx2_ASAP7_75t_Q']``
   * - hold buffers
     - a copy of the placed lane after ``repair_timing -hold`` with 150 ps of
       hold uncertainty and a 50 ps margin (9,290 ``holdN`` buffers)
     - ``FAIL hold rfe_lane: hold buffers 18.35% of cell area, limit under
       10%``
   * - clock slew
     - a copy of the placed lane with a trial tree, and the lane's SDC with
       ``set_max_transition 40 -clock_path [get_clocks clk]`` added
     - ``FAIL clock_slew rfe_lane slow/func clk: 604 pins over the limit;
       8501 pins (1489 gate inputs, 5522 register and macro clock pins),
       worst 164.5 ps at clkbuf_0_clk/A, limit 40 ps (the constraints'
       clock-path limit)``
   * - revision B SDC
     - revision A's four SDCs
     - ``FAIL revb_sdc clk: hold uncertainty 5.0000 ps, at least 10.0 ps
       needed`` and ``FAIL revb_sdc max transition: 100.0000 ps on the
       design, 75.0 ps needed``
   * - flat timing
     - the lane netlist with an extra input port ``spare_in``
     - ``FAIL flat_timing slow: 4 lane inputs left open in the top,
       u_lane0/spare_in u_lane1/spare_in u_lane2/spare_in
       u_lane3/spare_in``

The same trial tree passes the clock slew check against a clock-path limit
of 200 ps, and fails against the default of 100 ps with 35 pins over it.
The worst of them is the root buffer's input at 164.5 ps, driven from the
port through the SDC's ``BUFx2`` driving cell, and the next are leaf
buffer inputs on ``u_merge.first_clock`` at about 157 ps. The scan and
revision B runs were started as follows::

    python3 checks/scan_shift.py rfe_lane build/checks/bad/rfe_lane_swapped.v build/rfe_lane/scan_chains.txt \
        --out build/checks/bad/swapped
    make check-revb-sdc CHECKS_STAGE=3_place CHECKS_STAGE_rfe_top=3_1_global \
        CHECKS_REVB_SDCS="constraints/rfe_lane_func.sdc constraints/rfe_lane_shift.sdc \
        constraints/rfe_top_func.sdc constraints/rfe_top_shift.sdc"

What is not checked yet
-----------------------

- No check has run on a routed layout, so the extraction of a routed
  database and the reading of sign-off's SPEF files are untried.
- The top's scan shift has not run, since the top has no stitched chains.
  Its path through the lanes (top chains 4L+4 to 4L+7 through
  ``u_laneL``) is therefore untried.
- Flat timing runs in functional mode only. The shift mode and the clocks'
  propagation through both trees are untried.
- The scan simulation gives every flop and latch output 100 ps and every
  gate none, so it proves the connection and order of each chain but not
  its hold timing, which belongs to STA in shift mode. Every input other
  than the clocks, ``scan_en`` and ``scan_in`` is held low.
- Hold buffers are found by the ``holdN`` name and by HB masters only. A
  buffer that an ECO inserts under another name, as a plain buffer, is not
  counted.
- The clock slew walk passes through any cell without a register clock pin.
  Pins where a clock reaches data inputs are counted and noted, not judged.
