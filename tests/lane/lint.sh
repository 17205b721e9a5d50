#!/bin/sh
# Lint the lane RTL with every Verilator warning on.
cd "$(dirname "$0")/../.."
echo "linting rfe_lane"
verilator --lint-only -Wall --top-module rfe_lane tests/lane/lint.vlt \
  $(cat tests/lane/files.txt) \
  tests/lane/icg_model.sv \
  tb/models/fakeram7_64x28.v \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" && echo "lint clean"
