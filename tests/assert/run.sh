#!/usr/bin/env bash
# The project's testbench with the RTL's assertions on
# The sign-off command's bench builds without Verilator's --assert, so the assertions in the RTL are not evaluated
# there. This builds the same bench, RTL and runs as design.json states, with --assert, and runs each of them: a run
# passes when it prints BENCH PASS, with no BENCH FAIL, failed assertion or other error. An optional first argument runs only the runs
# whose plusargs contain it.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/assert
mkdir -p "$out"
kit="$FLOW_HOME/platforms/asap7/verilog"

# The kit's 256x128 model ORs a write into the word; the macro replaces it, as the sign-off command's model does
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/fakeram_256x128.v" > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v" || { echo "assert: could not correct the 256x128 model"; exit 1; }

read -r -a files < <(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
echo "assert: building $top from ${#files[@]} files with --assert"
# The evaluation code is compiled without optimisation, as the sign-off command compiles it: at -O1 its one 26 MB
# file took nine minutes to compile here, and the runs take seconds either way
verilator --cc --exe --main --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module "$top" --prefix Vbench -Mdir "$out/obj" -o bench \
  tb/models/fakeram7_64x28.v "$out/fakeram_256x128.v" tests/models/icg_model.sv "${files[@]}" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

failed=0
count=0
while IFS= read -r args; do
  [[ -n "${1:-}" && "$args" != *"$1"* ]] && continue
  count=$((count + 1))
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $args "+period_ns=$period" > "$log" 2>&1 || true
  if grep -qx 'BENCH PASS' "$log" && ! grep -q -e 'BENCH FAIL' -e 'Assertion failed' -e '%Error' "$log"; then
    echo "assert: pass $name"
  else
    failed=$((failed + 1))
    echo "assert: FAIL $name: $(grep -m 1 -E 'Assertion failed|BENCH FAIL|ERROR' "$log" || tail -n 1 "$log")"
  fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

[[ $count -gt 0 ]] || { echo "assert: no run matches"; exit 1; }
echo "assert: $count runs, $failed failed"
[[ $failed -eq 0 ]]
