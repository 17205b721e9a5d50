#!/usr/bin/env python3
# Lane timing abstract check

import argparse
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Largest difference between a view's arc and the lane's own timing
# A view written in a session that has timed nothing before matches the lane within 0.001 ps, the rounding of
# the Liberty values, and 1 ps is still well below the margins kept at the top.
TOLERANCE_PS = 1.0

ARC_KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
INSERTION = ("min_clock_tree_path", "max_clock_tree_path")
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
KIND_NAMES = {"setup": "setup", "hold": "hold", "clock_to_output": "clock to output"}

# The views drop the scan inputs' checks, which only scan shift uses, so those measured arcs have no counterpart.
DROPPED = re.compile(r"^scan_in\[\d+\]$")

BEGIN = ".. Lane timing view check, written by checks/lane_abstract.py. Regenerate it with make lane-abstract-table."
END = ".. End of the lane timing view check."

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!]+)|([(){}:;,])|(\\\n))', re.S)


class LibertyError(Exception):
    pass


def fail(message):
    print(f"FAIL lane_abstract: {message}", flush=True)
    sys.exit(1)


# Split a Liberty file into words, strings and punctuation
def tokens(text, path):
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].lstrip()
            if not rest:
                return found
            line = text.count("\n", 0, len(text) - len(rest)) + 1
            raise LibertyError(f"{path}:{line}: unparsed text '{rest.splitlines()[0][:40]}'")
        position = match.end()
        if match.group(2):
            found.append(("string", match.group(2)[1:-1]))
        elif match.group(3):
            found.append(("word", match.group(3)))
        elif match.group(4):
            found.append((match.group(4), match.group(4)))


# Read groups, simple attributes and complex attributes into nested lists
def parse(items, index, path, nested=False):
    statements = []
    while index < len(items):
        kind, value = items[index]
        if kind == "}" and nested:
            return statements, index + 1
        if kind != "word":
            raise LibertyError(f"{path}: unexpected '{value}'")
        name = value
        index += 1
        if index < len(items) and items[index][0] == ":":
            words = []
            index += 1
            while index < len(items) and items[index][0] != ";":
                words.append(items[index][1])
                index += 1
            if index == len(items):
                raise LibertyError(f"{path}: attribute {name} has no ';'")
            statements.append(("attribute", name, " ".join(words), None))
            index += 1
            continue
        if index >= len(items) or items[index][0] != "(":
            raise LibertyError(f"{path}: '{name}' is neither a group nor an attribute")
        arguments = []
        index += 1
        while index < len(items) and items[index][0] != ")":
            if items[index][0] != ",":
                arguments.append(items[index][1])
            index += 1
        index += 1
        if index < len(items) and items[index][0] == "{":
            body, index = parse(items, index + 1, path, nested=True)
            statements.append(("group", name, arguments, body))
        elif index < len(items) and items[index][0] == ";":
            statements.append(("complex", name, arguments, None))
            index += 1
        else:
            raise LibertyError(f"{path}: '{name}(...)' is followed by neither '{{' nor ';'")
    if nested:
        raise LibertyError(f"{path} ends inside a group")
    return statements, index


def groups(body, name):
    return [statement for statement in body if statement[0] == "group" and statement[1] == name]


def attribute(body, name):
    for statement in body:
        if statement[0] == "attribute" and statement[1] == name:
            return statement[2]
    return None


def numbers(body, name, path):
    for statement in body:
        if statement[0] == "complex" and statement[1] == name:
            try:
                return [float(value) for argument in statement[2] for value in argument.split(",") if value.strip()]
            except ValueError:
                raise LibertyError(f"{path}: {name} holds a value that is not a number")
    return None


# Read a view's setup, hold and clock-to-output arcs: {(pin, kind, transition): value or (loads, values)}
def read_view(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    statements, _ = parse(tokens(text, path), 0, path)
    libraries = groups(statements, "library")
    if len(libraries) != 1:
        raise LibertyError(f"{path} holds {len(libraries)} libraries")
    cells = groups(libraries[0][3], "cell")
    if len(cells) != 1 or cells[0][2] != ["rfe_lane"]:
        raise LibertyError(f"{path} does not hold the rfe_lane cell alone")
    pins = groups(cells[0][3], "pin")
    for bus in groups(cells[0][3], "bus"):
        pins += groups(bus[3], "pin")
    arcs = {}
    insertion_arcs = 0
    for _, _, names, body in pins:
        pin = names[0]
        for _, _, _, timing in groups(body, "timing"):
            timing_type = attribute(timing, "timing_type")
            if timing_type in INSERTION:
                insertion_arcs += 1
                continue
            if timing_type not in ARC_KINDS:
                raise LibertyError(f"{path}: {pin} has a {timing_type} arc, which the check cannot compare")
            kind = ARC_KINDS[timing_type]
            if attribute(timing, "related_pin") != "clk":
                raise LibertyError(f"{path}: {pin} has an arc related to {attribute(timing, 'related_pin')}")
            for _, table, template, values_body in (entry for entry in timing if entry[0] == "group"):
                if table not in TABLES:
                    continue
                values = numbers(values_body, "values", path)
                if not values:
                    raise LibertyError(f"{path}: {pin} {kind} {table} has no values")
                key = (pin, kind, TABLES[table])
                if key in arcs:
                    raise LibertyError(f"{path}: {pin} has two {kind} {table} tables")
                if template == ["scalar"]:
                    arcs[key] = values[0] if kind != "clock_to_output" else ([0.0], values[:1])
                elif kind != "clock_to_output":
                    raise LibertyError(f"{path}: {pin} {kind} {table} is a table, where the check expects one value")
                else:
                    loads = numbers(values_body, "index_1", path)
                    if not loads or len(loads) != len(values):
                        raise LibertyError(f"{path}: {pin} {kind} {table} has no load index of its size")
                    arcs[key] = (loads, values)
    return arcs, insertion_arcs


# Value of a load table at a capacitance, extrapolated linearly beyond its ends
def at_load(table, capacitance):
    loads, values = table
    if len(loads) == 1:
        return values[0]
    index = 1
    while index < len(loads) - 1 and capacitance > loads[index]:
        index += 1
    fraction = (capacitance - loads[index - 1]) / (loads[index] - loads[index - 1])
    return values[index - 1] + fraction * (values[index] - values[index - 1])


# Read the lane's own arcs written by lane_abstract.tcl
def read_measured(path):
    measured = {}
    unmeasured = set()
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}, so the lane was not timed at this corner")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 4 and fields[3] == "none":
            unmeasured.add(tuple(fields[:3]))
            continue
        if len(fields) != 5 or fields[1] not in KIND_NAMES or fields[2] not in ("rise", "fall"):
            fail(f"{path}:{number}: unparsed line '{line}'")
        try:
            measured[tuple(fields[:3])] = (float(fields[3]), fields[4])
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not measured:
        fail(f"{path} holds no arc")
    return measured, unmeasured


def compare(corner, view_path, measured_path):
    print(f"lane_abstract: {corner}, {view_path} against {measured_path}", flush=True)
    try:
        arcs, insertion_arcs = read_view(view_path)
    except LibertyError as error:
        fail(str(error))
    measured, unmeasured = read_measured(measured_path)
    problems = []
    rows = {kind: {"count": 0, "over": 0, "worst": None} for kind in KIND_NAMES}
    for key, arc in sorted(arcs.items()):
        pin, kind, transition = key
        if key not in measured:
            reason = "has no path in the lane" if key in unmeasured else "was not timed in the lane"
            problems.append(f"{pin} {KIND_NAMES[kind]} {transition} is in the view but {reason}")
            continue
        lane, detail = measured[key]
        if kind == "clock_to_output":
            view = at_load(arc, float(detail))
            where = f"at {float(detail):.3f} fF"
        else:
            view = arc
            where = f"through {detail}"
        difference = view - lane
        row = rows[kind]
        row["count"] += 1
        if row["worst"] is None or abs(difference) > abs(row["worst"][0]):
            row["worst"] = (difference, pin, transition, view, lane, where)
        if abs(difference) > TOLERANCE_PS:
            row["over"] += 1
            problems.append(f"{pin} {KIND_NAMES[kind]} {transition}: view {view:.3f} ps, lane {lane:.3f} ps {where}, "
                            f"difference {difference:+.3f} ps")
    dropped = 0
    for key in sorted(measured):
        if key in arcs:
            continue
        if DROPPED.match(key[0]) and key[1] in ("setup", "hold"):
            dropped += 1
            continue
        problems.append(f"{key[0]} {KIND_NAMES[key[1]]} {key[2]} has a path in the lane but no arc in the view")
    total = sum(row["count"] for row in rows.values())
    for kind, row in rows.items():
        if row["worst"] is None:
            print(f"  {corner} {KIND_NAMES[kind]}: no arc compared", flush=True)
            continue
        difference, pin, transition, view, lane, where = row["worst"]
        print(f"  {corner} {KIND_NAMES[kind]}: {row['count']} arcs, largest difference {difference:+.3f} ps at "
              f"{pin} {transition} (view {view:.3f} ps, lane {lane:.3f} ps {where})", flush=True)
    print(f"lane_abstract: {corner}, {total} arcs compared, {dropped} scan input checks left out as in the views, "
          f"{insertion_arcs} clock insertion arcs not compared", flush=True)
    return rows, problems


def rst_table(corner, rows):
    lines = [
        f".. list-table:: {corner.capitalize()} corner, {CORNERS[corner]}.spef",
        "   :header-rows: 1",
        "   :widths: 22 14 14 22 28",
        "",
        "   * - arc",
        "     - compared",
        f"     - over {TOLERANCE_PS:g} ps",
        "     - largest difference (ps)",
        "     - at",
    ]
    for kind, row in rows.items():
        lines += [f"   * - {KIND_NAMES[kind]}", f"     - {row['count']}", f"     - {row['over']}"]
        if row["worst"] is None:
            lines += ["     - none", "     - none"]
            continue
        difference, pin, transition, _, _, _ = row["worst"]
        shown = f"{difference:+.3f}" if round(difference, 3) else "0.000"
        lines += [f"     - {shown}", f"     - ``{pin}``, {transition}"]
    return lines


def write_doc(path, part):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        fail(f"{path} must hold the lane timing view markers once each, in order")
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    Path(path).write_text(head + BEGIN + "\n\n" + "\n".join(part) + "\n\n" + END + tail)
    print(f"lane_abstract: table written to {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare the lane's timing views with its own timing")
    parser.add_argument("--views", default="build/rfe_lane/views", help="folder of rfe_lane_CORNER.lib")
    parser.add_argument("--measured", default="build/checks/lane_abstract", help="folder of CORNER.txt")
    parser.add_argument("--table", help="reStructuredText file for the tables")
    parser.add_argument("--doc", help="document whose generated part takes the tables, whatever the verdict")
    arguments = parser.parse_args()

    part = []
    failed = []
    unmatched = []
    for corner in CORNERS:
        rows, problems = compare(corner, f"{arguments.views}/rfe_lane_{corner}.lib",
                                 f"{arguments.measured}/{corner}.txt")
        part += rst_table(corner, rows) + [""]
        if problems:
            failed.append(corner)
            missing = len(problems) - sum(row["over"] for row in rows.values())
            if missing:
                unmatched.append(f"{missing} arc{'s' if missing > 1 else ''} at the {corner} corner")
            count = f"{len(problems)} arc{'s' if len(problems) > 1 else ''}"
            print(f"FAIL lane_abstract {corner}: {count} over {TOLERANCE_PS:g} ps or unmatched", flush=True)
            for problem in problems[:10]:
                print(f"  {problem}", flush=True)
            if len(problems) > 10:
                print(f"  and {len(problems) - 10} more", flush=True)
        else:
            print(f"PASS lane_abstract {corner}: every arc within {TOLERANCE_PS:g} ps", flush=True)

    named = " and ".join([", ".join(failed[:-1]), failed[-1]] if len(failed) > 1 else failed)
    verdict = (f"Every arc is within the tolerance of {TOLERANCE_PS:g} ps at every corner." if not failed else
               f"The check fails at the {named} corner{'s' if len(failed) > 1 else ''}.")
    if unmatched:
        verdict += f" Unmatched between the view and the lane: {', '.join(unmatched)}."
    part = [verdict, ""] + part
    while part and part[-1] == "":
        part.pop()
    if arguments.table:
        Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.table).write_text("\n".join(part) + "\n")
    if arguments.doc:
        write_doc(arguments.doc, part)
        return
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
