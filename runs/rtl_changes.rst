RTL changes after the freeze
============================

The RTL was frozen at commit d55f37f. Eleven changes stand since,
each with its reason in its commit message. Commit 47160ee adds the fill
transport stage to the top, after top-14's sign-off run missed setup by
325.6 ps at SS on the fill paths. Commit a1dc196 opens the dispatcher's
request gate on ``req_ready`` alone, after top-15's sign-off run missed
setup by 96.4 ps at SS from ``req_valid`` to that gate's enable; the request
register then also loads while no request is offered, and ``request_valid``
still records the handshake. Commit da909ee gives each lane's slot and
beat registers in the fill transport stage a clock gate of their own,
after top-15's sign-off run measured 332.8 ps of clock slew at those
registers and top-16's routed layout 730 ps of clock latency at FF. The
next loads the AXI4 master's stage and AR registers through enables instead
of clock gates, whose enables take ``axi_arready``: a tree-stage trial with
the lanes off the top's tree missed setup there by 116.8 and 103.6 ps at
SS, and by under 5 ps anywhere else. Commit 72873cd answers top-17's sign-off
run, whose setup misses at SS were led by wires across the die: the
dispatch data and the fill stage's data get one copy for each pair of lanes
(-111.2 ps into lane 3, -142.4 ps into lane 0), each lane's ``ctl_idle`` is
registered before the engine's idle flag (-97.6 ps into the register
block's read-back), and the bounds table holds a register access beside
its SRAMs from the claim on (-39.4 ps into their address pins). An
assertion in the top checks that a clear reaches the lanes and edge stores
only while each is idle. Commit e20bd52 loads the dispatch copies through
enables instead of a clock gate each: on top-18's routed layout a copy
spread along the west column, and its gate's subtree clocked it up to
226 ps after the registers that feed it (hold -169.6 ps at FF before the
closing stage). Commit 1b86ddf keeps the reset pipelines through flat
synthesis, which had merged the four lanes' equal pipelines into one
register driving every lane's ``rst_n``: lane 0's missed setup by 172.6 ps
at SS on top-19's routed layout, and its closing stage could not repair
it. Commit 6f431c7 registers each edge store's beat flag on its own in
the AXI4 master, decoded from the read channel a cycle ahead, with the
same value in the same cycle: decoded from ``beat_valid`` and ``beat_id``, it
selected the write data of all four edge-store banks across the die
(-190.3 ps at SS on top-20's sign-off run, -168.1 ps before its closing
stage). A new assertion compares the register with that decode; it fires
in the top smoke test when the decode is shifted by one store. Commit
94a0453 keeps each ID's last-beat flag beside the AXI4 master's
outstanding count and takes a granted lane's miss plane from a copy
registered while the lane waited, after top-23's sign-off run missed setup
at SS from ``beat_id`` into the outstanding count (-87.6 ps) and from lane
0's ``miss_plane`` into ``record_stride`` (-62.6 ps); three assertions compare
each new register with the value it replaces, and each fires in the top
smoke test on a mutant. Commit 9a17d39 makes the AXI4 master's per-lane
slot pointers, beat counts and miss-plane copies packed arrays, so that
synthesis names their registers bit by bit and the sign-off ``rtl`` check
pairs them again (on top-24 it left 34 unpaired), and loads each lane's
full flag into a register from the pointers' next values, after top-24's
first closing round missed setup at SS by 88.6 ps from lane 0's
``slot_read`` through the full compare into the outstanding count; a new
assertion compares the register with that compare, and fires in the top
smoke test on a mutant that loads it from the write pointer's present
value. The same commit gave each lane a fill-data copy of its own, which
put 5,109 registers on ``clk`` at the top, over what its three ``clk`` scan
chains of at most 1,600 hold; commit 0921190 returns to one copy for each
pair of lanes, which the floorplan now places beside their pins (commit
8d7a7f7 changes a comment only). After each of the five changes before
9a17d39 the bench passed 16 of 16 at the same row rate and latencies,
mutants 30 of 30 and 18 of 20, coverage 100%, and the four-state run and
the top smoke test passed. On 9a17d39 and 0921190 the bench (16 of 16,
same row rate and latencies) and the top smoke test passed, and the
four-state run on 9a17d39; on 8d7a7f7 the top's sign-off run gave bench
16 of 16, mutants 30 of 30 and 18 of 20 and coverage 100%. The lane's RTL is unchanged, and lane-10 and
lane-11 are built from d55f37f's lane sources; top-15 is built from
47160ee, top-17 from a316573, top-18 from 72873cd, top-19 from e20bd52,
top-20 from 1b86ddf, top-21 to top-23 from 6f431c7, top-24 from
94a0453, and top-25 and top-26 from 8d7a7f7. The eleventh
change answers top-27's sign-off run, whose two worst setup groups at SS
ran from top units across the die into the register block's read-back:
each edge store's idle flag is registered beside the store before the
engine's idle flag, as the lanes' already are (-55.2 ps from lane 0's
edge-store ``busy``), and the bounds table takes a register access's read
data from its SRAM output into a register beside it, in a new ``READ`` state
between ``TAKE`` and ``DONE`` (-28.1 ps from the y table's read data). A new
assertion in the top checks that a store turns busy only while the
dispatcher's credits are short, so that the engine is never seen idle a
cycle late; it fires in the bench when ``credits_full`` is held high. The
top smoke test's bounds read-backs against a request stream fail 22 checks
when the read data is taken in ``TAKE`` instead. On the changed RTL the
bench passed 16 of 16 at the same row rate and latencies, mutants 30 of 30
and 18 of 20, coverage 100%, the four-state run and the top smoke test
(2,126 checks) passed. A later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message.

The twelfth change takes the bounds table's read data into its held write
data register in ``READ`` instead of a register of its own: top-28, built
on the eleventh, put 4,822 flops on the top's three ``clk`` chains, which
its scan stage stitched at 1,606, 1,608 and 1,608 flops against the
specification's 1,600 (``rfe: warning, chain 0 holds 1606 flops, over the
limit of 1600``). A write is done at ``TAKE``'s edge, so the write data is
free by ``READ``. With 28 flops fewer the three chains hold about 1,598
each. The bench passed 16 of 16 at the same figures, mutants 30 of 30 and
18 of 20, coverage 100%, the four-state run, and the top smoke test 2,126
checks, which fail 22 when the read data is taken in ``TAKE`` instead. The
same commit puts ``clk`` at mid-height on the west edge, as the floorplan
plan has it (top-24 to top-28 had it 18.5 um lower, below the keep-out's
port gap).

The twelfth change has been reverted, with the ``clk`` move. A top built
from them in a scratch checkout (top-29) had its chains at 1,598 flops and
passed the floorplan check, but its sign-off checks of slack and clocks,
run on their own, missed setup by 116.8 ps at SS from
``u_bounds.u_x_table.u_ram/rd_out[6]`` into the merged register, which now
also drives the register block's read-back and so was placed away from the
SRAMs, and port-register skew by up to 51.4 ps at FF on 67 of 394
registers (``u_dispatch.request[41]``) under the tree that the moved ``clk``
gave. The eleven changes stand, with the top's ``clk`` chains at 1,606 to
1,608 flops; bringing them under 1,600 needs another way than this
register, or 22 flops fewer elsewhere in the top.

The thirteenth change (commit 3d33fa8) removes the bounds table's 28-flop
copy of the register write data instead. The copy was taken in ``CLAIM``
beside the SRAMs, for timing alone: the register block's W register
already holds the word from before the access until its acknowledge,
since it takes no new beat while a write is in flight. The SRAMs' data pins
now take the W register directly, over the die from the AXI4-Lite ports at
its south end, and the constraints give that path two ``clk`` cycles (the
word is launched at least a ``lite_clk`` cycle before the request crosses,
and taken in ``TAKE``, three cycles after the access begins). A new
assertion in ``rfe_bounds`` checks the word steady from ``CLAIM`` to
``TAKE`` on writes; with the table's write data flipped in ``CLAIM`` (a
mutant in the top's wiring) it fires in all 12 bench runs. The bench does
not show a W beat arriving during a bounds write: with the W register
freed at the request's issue, or the table fed from the W port, the bench
still passes 16 of 16, since its AXI4-Lite master waits for each write's
response before the next, so the assertion is checked there only on the
protocol that the bench drives. A first attempt in the same session kept
the read-back register out instead and gave the SRAM output to the
register block as a two-cycle path, with the dispatcher's reads held off
for one more cycle; the bench failed it at once (``regs``, ``reset_core``
and ``reset_lite``), since the project's SRAM model (``tb/models``) makes
the output unknown after a cycle without a read, and it was not
committed. On the changed RTL the bench passed 16 of 16 at the same row
rate and latencies, and the four-state run and the top smoke test (2,126
checks) passed; the scan stage of top-30 stitched the three ``clk`` chains
at 1,598 flops each.

The fourteenth change (commit 8891247) stops the rows at a core reset's
first edge. The interface allows no row of a request accepted before the
reset to be returned, and the AXI rules want every valid low while reset
is sampled low. ``rst_n`` reached a lane's registers through the top's
reset stage and the lane's two-stage pipeline, so a lane went on offering
rows at the two edges after the first edge at which ``rst_n`` was low, and
the top passed its ``row_valid`` to the port unchanged. Each lane's
``row_valid`` now leaves through an AND gate with a one-stage reset register
of its own (``g_row_gate[L].u_reset_rows``), which samples ``rst_n`` as the
top's stage does and stands apart from the top's reset fan-out. The bench's
monitor had allowed ``row_valid`` up to the third cycle of a reset; it now
fails any from the second, and ``test=reset_core`` begins with a row waiting
at every lane as ``rst_n`` falls and ``row_ready`` rises. Before the change
that run failed (``row_valid 1111 in cycle 2 of the core reset``), and so
did ``reset_both``; after it the sign-off bench passed 16 of 16 at the same
row rate and latencies. The same commit mends the clear assertion in
``rfe_top``, which fired when a register reset's flush ended while the lanes
were still held by their reset pipelines (a core reset 6 ``clk`` cycles
into a register reset of an idle engine, now the end of ``reset_both``);
it changes no gate. The sign-off bench does not build with assertions, so
``make assertions`` runs the bench's twelve runs with Verilator's
``--assert``: ``reset_both`` failed on the assertion before the change and
all twelve pass after it. The top's scan stage stitched the four new
registers into the ``clk`` chains, which hold 1,598, 1,600 and 1,600 flops
against the limit of 1,600.
