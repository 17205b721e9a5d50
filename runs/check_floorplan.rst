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

On the unchanged database of run lane-3 every item passed. The rule that
keeps a synchronizer's first stage off the end of a chain has not been seen
to fail, because no chain in either level has ended on such a flop yet.
