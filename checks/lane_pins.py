#!/usr/bin/env python3
# Lane pin table

import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

SIDES = ("west", "north", "east", "south")
BIT = re.compile(r"^(.+)\[(\d+)\]$")
SUPPLY = ("POWER", "GROUND")

BEGIN = ".. Lane pin table, written by checks/lane_pins.py from the routed lane. Regenerate it with make lane-pin-table."
END = ".. End of the lane pin table."


def fail(message):
    print(f"FAIL lane_pins: {message}", flush=True)
    sys.exit(1)


# Run again inside OpenROAD
# OpenROAD aborts on a damaged database before Python can catch the error, so the abort is reported here.
def run_in_openroad():
    command = ["openroad", "-no_init", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]]
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"openroad cannot be run: {error.strerror}")
    failed = False
    for line in process.stdout:
        print(line, end="", flush=True)
        failed = failed or line.startswith("FAIL")
    process.wait()
    if process.returncode and not failed:
        how = f"on signal {-process.returncode}" if process.returncode < 0 else f"with code {process.returncode}"
        fail(f"openroad stopped {how} while reading {sys.argv[1]}")
    return 1 if process.returncode else 0


# Read the pins' shapes
def read_pins(path):
    import odb
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"{path} is missing or unreadable")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        fail(f"{path} cannot be read: {error}")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{path} holds no block")
    if block.getName() != "rfe_lane":
        fail(f"{path} holds {block.getName()}, not rfe_lane")
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = []
    supplies = []
    for bterm in block.getBTerms():
        shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not shapes:
            fail(f"pin {bterm.getName()} has no shape")
        if bterm.getSigType() in SUPPLY:
            supplies.append((bterm.getName(), shapes))
        else:
            pins.append((bterm.getName(), shapes))
    if not pins:
        fail(f"{path} has no signal pin")
    return unit, (die.xMin(), die.yMin(), die.xMax(), die.yMax()), pins, supplies


# Find a pin's edge and position
def edge_position(name, shapes, die):
    if len(shapes) != 1:
        fail(f"pin {name} has {len(shapes)} shapes, where the table expects one")
    layer, x_min, y_min, x_max, y_max = shapes[0]
    touching = [side for side, touches in zip(SIDES, (x_min == die[0], y_max == die[3], x_max == die[2], y_min == die[1]))
                if touches]
    if len(touching) != 1:
        fail(f"pin {name} on {layer} at ({x_min}, {y_min}) touches {len(touching)} die edges")
    side = touching[0]
    position = (y_min + y_max) / 2 if side in ("west", "east") else (x_min + x_max) / 2
    return side, layer, position


# Group neighbouring bus bits into ranges
def group(entries):
    rows = []
    for position, name, layer in entries:
        bit = BIT.match(name)
        if rows and bit:
            row = rows[-1]
            step = int(bit.group(2)) - row["last"] if row["bus"] == bit.group(1) else None
            pitch = position - row["end"]
            if (step in (1, -1) and row["layer"] == layer and (row["step"] in (None, step))
                    and (row["pitch"] in (None, pitch))):
                row.update(last=int(bit.group(2)), end=position, step=step, pitch=pitch, count=row["count"] + 1)
                continue
        rows.append({"bus": bit.group(1) if bit else None, "name": name, "first": int(bit.group(2)) if bit else None,
                     "last": int(bit.group(2)) if bit else None, "layer": layer, "start": position, "end": position,
                     "step": None, "pitch": None, "count": 1})
    return rows


def microns(value, unit):
    return f"{value / unit:.3f}"


def table(side, rows, unit):
    lines = [
        f".. csv-table:: {side.capitalize()} edge",
        "   :header: pins, layer, position (um), pitch (um)",
        "   :widths: 40, 12, 32, 16",
        "",
    ]
    for row in rows:
        if row["count"] == 1:
            lines.append(f"   ``{row['name']}``, {row['layer']}, {microns(row['start'], unit)},")
            continue
        name = f"{row['bus']}[{row['first']}:{row['last']}]"
        position = f"{microns(row['start'], unit)} to {microns(row['end'], unit)}"
        lines.append(f"   ``{name}``, {row['layer']}, {position}, {microns(row['pitch'], unit)}")
    return lines


def write_doc(path, part):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        fail(f"{path} must hold the lane pin table markers once each, in order")
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    Path(path).write_text(head + BEGIN + "\n\n" + "\n".join(part) + "\n\n" + END + tail)
    print(f"lane_pins: table written to {path}", flush=True)


def main():
    if len(sys.argv) not in (2, 3, 4):
        print("usage: lane_pins.py DATABASE.odb [TABLE.rst [DOCUMENT.rst]]")
        sys.exit(2)
    database = sys.argv[1]
    try:
        import odb  # noqa: F401
    except ImportError:
        sys.exit(run_in_openroad())
    print(f"lane_pins: reading {database}", flush=True)
    unit, die, pins, supplies = read_pins(database)

    # Sort the pins along each edge
    edges = {side: [] for side in SIDES}
    for name, shapes in pins:
        side, layer, position = edge_position(name, shapes, die)
        edges[side].append((position, name, layer))
    for side in SIDES:
        edges[side].sort()
        for (first, first_name, _), (second, second_name, _) in zip(edges[side], edges[side][1:]):
            if first == second:
                fail(f"pins {first_name} and {second_name} share position {microns(first, unit)} um on the {side} edge")

    # Write one table per edge
    width, height = microns(die[2] - die[0], unit), microns(die[3] - die[1], unit)
    part = [f"The routed lane is {width} by {height} um and has {len(pins)} signal pins."]
    straps = {}
    for name, shapes in sorted(supplies):
        straps.setdefault((len(shapes), ", ".join(sorted({shape[0] for shape in shapes}))), []).append(f"``{name}``")
    for (count, layers), names in straps.items():
        each = "each is" if len(names) > 1 else "it is"
        part.append(f"{' and '.join(names)} {'are' if len(names) > 1 else 'is'} left out of the tables, "
                    f"because {each} {count} straps on {layers} rather than an edge pin.")
    part = textwrap.wrap(" ".join(part), 76) + [""]
    for side in SIDES:
        if not edges[side]:
            continue
        rows = group(edges[side])
        print(f"lane_pins: {side} edge, {len(edges[side])} pins in {len(rows)} rows", flush=True)
        part += table(side, rows, unit) + [""]
    part.pop()
    if len(sys.argv) > 2:
        Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
        Path(sys.argv[2]).write_text("\n".join(part) + "\n")
        print(f"lane_pins: table written to {sys.argv[2]}", flush=True)
    if len(sys.argv) > 3:
        write_doc(sys.argv[3], part)


if __name__ == "__main__":
    main()
