#!/bin/sh
# Build and run the smoke test of the top's own units with Verilator
set -e
cd "$(dirname "$0")/../.."
build=build/top_test
mkdir -p "$build"

# Take the kit's 256x128 model as it is, except that a write replaces the
# word instead of ORing into it, as in the real macro. Segment take-overs
# rewrite bank words, which the ORing model would corrupt.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$build/fakeram_256x128.v"
grep -q "mem\[addr_in\] <= wd_in;" "$build/fakeram_256x128.v" || { echo "could not correct the 256x128 model"; exit 1; }

echo "building in $build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module top_smoke_tb -Mdir "$build" -o top_smoke_tb \
  tests/top/icg_model.sv \
  tb/models/fakeram7_64x28.v \
  "$build/fakeram_256x128.v" \
  rtl/rfe_lane_pkg.sv rtl/rfe_sram_256x128.sv rtl/rfe_sram_64x28.sv rtl/rfe_clock_gate.sv rtl/rfe_reset_pipe.sv \
  rtl/rfe_bounds.sv rtl/rfe_dispatch.sv rtl/rfe_lite_regs.sv rtl/rfe_axi_read.sv rtl/rfe_edge_store.sv \
  tests/top/top_smoke_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "running"
"$build/top_smoke_tb" "$@" | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
