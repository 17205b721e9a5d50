Floorplan check on a bad input
==============================

``flow/check_floorplan.py`` was run on a copy of the lane's placed database
in which the first bank (``g_bank[0].u_bank.u_ram``) had been turned to
R180 by an odb script, and on a database path that does not exist. Both
runs exited with status 1.

The rotated copy failed the orientation check, and the macro-in-core check
too, because the turned bank no longer lies where it was placed::

    FAIL macro orientation: 5 SRAMs R0 or MY, 0 lanes R0; wrong: ['g_bank\\[0\\].u_bank.u_ram R180']
    FAIL macros in core: outside: ['g_bank\\[0\\].u_bank.u_ram']
    check: 2 misses: macro orientation, macros in core

The missing database stopped the check before it read anything::

    FAIL input build/rfe_lane/bad/missing.odb: missing

The rule that keeps a synchronizer's first stage off the end of a chain
was tried on a copy of run top-6's database. An odb script took the first
flop that fits the rule (``u_dispatch.request[0]``, fed by ``req_data[0]``
through buffers and inverters, and feeding one flop's D alone) out of its
chain and hung it after the last flop of chain 0. The check exited with
status 1 and named it, besides the chain that no longer matched its record
and the three over-long chains that fail on the unchanged database too::

    FAIL chain 0 wiring: 2032 flops from scan_in[0] to scan_out, differs from the record
    FAIL chain 0 end: ends on u_dispatch.request\[0\]$_DFF_P_, the first stage of a synchronizer
    check: 5 misses: chain 0 length, chain 0 wiring, chain 0 end, chain 1 length, chain 2 length

The rule goes by shape alone, so it also takes a plain input register that
feeds one other register for a synchronizer. The design has no
asynchronous input, so this costs nothing but the choice of a chain's last
flop. On the unchanged database of run lane-5 every item passed, and on that
of run top-6 only the three chain lengths failed.
