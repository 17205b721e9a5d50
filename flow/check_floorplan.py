# Floorplan and scan check

import os
import re
import sys
import tomllib

import odb

LANE_UTILIZATION = (48.0, 52.0)
CHANNEL_MAX_UM = 12.0
KEEPOUT_UM = 25.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHAIN_MAX = 1600
MACRO_ORIENTATIONS = {"R0", "MY"}

LANE_SIDES = {
    "WEST": ["disp_*", "miss_*", "edge_*", "ctl_*", "clk", "rst_n", "scan_*"],
    "NORTH": ["fill_*"],
    "EAST": ["row_*"],
}
TOP_SIDES = {
    "NORTH": ["req_*"],
    "WEST": ["axi_*", "clk", "rst_n"],
    "EAST": ["row_*"],
    "SOUTH": ["lite_*", "scan_*"],
}
LANE_ROW_ORDER = (["row_valid", "row_ready", "row_last"]
                  + [f"row_tag[{bit}]" for bit in range(11, -1, -1)]
                  + [f"row_data[{bit}]" for bit in range(239, -1, -1)])

misses = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        misses.append(name)


def um(value):
    return value / dbu


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    return boxes[0]


def side_of(box, die):
    distances = {
        "WEST": box.xMin() - die.xMin(),
        "EAST": die.xMax() - box.xMax(),
        "SOUTH": box.yMin() - die.yMin(),
        "NORTH": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def clock_source(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def reach(net):
    # Scan inputs and ports that a net reaches through buffers
    scan_pins = []
    ports = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.update(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                scan_pins.append(iterm)
            elif iterm.getInst().getMaster().getName().startswith("BUF"):
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return scan_pins, ports


def first_stage(inst):
    # A flop fed by an input port through buffers and inverters alone, whose output feeds one other flop's D and nothing else
    net = inst.findITerm("D").getNet()
    while net is not None and not list(net.getBTerms()):
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith(("BUF", "INV")):
            return False
        net = drivers[0].findITerm("A").getNet()
    if net is None:
        return False
    loads = []
    pending = [inst.findITerm("QN").getNet()]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms() if current is not None else []:
            if not iterm.isInputSignal():
                continue
            if iterm.getInst().getMaster().getName().startswith(("BUF", "INV")):
                pending.append(iterm.getInst().findITerm("Y").getNet())
            elif iterm.getMTerm().getName() != "SI":
                loads.append(iterm)
        if current is not None and any(not bterm.getName().startswith("scan_out") for bterm in current.getBTerms()):
            loads.append(None)
    return len(loads) == 1 and loads[0] is not None and loads[0].getMTerm().getName() == "D"


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


# Read the inputs
if len(sys.argv) != 4:
    print("usage: check_floorplan.py LEVEL DATABASE CHAINS")
    sys.exit(2)
level, database, chains_file = sys.argv[1:]
for path in (database, f"signoff/{level}.limits.toml") + ((chains_file,) if chains_file != "-" else ()):
    report(f"input {path}", os.path.exists(path), "present" if os.path.exists(path) else "missing")
if misses:
    sys.exit(1)
with open(f"signoff/{level}.limits.toml", "rb") as limits_file:
    limits = tomllib.load(limits_file)
print(f"check: {level} from {database}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
core = block.getCoreArea()
is_top = level == "rfe_top"

# Measure utilization
instances = list(block.getInsts())
cell_area = 0
macro_area = 0
for inst in instances:
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif not master.isFiller() and not master.getName().startswith(("FILL", "DECAP")):
        cell_area += area
core_area = core.dx() * core.dy()
utilization = 100.0 * (cell_area + macro_area) / core_area
detail = (f"{utilization:.1f}% ({cell_area / dbu**2:.0f} um2 cells, {macro_area / dbu**2:.0f} um2 macros, "
          f"core {um(core.dx()):.1f} x {um(core.dy()):.1f} um)")
if is_top:
    report("utilization", True, detail + ", no target at the top")
else:
    low, high = LANE_UTILIZATION
    report("utilization", low <= utilization <= high, detail + f", target {low:.0f} to {high:.0f}%")

# Check every instance is placed
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
report("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:5]}")

# Check macros
macros = [inst for inst in instances if inst.getMaster().isBlock()]
srams = [inst for inst in macros if inst.getMaster().getName().startswith("fakeram")]
lanes = [inst for inst in macros if inst.getMaster().getName() == "rfe_lane"]
wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in srams if inst.getOrient() not in MACRO_ORIENTATIONS]
wrong += [f"{inst.getName()} {inst.getOrient()}" for inst in lanes if inst.getOrient() != "R0"]
report("macro orientation", not wrong, f"{len(srams)} SRAMs R0 or MY, {len(lanes)} lanes R0; wrong: {wrong}")
loose = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
report("macros fixed", not loose, f"not fixed: {loose}")
outside = [inst.getName() for inst in macros if not contains(core, inst.getBBox())]
report("macros in core", not outside, f"outside: {outside}")
crossing = [(a.getName(), b.getName()) for i, a in enumerate(macros) for b in macros[i + 1:]
            if overlap((a.getBBox()), (b.getBBox()))]
report("macro overlap", not crossing, f"overlapping: {crossing}")
expected_srams = 6 if is_top else 5
report("macro count", len(srams) == expected_srams and len(lanes) == (4 if is_top else 0),
       f"{len(srams)} SRAMs (expected {expected_srams}), {len(lanes)} lanes")

# Check pin sides
sides = TOP_SIDES if is_top else LANE_SIDES
wrong = []
counted = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = pin_box(bterm)
    name = bterm.getName()
    wanted = [side for side, patterns in sides.items() if matches(name, patterns)]
    if box is None or not wanted:
        wrong.append(f"{name} unplaced or unassigned")
        continue
    counted += 1
    if side_of(box, die) != wanted[0]:
        wrong.append(f"{name} on {side_of(box, die)}")
report("pin sides", not wrong, f"{counted} pins checked; wrong: {wrong[:8]}{' ...' if len(wrong) > 8 else ''}")
clock_box = pin_box(block.findBTerm("clk"))
middle = (die.yMin() + die.yMax()) / 2
offset = abs((clock_box.yMin() + clock_box.yMax()) / 2 - middle) if clock_box else None
report("clk at mid-height", offset is not None and um(offset) <= 2.0,
       f"{um(offset):.2f} um from the middle of the west edge" if offset is not None else "clk has no pin")

# Check the row pins follow the port order
if not is_top:
    order = sorted((pin_box(block.findBTerm(name)).yMin(), name) for name in LANE_ROW_ORDER)
    names = [name for _, name in reversed(order)]
    report("row pin order", names == LANE_ROW_ORDER,
           "north to south " + ("as the top's ports" if names == LANE_ROW_ORDER else f"starts {names[:4]}"))
else:
    wrong = []
    for lane in lanes:
        index = int(re.search(r"(\d+)\D*$", lane.getName()).group(1))
        box = (lane.getBBox())
        pairs = []
        for iterm in lane.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.getMTerm().getName().startswith("row_"):
                continue
            ports = [bterm for bterm in net.getBTerms()]
            if not ports:
                for other in net.getITerms():
                    if other.getInst() != lane and other.getInst().getMaster().getName().startswith("BUF"):
                        buffer_net = other.getInst().findITerm("Y").getNet() if iterm.getIoType() == "OUTPUT" \
                            else other.getInst().findITerm("A").getNet()
                        ports = list(buffer_net.getBTerms()) if buffer_net else []
            if not ports:
                continue
            port_box = pin_box(ports[0])
            if port_box is None:
                continue
            if not (box.yMin() <= port_box.yMin() and port_box.yMax() <= box.yMax()):
                wrong.append(f"{ports[0].getName()} outside lane {index}")
            pairs.append((iterm.getBBox().yMin(), port_box.yMin()))
        ranked_lane = [port for _, port in sorted(pairs)]
        if ranked_lane != sorted(ranked_lane):
            wrong.append(f"lane {index} row ports out of order")
    report("row ports beside lanes", not wrong and lanes, f"{len(lanes)} lanes; wrong: {wrong[:6]}")

# Check routing layers
top_layer = limits.get("routing", {}).get("top_layer")
supply_layer = limits.get("routing", {}).get("top_supply_layer")
flow_low, flow_high = os.environ.get("RFE_LAYERS", "-").split("-")
report("flow routing layers", flow_low == "M2" and flow_high == top_layer,
       f"flow routes {flow_low} to {flow_high}, limit {top_layer}")
high_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if layer_number(box.getTechLayer().getName()) > layer_number(top_layer):
                high_pins.append(bterm.getName())
report("signal pins within layers", not high_pins, f"above {top_layer}: {high_pins[:5]}")
high_supply = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None and layer_number(layer.getName()) > layer_number(supply_layer):
                high_supply.add(layer.getName())
report("supply within layers", not high_supply, f"supply wires up to {supply_layer}; above: {sorted(high_supply)}")

# Check the channels between lanes and the keep-out
if is_top:
    column = sorted(lanes, key=lambda inst: -inst.getBBox().yMax())
    gaps = [um(upper.getBBox().yMin() - lower.getBBox().yMax()) for upper, lower in zip(column, column[1:])]
    report("lane channels", len(gaps) == 3 and all(0 < gap <= CHANNEL_MAX_UM for gap in gaps),
           f"{', '.join(f'{gap:.2f}' for gap in gaps)} um, at most {CHANNEL_MAX_UM:.0f}")
    keepouts = [blockage.getBBox() for blockage in block.getBlockages()
                if not blockage.isSoft() and abs(um(blockage.getBBox().getDX()) - KEEPOUT_UM) < 0.5
                and abs(um(blockage.getBBox().getDY()) - KEEPOUT_UM) < 0.5]
    report("keep-out placement blockage", len(keepouts) == 1, f"{len(keepouts)} hard blockages of 25 x 25 um")
    if keepouts:
        keepout = keepouts[0]
        layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if obstruction.getBBox().getTechLayer() is not None
                  and contains(obstruction.getBBox(), keepout)}
        missing = [name for name in KEEPOUT_LAYERS if name not in layers]
        report("keep-out routing blockages", not missing, f"missing on {missing}")
        inside = [inst.getName() for inst in instances if overlap((inst.getBBox()), (keepout))]
        report("keep-out free of cells", not inside, f"{len(inside)} instances inside {inside[:5]}")
        wires = set()
        for net in block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        layer = via.getBottomLayer() if via else None
                    else:
                        layer = box.getTechLayer()
                    if layer is not None and layer.getName() in KEEPOUT_LAYERS and overlap((box), (keepout)):
                        wires.add(f"{net.getName()} {layer.getName()}")
        routed = [net.getName() for net in block.getNets() if net.getWire() is not None]
        if routed:
            wires.add(f"{len(routed)} routed signal nets, which this check does not trace yet")
        report("keep-out free of routing", not wires, f"wires inside: {sorted(wires)[:6]}")

# Check scan flops and chains
plain = [inst.getName() for inst in instances if inst.getMaster().getName().startswith("DFF")]
report("no plain flops", not plain, f"{len(plain)} flops without scan {plain[:5]}")
scan_flops = {inst.getName() for inst in instances if inst.getMaster().getName().startswith("SDFH")}
# Read the chain record from its file, or with '-' from the database
if chains_file == "-":
    texts = [odb.dbStringProperty.find(block, f"scan_chain_{index}") for index in range(64)]
    lines = [line for text in texts if text is not None for line in text.getValue().splitlines()]
else:
    with open(chains_file) as chains_text:
        lines = chains_text.read().splitlines()
recorded = []
for line in lines:
    if line.startswith("chain"):
        words = line.split()
        recorded.append({"index": int(words[1]), "clock": words[3], "flops": []})
    elif line.strip():
        recorded[-1]["flops"].append(line.strip())
expected_clocks = os.environ.get("RFE_CHAINS", "").split()
report("chain count", len(recorded) == len(expected_clocks) == 4,
       f"{len(recorded)} chains recorded, {len(expected_clocks)} in the flow settings")
on_chains = [name for chain in recorded for name in chain["flops"]]
report("every flop on one chain", sorted(on_chains) == sorted(scan_flops),
       f"{len(scan_flops)} scan flops, {len(on_chains)} chain places, {len(set(on_chains))} distinct")
for chain in recorded:
    index = chain["index"]
    length = len(chain["flops"])
    report(f"chain {index} length", 0 < length <= CHAIN_MAX, f"{length} flops, at most {CHAIN_MAX}")
    # Follow the chain through the database from its scan input
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    walked = []
    ends_at_port = False
    while net is not None and len(walked) <= len(instances):
        scan_pins, ports = reach(net)
        if f"scan_out[{index}]" in ports:
            ends_at_port = True
        if len(scan_pins) != 1:
            break
        inst = scan_pins[0].getInst()
        walked.append(inst.getName())
        net = inst.findITerm("QN").getNet()
    report(f"chain {index} wiring", walked == chain["flops"] and ends_at_port,
           f"{len(walked)} flops from scan_in[{index}] to {'scan_out' if ends_at_port else 'no port'}, "
           f"{'as recorded' if walked == chain['flops'] else 'differs from the record'}")
    wanted = expected_clocks[index] if index < len(expected_clocks) else None
    clocks = {clock_source(block.findInst(name).findITerm("CLK")) for name in walked}
    report(f"chain {index} clock", clocks == {wanted} and chain["clock"] == wanted,
           f"flops clocked from {sorted(clocks)}, recorded {chain['clock']}, flow settings {wanted}")
    if walked:
        last = block.findInst(walked[-1])
        report(f"chain {index} end", not first_stage(last),
               f"ends on {walked[-1]}{', the first stage of a synchronizer' if first_stage(last) else ''}")

print(f"check: {len(misses)} misses" + (f": {', '.join(misses)}" if misses else ""), flush=True)
sys.exit(1 if misses else 0)
