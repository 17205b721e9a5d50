# Daventry-RFE

Daventry-RFE is the tile-bounded reference fetch engine of an AV1 and HEVC
video decoder. It takes block requests with integer motion vectors, clamps
every reference footprint to its tile, replicates the tile's edge samples
where the footprint leaves it, and returns 24-sample rows of 10-bit samples
to the interpolation filter, one row per cycle from each of four lanes. It is
built in the ASAP7 kit for 1.1 GHz: a top level `rfe_top` with four hardened
lanes `rfe_lane`, 26 SRAMs in all.

The design is not signed off. The state of every target is in the table
below, and every open item is listed in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 909 ps at SS | not yet measured | |

## Using the repository

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`). You need the tools of the chip design machine:
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur, and the
sign-off command `signoff`, which judges every level and is required.

| command | what it does |
|---|---|
| `make test` | the CI checks: model tests, the bench through `signoff`, the lane to global placement, the early constraint checks |
| `make model` | the Murphi models and the throughput model (not in CI) |
| `make signoff` | every level from a clean checkout to GDS, and the sign-off |
