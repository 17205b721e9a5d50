#!/bin/sh
# Build and run the lane smoke test with Verilator. An optional first
# argument sets LANE_QUEUE_DEPTH (default 8).
set -e
cd "$(dirname "$0")/../.."
depth=${1:-8}
build=build/lane_test/depth$depth
mkdir -p "$build"
echo "building in $build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module lane_tb -GDEPTH="$depth" -Mdir "$build" -o lane_tb \
  $(cat tests/lane/files.txt) \
  tests/lane/icg_model.sv \
  tb/models/fakeram7_64x28.v \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" \
  tests/lane/lane_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
echo "running"
"$build/lane_tb"
