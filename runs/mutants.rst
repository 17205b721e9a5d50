Surviving mutants
=================

The mutation run of the top's sign-off configuration draws 30 mutants from
the whole RTL and 20 from control logic. On the RTL of commit a1dc196 the
bench caught 29 of 30 and 17 of 20. The invalidate run now holds
``lite_bready`` low for 100 ``lite_clk`` cycles after ``lite_bvalid`` and
fails if ``req_ready`` rises in that window, since an invalidate must hold
requests until its B transfer (interface, ordering rules and resets).
Before that, the drain outlasted the bench's write lag, so ``lite_bready``
was already high when ``lite_bvalid`` rose and the window never opened.
With the new check the run catches control mutant 95 (``b_done`` with
``lite_bvalid`` inverted), and the scores are 29 of 30 and 18 of 20.

On the RTL that gives each pair of lanes its own copy of the dispatch and
fill data, registers each lane's idle flag and holds a bounds access beside
the table (commit 72873cd), the run caught 30 of 30 and 18 of 20, and
again on commits e20bd52 and 1b86ddf. The draw then set mutants
11, 18 and 20 aside by the sign-off command's rule, without proof (each
changes only a RAM's idle pins, unused reads, the order of words or scan
mode), so mutant 20 below no longer counts; control 99 and 101 survive as
before.

Three mutants survived on the RTL of commit a1dc196. Each was traced in simulation, and none of
them changes anything that the specification states, so no test was forced
for them.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - why the bench cannot see it
   * - all 20, the bounds table SRAM's ``ce`` held high
     - the table output is captured only in the cycle after a read with
       ``ce`` high at the same address, so the extra reads are never
       captured, and writes keep their own ``we``
   * - control 99, lane 3's edge store ``read_now`` held low in
       ``check_upper``
     - only the number of words that a column fill brings changes: a
       probe on the mutant netlist gave the first row at cycle 371
       instead of 263 from an all-ones reset, and 40 reads instead of 32
       from an all-zeros reset, with every row correct and every read
       within the memory read rules; the specification bounds edge latency
       only for words already held
   * - control 101, lane 0's merge ``first_valid`` held low in
       ``hold_busy``
     - lane 0 sends its next edge request one cycle earlier, and the new
       words reach the hold register only after the merge has read it; in
       ``test=backpressure`` the first difference was an edge read two
       cycles earlier, with every row compared

The runs took 11 minutes for the mutants and about two for the bench
while layout jobs shared the machine, against about 6 and 1.5 alone.
