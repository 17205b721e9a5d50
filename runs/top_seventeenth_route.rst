Twenty-first routed top (top-36) on lane-16: the present flow from placement to the closing rounds
=====================================================================================================

Top-36 is the first top built with the flow changes of
``runs/reproducibility.rst``: cells mirrored in an OpenROAD session of
their own at placement and in the tree stage, the marker reroute stage
after every closing round, hold repaired to 15 ps in the closing rounds,
and, from commit 5d33af1, a second hold repair after the setup repair of
the last closing round. It was built by ``make`` on the RTL of 8891247
and lane-16's final layout and views (SIGNOFF PASS,
``runs/reproducibility.rst``). Its synthesis and floorplan were made
against lane-16's finish-stage abstract, which is byte for byte the
final one. Figures are at the slow corner unless a corner is named, and
are each stage's own report lines.

Placement to finish
-------------------

.. list-table:: Top-36's stages against top-35's (SS setup; hold at FF unless named)
   :header-rows: 1

   * - stage
     - top-35
     - top-36
   * - placement
     - setup +49.9 ps
     - setup +49.9 ps, hold +16.3 ps, cell area 4,895 um2
   * - tree
     - setup -20.9 ps, 420 slew violations
     - setup -21.8 ps, 420 slew violations, clock-pin slew 98.4 ps
   * - global route, before the balance: ``clk`` registers 1% to 99%, mean
     - 590.7 to 817.6 ps, 641.6 ps
     - 591.9 to 815.3 ps, 645.6 ps
   * - global route, balanced: setup (TNS), hold
     - -158.4 ps (-5,043.5 ps), -104.6 ps
     - -131.1 ps (-7,611.3 ps), -104.6 ps
   * - finish, extracted: setup (TNS), hold
     - -170.4 ps (-5,627.0 ps), -69.7 ps
     - -158.4 ps (-10,004.4 ps), -106.0 ps; 636 slew violations

The balance put 62 delay buffers ahead of early ``clk`` branches and 11
on each lane's clock pin, toward a lane target of 499.1 ps. The detailed
route ran 65 minutes on twelve threads (25 minutes in each of its first
two rounds) and ended with 4 markers, which the closing round's new route
replaces.

First closing round
-------------------

On the finish stage's extraction the round started at setup -158.4 ps and
hold -140.0 ps at SS and -106.0 ps at FF on 720 endpoints. Its repairs, on
that extraction with the new nets unwired:

.. list-table:: Top-36's first closing round, estimate after each repair
   :header-rows: 1

   * - after
     - setup, SS (TNS)
     - hold, SS / FF
     - slew violations
   * - repair_design
     - -112.8 ps (-8,532.2 ps)
     - -140.0 / -106.0 ps on 722
     - 57
   * - hold repair to 15 ps
     - -112.8 ps (-16,570.1 ps)
     - +15.0 / -6.1 ps on 7
     - 57
   * - setup repair
     - +10.1 ps (0)
     - -27.0 / -23.2 ps on 14
     - 57

The hold repair left seven endpoints at FF, all fed by input ports into
registers clocked late against the port budgets' reference: the worst,
``axi_rvalid`` into ``u_axi.edge_beat_valid[3]``, -6.1 ps; then ``rst_n``
into ``u_reset_top.rst_n_out`` (-5.6 ps), ``axi_arready`` into
``u_axi.stage_valid`` (-5.0 ps) and into ``u_axi.record_valid`` (-3.8 ps),
``row_ready[0]`` into lane 0 (-1.1 ps). On ``axi_arready`` into
``u_axi.record_valid`` the input is launched at 452.4 ps of clock network
delay and captured at 536.2 ps, and four hold buffers stand on the port's
net. That endpoint is the one of the hold misses at TT and FF in a sign-off
run of commit f214b9b from a clean checkout. The setup repair then took
hold back to -27.0 ps at SS and -23.2 ps at FF, which is why the last
round now repairs hold a second time.

The round added 4,601 cells, resized 446 and rewired 3,719; legalization
moved or turned 240 of its 50,225 start cells (0.48%). It then destroyed
the wires of 29,282 signal nets and routed them again from 23:32.

End of the run
--------------

The route's first round ended at 23:56 with 12,018 markers, and its
second round was still running at 00:22, when the session's stop ended
every run. The round wrote no database, so top-36 has no closing layout,
no sign-off run and no project checks, and its build folder was not kept
on the next machine. Top-35 (``top_sixteenth_route.rst``) stays the last
top whose layout was finished and signed off; no top of the present flow
has been built through sign-off.
