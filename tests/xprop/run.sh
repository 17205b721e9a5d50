#!/usr/bin/env bash
# Four-state reset simulation in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/xprop
mkdir -p "$out"
kit="$FLOW_HOME/platforms/asap7/verilog"

# Strip the timing block, which Icarus cannot parse, from a run-time copy of the SRAM model
sed '/^\s*specify/,/^\s*endspecify/d' "$kit/fakeram_256x128.v" > "$out/fakeram_256x128.v"

# Elaborate the RTL as design.json lists it into plain Verilog, since Icarus reads only part of SystemVerilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "xprop: elaborating $(echo $files | wc -w) RTL files"
yosys -q -p "read_verilog -lib tests/xprop/blackboxes.v; read_slang $files --top rfe_top; hierarchy -top rfe_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/rtl.v"

# Compile with the macro and cell models
echo "xprop: compiling"
iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb ${XPROP_DEFINES:-} "$out/rtl.v" tb/models/fakeram7_64x28.v \
  "$out/fakeram_256x128.v" tests/models/icg_model.sv tests/xprop/xprop_tb.sv

# Run and judge by the closing line
echo "xprop: running"
vvp -n "$out/xprop.vvp" ${XPROP_ARGS:-} | tee "$out/xprop.log"
grep -q '^[0-9]* passed, 0 failed$' "$out/xprop.log"
