#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import subprocess
import sys

KIT_MODELS = "platforms/asap7/verilog"
THRESHOLDS = ("R", "L", "SL")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
HALF_PERIOD_NS = 5
SNAPSHOTS = 16
SIMULATION_TIMEOUT_S = 3600

misses = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        misses.append(name)


def stop(name, detail):
    report(name, False, detail)
    print(f"scan: {len(misses)} misses")
    sys.exit(1)


def run(name, command, log_path, timeout=None):
    print(f"scan: {name}", flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(name, f"timed out after {timeout} s, see {log_path}")
    except OSError as error:
        stop(name, f"cannot start {command[0]}: {error}")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0 or re.search(r"(?i)\berror\b", text):
        lines = [line for line in text.splitlines() if re.search(r"(?i)\berror\b", line)]
        stop(name, f"exit code {result.returncode}, {lines[:3] or text.splitlines()[-3:]}, see {log_path}")
    return text


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


# Read a chain record: header lines and indented flop names
def read_chains(path):
    if not os.path.isfile(path):
        stop(f"input {path}", "missing")
    chains = {}
    current = None
    with open(path) as record:
        for number, line in enumerate(record, 1):
            header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]\n?", line)
            if header:
                index, clock, length, port_in, port_out = header.groups()
                if index != port_in or index != port_out:
                    stop(f"record {path}:{number}", f"chain {index} on ports {port_in} and {port_out}")
                current = {"clock": clock, "length": int(length), "flops": []}
                chains[int(index)] = current
            elif re.fullmatch(r"  \S+\n?", line) and current is not None:
                current["flops"].append(plain(line.strip()))
            else:
                stop(f"record {path}:{number}", f"unparsed line {line.rstrip()!r}")
    if not chains:
        stop(f"record {path}", "no chains")
    for index, chain in sorted(chains.items()):
        report(f"record {os.path.basename(path)} chain {index}",
               chain["length"] == len(chain["flops"]) and chain["length"] > 0,
               f"header length {chain['length']}, {len(chain['flops'])} flops listed")
    return chains


# Read a netlist's modules, their ports and their cell instances
def read_netlist(path):
    if not os.path.isfile(path):
        stop(f"input {path}", "missing")
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    for match in re.finditer(r"^module (\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, _, body = match.groups()
        ports = {}
        for direction, msb, lsb, port in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
            ports[port] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
        instances = {}
        for master, instance in re.findall(r"^\s*(\S+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\(", body, re.M):
            if master not in ("module", "input", "output", "inout", "wire", "assign"):
                instances[plain(instance.strip())] = master
        modules[name] = {"ports": ports, "instances": instances}
    if not modules:
        stop(f"netlist {path}", "no module found")
    return modules


# Copy the kit's cell models for Icarus
# Timing blocks are dropped and the delayed inputs tied to the pins, and every flop and latch output
# gets 100 ps, so that flops behind clock gates and buffers never see their neighbour's new value.
def write_cell_models(flow_home, path):
    sources = sorted(glob.glob(f"{flow_home}/{KIT_MODELS}/stdcell/asap7sc7p5t_*_RVT_TT_*.v"))
    sources.append(f"{flow_home}/{KIT_MODELS}/stdcell/empty.v")
    if len(sources) < 6 or not all(os.path.isfile(source) for source in sources):
        stop("cell models", f"kit models missing under {flow_home}/{KIT_MODELS}/stdcell")
    primitives = {}
    modules = {}
    for source in sources:
        with open(source) as model:
            text = model.read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+)\s*(\(.*?\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, header, body = match.group(1), match.group(2) or "", match.group(3)
            body = re.sub(r"\t// Timing.*?endspecify", "", body, flags=re.S)
            inputs = {pin.strip() for group in re.findall(r"^\s*input ([^;]+);", body, re.M) for pin in group.split(",")}
            delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", body)) & inputs)
            body += "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
            if re.search(r"\baltos_(dff|latch)", body):
                body = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", body)
            outputs = re.findall(r"^\s*output ([^;]+);", body, re.M)
            modules[name] = {"text": f"module {name} {header};{body}endmodule\n",
                             "outputs": {pin.strip() for group in outputs for pin in group.split(",")}}
    cells = {}
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n")
        for name, module in modules.items():
            for flavour in THRESHOLDS:
                renamed = re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavour}", name)
                if renamed != name or flavour == "R":
                    out.write(module["text"].replace(f"module {name} ", f"module {renamed} ", 1))
                    cells[renamed] = module["outputs"]
    return cells


# Copy the kit's SRAM model without its timing block
def write_sram_model(flow_home, name, path):
    source = f"{flow_home}/{KIT_MODELS}/{name}.v"
    if not os.path.isfile(source):
        stop(f"model {name}", f"{source} missing")
    with open(source) as model:
        text = model.read()
    with open(path, "w") as out:
        out.write(re.sub(r"^\s*specify.*?endspecify", "", text, flags=re.S | re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rfe_lane", "rfe_top"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-chains")
    parser.add_argument("--out", default=None)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = args.out or f"build/checks/{args.level}/scan"
    os.makedirs(out, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        stop("environment", "FLOW_HOME is not set")
    print(f"scan: {args.level}, netlist {args.netlist}, chains {args.chains}", flush=True)

    # Read the netlists and the chain records
    netlists = [args.netlist]
    design = read_netlist(args.netlist)
    if args.level not in design:
        stop(f"netlist {args.netlist}", f"no module {args.level}")
    chains = {index: dict(chain, instance="", module=args.level) for index, chain in read_chains(args.chains).items()}
    if args.level == "rfe_top":
        if not args.lane_netlist or not args.lane_chains:
            stop("inputs", "the top needs --lane-netlist and --lane-chains")
        lane_design = read_netlist(args.lane_netlist)
        if "rfe_lane" not in lane_design:
            stop(f"netlist {args.lane_netlist}", "no module rfe_lane")
        design.update(lane_design)
        netlists.append(args.lane_netlist)
        lane_chains = read_chains(args.lane_chains)
        # Lane L carries top chains 4L+4 to 4L+7
        for lane in range(4):
            instance = f"u_lane{lane}"
            if design[args.level]["instances"].get(instance) != "rfe_lane":
                stop(f"lane {instance}", "not an rfe_lane instance in the top netlist")
            for index, chain in lane_chains.items():
                chains[4 * lane + 4 + index] = dict(chain, instance=instance, module="rfe_lane")

    # Check the ports
    ports = design[args.level]["ports"]
    width = ports.get("scan_out", ("", 0))[1]
    report("scan ports", ports.get("scan_in") == ("input", width) and ports.get("scan_en", ("",))[0] == "input"
           and width == len(chains) and sorted(chains) == list(range(width)),
           f"{width} scan_out bits, {len(chains)} recorded chains {sorted(chains)}")
    clocks = sorted({chain["clock"] for chain in chains.values()})
    for clock in clocks:
        if ports.get(clock, ("",))[0] != "input":
            stop(f"clock {clock}", "not an input port")
    if misses:
        stop("scan ports", "the chains and ports disagree")

    # Write the cell and SRAM models
    cells = write_cell_models(flow_home, f"{out}/cells.v")
    write_sram_model(flow_home, "fakeram_256x128", f"{out}/fakeram_256x128.v")
    models = [f"{out}/cells.v", f"{out}/fakeram_256x128.v", "tb/models/fakeram7_64x28.v"]
    print(f"scan: {len(cells)} cell models in {out}/cells.v", flush=True)
    known = set(cells) | set(design) | {"fakeram_256x128", "fakeram7_64x28"}
    unknown = sorted({master for module in design.values() for master in module["instances"].values()} - known)
    report("models", not unknown, f"masters without a model: {unknown[:8]}")

    # Check that every flop is on exactly one chain
    for module, instance in sorted({(chain["module"], chain["instance"]) for chain in chains.values()}):
        if instance not in ("", "u_lane0"):
            continue
        flops = {name: master for name, master in design[module]["instances"].items() if SEQUENTIAL.match(master)}
        listed = [flop for chain in chains.values() if chain["instance"] == instance for flop in chain["flops"]]
        missing = sorted(set(flops) - set(listed))
        unknown = sorted(set(listed) - set(flops))
        repeated = len(listed) - len(set(listed))
        report(f"full scan {module}", not missing and not unknown and not repeated,
               f"{len(flops)} flops, {len(set(listed) & set(flops))} on chains; off chains {missing[:4]}, "
               f"not flops {unknown[:4]}, {repeated} listed twice")
    if misses:
        stop("chains", "the record does not match the netlist")

    # Draw the stimulus and write the testbench
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + SNAPSHOTS
    generator = random.Random(args.seed)
    stimulus = {index: [generator.randint(0, 1) for _ in range(cycles)] for index in range(width)}
    with open(f"{out}/stimulus.mem", "w") as mem:
        for cycle in range(cycles):
            mem.write("".join(str(stimulus[index][cycle]) for index in reversed(range(width))) + "\n")
    connections = []
    for port, (direction, size) in ports.items():
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port in ("scan_in", "scan_out", "scan_en"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({{{size}{{1'b0}}}})")
        else:
            connections.append(f".{port}()")
    states = []
    for index, chain in sorted(chains.items()):
        scope = f"dut.{chain['instance']}." if chain["instance"] else "dut."
        pins = ", ".join(f"{scope}{escaped(flop)}.{output_pin(cells, design, chain, flop)}" for flop in chain["flops"])
        states.append(f"  wire [{chain['length'] - 1}:0] chain_{index} = {{{pins}}};\n")
    dumps = "".join(f"        $fdisplay(states_file, \"{index} %0d %b\", cycle, chain_{index});\n" for index in sorted(chains))
    with open(f"{out}/scan_shift_tb.v", "w") as bench:
        bench.write(f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg scan_en = 1'b1;
  reg [{width - 1}:0] scan_in = {width}'d0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer outputs_file;
  integer states_file;

  {args.level} dut ({", ".join(connections)});

{"".join(states)}
  initial begin
    $readmemb("{out}/stimulus.mem", stimulus);
    outputs_file = $fopen("{out}/outputs.txt", "w");
    states_file = $fopen("{out}/states.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{HALF_PERIOD_NS} clock = 1'b1;
      #{HALF_PERIOD_NS} clock = 1'b0;
      $fdisplay(outputs_file, "%b", scan_out);
      if (cycle >= {longest} && cycle < {longest + SNAPSHOTS}) begin
{dumps}      end
      if (cycle % 500 == 0) $display("scan: cycle %0d of {cycles}", cycle);
    end
    $fclose(outputs_file);
    $fclose(states_file);
    $display("scan: simulated {cycles} cycles");
    $finish;
  end
endmodule
""")

    # Compile and run
    run("compiling with Icarus", ["iverilog", "-g2012", "-o", f"{out}/scan_shift.vvp", "-s", "scan_shift_tb",
                                  f"{out}/scan_shift_tb.v", *netlists, *models], f"{out}/compile.log")
    text = run(f"simulating {cycles} shift cycles at 100 MHz", ["vvp", "-n", f"{out}/scan_shift.vvp"],
               f"{out}/simulate.log", timeout=SIMULATION_TIMEOUT_S)
    if f"scan: simulated {cycles} cycles" not in text:
        stop("simulation", f"did not finish, see {out}/simulate.log")

    # Compare each scan output with the shifted pattern
    with open(f"{out}/outputs.txt") as outputs_file:
        outputs = [line.strip() for line in outputs_file]
    if len(outputs) != cycles or any(len(line) != width for line in outputs):
        stop("outputs", f"{len(outputs)} lines of scan_out, expected {cycles} of {width} bits")
    snapshots = {}
    with open(f"{out}/states.txt") as states_file:
        for line in states_file:
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                stop("states", f"unparsed line {line.rstrip()!r}")
            snapshots[(int(fields[0]), int(fields[1]))] = fields[2]
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        inversions = [0]
        for flop in chain["flops"]:
            inversions.append(inversions[-1] ^ (output_pin(cells, design, chain, flop) == "QN"))
        pattern = stimulus[index]
        wrong = []
        for cycle in range(length - 1, cycles):
            expected = str(pattern[cycle - length + 1] ^ inversions[length])
            seen = outputs[cycle][width - 1 - index]
            if seen != expected:
                wrong.append((cycle, expected, seen))
        misplaced = []
        for cycle in range(longest, longest + SNAPSHOTS):
            state = snapshots.get((index, cycle), "")
            if len(state) != length:
                stop(f"chain {index} states", f"cycle {cycle}: {len(state)} bits, expected {length}")
            for position, flop in enumerate(chain["flops"]):
                if state[position] != str(pattern[cycle - position] ^ inversions[position + 1]):
                    misplaced.append(flop)
        misplaced = sorted(set(misplaced), key=chain["flops"].index)
        compared = cycles - length + 1
        detail = f"{length} flops on {chain['clock']}, {compared - len(wrong)} of {compared} outputs match"
        if wrong:
            detail += f", first wrong at cycle {wrong[0][0]} (expected {wrong[0][1]}, got {wrong[0][2]})"
        detail += f", {len(misplaced)} flops off their recorded place"
        if misplaced:
            first = chain["flops"].index(misplaced[0])
            detail += f", first at {first} ({chain['instance'] + '/' if chain['instance'] else ''}{misplaced[0]})"
        report(f"chain {index}", not wrong and not misplaced, detail)

    print(f"scan: {len(chains)} chains, {len(misses)} misses")
    sys.exit(1 if misses else 0)


def output_pin(cells, design, chain, flop):
    outputs = cells.get(design[chain["module"]]["instances"][flop], set())
    return "QN" if "QN" in outputs and "Q" not in outputs else "Q"


if __name__ == "__main__":
    main()
